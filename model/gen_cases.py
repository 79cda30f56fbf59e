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
        self.frame_words(model.pack_frame(boxes) + list(extra_words))

    def frame_words(self, words):
        self.frames.append(list(words))
        self.engine.push_frame(words)

    # The stream carries the words up to the cut, then the refused word, as two frames of the
    # file. Only the words up to the cut reach the fill buffer, and no swap uses either.
    def cut_frame(self, words, cut):
        self.frames.append(list(words[:cut + 1]))
        self.frames.append([words[cut + 1]])
        engine = self.engine
        engine.buffers[engine.fill][:cut + 1] = words[:cut + 1]

    def compute_reset(self):
        if not self.engine.first:
            raise ValueError(f"{self.name}: compute reset inside an open list")
        self.engine.fill = 0
        self.engine.read_valid = False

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
        if self.engine.swaps != len(self.engine.frames):
            raise ValueError(f"{self.name}: {len(self.engine.frames)} frames for {self.engine.swaps} swaps")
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

    # Group the offsets in rows of equal y and z
    rows = {}
    for index, (x, y, z) in enumerate(model.interaction_list()):
        rows.setdefault((y, z), []).append(index)

    # Send every row its own full frame and swap it in ahead of the row, inside the list
    # The eight targets sit at the corners of a 2 x 2 x 2 block, so along a row of six
    # offsets they see 7 x 2 x 2 = 28 source boxes, which fill boxes 0 to 27 of the frame.
    # A list of 189 interactions has 27 rows of six offsets and 9 rows of three, where the
    # row crosses the near field, so it swaps 36 times, every three or six interactions,
    # and the next frame streams in while the current one is read.
    for _ in range(3):
        order = case.rng.sample(sorted(rows), len(rows))
        for row_number, row in enumerate(order):
            case.frame(case.boxes())
            case.swap()
            indices = case.rng.sample(rows[row], len(rows[row]))
            for n, index in enumerate(indices):
                last = row_number == len(order) - 1 and n == len(indices) - 1
                case.interaction(index, row_slots(model.interaction_list()[index]), last)

    largest = [max(abs(d) for o in offsets for d, e in zip(model.offset_derivatives(o), model.ELEMENTS)
                   if sum(e) == n) for n in range(model.ORDERS + 1)]
    print(f"  largest |D| per order over the list: {largest}")
    return case


def row_slots(offset):
    # Tile t targets corner (t & 1, t >> 1 & 1, t >> 2) and reads the source box target - offset
    slots = []
    for tile in range(model.TILES):
        x = (tile & 1) - offset[0]
        slots.append((x + 2) + 7 * ((tile >> 1) & 1) + 14 * (tile >> 2))
    return slots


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


def reset_pulse():
    before = Case("reset_pulse_before", 8)
    entries = before.rng.sample(range(model.TABLE_ENTRIES), 8)
    for index in entries:
        before.table(index, before.random_offset())

    # Keep the link stalled behind a long list while the second frame streams
    before.frame(before.boxes())
    before.swap()
    for n in range(16):
        before.interaction(before.rng.choice(entries), before.slots(0.1), n == 15)
    before.frame(before.boxes())
    before.swap()
    for n in range(4):
        before.interaction(before.rng.choice(entries), before.slots(0.1), n == 3)

    # Start the second case from what a compute reset keeps, the table and buffer 0
    # The bench cuts the first case at any point after the first swap, which leaves every
    # table write done and buffer 1 unknown.
    after = Case("reset_pulse_after", 9)
    after.engine.table = list(before.engine.table)
    after.engine.buffers[0] = list(before.engine.buffers[0])
    kept, rewritten = entries[0], entries[1]

    # Rewrite one entry, then read the kept entry and every box after a frame of eight words
    # The bench holds the first record over the pulse and may also hold a write of the same
    # offset to the kept entry that must never be taken, so the two offsets must differ. A
    # word that lands anywhere in buffer 0 must show, so the list reads all 34 boxes.
    offset = after.random_offset()
    if offset == after.engine.table[kept]:
        raise ValueError("reset_pulse_after: the rewritten offset equals the kept one")
    after.table(rewritten, offset)
    after.frame_words(model.pack_frame(after.boxes(2))[:8])
    after.swap()
    boxes = after.rng.sample(range(2, model.FRAME_BOXES), model.FRAME_BOXES - 2)
    boxes = [0, 1] + boxes + after.rng.sample(range(model.FRAME_BOXES), 5 * model.TILES - model.FRAME_BOXES)
    used = [kept, rewritten, kept] + [after.rng.choice(entries[2:]) for _ in range(2)]
    for n, index in enumerate(used):
        after.interaction(index, boxes[8 * n:8 * n + 8], n == len(used) - 1)
    return [before, after]


