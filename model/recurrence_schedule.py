#!/usr/bin/env python3
# Recurrence issue schedule model

import argparse
import random
import sys
from collections import defaultdict

ORDERS = 6
ELEMENTS = 84
LOOP = 10
WRITE_STAGE = LOOP - 1
SCALE_STAGE = 5
DRAIN = 7
START_THRESHOLD = 54
WINDOW = 100
SLOTS = 3
SLOT_WORDS = 42

# Seed timing in cycles, counted from the accept edge and from the context grant
SEED_HEAD = 31
SEED_D0 = 4
SEED_SCALE_STEP = 2
SEED_IDLE = 17

# Workspace word offsets of each order inside a context's 32 words
ORDER_BASE = [0, 0, 1, 2, 4, 7]
CONTEXT_WORDS = 32


def multi_indices(n):
    return [(n - b - c, b, c) for c in range(n + 1) for b in range(n - c + 1)]


ORDER_START = [n * (n + 1) * (n + 2) // 6 for n in range(ORDERS + 2)]
POSITION = {k: p for n in range(ORDERS + 1) for p, k in enumerate(multi_indices(n))}


class Fail(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Fail(message)


class Step:
    """One element issue of a context: what it reads and which halves it uses."""

    def __init__(self, n, b, c, x1, x3, y1, y3, prefetched):
        self.n = n
        self.b = b
        self.c = c
        self.a = n - b - c
        self.x1 = x1
        self.x3 = x3
        self.y1 = y1
        self.y3 = y3
        self.reads = {}
        self.x1_uses = self.a >= 1
        self.x3_uses = c >= 1
        self.y1_uses = self.a >= 2
        self.y3_uses = c >= 2

        # Order n-1 streams share one bank, so X3 reads its word one step early
        # whenever X1 needs that bank in the step where X3 crosses a word.
        self.x1_read = self.x1_uses and x1 % 2 == 0
        self.x3_now = self.x3_uses and x3 % 2 == 0 and not prefetched
        self.y1_read = self.y1_uses and y1 % 2 == 0
        self.y3_read = self.y3_uses and y3 % 2 == 0
        self.prefetch = False
        last = self.a == 0 and c == n
        if not last:
            b2, c2 = (b + 1, c) if self.a >= 1 else (0, c + 1)
            a2 = n - b2 - c2
            x1_next = x1 + int(self.x1_uses)
            x3_next = x3 + int(self.x3_uses)
            self.prefetch = c2 >= 1 and x3_next % 2 == 0 and a2 >= 1 and x1_next % 2 == 0
            self.next = (n, b2, c2, x1_next, x3_next, y1 + int(self.y1_uses), y3 + int(self.y3_uses))
        else:
            self.next = (n + 1, 0, 0, 0, 0, 0, 0)
        self.last_of_order = last

        if n >= 1:
            bank = (n - 1) % 2
            if self.x1_read:
                self.reads[bank] = ("x1", x1 // 2)
            if self.x3_now:
                check(bank not in self.reads, f"X1 and X3 both read order {n - 1} at {self.a, b, c}")
                self.reads[bank] = ("x3", x3 // 2)
            if self.prefetch:
                check(bank not in self.reads, f"X3 prefetch collides at {self.a, b, c}")
                self.reads[bank] = ("x3", (x3 + int(self.x3_uses)) // 2)
        if n >= 2:
            bank = n % 2
            if self.y1_read:
                self.reads[bank] = ("y1", y1 // 2)
            if self.y3_read:
                check(bank not in self.reads, f"Y1 and Y3 both read order {n - 2} at {self.a, b, c}")
                self.reads[bank] = ("y3", y3 // 2)


def order_steps():
    """The fixed sequence of steps of one offset, orders 0 to 6."""
    steps = []
    state = (0, 0, 0, 0, 0, 0, 0)
    prefetched = False
    while state[0] <= ORDERS:
        step = Step(*state, prefetched)
        steps.append(step)
        prefetched = step.prefetch
        state = step.next
    check(len(steps) == ELEMENTS, f"{len(steps)} steps for {ELEMENTS} elements")
    return steps


STEPS = order_steps()


def word_address(context, order, word):
    return CONTEXT_WORDS * context + ORDER_BASE[order] + word


class Context:
    def __init__(self, index):
        self.index = index
        self.active = False
        self.loaded = False
        self.loaded_scales = 0
        self.free_at = 0
        self.offset = None
        self.e = 0
        self.wait = 0
        self.slot = 0

        # Operand registers of stage G
        self.x1_hold = None
        self.x_last = None
        self.x3_word = (None, None)
        self.y1_hold = None
        self.y3_hold = None
        self.y_recent = [None, None]


class Model:
    def __init__(self, arrivals, window_stretch=None, sequencer_start=2, threshold=START_THRESHOLD,
                 loop=LOOP, count=None, verbose=False):
        self.arrivals = arrivals
        self.count = count
        self.window_stretch = window_stretch or (lambda k: 0)
        self.sequencer_start = sequencer_start
        self.threshold = threshold
        self.loop = loop
        self.write_stage = loop - 1
        self.verbose = verbose

        self.contexts = [Context(0), Context(1)]
        self.young = 1
        self.next_start = 0
        self.held = 0

        # Seed
        self.seed_state = "idle"
        self.seed_offset = 0
        self.seed_ready_at = 0
        self.seed_grant = None
        self.accepted = {}

        # Pipeline and memories
        self.inflight = []
        self.bank = [defaultdict(lambda: [None, None]) for _ in range(2)]
        self.copy = defaultdict(lambda: None)
        self.issue_log = []
        self.first_issue = {}
        self.last_write = {}
        self.start_cycle = {}
        self.grant_cycle = {}
        self.der_ready = {}
        self.slot_free_cycles = defaultdict(int)
        self.window_start = {}
        self.window_end = {}
        self.window_due = {}
        self.next_window = 0
        self.first_slot_write = {}
        self.order_last_issue = {}
        self.order_first_issue = {}
        self.cycle = 0

    # Seed: accept, head, grant, tail
    def seed_step(self, t):
        if self.seed_state == "idle":
            k = self.seed_offset
            if k < self.count and self.arrival(k) is not None and self.arrival(k) <= t:
                self.accepted[k] = t
                self.seed_state = "head"
                self.seed_ready_at = t + 1 + SEED_HEAD
        elif self.seed_state == "head" and t >= self.seed_ready_at:
            k = self.seed_offset
            ctx = self.contexts[k % 2]
            if not ctx.active and not ctx.loaded and t >= ctx.free_at:
                self.grant_cycle[k] = t
                self.seed_grant = t
                ctx.offset = k
                ctx.loaded_scales = 0
                self.seed_state = "tail"
        elif self.seed_state == "tail":
            k = self.seed_offset
            ctx = self.contexts[k % 2]
            g = self.seed_grant
            if t == g + SEED_D0:
                ctx.loaded = True
            for n in range(1, ORDERS + 1):
                if t == g + SEED_D0 + SEED_SCALE_STEP * n:
                    ctx.loaded_scales = n
            if t == g + SEED_IDLE - 1:
                self.seed_state = "idle"
                self.seed_offset += 1

    def arrival(self, k):
        if callable(self.arrivals):
            return self.arrivals(self, k)
        return self.arrivals[k]

    def start_step(self, t):
        c = self.next_start
        ctx = self.contexts[c]
        other = self.contexts[1 - c]
        if ctx.loaded and not ctx.active and self.held < SLOTS:
            if not other.active or other.e >= self.threshold:
                return c
        return None

    def ready(self, ctx):
        return ctx.active and ctx.wait == 0

    def run(self, limit):
        events = []
        for t in range(limit):
            self.cycle = t
            # Combinational decisions from registered state
            starting = self.start_step(t)
            young = self.contexts[self.young]
            old = self.contexts[1 - self.young]
            issuing = young if self.ready(young) else (old if self.ready(old) else None)
            if issuing is not None:
                self.issue(t, issuing)
            self.retire(t)
            self.window_step(t)

            # Register updates at the end of the cycle
            for ctx in self.contexts:
                if ctx.wait > 0:
                    ctx.wait -= 1
            if issuing is not None:
                self.after_issue(t, issuing)
            if starting is not None:
                ctx = self.contexts[starting]
                ctx.active = True
                ctx.loaded = False
                ctx.e = 0
                ctx.wait = 0
                ctx.slot = ctx.offset % SLOTS
                self.young = starting
                self.next_start = 1 - starting
                self.held += 1
                self.start_cycle[ctx.offset] = t
            self.held -= self.slot_free_cycles.get(t, 0)
            check(self.held >= 0, f"slot freed with none held at cycle {t}")
            self.seed_step(t)
            if len(self.window_end) == self.count and not self.inflight:
                return t
        raise Fail(f"not finished after {limit} cycles")

    def issue(self, t, ctx):
        step = STEPS[ctx.e]
        k = ctx.offset
        if ctx.e == 0:
            self.first_issue[k] = t
        self.order_first_issue.setdefault((k, step.n), t)
        self.order_last_issue[(k, step.n)] = t
        self.issue_log.append((t, k, ctx.e))

        # Dependency: every word read must hold data whose write was presented before now
        words = {}
        for bank, (stream, word) in step.reads.items():
            order = step.n - 1 if stream[0] == "x" else step.n - 2
            check(order % 2 == bank, "stream reads the wrong bank")
            address = word_address(ctx.index, order, word)
            content = []
            for half in range(2):
                entry = self.bank[bank][address][half]
                if entry is not None and entry[1] > t:
                    entry = None
                content.append(entry[0] if entry is not None else None)
            words[stream] = content
        if step.n >= 1:
            check(t + SCALE_STAGE > self.scale_time(ctx, step.n),
                  f"offset {k} order {step.n} scale not loaded in time")
        self.inflight.append((t, ctx, step, k, ctx.e, words))
        self.gather(ctx, step, k, words)

    def scale_time(self, ctx, n):
        return self.grant_cycle[ctx.offset] + SEED_D0 + SEED_SCALE_STEP * n

    def gather(self, ctx, step, k, words):
        """Stage G: pick the six operands and check them against the multi-index."""
        a, b, c, n = step.a, step.b, step.c, step.n
        got = {}
        if step.x1_uses:
            if step.x1_read:
                lo, hi = words["x1"]
                got["x1"] = lo
                ctx.x1_hold = hi
            else:
                got["x1"] = ctx.x1_hold
        if step.b >= 1:
            got["x2"] = ctx.x_last
        if step.x3_uses:
            if step.x3_now:
                lo, hi = words["x3"]
                got["x3"] = lo
                ctx.x3_word = (lo, hi)
            else:
                got["x3"] = ctx.x3_word[step.x3 % 2]
        if step.prefetch:
            ctx.x3_word = tuple(words["x3"])
        ctx.x_last = got.get("x1")
        if step.y1_uses:
            if step.y1_read:
                lo, hi = words["y1"]
                got["y1"] = lo
                ctx.y1_hold = hi
            else:
                got["y1"] = ctx.y1_hold
        if b >= 2:
            got["y2"] = ctx.y_recent[1]
        if step.y3_uses:
            if step.y3_read:
                lo, hi = words["y3"]
                got["y3"] = lo
                ctx.y3_hold = hi
            else:
                got["y3"] = ctx.y3_hold
        ctx.y_recent = [got.get("y1"), ctx.y_recent[0]]

        expected = {}
        if a >= 1:
            expected["x1"] = (k, (a - 1, b, c))
        if b >= 1:
            expected["x2"] = (k, (a, b - 1, c))
        if c >= 1:
            expected["x3"] = (k, (a, b, c - 1))
        if a >= 2:
            expected["y1"] = (k, (a - 2, b, c))
        if b >= 2:
            expected["y2"] = (k, (a, b - 2, c))
        if c >= 2:
            expected["y3"] = (k, (a, b, c - 2))
        for name, value in expected.items():
            check(got.get(name) == value,
                  f"offset {k} element {(a, b, c)} operand {name} is {got.get(name)}, expected {value}")

    def after_issue(self, t, ctx):
        step = STEPS[ctx.e]
        ctx.e += 1
        if step.last_of_order:
            ctx.wait = self.loop - 1
        if ctx.e == ELEMENTS:
            ctx.active = False
            ctx.free_at = t + DRAIN

    def retire(self, t):
        """Stage W: present the result to its workspace bank and to the copies."""
        keep = []
        writes = defaultdict(int)
        copy_writes = 0
        for entry in self.inflight:
            issued, ctx, step, k, e, _ = entry
            if t < issued + self.write_stage:
                keep.append(entry)
                continue
            check(t == issued + self.write_stage, "element missed its write stage")
            position = POSITION[(step.a, step.b, step.c)]
            if step.n < ORDERS:
                bank = step.n % 2
                address = word_address(ctx.index, step.n, position // 2)
                self.bank[bank][address][position % 2] = ((k, (step.a, step.b, step.c)), t + 1)
                writes[bank] += 1
            slot = k % SLOTS
            self.copy[(slot, e)] = (k, t + 1)
            copy_writes += 1
            self.first_slot_write.setdefault(k, t)
            if e == ELEMENTS - 1:
                self.last_write[k] = t
                self.der_ready[k] = t + 1
                check(k == len(self.der_ready) - 1, f"offset {k} completes out of order")
        for bank, n in writes.items():
            check(n <= 1, f"bank {bank} has {n} writes in cycle {t}")
        check(copy_writes <= 1, f"{copy_writes} copy writes in cycle {t}")
        self.inflight = keep

    def window_step(self, t):
        k = self.next_window
        if k >= self.count:
            return
        if k in self.window_start:
            if t == self.window_due[k]:
                self.window_end[k] = t
                self.slot_free_cycles[t] += 1
                self.next_window += 1
            else:
                return
        k = self.next_window
        if k >= self.count or k in self.window_start:
            return
        if k in self.der_ready and t >= self.der_ready[k] + self.sequencer_start:
            previous = self.window_end.get(k - 1, -1)
            if k == 0 or t >= previous:
                self.window_start[k] = t
                self.window_due[k] = t + WINDOW + self.window_stretch(k)
                slot = k % SLOTS
                for e in range(ELEMENTS):
                    entry = self.copy[(slot, e)]
                    check(entry is not None and entry[0] == k and entry[1] <= t,
                          f"window {k} reads element {e} before it is written")

    def verify_windows(self):
        for k in range(self.count - SLOTS):
            end = self.window_end[k]
            first = self.first_slot_write[k + SLOTS]
            check(first >= end - 1, f"offset {k + SLOTS} writes slot {k % SLOTS} before window {k} ends")


def describe_order():
    lines = []
    lines.append("Element order and operand streams (positions within the order read)")
    lines.append(" e  n  (a,b,c)   X1  X2  X3  Y1  Y2  Y3   reads")
    for e, step in enumerate(STEPS):
        reads = []
        for bank in sorted(step.reads):
            stream, word = step.reads[bank]
            order = step.n - 1 if stream[0] == "x" else step.n - 2
            kind = "early" if stream == "x3" and step.prefetch else ""
            reads.append(f"{stream}:o{order}w{word}{('(' + kind + ')') if kind else ''}")
        fields = [
            f"{step.x1:2d}" if step.x1_uses else " -",
            " p" if step.b >= 1 else " -",
            f"{step.x3:2d}" if step.x3_uses else " -",
            f"{step.y1:2d}" if step.y1_uses else " -",
            " r" if step.b >= 2 else " -",
            f"{step.y3:2d}" if step.y3_uses else " -",
        ]
        lines.append(f"{e:2d}  {step.n}  {str((step.a, step.b, step.c)):9s} " + "  ".join(fields)
                     + "   " + " ".join(reads))
    return "\n".join(lines)


def reads_per_offset():
    counts = [0, 0]
    operands = [0, 0]
    for step in STEPS:
        for bank in step.reads:
            counts[bank] += 1
        if step.n >= 1:
            operands[(step.n - 1) % 2] += int(step.x1_uses) + int(step.b >= 1) + int(step.x3_uses)
        if step.n >= 2:
            operands[step.n % 2] += int(step.y1_uses) + int(step.b >= 2) + int(step.y3_uses)
    return counts, operands


def run_case(name, count, arrivals, stretch=None, threshold=START_THRESHOLD, loop=LOOP, quiet=False,
             sequencer_start=2):
    model = Model(arrivals, stretch, sequencer_start=sequencer_start, threshold=threshold, loop=loop,
                  count=count)
    end = model.run(200000)
    model.verify_windows()
    starts = [model.window_start[k] for k in range(count)]
    periods = [b - a for a, b in zip(starts, starts[1:])]
    latency = [model.last_write[k] - model.first_issue[k] + 1 for k in range(count)]
    ready_after_free = []
    for k in range(SLOTS, count):
        ready_after_free.append(model.der_ready[k] - model.window_end[k - SLOTS])
    ready_after_accept = [model.der_ready[k] - model.accepted[k] for k in range(count)]
    result = {
        "name": name,
        "end": end,
        "periods": periods,
        "latency": latency,
        "ready_after_free": ready_after_free,
        "ready_after_accept": ready_after_accept,
        "model": model,
    }
    if not quiet:
        steady = periods[SLOTS:] if len(periods) > SLOTS else periods
        print(f"  {name}: {count} offsets, windows every {min(steady)}..{max(steady)} cycles "
              f"(mean {sum(steady) / len(steady):.2f} after the first {SLOTS}), "
              f"first issue to last write {min(latency)}..{max(latency)}, "
              f"slot free to der_ready {min(ready_after_free) if ready_after_free else '-'}"
              f"..{max(ready_after_free) if ready_after_free else '-'}, "
              f"accept to der_ready {min(ready_after_accept)}..{max(ready_after_accept)}")
    return result


def offered_after(lag, delay):
    """Offer offset k a fixed delay after window k - lag starts."""
    def arrival(model, k):
        if k < lag:
            return 0
        start = model.window_start.get(k - lag)
        return None if start is None else start + delay
    return arrival


def latest_offer():
    """Latest point in window k-3 at which offset k can be offered without losing a cycle."""
    best = None
    for delay in range(0, WINDOW + 1, 5):
        result = run_case("offer", 30, offered_after(3, delay), quiet=True)
        if max(result["periods"][SLOTS:]) > WINDOW:
            break
        best = delay
    return best


def steady_period_table(model, k):
    """Issue slots of one 100-cycle period, relative to the first issue of offset k."""
    t0 = model.first_issue[k]
    rows = []
    for t, offset, e in model.issue_log:
        if t0 <= t < t0 + WINDOW:
            step = STEPS[e]
            rows.append((t - t0, offset - k, e, step.n))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Recurrence issue schedule model")
    parser.add_argument("--table", action="store_true", help="print the element order table")
    parser.add_argument("--period", action="store_true", help="print one steady-state period")
    arguments = parser.parse_args()

    failures = 0
    passes = 0
    print("checking the element order and operand streams")
    counts, operands = reads_per_offset()
    print(f"  word reads per offset: even bank {counts[0]}, odd bank {counts[1]}; "
          f"operands {operands[0]} even, {operands[1]} odd "
          f"({sum(operands) / sum(counts):.2f} operands per word read)")
    if arguments.table:
        print(describe_order())

    cases = []
    rng = random.Random(7)
    cases.append(("steady, offsets queued", 40, [0] * 40, None))
    cases.append(("offset k offered 70 cycles into window k-3", 40, offered_after(3, 70), None))
    cases.append(("stretched windows", 40, [0] * 40, lambda k: rng.choice([0, 0, 0, 3, 17, 60])))
    cases.append(("sparse offsets", 12, [300 * k for k in range(12)], None))
    cases.append(("bursty offsets", 40, sorted(rng.randrange(0, 4000) for _ in range(40)), None))

    results = {}
    print("running the schedule")
    for name, count, arrivals, stretch in cases:
        try:
            results[name] = run_case(name, count, arrivals, stretch)
            passes += 1
        except Fail as error:
            print(f"  {name}: FAIL {error}")
            failures += 1

    # Show that the checks catch a loop one cycle too long and a starved old offset
    print("checking that the model rejects broken schedules")
    for name, kwargs, expect in (
        ("loop of 11 cycles", {"loop": 11}, "period"),
        ("no start threshold", {"threshold": 0}, "order"),
    ):
        try:
            result = run_case(name, 40, [0] * 40, quiet=True, **kwargs)
            steady = result["periods"][SLOTS:]
            if expect == "period" and max(steady) > WINDOW:
                print(f"  {name}: rejected (windows every {max(steady)} cycles)")
                passes += 1
            else:
                print(f"  {name}: FAIL not rejected")
                failures += 1
        except Fail as error:
            print(f"  {name}: rejected ({error})")
            passes += 1

    base = results.get("steady, offsets queued")
    if base is not None:
        model = base["model"]
        steady = base["periods"][SLOTS:]
        if max(steady) != WINDOW:
            print(f"  steady state: FAIL windows every {max(steady)} cycles")
            failures += 1
        k = 10
        issues = sum(1 for t, _, _ in model.issue_log
                     if model.first_issue[k] <= t < model.first_issue[k] + WINDOW)
        print(f"  issue rate in steady state: {issues} issues per {WINDOW} cycles")
        budget = model.window_start[k] - model.window_end[k - SLOTS]
        print(f"  budget from slot free (window {k - SLOTS} end) to window {k} start: {budget} cycles, "
              f"slot free to der_ready {model.der_ready[k] - model.window_end[k - SLOTS]}, "
              f"first issue to last write {model.last_write[k] - model.first_issue[k] + 1}")
        orders = [model.order_first_issue[(k, n)] - model.first_issue[k] for n in range(ORDERS + 1)]
        ends = [model.order_last_issue[(k, n)] - model.first_issue[k] for n in range(ORDERS + 1)]
        print("  offset in steady state, order first..last issue relative to its first issue: "
              + ", ".join(f"{n}: {a}..{b}" for n, (a, b) in enumerate(zip(orders, ends))))
        if arguments.period:
            print("  one period (cycle, offset relative to the young one, element, order):")
            for row in steady_period_table(model, k):
                print(f"    {row[0]:3d} {row[1]:+d} e{row[2]:02d} n{row[3]}")

    slack = None
    for delay in range(2, 40):
        result = run_case("sequencer", 30, [0] * 30, quiet=True, sequencer_start=delay)
        if max(result["periods"][SLOTS:]) > WINDOW:
            break
        slack = delay
    print(f"  longest der_ready to window start that keeps windows every {WINDOW} cycles: {slack} cycles")
    for name in ("steady, offsets queued", "stretched windows"):
        if name in results:
            model = results[name]["model"]
            gaps = [model.first_issue[k] - model.window_end[k - SLOTS] for k in range(SLOTS, 40)]
            print(f"  {name}: first issue {min(gaps)}..{max(gaps)} cycles after the slot frees")
    latest = latest_offer()
    print(f"  latest offer of offset k that keeps windows every {WINDOW} cycles: "
          f"{latest} cycles after window k-3 starts")

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
