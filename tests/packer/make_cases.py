#!/usr/bin/env python3
# Packer cases and reference rows

import os
import random
import sys

A, B = 0, 1
ROW_WORDS = 16
TYPE_TLP, TYPE_DLLP, TYPE_OS, TYPE_IDLE, TYPE_GAP = 1, 2, 3, 4, 8
TYPE_START, TYPE_END = 12, 13


def body_word(direction, position):
    # Same rule as the testbench's record FIFO model
    return (0xB0000000 if direction else 0xA0000000) | (position & 0x0FFFFFFF)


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
        self.lines = []
        self.position = [0, 0]
        self.stream = []
        self.rows = []
        self.stamp = 0x1000

    def option(self, text):
        self.options.append(text)

    def header(self, direction, length):
        self.stamp += self.random.randint(0, 20)
        info = self.random.getrandbits(16)
        aux = self.random.getrandbits(16)
        return [record_type(length) << 28 | direction << 27 | length << 16 | info,
                self.stamp & 0xFFFFFFFF, aux << 16 | self.stamp >> 32]

    def body(self, direction, count, keep=True):
        words = [body_word(direction, self.position[direction] + k) for k in range(count)]
        self.position[direction] += count
        if keep:
            self.stream.extend(words)

    def cycle(self, slots, discard=False):
        fields = ["S", "1" if discard else "0", str(len(slots))]
        for direction, headers, body, words in slots:
            fields += [str(direction), str(headers), str(body)]
            fields += ["%08x" % word for word in (words + [0, 0, 0])[:3]]
        self.lines.append(" ".join(fields))

    def start(self):
        self.lines.append("start")
        self.stream = []

    def control(self, words):
        self.cycle([(A, 3, 0, words[:3]), (B, 2, 0, words[3:5])])
        self.stream.extend(words)

    def start_record(self):
        self.control([TYPE_START << 28 | 5 << 16, self.stamp & 0xFFFFFFFF, self.stamp >> 32,
                      0x100, 0x5A170C03])

    def end_record(self):
        self.control([TYPE_END << 28 | 5 << 16 | 2, self.stamp & 0xFFFFFFFF, self.stamp >> 32,
                      self.random.randint(0, 99), self.random.randint(0, 99)])

    def records(self, lengths, pair_chance=0.6):
        # Pass records as the merge does: a long record alone, short ones in pairs
        # of different directions when they fit in 16 words together
        queue = list(lengths)
        while queue:
            direction, length = queue.pop(0)
            words = self.header(direction, length)
            if length > ROW_WORDS:
                self.stream.extend(words)
                self.cycle([(direction, 3, 13, words)])
                self.body(direction, 13)
                left = length - 16
                while left:
                    count = min(left, ROW_WORDS)
                    self.cycle([(direction, 0, count, [])])
                    self.body(direction, count)
                    left -= count
                continue
            slots = [(direction, 3, length - 3, words)]
            self.stream.extend(words)
            self.body(direction, length - 3)
            if (queue and queue[0][0] != direction and queue[0][1] + length <= ROW_WORDS
                    and self.random.random() < pair_chance):
                other, other_length = queue.pop(0)
                other_words = self.header(other, other_length)
                slots.append((other, 3, other_length - 3, other_words))
                self.stream.extend(other_words)
                self.body(other, other_length - 3)
            self.cycle(slots)

    def discards(self, lengths):
        # Discarded records only move the read pointers, one or two a cycle
        queue = list(lengths)
        while queue:
            direction, length = queue.pop(0)
            slots = [(direction, 3, length - 3, self.header(direction, length))]
            self.body(direction, length - 3, keep=False)
            if queue and queue[0][0] != direction and self.random.random() < 0.5:
                other, other_length = queue.pop(0)
                slots.append((other, 3, other_length - 3, self.header(other, other_length)))
                self.body(other, other_length - 3, keep=False)
            self.cycle(slots, discard=True)

    def flush(self):
        words = list(self.stream)
        while len(words) % ROW_WORDS:
            words.append(0)
        for k in range(0, len(words), ROW_WORDS):
            self.rows.append(words[k:k + ROW_WORDS])
        self.lines.append("F %x" % len(self.stream))

    def write(self, path, wrong_word=None):
        rows = [list(row) for row in self.rows]
        if wrong_word is not None:
            row, word = wrong_word
            rows[row][word] ^= 0x00000100
        with open(path, "w") as out:
            out.write("# %s\n" % self.name)
            for option in self.options:
                out.write(option + "\n")
            for line in self.lines:
                out.write(line + "\n")
            for row in rows:
                out.write("ROW " + " ".join("%08x" % word for word in row) + "\n")
            out.write("done\n")


def random_lengths(rng, count, choose):
    return [(rng.randint(0, 1), choose(rng)) for _ in range(count)]


