#!/usr/bin/env python3
# Merge cases and reference order

import os
import random
import sys

A, B = 0, 1
STAMP_MAX = (1 << 48) - 1
TYPE_TLP, TYPE_DLLP, TYPE_OS, TYPE_IDLE, TYPE_GAP = 1, 2, 3, 4, 8


def record_type(length):
    if length == 3:
        return TYPE_IDLE
    if length == 5:
        return TYPE_GAP
    if length in (4, 6):
        return TYPE_DLLP
    if length == 8:
        return TYPE_OS
    return TYPE_TLP


class Case:
    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.options = ["seed %d" % seed]
        self.events = [[], []]
        self.records = [[], []]
        self.discarded = [0, 0]
        self.watermark = [0, 0]

    def option(self, text):
        self.options.append(text)

    def record(self, direction, cycle, stamp, length, watermark=None):
        info = self.random.getrandbits(16)
        aux = self.random.getrandbits(16)
        words = [
            record_type(length) << 28 | direction << 27 | length << 16 | info,
            stamp & 0xFFFFFFFF,
            aux << 16 | stamp >> 32,
        ]
        if watermark is None:
            watermark = stamp
        self.records[direction].append((stamp, length))
        self.events[direction].append(["R", direction, cycle] + words + [watermark])

    def mark(self, direction, cycle, watermark):
        self.events[direction].append(["W", direction, cycle, watermark])

    def finish(self, cycle=None):
        for direction in (A, B):
            last = self.events[direction][-1][2] if self.events[direction] else 0
            self.mark(direction, last if cycle is None else cycle, STAMP_MAX)

    def check(self):
        for direction in (A, B):
            stamps = [stamp for stamp, _ in self.records[direction]]
            if stamps != sorted(stamps):
                raise ValueError("%s: stamps of one direction decrease" % self.name)

            # Every watermark must stay at or below every later stamp
            later = STAMP_MAX
            for event in reversed(self.events[direction]):
                mark = event[-1]
                if mark > later:
                    raise ValueError("%s: watermark %x ahead of a later record" % (self.name, mark))
                if event[0] == "R":
                    later = min(later, event[4] | (event[5] & 0xFFFF) << 32)

            marks = [event[-1] for event in self.events[direction]]
            if marks != sorted(marks):
                raise ValueError("%s: watermark decreases" % self.name)

    def expected(self):
        order = []
        i = self.discarded[A]
        j = self.discarded[B]
        a = self.records[A]
        b = self.records[B]
        while i < len(a) or j < len(b):
            if j >= len(b) or (i < len(a) and a[i][0] <= b[j][0]):
                order.append((A, i))
                i += 1
            else:
                order.append((B, j))
                j += 1
        return order

    def write(self, path, swap_first_tie=False):
        self.check()
        order = self.expected()
        if swap_first_tie:
            for k in range(len(order) - 1):
                first = self.records[order[k][0]][order[k][1]][0]
                second = self.records[order[k + 1][0]][order[k + 1][1]][0]
                if order[k][0] == A and order[k + 1][0] == B and first == second:
                    order[k], order[k + 1] = order[k + 1], order[k]
                    break
            else:
                raise ValueError("%s: no tie to swap" % self.name)
        with open(path, "w") as out:
            out.write("# %s\n" % self.name)
            for option in self.options:
                out.write(option + "\n")
            for direction in (A, B):
                for event in self.events[direction]:
                    out.write("%s %d %d" % tuple(event[:3])
                          + "".join(" %x" % value for value in event[3:]) + "\n")
            for direction in (A, B):
                for index in range(self.discarded[direction]):
                    out.write("D %d %d\n" % (direction, index))
            for direction, index in order:
                out.write("E %d %d\n" % (direction, index))
            out.write("done\n")


def short_length(rng):
    return rng.choice([3, 3, 4, 5, 6, 6, 6, 8, 9, 10, 12, 16])


def mixed_length(rng):
    draw = rng.random()
    if draw < 0.7:
        return short_length(rng)
    if draw < 0.95:
        return rng.randint(17, 40)
    return rng.randint(41, 1032)


