import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_vectors  # noqa: E402
import sbc_model as model  # noqa: E402
from sbc_model import DOWN, UP  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_FLOAT32 = struct.unpack("<f", struct.pack("<I", 0x7F7FFFFF))[0]


# DOUBLE PRECISION REFERENCE
# The product of an int16 and an FP32 is exact in a double, and a two-sum gives the exact error of the
# addition, so the exact result is known without fractions. The float32 neighbours come from struct.

def as_double(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def nearest_float32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def two_sum(a, b):
    total = a + b
    partial = total - a
    error = (a - (total - partial)) + (b - partial)
    return total, error


def round_positive(high, low, up):
    if high > MAX_FLOAT32 or (high == MAX_FLOAT32 and low > 0):
        return 0x7F800000 if up else 0x7F7FFFFF

    bits = nearest_float32(high)
    difference = as_double(bits) - high
    if up and difference < low:
        bits += 1
    if not up and difference > low:
        bits -= 1

    if bits < 0x00800000:
        return 0x00800000 if up else 0x00000000
    return bits


def reference_plane(offset, scale, bias, direction):
    product = offset * as_double(scale)
    addend = as_double(bias)
    total = product + addend
    if math.isnan(total):
        return 0xFF800000 if direction == DOWN else 0x7F800000
    if math.isinf(total):
        return 0x7F800000 if total > 0 else 0xFF800000

    high, low = two_sum(product, addend)
    if high == 0 and low == 0:
        if product == 0 and addend == 0 and math.copysign(1, product) == math.copysign(1, addend):
            return 0x80000000 if math.copysign(1, product) < 0 else 0x00000000
        return 0x80000000 if direction == DOWN else 0x00000000
    if high > 0 or (high == 0 and low > 0):
        return round_positive(high, low, direction == UP)
    return 0x80000000 | round_positive(-high, -low, direction == DOWN)


def random_float(rng, low_exponent=0, high_exponent=254):
    exponent = rng.randint(low_exponent, high_exponent)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_operands(rng):
    offset = rng.choice([rng.randint(-32768, 32767), rng.randint(-8, 8), rng.choice([-32768, 32767])])
    scale = random_float(rng, 0, 254)
    choice = rng.random()
    if choice < 0.4:
        product = offset * as_double(scale)
        bias = nearest_float32(-product) if abs(product) <= MAX_FLOAT32 else random_float(rng)
        bias = (bias & 0x80000000) | max(0, min(0x7F7FFFFF, (bias & 0x7FFFFFFF) + rng.randint(-2, 2)))
    elif choice < 0.7:
        exponent = (scale >> 23) & 0xFF
        bias = random_float(rng, max(0, exponent - 10), min(254, exponent + 25))
    else:
        bias = random_float(rng, 0, 254)
    return offset, scale, bias


def ulp(bits):
    exponent = max((bits >> 23) & 0xFF, 1)
    return Fraction(2) ** (exponent - 150)


# DECODING

def test_decoding_matches_struct():
    rng = random.Random(1)
    samples = [random_float(rng) for _ in range(5000)] + [0, 0x80000000, 1, 0x807FFFFF, 0x7F7FFFFF]
    for bits in samples:
        assert model.exact_value(bits) == Fraction(as_double(bits)), f"{bits:08x}"


def test_offset_sign_extension():
    assert model.to_signed16(0x8000) == -32768
    assert model.to_signed16(0x7FFF) == 32767
    assert model.to_signed16(0xFFFF) == -1
    assert model.plane_offsets(model.plane_word(list(range(-8, 8)))) == list(range(-8, 8))


# PLANE AGAINST THE DOUBLE REFERENCE

def test_random_planes_match_reference():
    rng = random.Random(2)
    for _ in range(20000):
        offset, scale, bias = random_operands(rng)
        for direction in (DOWN, UP):
            expected = reference_plane(offset, scale, bias, direction)
            got = model.plane_evaluate(offset, scale, bias, direction)
            assert got == expected, f"{offset} {scale:08x} {bias:08x} {direction}: {got:08x} != {expected:08x}"


def test_special_planes_match_reference():
    for scale in make_vectors.SPECIAL_FLOATS:
        for bias in make_vectors.SPECIAL_FLOATS:
            for offset in make_vectors.SPECIAL_OFFSETS + [2, -2, 12345]:
                for direction in (DOWN, UP):
                    expected = reference_plane(offset, scale, bias, direction)
                    assert model.plane_evaluate(offset, scale, bias, direction) == expected


def test_plane_file_matches_reference():
    lines = [line for line in (CASES / "plane_vectors.hex").read_text().splitlines() if not line.startswith("//")]
    assert len(lines) > 2000
    for line in lines:
        offset, scale, bias, direction, result = (int(field, 16) for field in line.split("_"))
        assert direction in (DOWN, UP)
        assert result == reference_plane(model.to_signed16(offset), scale, bias, direction), line


# HAND-COMPUTED PLANES

HAND_CASES = [
    # offset, scale, bias, down, up, reason
    (1, 0x3F800000, 0x33800000, 0x3F800000, 0x3F800001, "1 + 2^-24 lies between 1 and its successor"),
    (-1, 0x3F800000, 0xB3800000, 0xBF800001, 0xBF800000, "-1 - 2^-24 rounds away from zero when down"),
    (3, 0x3EAAAAAB, 0xBF800000, 0x33000000, 0x33000000, "3 * 11184811 * 2^-25 - 1 is exactly 2^-25"),
    (32767, 0x3F800000, 0x3F000000, 0x46FFFF00, 0x46FFFF00, "32767.5 needs 16 significant bits"),
    (-32768, 0x3F800000, 0x00000000, 0xC7000000, 0xC7000000, "offset -32768 is exact"),
    (5, 0x40400000, 0xC1700000, 0x80000000, 0x00000000, "5 * 3 - 15 cancels, zero signed by direction"),
    (0, 0xBF800000, 0x80000000, 0x80000000, 0x80000000, "-0 + -0 is -0 in both directions"),
    (0, 0xBF800000, 0x00000000, 0x80000000, 0x00000000, "-0 + +0 follows the direction"),
    (0, 0x3F800000, 0x00000000, 0x00000000, 0x00000000, "+0 + +0 is +0"),
    (1, 0x00000001, 0x00000000, 0x00000000, 0x00800000, "2^-149 flushes outward"),
    (-1, 0x00000001, 0x00000000, 0x80800000, 0x80000000, "-2^-149 flushes outward"),
    (0, 0x3F800000, 0x00000001, 0x00000000, 0x00800000, "a denormal bias alone flushes outward"),
    (2, 0x00400000, 0x00000000, 0x00800000, 0x00800000, "denormal scale is exact, product 2^-126"),
    (1, 0x00800001, 0x80800000, 0x00000000, 0x00800000, "cancellation to 2^-149"),
    (1, 0x00800000, 0x00000000, 0x00800000, 0x00800000, "exactly 2^-126 is kept"),
    (2, 0x7EFFFFFF, 0x00000000, 0x7F7FFFFF, 0x7F7FFFFF, "exactly the largest finite value"),
    (1, 0x7F7FFFFF, 0x73000000, 0x7F7FFFFF, 0x7F800000, "max + 2^103 lies below 2^128"),
    (32767, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000, "positive overflow"),
    (-32768, 0x7F7FFFFF, 0x00000000, 0xFF800000, 0xFF7FFFFF, "negative overflow"),
    (1, 0x7FC00000, 0x00000000, 0xFF800000, 0x7F800000, "NaN scale"),
    (1, 0x3F800000, 0xFF800001, 0xFF800000, 0x7F800000, "signalling NaN bias"),
    (0, 0x7F800000, 0x3F800000, 0xFF800000, 0x7F800000, "zero times infinity"),
    (-2, 0x7F800000, 0x7F800000, 0xFF800000, 0x7F800000, "-inf + +inf"),
    (-2, 0x7F800000, 0x3F800000, 0xFF800000, 0xFF800000, "infinite product wins"),
    (0, 0x3F800000, 0xFF800000, 0xFF800000, 0xFF800000, "infinite bias wins"),
    (3, 0xFF800000, 0xFF800000, 0xFF800000, 0xFF800000, "infinities of one sign"),
]


@pytest.mark.parametrize("offset, scale, bias, down, up, reason", HAND_CASES)
def test_hand_planes(offset, scale, bias, down, up, reason):
    assert model.plane_evaluate(offset, scale, bias, DOWN) == down, reason
    assert model.plane_evaluate(offset, scale, bias, UP) == up, reason


# DIRECTED ROUNDING PROPERTIES

def test_down_and_up_bracket_the_exact_value():
    rng = random.Random(3)
    checked = 0
    for _ in range(20000):
        offset, scale, bias = random_operands(rng)
        if any(model.is_nan(bits) or model.is_infinite(bits) for bits in (scale, bias)):
            continue
        exact = offset * model.exact_value(scale) + model.exact_value(bias)
        down = model.plane_evaluate(offset, scale, bias, DOWN)
        up = model.plane_evaluate(offset, scale, bias, UP)
        assert model.ordered_value(down) <= exact <= model.ordered_value(up)

        for bits in (down, up):
            assert (bits >> 23) & 0xFF != 0 or bits & 0x7FFFFF == 0, f"denormal result {bits:08x}"

        if model.is_infinite(down) or model.is_infinite(up):
            assert abs(exact) > model.exact_value(0x7F7FFFFF)
            continue
        gap = model.exact_value(up) - model.exact_value(down)
        if abs(exact) < model.SMALLEST_NORMAL:
            assert gap in (0, model.SMALLEST_NORMAL)
        else:
            assert gap in (0, ulp(down & 0x7FFFFFFF), ulp(up & 0x7FFFFFFF))
        assert (gap == 0) == (model.exact_value(down) == exact)
        checked += 1
    assert checked > 15000


def test_rounding_is_monotonic():
    rng = random.Random(4)
    values = sorted(Fraction(rng.randint(-2**40, 2**40), 2**rng.randint(0, 200)) for _ in range(3000))
    values = [value for value in values if value != 0]
    for direction in (DOWN, UP):
        rounded = [model.ordered_value(model.round_fp32(value, direction)) for value in values]
        assert rounded == sorted(rounded)


# TILE INTERVAL AND KEY

def coef_word(fields):
    return sum(value << (32 * i) for i, value in enumerate(fields))


ONE = 0x3F800000
OPEN_EDGES = [0x00000000, 0x7F800000] * 3  # scale +0 and bias +inf give an exit of +inf


def test_key_extraction():
    assert model.entry_key(0x3FC00000) == 0x7F8  # 1.5
    assert model.entry_key(0x3FF80000) == 0x7FF  # 1.9375
    assert model.entry_key(0x7F800000) == 0xFF0
    assert model.entry_key(0x00400000) == 0x008  # denormal ray limit
    assert model.entry_key(0x00000000) == 0
    assert model.entry_key(0x80000000) == 0
    assert model.entry_key(0xBF800000) == 0


def test_normal_slab_swaps_with_scale_sign():
    # entries: offset * scale + 4 with scale +1 or -1, offsets 1 (plane 0) and 3 (plane 1)
    positive = coef_word([ONE, 0x40800000] + OPEN_EDGES)
    negative = coef_word([0xBF800000, 0x40800000] + OPEN_EDGES)
    tile = model.tile_evaluate([1, 3, 0, 0, 0], positive, 0xFF800000, 0x7F800000)
    assert (tile.entry, tile.exit) == (0x40A00000, 0x40E00000)  # 5, 7
    tile = model.tile_evaluate([1, 3, 0, 0, 0], negative, 0xFF800000, 0x7F800000)
    assert (tile.entry, tile.exit) == (0x3F800000, 0x40400000)  # 1, 3
    assert tile.hit and tile.key == 0x7F0


def test_edges_clip_by_scale_sign():
    # edge 0 exits at 2, edge 1 enters at 1.5, edge 2 enters at -8
    fields = [ONE, 0x00000000, ONE, 0x00000000, 0xBF800000, 0x40200000, 0xC0000000, 0x00000000]
    tile = model.tile_evaluate([0, 10, 2, 1, 4], coef_word(fields), 0x00000000, 0x41200000)
    assert (tile.entry, tile.exit) == (0x3FC00000, 0x40000000)
    assert tile.hit and tile.key == 0x7F8

    tile = model.tile_evaluate([0, 10, 1, 1, 4], coef_word(fields), 0x00000000, 0x41200000)
    assert tile.exit == 0x3F800000 and not tile.hit


def test_ray_limits():
    fields = [ONE, 0x00000000] + OPEN_EDGES
    tile = model.tile_evaluate([-5, 5, 0, 0, 0], coef_word(fields), 0x7FC00000, 0xFFC00000)
    assert (tile.entry, tile.exit) == (0xC0A00000, 0x40A00000)  # NaN limits leave the slab
    tile = model.tile_evaluate([-5, 5, 0, 0, 0], coef_word(fields), 0x00000003, 0x7F800000)
    assert tile.entry == 0x00000003 and tile.key == 0  # denormal tmin is exact, key of 3 * 2^-149
    tile = model.tile_evaluate([0, 0, 0, 0, 0], coef_word(fields), 0x80000000, 0x00000000)
    assert tile.hit  # -0 <= +0


def test_nan_coefficients_never_cull():
    fields = [0x7FC00000, 0x00000000, 0x7FC00000, 0x00000000, 0xFFC00000, 0x7F800001, 0x00000000, 0x7FFFFFFF]
    tile = model.tile_evaluate([1, 2, 3, 4, 5], coef_word(fields), 0x7FC00000, 0x7FC00000)
    assert tile.hit and tile.entry == 0xFF800000 and tile.exit == 0x7F800000


def test_infinite_entry_key():
    fields = [0x00000000, 0x7F800000] + OPEN_EDGES
    tile = model.tile_evaluate([0] * 5, coef_word(fields), 0x00000000, 0x7F800000)
    assert tile.hit and tile.key == 0xFF0


# SORT AND RECORD

def record_entry(record, rank):
    return (record >> (16 * rank)) & 0xFFFF


def test_ties_go_to_the_lower_position():
    count, record = model.sort_record([True] * 16, [0x7F0] * 16, 0xFFFF, 16)
    assert count == 16
    assert [record_entry(record, k) for k in range(16)] == [(k << 12) | 0x7F0 for k in range(16)]


def test_sort_order_and_limit():
    keys = [0x800, 0x7F0, 0x800, 0x000, 0x7F1] + [0x900] * 11
    hits = [True, True, True, True, True] + [False] * 11
    count, record = model.sort_record(hits, keys, 0xFFFF, 16)
    assert count == 5
    assert [record_entry(record, k) >> 12 for k in range(5)] == [3, 1, 4, 0, 2]
    assert record >> 80 == 0

    count, record = model.sort_record(hits, keys, 0xFFFF, 2)
    assert count == 2 and record == (0x3000 | (0x17F0 << 16))


@pytest.mark.parametrize("limit, expected", [(0, 0), (1, 1), (15, 15), (16, 16), (20, 16), (31, 16)])
def test_limit_values(limit, expected):
    count, record = model.sort_record([True] * 16, list(range(16)), 0xFFFF, limit)
    assert count == expected
    assert record == sum(((k << 12) | k) << (16 * k) for k in range(expected))


def test_enable_mask():
    count, record = model.sort_record([True] * 16, [0x100 - i for i in range(16)], 0x8001, 16)
    assert count == 2
    assert record == (0xF0F1 | (0x0100 << 16))
    assert model.sort_record([True] * 16, [0] * 16, 0x0000, 16) == (0, 0)


def test_header_layout():
    assert model.header_word(0xABCDEF1, 16) == (1 << 33) | (16 << 28) | 0xABCDEF1


# JOB FILE

def test_vector_files_are_current():
    planes, jobs, coverage = make_vectors.generate()
    assert (CASES / "plane_vectors.hex").read_text() == planes
    assert (CASES / "job_vectors.hex").read_text() == jobs
    assert all(hits > 0 for hits in coverage.values()), coverage


def test_job_file_fields_agree():
    lines = [line for line in (CASES / "job_vectors.hex").read_text().splitlines() if not line.startswith("//")]
    assert len(lines) >= 200
    for line in lines:
        word = int(line.replace("_", ""), 16)
        assert len(line.replace("_", "")) * 4 == 2096

        def field(low, width):
            return (word >> low) & ((1 << width) - 1)

        offsets = [field(1520 - 256 * plane, 256) for plane in range(5)]
        enable, limit = field(480, 16), field(472, 5)
        result = model.evaluate_job(field(1840, 256), field(1808, 32), field(1776, 32), offsets, enable, limit)
        assert field(464, 5) == result.count
        assert field(208, 256) == result.record
        assert field(192, 16) == result.hit_mask
        assert field(0, 192) == sum(key << (12 * i) for i, key in enumerate(result.keys))
        assert result.count == min(16, limit, bin(result.hit_mask & enable).count("1"))


def reference_job(coef, tmin, tmax, planes, enable, limit):
    hits, keys = [], []
    for position in range(16):
        offsets = [model.to_signed16(plane >> (16 * position)) for plane in planes]
        fields = [(coef >> (32 * i)) & 0xFFFFFFFF for i in range(8)]
        low = as_double(tmin)
        high = as_double(tmax)
        bounds = [(low if low == low else -math.inf, DOWN), (high if high == high else math.inf, UP)]
        near, far = (1, 0) if fields[0] >> 31 else (0, 1)
        bounds.append((as_double(reference_plane(offsets[near], fields[0], fields[1], DOWN)), DOWN))
        bounds.append((as_double(reference_plane(offsets[far], fields[0], fields[1], UP)), UP))
        for edge in range(3):
            direction = DOWN if fields[2 + 2 * edge] >> 31 else UP
            value = reference_plane(offsets[2 + edge], fields[2 + 2 * edge], fields[3 + 2 * edge], direction)
            bounds.append((as_double(value), direction))
        entry = max(value for value, direction in bounds if direction == DOWN)
        exit = min(value for value, direction in bounds if direction == UP)
        hits.append(entry <= exit)
        keys.append(nearest_float32(entry) >> 19 & 0xFFF if entry > 0 else 0)

    survivors = sorted((keys[i], i) for i in range(16) if hits[i] and enable >> i & 1)
    survivors = survivors[:min(limit, 16)]
    record = sum(((position << 12) | key) << (16 * rank) for rank, (key, position) in enumerate(survivors))
    return len(survivors), record, hits, keys


def test_job_file_matches_reference():
    lines = [line for line in (CASES / "job_vectors.hex").read_text().splitlines() if not line.startswith("//")]
    for line in lines:
        word = int(line.replace("_", ""), 16)
        planes = [(word >> (1520 - 256 * plane)) & ((1 << 256) - 1) for plane in range(5)]
        count, record, hits, keys = reference_job(word >> 1840, (word >> 1808) & 0xFFFFFFFF,
                                                  (word >> 1776) & 0xFFFFFFFF, planes,
                                                  (word >> 480) & 0xFFFF, (word >> 472) & 0x1F)
        assert (word >> 464) & 0x1F == count, line
        assert (word >> 208) & ((1 << 256) - 1) == record, line
        assert (word >> 192) & 0xFFFF == sum(1 << i for i in range(16) if hits[i]), line
        assert word & ((1 << 192) - 1) == sum(key << (12 * i) for i, key in enumerate(keys)), line


# STACK AND POP

def filled_model(slots=(0,)):
    block = model.FalconModel()
    for slot in slots:
        for plane in range(5):
            block.fill(slot, plane, model.plane_word([plane + position for position in range(16)]))
    return block


JOB = dict(slot=0, coef=coef_word([ONE, 0x00000000] + OPEN_EDGES), tmin=0xFF800000, tmax=0x7F800000)


def test_record_readable_fourteen_edges_after_accept():
    block = filled_model()
    block.job(0, ray=3, ref=7, **JOB)
    assert block.pop_avail(12) == 0
    assert block.pop_avail(13) == 1 << 3
    assert not block.pop(13, 3).hit  # pop_avail was still 0 before edge 13

    response = block.pop(14, 3)
    assert response.hit and response.ref == 7 and response.count == 16
    assert response.response_edge == 16
    assert block.credits_at(15) == []
    assert block.credits_at(16) == [3]
    assert block.pop_avail(14) == 0


def test_latency_within_limit():
    assert (model.RECORD_EDGE, model.WRITE_EDGE, model.CREDIT_DELAY) == (13, 14, 2)
    assert model.LATENCY == 16 <= model.LATENCY_LIMIT
    block = filled_model()
    block.job(0, ray=1, ref=5, **JOB)
    earliest = next(edge for edge in range(40) if block.pop_avail(edge) >> 1 & 1) + 1
    assert block.pop(earliest, 1).response_edge == model.LATENCY


def test_pops_return_oldest_first():
    block = filled_model()
    for edge, ref in enumerate([11, 12, 13, 14]):
        block.job(edge, ray=5, ref=ref, **JOB)  # back-to-back on one ray
    refs = [block.pop(20 + k, 5).ref for k in range(4)]
    assert refs == [11, 12, 13, 14]
    assert not block.pop(24, 5).hit
    assert block.counters["POPS"] == 4


def test_empty_pop():
    block = filled_model()
    response = block.pop(0, 9)
    assert (response.hit, response.count, response.ref, response.record) == (False, 0, 0, 0)
    assert block.credits_at(model.CREDIT_DELAY) == []


def test_fifth_record_is_dropped():
    block = filled_model()
    for edge in range(5):
        block.job(edge, ray=7, ref=edge, **JOB)
    block.advance(30)
    assert block.counters["DROPPED"] == 1
    assert block.counters["SURVIVORS"] == 4 * 16
    assert [block.pop(31 + k, 7).ref for k in range(5)] == [0, 1, 2, 3, 0]
    assert len(block.credits) == 4


@pytest.mark.parametrize("write_after_pop, dropped", [(1, 1), (2, 0)])
def test_pop_frees_entry_two_edges_later(write_after_pop, dropped):
    block = filled_model()
    for edge in range(4):
        block.job(edge, ray=2, ref=edge, **JOB)

    # fifth record written one or two edges after the pop at edge 20
    block.job(20 + write_after_pop - model.WRITE_EDGE, ray=2, ref=9, **JOB)
    assert block.pop(20, 2).ref == 0
    block.advance(30)
    assert block.counters["DROPPED"] == dropped
    refs = [block.pop(31 + k, 2).ref for k in range(4)]
    assert refs == ([1, 2, 3, 0] if dropped else [1, 2, 3, 9])


def test_counters_and_fills():
    block = filled_model(slots=(0, 1))
    block.fill(1, 6, 0)  # plane 6 is ignored
    assert block.counters["FILLS"] == 10
    block.job(0, ray=0, ref=1, **JOB)
    block.job(1, ray=1, ref=2, **dict(JOB, tmin=0x7F800000, tmax=0x00000000))
    block.advance(model.WRITE_EDGE)
    assert block.counters["JOBS"] == 2
    assert block.counters["SURVIVORS"] == 16
    assert block.pop(model.RECORD_EDGE + 2, 1).count == 0 and block.counters["POPS"] == 1


def test_snapshot_counts_edges_before_capture():
    block = filled_model()
    block.job(0, ray=0, ref=1, **JOB)
    assert block.snapshot(1)["JOBS"] == 1
    assert block.snapshot(model.WRITE_EDGE)["SURVIVORS"] == 0
    assert block.snapshot(model.WRITE_EDGE + 1)["SURVIVORS"] == 16
    block.pop(model.RECORD_EDGE + 1, 0)
    assert block.snapshot(model.RECORD_EDGE + 2)["POPS"] == 1
    with pytest.raises(ValueError):
        block.snapshot(model.RECORD_EDGE + 1)  # events at the capture edge were already taken


def test_core_reset_keeps_staging():
    block = filled_model()
    block.job(0, ray=4, ref=1, **JOB)
    block.reset_core()
    assert block.pop_avail(20) == 0
    assert block.counters == dict.fromkeys(model.COUNTER_NAMES, 0)
    block.job(30, ray=4, ref=2, **JOB)
    assert not block.pop(30 + model.RECORD_EDGE, 4).hit
    assert block.pop(31 + model.RECORD_EDGE, 4).ref == 2


def test_unfilled_slot_is_an_error():
    block = filled_model()
    with pytest.raises(ValueError):
        block.job(0, ray=0, ref=0, **dict(JOB, slot=5))


def test_edges_must_not_go_back():
    block = filled_model()
    block.job(5, ray=0, ref=0, **JOB)
    with pytest.raises(ValueError):
        block.pop(4, 0)