def short_length(rng):
    return rng.randint(3, 16)


def mixed_length(rng):
    draw = rng.random()
    if draw < 0.7:
        return rng.randint(3, 16)
    if draw < 0.93:
        return rng.randint(17, 60)
    return rng.randint(61, 1032)


def short_records():
    case = Case("short_records", seed=1)
    case.start()
    case.records(random_lengths(case.random, 2000, short_length))
    case.flush()
    return case


def long_records():
    case = Case("long_records", seed=2)
    case.option("row_stall 30")
    case.start()
    lengths = [3, 1032, 17, 16, 18, 1031, 29, 30, 31, 32, 33, 1032, 1032, 4, 100, 517]
    case.records([(k % 2, length) for k, length in enumerate(lengths)])
    case.records(random_lengths(case.random, 100, lambda rng: rng.randint(3, 1032)))
    case.flush()
    return case


def mixed_stalls(seed):
    case = Case("mixed_stalls_seed%d" % seed, seed=seed)
    case.option("row_stall 40")
    case.option("input_gap 30")
    case.option("row_hold 5 300")
    case.start()
    case.records(random_lengths(case.random, 1500, mixed_length))
    case.flush()
    return case


def start_end_records():
    case = Case("start_end_records", seed=4)
    case.option("row_stall 20")
    case.start()
    case.start_record()
    case.records(random_lengths(case.random, 300, mixed_length))
    case.end_record()
    case.flush()
    return case


def discards():
    case = Case("discards", seed=5)
    case.option("row_stall 20")
    case.option("input_gap 10")
    rng = case.random
    case.start()
    case.start_record()
    for _ in range(60):
        case.discards(random_lengths(rng, rng.randint(0, 4), lambda rng: rng.randint(3, 1032)))
        case.records(random_lengths(rng, rng.randint(1, 8), mixed_length))
    case.end_record()
    case.flush()
    return case


def exact_rows():
    # The stream ends on a row boundary, so the flush adds no row
    case = Case("exact_rows", seed=6)
    case.start()
    case.records([(A, 8), (B, 8)] * 50 + [(A, 16)] * 20 + [(B, 32)] * 4)
    case.flush()
    return case


def captures():
    # A second capture starts a new stream, and an empty one writes nothing
    case = Case("captures", seed=7)
    case.option("row_stall 25")
    case.start()
    case.start_record()
    case.records(random_lengths(case.random, 200, mixed_length))
    case.end_record()
    case.flush()
    case.start()
    case.flush()
    case.start()
    case.start_record()
    case.records(random_lengths(case.random, 77, mixed_length))
    case.end_record()
    case.flush()
    return case


def row_ready_holds():
    # Staging refuses rows for long stretches
    case = Case("row_ready_holds", seed=8)
    case.option("row_hold 20 400")
    case.start()
    case.records(random_lengths(case.random, 1500, mixed_length))
    case.flush()
    return case


def small_mix():
    # Every feature once in a few hundred cycles, for the slower simulator
    case = Case("small_mix", seed=10)
    case.option("row_stall 30")
    case.option("input_gap 20")
    rng = case.random
    case.start()
    case.start_record()
    case.records(random_lengths(rng, 20, short_length) + [(A, 1032), (B, 40)])
    case.discards([(B, 600), (A, 7), (B, 20), (A, 1032)])
    case.records(random_lengths(rng, 20, short_length) + [(B, 17)])
    case.end_record()
    case.flush()
    case.start()
    case.flush()
    case.start()
    case.records([(A, 8), (B, 8)] * 4)
    case.flush()
    return case


def full_rate(name, lengths, rate):
    case = Case(name, seed=9)
    case.option("rate %d" % rate)
    case.start()
    case.records(lengths, pair_chance=1.0)
    case.flush()
    return case


CASES = [
    short_records, long_records, start_end_records, discards, exact_rows, captures,
    row_ready_holds, small_mix, lambda: mixed_stalls(3), lambda: mixed_stalls(13),
    lambda: full_rate("full_rate_long", [(k % 2, 1032) for k in range(60)], 1580),
    lambda: full_rate("full_rate_pairs", [(k % 2, 8) for k in range(4000)], 1580),
    lambda: full_rate("full_rate_six_words", [(k % 2, 6) for k in range(4000)], 1180),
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

    # Alter one expected word to prove that the row comparison fires
    case = short_records()
    case.name = "wrong_row_word"
    case.write(os.path.join(directory, case.name + ".txt"), wrong_word=(5, 7))

    with open(os.path.join(directory, "cases.lst"), "w") as out:
        out.write("\n".join(names) + "\n")
    print("wrote %d cases and one wrong expectation to %s" % (len(names), directory))


if __name__ == "__main__":
    main()
