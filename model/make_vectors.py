#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sbc_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
SEED = 20240611
PLANE_RANDOM_CASES = 2400
JOB_RANDOM_CASES = 300

# OPERAND SETS
SPECIAL_FLOATS = [
    0x00000000, 0x80000000,  # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # denormals
    0x00800000, 0x80800000,  # smallest normal
    0x3F800000, 0xBF800000, 0x3EAAAAAB, 0xC0490FDB,
    0x7F7FFFFF, 0xFF7FFFFF,  # max finite
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFF800001,  # quiet and signalling NaN
]
SPECIAL_OFFSETS = [0, 1, -1, 3, -32768, 32767]

TMIN_SPECIALS = [0xFF800000, 0x7FC00000, 0x00000000, 0x80000000, 0x00000003, 0x00800000, 0x7F800000]
TMAX_SPECIALS = [0x7F800000, 0xFFC00001, 0x00000000, 0x80000000, 0x007FFFFF, 0xFF800000]


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_float(rng, low_exponent=0, high_exponent=254):
    exponent = rng.randint(low_exponent, high_exponent)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_offset(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(SPECIAL_OFFSETS)
    if choice < 0.4:
        return rng.randint(-64, 64)
    return rng.randint(-32768, 32767)


def nearest_bits(value):
    if value == 0:
        return 0
    down = model.round_fp32(value, model.DOWN)
    up = model.round_fp32(value, model.UP)
    if model.is_infinite(down) or model.is_infinite(up):
        return down if not model.is_infinite(down) else up
    if abs(model.exact_value(down) - value) <= abs(model.exact_value(up) - value):
        return down
    return up


def step_bits(bits, ulps):
    magnitude = (bits & 0x7FFFFFFF) + ulps
    magnitude = max(0, min(magnitude, model.MAX_FINITE))
    return (bits & model.SIGN_BIT) | magnitude


# PLANE CASES

def directed_plane_cases():
    cases = []
    for scale in SPECIAL_FLOATS:
        for bias in SPECIAL_FLOATS:
            for offset in SPECIAL_OFFSETS:
                cases.append((offset, scale, bias))

    # exact cancellation, to zero and to the smallest normal
    for offset, scale in [(5, 0x40400000), (-7, 0x3DCCCCCD), (32767, 0x3F800001), (-32768, 0x00000003)]:
        product = offset * model.exact_value(scale)
        bias = model.round_fp32(-product, model.DOWN)
        cases.append((offset, scale, bias))
        for ulps in (-2, -1, 1, 2):
            cases.append((offset, scale, step_bits(bias, ulps)))
    cases.append((3, 0x3EAAAAAB, 0xBF800000))

    # tiny results around 2^-126
    cases += [
        (1, 0x00800001, 0x80800000),
        (-1, 0x00800001, 0x00800000),
        (2, 0x00400000, 0x00000000),
        (2, 0x00400001, 0x80000001),
        (1, 0x00800000, 0x80000001),
        (1, 0x00FFFFFF, 0x80FFFFFE),
        (-1, 0x00FFFFFF, 0x00FFFFFE),
        (32767, 0x00000001, 0x00000000),
        (-32768, 0x00000100, 0x00800000),
        (-32768, 0x00000100, 0x00800001),
    ]

    # overflow and the top of the range
    cases += [
        (2, 0x7EFFFFFF, 0x00000000),
        (-2, 0x7EFFFFFF, 0x00000000),
        (1, 0x7F7FFFFF, 0x73000000),
        (1, 0x7F7FFFFF, 0x72FFFFFF),
        (-1, 0x7F7FFFFF, 0xF3000000),
        (32767, 0x7F7FFFFF, 0xFF7FFFFF),
        (-32768, 0x7F7FFFFF, 0x7F7FFFFF),
        (32767, 0x78000000, 0x00000000),
        (-32768, 0x78000000, 0x00000000),
        (2, 0x7F000000, 0xF3800000),
    ]

    # rounding inside the range
    cases += [
        (1, 0x3F800000, 0x33800000),
        (-1, 0x3F800000, 0xB3800000),
        (1, 0x3F800000, 0x33800001),
        (32767, 0x3F800001, 0x3F000000),
        (-32768, 0x3F7FFFFF, 0x00000001),
        (12345, 0x3DCCCCCD, 0xC49A5000),
    ]
    return cases


def random_plane_cases(rng, count):
    cases = []
    for _ in range(count):
        offset = random_offset(rng)
        choice = rng.random()
        if choice < 0.05:
            scale = random_float(rng, 0, 0) | rng.choice([0, 1])
        else:
            scale = random_float(rng, 1, 254)

        choice = rng.random()
        product = offset * model.exact_value(scale)
        if choice < 0.35 and product != 0:
            bias = step_bits(nearest_bits(-product), rng.randint(-3, 3))
        elif choice < 0.6 and product != 0:
            near = model.round_fp32(abs(product), model.DOWN) >> 23
            low = max(0, near - 30)
            high = min(254, near + 30)
            bias = random_float(rng, low, high)
        elif choice < 0.65:
            bias = random_float(rng, 0, 0)
        else:
            bias = random_float(rng, 0, 254)
        cases.append((offset, scale, bias))
    return cases


def plane_lines(rng):
    cases = directed_plane_cases() + random_plane_cases(rng, PLANE_RANDOM_CASES)
    lines = []
    for offset, scale, bias in cases:
        for direction in (model.DOWN, model.UP):
            result = model.plane_evaluate(offset, scale, bias, direction)
            lines.append(f"{offset & 0xFFFF:04x}_{scale:08x}_{bias:08x}_{direction:x}_{result:08x}")
    header = [
        f"// model/make_vectors.py generated these {len(lines)} plane cases; do not edit",
        "// one 116-bit word a line, fields left to right:"
        " offset[115:100] scale[99:68] bias[67:36] direction[32] (0 down, 1 up) result[31:0]",
    ]
    return header + lines


# JOB CASES

def unit_float(rng, low, high):
    return float_bits(rng.uniform(low, high))


def random_geometry(rng):
    # Plane values spread over about 0 to 16 around biases chosen so that each edge keeps most positions.
    coef = [float_bits(rng.choice([1, -1]) * 2.0 ** rng.uniform(-11, -9)), unit_float(rng, 3, 8)]
    for _ in range(3):
        sign = rng.choice([1, -1])
        coef.append(float_bits(sign * 2.0 ** rng.uniform(-11, -9)))
        coef.append(unit_float(rng, 9, 15) if sign > 0 else unit_float(rng, -2, 4))

    near = [rng.randint(-4096, 4096) for _ in range(model.TILES)]
    far = [value + rng.randint(-200, 2000) for value in near]
    offsets = [near, far]
    for _ in range(3):
        offsets.append([rng.randint(-4096, 4096) for _ in range(model.TILES)])
    offsets = [[max(-32768, min(32767, value)) for value in plane] for plane in offsets]

    tmin = rng.choice([0x00000000, unit_float(rng, -1, 3), 0xBF800000])
    tmax = rng.choice([0x7F800000, unit_float(rng, 8, 20), unit_float(rng, 4, 10)])
    return coef, tmin, tmax, offsets


def tied_geometry(rng):
    coef, tmin, tmax, offsets = random_geometry(rng)
    groups = rng.randint(1, 4)
    shapes = [[rng.randint(-4096, 4096) for _ in range(model.PLANES)] for _ in range(groups)]
    assignment = [rng.randrange(groups) for _ in range(model.TILES)]
    jitter = rng.random() < 0.5
    for position in range(model.TILES):
        shape = shapes[assignment[position]]
        for plane in range(model.PLANES):
            offsets[plane][position] = shape[plane] + (rng.randint(0, 2) if jitter else 0)
        offsets[1][position] = offsets[0][position] + abs(shape[1]) // 4
    tmin = 0x00000000
    return coef, tmin, tmax, offsets


def open_geometry(rng):
    coef, _, _, offsets = random_geometry(rng)

    # Plane 0 at or below plane 1 keeps the normal slab open for either sign of the scale.
    for position in range(model.TILES):
        low, high = sorted((offsets[0][position], offsets[1][position]))
        offsets[0][position], offsets[1][position] = low, high

    for edge in range(3):
        if rng.random() < 0.5:
            coef[2 + 2 * edge] = 0x80000000
            coef[3 + 2 * edge] = 0xFF800000
        else:
            coef[2 + 2 * edge] = 0x00000000
            coef[3 + 2 * edge] = 0x7F800000
    return coef, rng.choice([0xFF800000, 0x7FC00000]), rng.choice([0x7F800000, 0x7FC00000]), offsets


def closed_geometry(rng):
    coef, tmin, tmax, offsets = random_geometry(rng)
    if rng.random() < 0.5:
        tmin = float_bits(2.0)
        tmax = float_bits(1.0)
    else:
        edge = rng.randrange(3)
        coef[2 + 2 * edge] = 0x00000000
        coef[3 + 2 * edge] = 0xFF800000
    return coef, tmin, tmax, offsets


def special_geometry(rng):
    coef, tmin, tmax, offsets = random_geometry(rng)
    for _ in range(rng.randint(1, 3)):
        coef[rng.randrange(8)] = rng.choice(SPECIAL_FLOATS)
    for _ in range(rng.randint(0, 6)):
        offsets[rng.randrange(model.PLANES)][rng.randrange(model.TILES)] = rng.choice(SPECIAL_OFFSETS)
    if rng.random() < 0.4:
        tmin = rng.choice(TMIN_SPECIALS)
    if rng.random() < 0.4:
        tmax = rng.choice(TMAX_SPECIALS)
    return coef, tmin, tmax, offsets


def job_settings(rng, index):
    limits = [0, 1, 16, 20, 31]
    limit = limits[index % len(limits)] if index % 3 == 0 else rng.randint(0, 31)
    choice = rng.random()
    if choice < 0.6:
        enable = 0xFFFF
    elif choice < 0.65:
        enable = 0x0000
    elif choice < 0.75:
        enable = 1 << rng.randrange(16)
    else:
        enable = rng.getrandbits(16)
    return enable, limit


def job_lines(rng):
    builders = [random_geometry] * 5 + [tied_geometry] * 3 + [open_geometry, closed_geometry] + [special_geometry] * 3
    lines = []
    coverage = dict.fromkeys(["miss all", "hit all", "limited", "key tie", "nan coefficient",
                              "infinite coefficient", "nan ray limit", "limit 0", "limit 1", "limit 16",
                              "limit 20", "partial enable"], 0)
    for index in range(JOB_RANDOM_CASES):
        builder = builders[index % len(builders)]
        coef_fields, tmin, tmax, offsets = builder(rng)
        enable, limit = job_settings(rng, index)
        coef = sum(value << (32 * i) for i, value in enumerate(coef_fields))
        result = model.evaluate_job(coef, tmin, tmax, offsets, enable, limit)

        survivors = [i for i in range(model.TILES) if result.hits[i] and (enable >> i) & 1]
        survivor_keys = [result.keys[i] for i in survivors]
        coverage["miss all"] += not any(result.hits)
        coverage["hit all"] += all(result.hits)
        coverage["limited"] += result.count < len(survivors)
        coverage["key tie"] += len(set(survivor_keys)) < len(survivor_keys)
        coverage["nan coefficient"] += any(model.is_nan(value) for value in coef_fields)
        coverage["infinite coefficient"] += any(model.is_infinite(value) for value in coef_fields)
        coverage["nan ray limit"] += model.is_nan(tmin) or model.is_nan(tmax)
        coverage["partial enable"] += enable not in (0x0000, 0xFFFF)
        for value in (0, 1, 16, 20):
            coverage[f"limit {value}"] += limit == value

        words = [plane_word_hex(plane) for plane in offsets]
        keys = sum(key << (model.KEY_BITS * i) for i, key in enumerate(result.keys))
        fields = [f"{coef:064x}", f"{tmin:08x}", f"{tmax:08x}", *words, f"{enable:04x}", f"{limit:02x}",
                  f"{result.count:02x}", f"{result.record:064x}", f"{result.hit_mask:04x}", f"{keys:048x}"]
        lines.append("_".join(fields))

    header = [
        f"// model/make_vectors.py generated these {len(lines)} jobs; do not edit",
        "// one 2096-bit word a line: coef[2095:1840] tmin[1839:1808] tmax[1807:1776]"
        " offsets plane 0 [1775:1520] plane 1 [1519:1264] plane 2 [1263:1008] plane 3 [1007:752] plane 4 [751:496]",
        "// enable[495:480] limit[479:472] count[471:464] record[463:208] hit[207:192]"
        " keys[191:0] (position i at [12i+11:12i]); limit and count use the low 5 bits of their byte",
    ]
    return header + lines, coverage


def plane_word_hex(offsets):
    return f"{model.plane_word(offsets):064x}"


# OUTPUT

def generate():
    rng = random.Random(SEED)
    planes = plane_lines(rng)
    jobs, coverage = job_lines(rng)
    return "\n".join(planes) + "\n", "\n".join(jobs) + "\n", coverage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()

    planes, jobs, coverage = generate()
    missing = [name for name, hits in coverage.items() if hits == 0]
    if missing:
        sys.exit(f"job vectors miss: {', '.join(missing)}")

    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "plane_vectors.hex").write_text(planes)
    (arguments.output / "job_vectors.hex").write_text(jobs)
    print(f"plane cases {planes.count(chr(10)) - 2}, jobs {jobs.count(chr(10)) - 3}")
    for name, hits in coverage.items():
        print(f"  {name:22s} {hits}")


if __name__ == "__main__":
    main()
