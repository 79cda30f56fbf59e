#!/usr/bin/env python3
# Test case generator

import math
import random
import time
from pathlib import Path

import m2l_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MOMENT_LIMIT = 1 << 22
NONE_CODES = [34, 41, 62, 63]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.records = []
        self.frames = []
        self.engine = model.Engine()
        self.offsets = []

    def table(self, index, offset):
        self.offsets.append(offset)
        self.add(model.table_record(index, *offset))

    def frame(self, boxes, extra_words=()):
        words = model.pack_frame(boxes) + list(extra_words)
        self.frames.append(words)
        self.engine.push_frame(words)

    def swap(self):
        self.add(model.swap_record())

    def interaction(self, index, slots, end_of_list=False):
        self.add(model.interaction_record(index, slots, end_of_list))

    def add(self, record):
        self.records.append(record)
        self.engine.record(record)

    def boxes(self, count=model.FRAME_BOXES):
        return [[self.rng.randint(-MOMENT_LIMIT, MOMENT_LIMIT) for _ in range(model.EXPANSION)]
                for _ in range(count)]

    def slots(self, none_rate=0.0):
        return [self.rng.choice(NONE_CODES) if self.rng.random() < none_rate
                else self.rng.randrange(model.FRAME_BOXES) for _ in range(model.TILES)]

    def random_offset(self, low=2.0, high=7.0):
        while True:
            direction = [self.rng.gauss(0, 1) for _ in range(3)]
            norm = math.sqrt(sum(c * c for c in direction))
            radius = self.rng.uniform(low, high)
            offset = tuple(round(c / norm * radius * 4096) for c in direction)
            inside = all(-32768 <= c < 32768 for c in offset)
            if inside and sum(c * c for c in offset) >= 4 << 24:
                return offset

    def write(self):
        if self.engine.swaps != len(self.frames):
            raise ValueError(f"{self.name}: {len(self.frames)} frames for {self.engine.swaps} swaps")
        if not self.engine.first:
            raise ValueError(f"{self.name}: last list is not closed")

        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        moments = [(int(n == len(words) - 1) << 64) | word
                   for words in self.frames for n, word in enumerate(words)]
        expected = [(last << 72) | (tile << 69) | (j << 64) | (value & ((1 << 64) - 1))
                    for last, tile, j, value in self.engine.locals]
        write_lines(folder / "meta.hex",
                    [f"{len(self.records):08x}", f"{len(moments):08x}", f"{len(expected):08x}"])
        write_lines(folder / "records.hex", [f"{r:016x}" for r in self.records])
        write_lines(folder / "moments.hex", [f"{w:017x}" for w in moments])
        write_lines(folder / "expected.hex", [f"{w:019x}" for w in expected])
        print(f"  {self.name}: {len(self.records)} records, {len(moments)} moment words, "
              f"{len(expected)} local words, peak |acc| 2^{math.log2(max(self.engine.peak, 1)):.2f}")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def random_lists(case, entries, count, none_rate):
    for _ in range(count):
        length = case.rng.randint(1, 12)
        for n in range(length):
            case.interaction(case.rng.choice(entries), case.slots(none_rate), n == length - 1)


def workload():
    case = Case("workload", 1)
    offsets = [tuple(4096 * c for c in o) for o in model.interaction_list()]
    for index, offset in enumerate(offsets):
        case.table(index, offset)

    # Keep one frame for every list because a swap holds the link until every earlier
    # interaction is fed, which would stall the recurrence at each list end.
    case.frame(case.boxes())
    case.swap()

    for _ in range(3):
        order = case.rng.sample(range(len(offsets)), len(offsets))
        for n, index in enumerate(order):
            case.interaction(index, case.slots(), n == len(order) - 1)

    largest = [max(abs(d) for o in offsets for d, e in zip(model.offset_derivatives(o), model.ELEMENTS)
                   if sum(e) == n) for n in range(model.ORDERS + 1)]
    print(f"  largest |D| per order over the list: {largest}")
    return case


def random_case():
    case = Case("random", 2)
    indices = case.rng.sample(range(model.TABLE_ENTRIES), 24)
    for index in indices:
        case.table(index, case.random_offset())
    case.frame(case.boxes())
    case.swap()
    random_lists(case, indices, 3, 0.15)

    # Overwrite three entries, add three and send a frame with words past the end
    written = case.rng.sample(indices, 3)
    added = case.rng.sample(sorted(set(range(model.TABLE_ENTRIES)) - set(indices)), 3)
    for index in written + added:
        case.table(index, case.random_offset())
    indices += added
    extra = [case.rng.getrandbits(64) for _ in range(3)]
    case.frame(case.boxes(), extra)
    case.swap()
    case.add(model.reserved_record())
    random_lists(case, indices, 3, 0.15)

    # Send a short frame, so box 11 straddles its last word and boxes 12 to 33 remain from frame 0
    for index in case.rng.sample(indices, 4):
        case.table(index, case.random_offset())
    case.frame(case.boxes(11))
    case.swap()
    case.interaction(indices[0], [11, 12, 33, 0, 10, 11, 63, 20])
    random_lists(case, indices, 2, 0.15)
    return case