def random_stream(case, direction, count, start, length_of, stamp_step, commit_gap,
                  lag_chance=0.3, mark_chance=0.1):
    rng = case.random
    stamps = []
    stamp = start
    for _ in range(count):
        stamps.append(stamp)
        stamp += rng.randint(*stamp_step)
    stamps.append(stamp)
    cycle = 0
    for k in range(count):
        cycle += rng.randint(*commit_gap)
        length = length_of(rng)

        # Publish the next stamp, or lag behind it some of the time
        watermark = stamps[k + 1]
        if rng.random() < lag_chance:
            watermark = rng.randint(stamps[k], stamps[k + 1])
        watermark = max(watermark, case.watermark[direction])
        case.watermark[direction] = watermark
        case.record(direction, cycle, stamps[k], length, watermark)

        # Move the watermark on its own now and then
        if rng.random() < mark_chance:
            cycle += rng.randint(0, 6)
            case.mark(direction, cycle, stamps[k + 1])
            case.watermark[direction] = stamps[k + 1]
    return cycle


def equal_stamps():
    case = Case("equal_stamps", seed=11)
    rng = case.random
    stamps = sorted(rng.randint(0x1000, 0x1400) for _ in range(300))
    for direction in (A, B):
        cycle = 0
        chosen = sorted(rng.sample(stamps, 200))
        for k, stamp in enumerate(chosen):
            cycle += rng.randint(0, 3)
            following = chosen[k + 1] if k + 1 < len(chosen) else stamp + 1
            case.record(direction, cycle, stamp, short_length(rng), following)
    case.finish()
    return case


def equal_stamps_stalled():
    case = equal_stamps()
    case.name = "equal_stamps_stalled"
    case.option("stall 40")
    return case


def quiet_direction(seed=21):
    # The quiet side holds its watermark at an open run, the other side queues
    # records behind it, and the run closes with its early stamp
    case = Case("quiet_direction", seed=seed)
    rng = case.random
    cycle = [0, 0]
    start = 1000
    for episode in range(40):
        quiet = rng.choice((A, B))
        busy = 1 - quiet
        end = start + 100
        wait = rng.randint(4, 80)
        offset = rng.choice((0, 1, 20, 20, 39))
        cycle[quiet] = max(cycle) + 1
        cycle[busy] = cycle[quiet]
        case.mark(quiet, cycle[quiet], start)

        # Records of the busy side behind the open run, tie included
        count = rng.randint(1, 6)
        stamps = [start + offset + 3 * k for k in range(count)]
        for k, stamp in enumerate(stamps):
            cycle[busy] += rng.randint(0, 2)
            following = stamps[k + 1] if k + 1 < count else end
            case.record(busy, cycle[busy], stamp, short_length(rng), following)

        # Close the run with its early stamp and move the watermark in the same cycle
        cycle[quiet] += wait
        if rng.random() < 0.3:
            case.record(quiet, cycle[quiet], start, 3, start + 2)
            case.record(quiet, cycle[quiet], start + 2, 6, end)
        else:
            case.record(quiet, cycle[quiet], start, 3, end)
        start = end
    case.finish()
    return case


def quiet_long_body():
    # The quiet side writes a long body over many cycles before its header
    case = Case("quiet_long_body", seed=23)
    case.mark(A, 0, 5000)
    for k in range(8):
        case.record(B, 2 + k, 5010 + 5 * k, 6, 5015 + 5 * k)
    case.record(A, 10, 5000, 1032, 5200)
    case.record(A, 11, 5200, 1032, 6000)
    case.record(B, 200, 5300, 4, 5400)
    case.finish()
    return case


def empty_below():
    # An empty direction with its watermark below the other's head
    case = Case("empty_below", seed=31)
    case.mark(B, 0, 500)
    case.record(A, 1, 600, 6, 605)
    case.record(A, 1, 605, 6, 610)
    case.mark(B, 60, 599)
    case.mark(B, 120, 600)
    case.record(B, 180, 600, 4, 700)

    # The tie in the other direction: B waits at A's watermark
    case.mark(A, 200, 900)
    case.record(B, 201, 900, 6, 905)
    case.record(B, 201, 905, 6, 1000)
    case.mark(A, 260, 900)
    case.record(A, 320, 900, 3, 950)
    case.mark(A, 380, 1200)

    # A watermark that rises just past the head
    case.mark(B, 400, 1100)
    case.record(A, 401, 1200, 8, 1300)
    case.mark(B, 460, 1199)
    case.record(B, 520, 1199, 3, 1210)
    case.finish(600)
    return case


