# Columnar-M2L reference model

import math
from functools import lru_cache

LANES = 4
TILES = 8
EXPANSION = 20
ORDERS = 6
TABLE_ENTRIES = 256
FRAME_BOXES = 34
FRAME_WORDS = 255
BOX_BITS = 480
NONE_SLOT = 63
RECIPROCALS = [round(65536 / n) for n in range(1, ORDERS + 1)]

KIND_TABLE = 0
KIND_INTERACTION = 1
KIND_SWAP = 2
KIND_RESERVED = 3


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def rne(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Canonical element order
def multi_indices(order):
    return [(order - b - c, b, c) for c in range(order + 1) for b in range(order - c + 1)]


ELEMENTS = [k for n in range(ORDERS + 1) for k in multi_indices(n)]
ELEMENT = {k: e for e, k in enumerate(ELEMENTS)}
TERMS = ELEMENTS[:EXPANSION]


def order_of(element):
    return sum(ELEMENTS[element])


# Seed table
def table_entry(index):
    parity = index >> 6
    j = index & 63

    # Hold m_mid as numerator over 128 >> parity
    numerator = 129 + 2 * j
    denominator = 128 >> parity

    # Round 2^16 / sqrt(m_mid), which is never a tie
    twice = math.isqrt((denominator << 34) // numerator)
    return (twice + 1) >> 1


SEED_TABLE = [table_entry(index) for index in range(128)]


def seed(x, y, z):
    s = x * x + y * y + z * z
    p = max(s.bit_length() - 1, 0)
    q = p - p % 2
    m = s << (30 - q)
    index = ((p % 2) << 6) | (((s << 6) >> p) & 63)
    y0 = SEED_TABLE[index]

    # Take one Newton step
    t = (m * y0 * y0) >> 32
    h = (3 << 30) - t
    y1 = (y0 * h) >> 18

    d0 = wrap(rne(y1, q // 2 - 6), 24)
    w = (y1 * y1) >> 26
    scales = [rne(w * c, q - 1) & 0xFFFFFF for c in RECIPROCALS]
    return d0, scales


def order_weights(n):
    return 2 * n - 1, n - 1


def derivatives(x, y, z):
    d0, scales = seed(x, y, z)
    coord = (x, y, z)
    value = {(0, 0, 0): d0}

    for n in range(1, ORDERS + 1):
        first_weight, second_weight = order_weights(n)
        for k in multi_indices(n):
            s1 = 0
            s2 = 0
            for axis in range(3):
                ki = k[axis]
                if ki >= 1:
                    lower = list(k)
                    lower[axis] -= 1
                    s1 += ki * coord[axis] * value[tuple(lower)]
                if ki >= 2:
                    lower[axis] -= 1
                    s2 += ki * (ki - 1) * value[tuple(lower)]
            total = first_weight * s1 + second_weight * s2 * 2048
            value[k] = wrap(rne(-total * scales[n - 1], 38), 24)

    return [value[k] for k in ELEMENTS]


# Contraction of one window
CONTRACTION = [[ELEMENT[tuple(a + b for a, b in zip(kj, ki))] for ki in TERMS] for kj in TERMS]


def contract(derivs, moments):
    result = []
    for row in CONTRACTION:
        total = sum(moment * derivs[e] for moment, e in zip(moments, row))
        result.append(wrap(total, 64))
    return result


# Link records
def field(value, bits):
    return value & ((1 << bits) - 1)


def table_record(index, x, y, z):
    return (KIND_TABLE << 62) | (index << 48) | (field(z, 16) << 32) | (field(y, 16) << 16) | field(x, 16)


def interaction_record(offset_index, slots, end_of_list):
    packed = 0
    for tile, slot in enumerate(slots):
        packed |= slot << (6 * tile)
    return (KIND_INTERACTION << 62) | (int(end_of_list) << 61) | (offset_index << 48) | packed


def swap_record():
    return KIND_SWAP << 62


def reserved_record():
    return KIND_RESERVED << 62


# Moment frames
def pack_frame(boxes):
    bits = 0
    for b, box in enumerate(boxes):
        for i, moment in enumerate(box):
            bits |= field(moment, 24) << (BOX_BITS * b + 24 * i)
    count = -(-BOX_BITS * len(boxes) // 64)
    return [(bits >> (64 * w)) & ((1 << 64) - 1) for w in range(count)]


def unpack_box(buffer, box):
    first = BOX_BITS * box // 64
    last = (BOX_BITS * box + BOX_BITS - 1) // 64
    words = buffer[first:last + 1]
    if None in words:
        raise ValueError(f"box {box} reads unwritten buffer words")
    bits = sum(word << (64 * n) for n, word in enumerate(words)) >> (BOX_BITS * box - 64 * first)
    return tuple(wrap(bits >> (24 * i), 24) for i in range(EXPANSION))


def interaction_list():
    # Target child at the low corner of its parent, offset = target - source
    span = range(-3, 3)
    return [(x, y, z) for z in span for y in span for x in span if max(abs(x), abs(y), abs(z)) >= 2]


def drain_order():
    groups = EXPANSION // LANES
    return [(tile, groups * lane + group)
            for group in range(groups) for tile in range(TILES) for lane in range(LANES)]


@lru_cache(maxsize=None)
def offset_derivatives(offset):
    return derivatives(*offset)


@lru_cache(maxsize=None)
def window(offset, moments):
    return contract(offset_derivatives(offset), moments)


# Offset table, moment buffers, tile accumulators and drains
class Engine:
    def __init__(self):
        self.table = [None] * TABLE_ENTRIES
        self.buffers = [[None] * FRAME_WORDS, [None] * FRAME_WORDS]
        self.fill = 0
        self.frames = []
        self.swaps = 0
        self.read_valid = False
        self.accumulators = [[0] * EXPANSION for _ in range(TILES)]
        self.first = True
        self.locals = []
        self.peak = 0

    def push_frame(self, words):
        self.frames.append(list(words))

    def record(self, word):
        kind = word >> 62
        if kind == KIND_TABLE:
            index = (word >> 48) & 0xFF
            self.table[index] = tuple(wrap(word >> shift, 16) for shift in (0, 16, 32))
        elif kind == KIND_INTERACTION:
            self.interaction((word >> 48) & 0xFF, [(word >> (6 * t)) & 63 for t in range(TILES)],
                             (word >> 61) & 1)
        elif kind == KIND_SWAP:
            self.swap()

    def swap(self):
        if self.swaps >= len(self.frames):
            raise ValueError("frame swap without a pushed frame")
        words = self.frames[self.swaps][:FRAME_WORDS]
        self.buffers[self.fill][:len(words)] = words
        self.swaps += 1
        self.fill ^= 1
        self.read_valid = True

    def interaction(self, offset_index, slots, end_of_list):
        if not self.read_valid:
            raise ValueError("interaction before the first frame swap")
        offset = self.table[offset_index]
        if offset is None:
            raise ValueError(f"offset entry {offset_index} never written")
        read = self.buffers[self.fill ^ 1]

        # Accumulate one window per tile
        for tile, slot in enumerate(slots):
            moments = unpack_box(read, slot) if slot < FRAME_BOXES else (0,) * EXPANSION
            products = window(offset, moments)
            acc = self.accumulators[tile]
            for j in range(EXPANSION):
                acc[j] = products[j] if self.first else wrap(acc[j] + products[j], 64)
                self.peak = max(self.peak, abs(acc[j]))

        self.first = bool(end_of_list)
        if end_of_list:
            for tile, j in drain_order():
                self.locals.append((int(j == EXPANSION - 1), tile, j, self.accumulators[tile][j]))
