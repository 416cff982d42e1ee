from collections import deque
from dataclasses import dataclass
from fractions import Fraction

# FP32 ENCODINGS
SIGN_BIT = 0x80000000
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000

SMALLEST_NORMAL = Fraction(1, 2**126)

DOWN = 0  # entry, toward minus infinity
UP = 1  # exit, toward plus infinity

# BLOCK SIZES
TILES = 16
PLANES = 5
SLOTS = 64
RAYS = 32
ENTRIES_PER_RAY = 4
KEY_BITS = 12
REF_MASK = (1 << 28) - 1

# EDGES AFTER ACCEPT
RECORD_EDGE = 13  # record register loaded, counts for pop_avail
WRITE_EDGE = 14  # register-file write, full-ray check
CREDIT_DELAY = 2
RESPONSE_DELAY = 2
FREE_DELAY = 2  # a popped entry can be written again this many edges after the pop
LATENCY = RECORD_EDGE + 1 + RESPONSE_DELAY  # accept to response, earliest pop
LATENCY_LIMIT = 18


# FP32 FIELDS

def sign_of(bits):
    return (bits >> 31) & 1


def is_nan(bits):
    return (bits & EXPONENT_MASK) == EXPONENT_MASK and (bits & FRACTION_MASK) != 0


def is_infinite(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def exact_value(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & FRACTION_MASK
    if exponent == 0xFF:
        raise ValueError(f"{bits:08x} is not finite")
    if exponent == 0:
        magnitude = Fraction(fraction, 2**149)
    else:
        mantissa = fraction | 0x800000
        shift = exponent - 150
        magnitude = Fraction(mantissa * 2**shift) if shift >= 0 else Fraction(mantissa, 2**-shift)
    return -magnitude if sign_of(bits) else magnitude


def ordered_value(bits):
    if is_nan(bits):
        raise ValueError(f"{bits:08x} is NaN and has no order")
    if is_infinite(bits):
        return float("-inf") if sign_of(bits) else float("inf")
    return exact_value(bits)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# DIRECTED ROUNDING

def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    elif Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def round_magnitude(magnitude, up):
    # Everything below the smallest normal goes to 0 or to 2^-126, never to a denormal.
    if magnitude < SMALLEST_NORMAL:
        return MIN_NORMAL if up else POSITIVE_ZERO

    exponent = floor_log2(magnitude)
    if exponent > 127:
        return POSITIVE_INFINITY if up else MAX_FINITE

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    mantissa = -((-scaled.numerator) // scaled.denominator) if up else scaled.numerator // scaled.denominator
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        exponent += 1
    if exponent > 127:
        return POSITIVE_INFINITY

    return ((exponent + 127) << 23) | (mantissa & FRACTION_MASK)


def round_fp32(value, direction):
    if value == 0:
        raise ValueError("zero carries its sign from the operands")
    if value > 0:
        return round_magnitude(value, direction == UP)
    return SIGN_BIT | round_magnitude(-value, direction == DOWN)


# PLANE EVALUATION

def plane_evaluate(offset, scale, bias, direction):
    offset = to_signed16(offset)
    nan_result = NEGATIVE_INFINITY if direction == DOWN else POSITIVE_INFINITY

    if is_nan(scale) or is_nan(bias):
        return nan_result

    # Offset zero is a positive integer zero, so the product takes the sign of the scale.
    product_sign = sign_of(scale) ^ (1 if offset < 0 else 0)
    product_infinite = is_infinite(scale)
    if product_infinite and offset == 0:
        return nan_result

    if is_infinite(bias):
        if product_infinite and product_sign != sign_of(bias):
            return nan_result
        return bias
    if product_infinite:
        return NEGATIVE_INFINITY if product_sign else POSITIVE_INFINITY

    product = offset * exact_value(scale)
    total = product + exact_value(bias)
    if total != 0:
        return round_fp32(total, direction)

    if product == 0 and product_sign == sign_of(bias):
        return product_sign << 31
    return NEGATIVE_ZERO if direction == DOWN else POSITIVE_ZERO


# TILE

def coefficient(coef, index):
    return (coef >> (32 * index)) & 0xFFFFFFFF


@dataclass
class TileResult:
    hit: bool
    key: int
    entry: int
    exit: int


def entry_key(entry):
    if sign_of(entry) or entry == POSITIVE_ZERO:
        return 0
    return (entry >> 19) & 0xFFF


def tile_evaluate(offsets, coef, tmin, tmax):
    offsets = [to_signed16(offset) for offset in offsets]
    entries = [NEGATIVE_INFINITY if is_nan(tmin) else tmin]
    exits = [POSITIVE_INFINITY if is_nan(tmax) else tmax]

    # normal slab
    normal_scale = coefficient(coef, 0)
    normal_bias = coefficient(coef, 1)
    if sign_of(normal_scale):
        near, far = offsets[1], offsets[0]
    else:
        near, far = offsets[0], offsets[1]
    entries.append(plane_evaluate(near, normal_scale, normal_bias, DOWN))
    exits.append(plane_evaluate(far, normal_scale, normal_bias, UP))

    # edge planes
    for edge in range(3):
        scale = coefficient(coef, 2 + 2 * edge)
        bias = coefficient(coef, 3 + 2 * edge)
        if sign_of(scale):
            entries.append(plane_evaluate(offsets[2 + edge], scale, bias, DOWN))
        else:
            exits.append(plane_evaluate(offsets[2 + edge], scale, bias, UP))

    entry = max(entries, key=ordered_value)
    exit = min(exits, key=ordered_value)
    hit = ordered_value(entry) <= ordered_value(exit)
    return TileResult(hit, entry_key(entry), entry, exit)


# SORT AND RECORD

def survivor_ranks(hits, keys):
    ranks = {}
    for i in range(len(hits)):
        if not hits[i]:
            continue
        ranks[i] = sum(1 for j in range(len(hits))
                       if hits[j] and (keys[j] < keys[i] or (keys[j] == keys[i] and j < i)))
    return ranks


def sort_record(hits, keys, enable, limit):
    effective = [bool(hits[i]) and bool((enable >> i) & 1) for i in range(TILES)]
    ranks = survivor_ranks(effective, keys)
    count = min(len(ranks), limit & 0x1F, TILES)
    record = 0
    for position, rank in ranks.items():
        if rank < count:
            record |= ((position << KEY_BITS) | keys[position]) << (16 * rank)
    return count, record


def header_word(ref, count, valid=1):
    return (valid << 33) | (count << 28) | (ref & REF_MASK)


def plane_word(offsets):
    word = 0
    for position, offset in enumerate(offsets):
        word |= (offset & 0xFFFF) << (16 * position)
    return word


def plane_offsets(word):
    return [to_signed16(word >> (16 * position)) for position in range(TILES)]


@dataclass
class JobResult:
    hits: list
    keys: list
    count: int
    record: int
    header: int

    @property
    def hit_mask(self):
        return sum(1 << i for i, hit in enumerate(self.hits) if hit)


def evaluate_job(coef, tmin, tmax, offsets, enable=0xFFFF, limit=16, ref=0):
    """offsets[plane][position], plane 0 first; a plane may also be given as its 256-bit word."""
    planes = [plane_offsets(plane) if isinstance(plane, int) else list(plane) for plane in offsets]
    if len(planes) != PLANES or any(len(plane) != TILES for plane in planes):
        raise ValueError("a job needs five planes of sixteen offsets")

    tiles = [tile_evaluate([planes[p][i] for p in range(PLANES)], coef, tmin, tmax) for i in range(TILES)]
    hits = [tile.hit for tile in tiles]
    keys = [tile.key for tile in tiles]
    count, record = sort_record(hits, keys, enable, limit)
    return JobResult(hits, keys, count, record, header_word(ref, count))


# STACK AND POP

@dataclass
class StackRecord:
    ray: int
    ref: int
    count: int
    record: int
    accept_edge: int
    dropped: bool = False
    pop_edge: int = None

    @property
    def load_edge(self):
        return self.accept_edge + RECORD_EDGE

    @property
    def write_edge(self):
        return self.accept_edge + WRITE_EDGE


@dataclass
class PopResponse:
    ray: int
    accept_edge: int
    hit: bool
    count: int = 0
    ref: int = 0
    record: int = 0

    @property
    def response_edge(self):
        return self.accept_edge + RESPONSE_DELAY


COUNTER_NAMES = ("JOBS", "SURVIVORS", "POPS", "DROPPED", "FILLS")


class FalconModel:
    """Transaction model of the block. Calls must come in nondecreasing edge order."""

    def __init__(self):
        self.staging = [[None] * SLOTS for _ in range(PLANES)]
        self.tile_enable = 0xFFFF
        self.survivor_limit = 16
        self.reset_core()

    def reset_core(self):
        self.edge = None
        self.records = [deque() for _ in range(RAYS)]  # every record not yet freed, oldest first
        self.in_flight = []  # accepted, not yet written
        self.credits = []  # (edge, ray)
        self.outstanding = [0] * RAYS  # sender view: jobs accepted and not credited
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    # staging
    def fill(self, slot, plane, data):
        if plane >= PLANES:
            return
        self.staging[plane][slot] = data
        self.counters["FILLS"] = (self.counters["FILLS"] + 1) & 0xFFFFFFFF

    def staging_offsets(self, slot):
        words = [self.staging[plane][slot] for plane in range(PLANES)]
        if any(word is None for word in words):
            raise ValueError(f"slot {slot} read before every plane was filled")
        return words

    # jobs
    def job(self, edge, ray, slot, ref, coef, tmin, tmax):
        self.advance(edge)
        result = evaluate_job(coef, tmin, tmax, self.staging_offsets(slot),
                              self.tile_enable, self.survivor_limit, ref)
        record = StackRecord(ray, ref & REF_MASK, result.count, result.record, edge)
        self.in_flight.append(record)
        self.records[ray].append(record)
        self.outstanding[ray] += 1
        self._count("JOBS", 1)
        return result

    # pops
    def pop_avail(self, edge):
        """pop_avail as seen after `edge`."""
        self.advance(edge)
        mask = 0
        for ray in range(RAYS):
            if any(self._available(record, edge) for record in self.records[ray]):
                mask |= 1 << ray
        return mask

    def pop(self, edge, ray):
        self.advance(edge)
        available = [record for record in self.records[ray] if self._available(record, edge - 1)]
        response = PopResponse(ray, edge, hit=False)
        if not available:
            return response

        # A record that is dropped at its write edge leaves at least two older ones unpopped, so the oldest
        # available record is never a dropped one.
        record = available[0]
        assert not record.dropped
        record.pop_edge = edge
        self.credits.append((edge + CREDIT_DELAY, ray))
        self.outstanding[ray] -= 1
        self._count("POPS", 1)
        response.hit = True
        response.count = record.count
        response.ref = record.ref
        response.record = record.record
        return response

    # internal events
    def advance(self, edge):
        if self.edge is not None and edge < self.edge:
            raise ValueError(f"edge {edge} comes before edge {self.edge}")
        self.edge = edge

        for record in sorted(self.in_flight, key=lambda item: item.accept_edge):
            if record.write_edge > edge:
                continue
            self.in_flight.remove(record)
            self._write(record)

        for ray in range(RAYS):
            queue = self.records[ray]
            while queue and queue[0].pop_edge is not None and queue[0].pop_edge + FREE_DELAY <= edge:
                queue.popleft()

    def _write(self, record):
        when = record.write_edge
        held = [other for other in self.records[record.ray]
                if other is not record and not other.dropped and other.write_edge < when
                and (other.pop_edge is None or other.pop_edge + FREE_DELAY > when)]
        if len(held) >= ENTRIES_PER_RAY:
            record.dropped = True
            self.records[record.ray].remove(record)
            self._count("DROPPED", 1)
            return
        self._count("SURVIVORS", record.count)

    def _available(self, record, edge):
        if record.dropped or record.pop_edge is not None:
            return False
        return record.load_edge <= edge

    def _count(self, name, amount):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def credits_at(self, edge):
        return [ray for when, ray in self.credits if when == edge]

    def snapshot(self, edge):
        """Counters held by a capture at `edge`. Call it before any other event at that edge."""
        self.advance(edge - 1)
        return dict(self.counters)