def reset_cut():
    case = Case("reset_cut", 10)
    for box in case.rng.sample(range(model.FRAME_BOXES), model.FRAME_BOXES):

        # Fill both buffers and leave buffer 0 filling
        for _ in range(2):
            case.frame(case.boxes())
            case.swap()

        # Cut a frame into buffer 0 after a random word of the box
        first = model.BOX_BITS * box // 64
        last = min((model.BOX_BITS * box + model.BOX_BITS - 1) // 64, model.FRAME_WORDS - 2)
        cut = case.rng.randint(first, last)
        words = model.pack_frame(case.boxes())
        if words[cut + 1] == case.engine.buffers[0][cut + 1]:
            raise ValueError("reset_cut: the refused word equals the word it would replace")
        case.cut_frame(words, cut)
        case.compute_reset()

        # Read every box of each buffer after a one-word frame into it
        entries = case.rng.sample(range(model.TABLE_ENTRIES), 4)
        for index in entries:
            case.table(index, case.random_offset())
        for _ in range(2):
            case.frame_words([case.rng.getrandbits(64)])
            case.swap()
            boxes = case.rng.sample(range(model.FRAME_BOXES), model.FRAME_BOXES)
            boxes += case.rng.sample(range(model.FRAME_BOXES), 5 * model.TILES - model.FRAME_BOXES)
            for n in range(5):
                case.interaction(case.rng.choice(entries), boxes[8 * n:8 * n + 8], n == 4)
    return case


def swap_pace():
    case = Case("swap_pace", 11)
    entries = list(range(16))
    for index in entries:
        case.table(index, case.random_offset())
    case.frame(case.boxes())
    case.swap()

    # Open with a list on the first frame, the reference for the first measured list
    for n in range(8):
        case.interaction(case.rng.choice(entries), case.slots(0.1), n == 7)

    # Swap every k interactions inside lists of 48
    # A frame of eight words holds box 0 alone, so its interactions read box 0 or none.
    for every in (1, 2, 4, 8, 16):
        short = every < 4
        for n in range(48):
            if n > 0 and n % every == 0:
                if short:
                    case.frame_words(model.pack_frame(case.boxes(2))[:8])
                else:
                    case.frame(case.boxes())
                case.swap()
            if short:
                slots = [0 if case.rng.random() < 0.8 else model.NONE_SLOT for _ in range(model.TILES)]
            else:
                slots = case.slots(0.1)
            case.interaction(case.rng.choice(entries), slots, n == 47)

    # Swap between lists of eight
    for _ in range(6):
        case.frame(case.boxes())
        case.swap()
        for n in range(8):
            case.interaction(case.rng.choice(entries), case.slots(0.1), n == 7)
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
    for build in (workload, random_case, none_slots, single, bound, table_swap, seed_table, reset_pulse,
                  reset_cut, swap_pace):
        begin = time.time()
        built = build()
        for case in built if isinstance(built, list) else [built]:
            case.write()
            if case.name == "random":
                write_derivatives(case)
        print(f"    ({time.time() - begin:.1f} s)")
    print(f"done ({time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