def long_records():
    case = Case("long_records", seed=41)
    case.option("stall 20")
    for direction in (A, B):
        random_stream(case, direction, 150, 0x2000 + direction, lambda rng: rng.choice(
            [3, 6, 16, 17, 18, 29, 30, 31, 32, 100, 517, 1031, 1032]), (1, 400), (0, 30))
    case.finish()
    return case


def back_to_back(name, ties=False, stall=0):
    # Minimum TLPs every 5 symbol times on both directions, 6-word records
    case = Case(name, seed=51)
    count = 3000
    for direction in (A, B):
        offset = 0 if ties else 2 * direction
        for k in range(count):
            stamp = 0x10000 + 5 * k + offset
            case.record(direction, 0, stamp, 6, stamp + 5)
    case.finish()
    if stall:
        case.option("stall %d" % stall)
    else:
        case.option("throughput 195")
    return case


def random_case(seed, stall):
    case = Case("random_seed%d" % seed, seed=seed)
    case.option("stall %d" % stall)
    rng = case.random
    for direction in (A, B):
        random_stream(case, direction, 600, 0x8000 + rng.randint(0, 50), mixed_length,
                      (0, rng.choice((3, 12, 40))), (0, rng.choice((1, 4, 10))))
    case.finish()
    return case


def full_fifo(name, length, count):
    # A quiet direction holds the other until its record FIFO is full
    case = Case(name, seed=61)
    case.option("stall 10")
    case.mark(B, 0, 100)
    for k in range(count):
        case.record(A, 0, 200 + k, length, 201 + k)
    case.record(B, 4000, 100, 1032, 150)
    case.record(B, 4000, 150, 6, 3000)
    case.finish()
    return case


def control_records():
    case = Case("control_records", seed=71)
    case.option("stall 25")
    case.option("start c0050000 00000100 00000000 00000100 5a170c03")
    case.option("end d0050002 00000900 00000000 00000003 00000001")
    for direction in (A, B):
        random_stream(case, direction, 100, 0x100, mixed_length, (0, 20), (0, 3))
    case.finish()
    return case


def discard_then_active():
    # Records committed while the merge is inactive are discarded in order
    case = Case("discard_then_active", seed=81)
    case.option("active_from 600")
    rng = case.random
    for direction in (A, B):
        for k in range(40):
            case.record(direction, 2 * k, 0x400 + 7 * k + direction, rng.choice([3, 6, 20, 40, 300]),
                        0x400 + 7 * k + 7)
        case.discarded[direction] = 40
    for direction in (A, B):
        cycle = 700
        for k in range(60):
            cycle += rng.randint(0, 3)
            stamp = 0x800 + 5 * k + 2 * direction
            case.record(direction, cycle, stamp, rng.choice([3, 6, 20, 40]), stamp + 5)
    case.finish()
    return case


def stamp_carry():
    # Stamps that carry from bit 31 into the high stamp word
    case = Case("stamp_carry", seed=91)
    case.option("stall 20")
    for direction in (A, B):
        random_stream(case, direction, 300, 0xFFFFFC00 + 3 * direction, mixed_length, (0, 12), (0, 3))
    case.finish()
    return case


CASES = [
    equal_stamps, equal_stamps_stalled, quiet_direction, quiet_long_body, empty_below,
    long_records, control_records, discard_then_active, stamp_carry,
    lambda: full_fifo("full_data_queue", 16, 800),
    lambda: full_fifo("full_header_queue", 3, 1500),
    lambda: back_to_back("back_to_back"),
    lambda: back_to_back("back_to_back_ties", ties=True),
    lambda: back_to_back("back_to_back_stalled", stall=30),
    lambda: random_case(101, 0), lambda: random_case(102, 30), lambda: random_case(103, 60),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTPUT_DIRECTORY")
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    names = []
    for make in CASES:
        case = make()
        case.write(os.path.join(directory, case.name + ".txt"))
        names.append(case.name)

    # Swap the first tie of a case to prove that the order check fires
    case = equal_stamps()
    case.name = "wrong_tie_order"
    case.write(os.path.join(directory, case.name + ".txt"), swap_first_tie=True)

    with open(os.path.join(directory, "cases.lst"), "w") as out:
        out.write("\n".join(names) + "\n")
    print("wrote %d cases and one wrong expectation to %s" % (len(names), directory))


if __name__ == "__main__":
    main()