def none_slots():
    case = Case("none_slots", 3)
    for index in range(6):
        case.table(index, case.random_offset())
    case.frame(case.boxes())
    case.swap()

    # Ordinary and end-of-list records with none slots
    for n in range(5):
        case.interaction(case.rng.randrange(6), case.slots(0.25), False)
    slots = case.slots()
    slots[2] = model.NONE_SLOT
    slots[5] = 34
    case.interaction(case.rng.randrange(6), slots, True)

    # Tile 3 none for a whole list
    for n in range(4):
        slots = case.slots()
        slots[3] = NONE_CODES[n]
        case.interaction(case.rng.randrange(6), slots, n == 3)

    # Every tile none for a list of one
    case.interaction(0, [model.NONE_SLOT] * model.TILES, True)

    # Every tile none on the first record only
    case.interaction(1, [model.NONE_SLOT] * model.TILES, False)
    case.interaction(2, case.slots(), False)
    slots = case.slots()
    slots[7] = model.NONE_SLOT
    case.interaction(3, slots, True)
    return case


def single():
    case = Case("single", 4)
    offsets = [(8192, 0, 0), (-32768, -32768, -32768), (0, -8192, 0), case.random_offset()]
    for index, offset in enumerate(offsets):
        case.table(index, offset)
    case.frame(case.boxes())
    case.swap()
    for index in range(4):
        case.interaction(index, case.slots(), True)
    return case


def bound():
    case = Case("bound", 5)
    case.table(0, (8192, 0, 0))
    case.frame([[-(1 << 23)] * model.EXPANSION for _ in range(model.FRAME_BOXES)])
    case.swap()
    length = 6553
    for n in range(length):
        case.interaction(0, case.slots(), n == length - 1)
    return case


def table_swap():
    case = Case("table_swap", 6)
    for index in range(4):
        case.table(index, case.random_offset())
    for _ in range(4):
        case.frame(case.boxes())
    case.swap()

    # Overwrite an entry right after its use, and swap inside the list
    case.interaction(0, case.slots())
    case.table(0, case.random_offset())
    case.interaction(0, case.slots())
    case.interaction(1, case.slots())
    case.swap()
    case.interaction(0, case.slots())
    case.table(1, case.random_offset())
    case.interaction(1, case.slots(), True)

    # Swap twice inside the next list, with writes right before use
    case.interaction(2, case.slots())
    case.swap()
    case.table(2, case.random_offset())
    case.interaction(2, case.slots())
    case.table(2, case.random_offset())
    case.swap()
    case.interaction(2, case.slots())
    case.interaction(3, case.slots(), True)
    return case


def seed_interval(offset):
    s = sum(c * c for c in offset)
    p = max(s.bit_length() - 1, 0)
    return ((p % 2) << 6) | (((s << 6) >> p) & 63)


def seed_table():
    case = Case("seed_table", 7)

    # Find one offset in every interval of the seed table, 2 <= r < 8
    offsets = {}
    while len(offsets) < 128:
        offset = case.random_offset(2.0, 8.0)
        offsets.setdefault(seed_interval(offset), offset)

    # Add offsets with r^2 below 4 LSB, which leave s unnormalized, and an exact power of two
    close = [(0, 0, 0), (1, 0, 0), (0, -1, 1), (-1, -1, -1), (0, 0, -16384)]
    entries = case.rng.sample(range(model.TABLE_ENTRIES), 128 + len(close))
    for index, offset in zip(entries, [offsets[i] for i in range(128)] + close):
        case.table(index, offset)
    case.frame(case.boxes())
    case.swap()

    # Use every entry once, in lists of 1 to 16 interactions
    order = case.rng.sample(entries, len(entries))
    while order:
        length = min(case.rng.randint(1, 16), len(order))
        for n in range(length):
            case.interaction(order.pop(), case.slots(0.1), n == length - 1)
    return case


def write_derivatives(case):
    offsets = case.offsets[:16]
    lines = [f"{d & 0xFFFFFF:06x}" for offset in offsets for d in model.offset_derivatives(offset)]
    write_lines(CASES / "derivatives.hex", lines)
    write_lines(CASES / "derivative_offsets.hex",
                [f"{model.field(z, 16) << 32 | model.field(y, 16) << 16 | model.field(x, 16):012x}"
                 for x, y, z in offsets])
    print(f"  derivatives: {len(offsets)} offsets, {len(lines)} elements")


def main():
    start = time.time()
    print(f"writing cases to {CASES}")
    for build in (workload, random_case, none_slots, single, bound, table_swap, seed_table):
        begin = time.time()
        case = build()
        case.write()
        if case.name == "random":
            write_derivatives(case)
        print(f"    ({time.time() - begin:.1f} s)")
    print(f"done ({time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
