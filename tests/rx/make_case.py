#!/usr/bin/env python3
# Receive test case generator

import argparse
import random
import sys
import zlib

COM, STP, SDP, END, SKP, IDL, PAD = 0x1BC, 0x1FB, 0x15C, 0x1FD, 0x11C, 0x17C, 0x1F7
LANES = 4
SCRAMBLE_VECTOR = [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82,
                   0x72, 0x6E, 0x28, 0xA6, 0xBE, 0x6D, 0xBF, 0x8D]


def lfsr_byte(state):
    value = 0
    for bit in range(8):
        out = (state >> 15) & 1
        state = (state << 1) & 0xFFFF
        if out:
            state ^= 0x0039
        value |= out << bit
    return value, state


class LaneScrambler:
    def __init__(self):
        self.state = 0xFFFF
        self.after_com = False
        self.ts_remaining = 0

    def apply(self, symbol):
        is_k = symbol >> 8
        if symbol == COM:
            self.state = 0xFFFF
            self.after_com = True
            self.ts_remaining = 0
            return symbol
        if symbol == SKP:
            self.after_com = False
            return symbol
        key, self.state = lfsr_byte(self.state)
        keep = is_k or self.after_com or self.ts_remaining > 0
        if (not is_k or symbol == PAD) and self.after_com:
            self.ts_remaining = 15
        if self.ts_remaining > 0:
            self.ts_remaining -= 1
        self.after_com = False
        return symbol if keep else symbol ^ key


def check_vector():
    state = 0xFFFF
    for expected in SCRAMBLE_VECTOR:
        value, state = lfsr_byte(state)
        if value != expected:
            sys.exit("scrambler vector mismatch: %02X, expected %02X" % (value, expected))


def stripe(symbols):
    assert len(symbols) % LANES == 0
    return [symbols[i:i + LANES] for i in range(0, len(symbols), LANES)]


def ordered_set(first, rest):
    return [[first] * LANES] + [[symbol] * LANES for symbol in rest]


def ts1(nfts):
    times = [[COM] * LANES]
    for index in range(1, 16):
        row = []
        for lane in range(LANES):
            if index == 1:
                row.append(0x001)
            elif index == 2:
                row.append(lane)
            elif index == 3:
                row.append(nfts & 0xFF)
            elif index == 4:
                row.append(0x002)
            elif index == 5:
                row.append(0x000)
            else:
                row.append(0x04A)
        times.append(row)
    return times


# TS1 of a link in Polling, with PAD link and lane numbers
def pad_ts1():
    return ordered_set(COM, [PAD, PAD, 0x020, 0x002, 0x000] + [0x04A] * 10)


def skp_set():
    return ordered_set(COM, [SKP, SKP, SKP])


def tlp(rng, sequence):
    header = 4 if rng.random() < 0.5 else 3
    payload = rng.choice([0, 1, 2, 4, 8, 16])
    body = [rng.randrange(256) for _ in range(4 * (header + payload))]
    body[0] = (body[0] & 0x1F) | (0x60 if header == 4 else 0x40)
    sequence_bytes = [(sequence >> 8) & 0x0F, sequence & 0xFF]
    crc = zlib.crc32(bytes(sequence_bytes + body)) & 0xFFFFFFFF
    lcrc = [(crc >> (8 * i)) & 0xFF for i in range(4)]
    return stripe([STP] + sequence_bytes + body + lcrc + [END])


def dllp(rng):
    content = [rng.choice([0x00, 0x10, 0x20])] + [rng.randrange(256) for _ in range(3)]
    return stripe([SDP] + content + [rng.randrange(256), rng.randrange(256)] + [END])


def idle(count):
    return [[0x000] * LANES for _ in range(count)]


def eios():
    return ordered_set(COM, [IDL, IDL, IDL])


def segment(rng, training, traffic, start_nfts, sequence, skp_run, pad_sets=0):
    times = []
    for index in range(training):
        times += ts1(start_nfts + index)
        if index % 8 == 7:
            times += skp_set()
    for index in range(pad_sets):
        times += pad_ts1()
    while len(times) < training * 16 + pad_sets * 16 + traffic:
        choice = rng.random()
        if choice < 0.35:
            times += tlp(rng, sequence)
            sequence = (sequence + 1) & 0xFFF
        elif choice < 0.6:
            times += dllp(rng)
        elif choice < 0.9:
            times += idle(rng.randrange(1, 12))
        else:
            for _ in range(skp_run):
                times += skp_set()
    return times, sequence


def scramble(times):
    lanes = [LaneScrambler() for _ in range(LANES)]
    return [[lanes[lane].apply(row[lane]) for lane in range(LANES)] for row in times]


def skew(times, delays):
    # Send each lane late by its delay. Lanes that have not started carry data
    # 00, and lanes that are done go on with scrambled idle until the last lane ends.
    rows = len(times) + max(delays)
    scrambled = scramble(times + idle(max(delays)))
    wire = []
    for index in range(rows):
        row = []
        for lane in range(LANES):
            source = index - delays[lane]
            row.append(scrambled[source][lane] if source >= 0 else 0x000)
        wire.append(row)
    return wire


def write_lines(path, items):
    with open(path, "w") as handle:
        for item in items:
            if isinstance(item, str):
                handle.write(item + "\n")
            else:
                handle.write(" ".join("%03X" % symbol for symbol in item) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--training", type=int, default=48)
    parser.add_argument("--traffic", type=int, default=1500)
    parser.add_argument("--segments", type=int, default=1)
    parser.add_argument("--last-traffic", type=int, help="traffic of the last segment, if not --traffic")
    parser.add_argument("--down", type=int, default=2500, help="clock stop in symbol times")
    parser.add_argument("--skp-run", type=int, default=1, help="SKP ordered sets sent back to back in traffic")
    parser.add_argument("--pad-sets", type=int, default=0,
                        help="TS1s with PAD link and lane numbers sent back to back after the training")
    parser.add_argument("--delays", default="3,4,5,6", help="lane delays in symbol times")
    parser.add_argument("--logical", required=True)
    parser.add_argument("--wire", action="append", default=[], help="path:delays, repeatable")
    args = parser.parse_args()

    check_vector()
    print("make_case: scrambler vector matches")
    rng = random.Random(args.seed)

    # Build logical segments
    segments = []
    sequence = 0
    for index in range(args.segments):
        traffic = args.traffic
        if index + 1 == args.segments and args.last_traffic is not None:
            traffic = args.last_traffic
        times, sequence = segment(rng, args.training, traffic, 16 * index, sequence, args.skp_run, args.pad_sets)

        # End with an electrical idle ordered set before a clock stop
        if index + 1 < args.segments:
            times += eios()
        segments.append(times)

    logical = []
    for index, times in enumerate(segments):
        if index:
            logical += ["down %X" % args.down, "up"]
        logical += times
    write_lines(args.logical, logical)
    print("make_case: %s, %d segments, %d symbol times" %
          (args.logical, len(segments), sum(len(t) for t in segments)))

    # Scramble and skew each wire copy
    for spec in args.wire:
        path, delays_text = spec.split(":")
        delays = [int(value) for value in delays_text.split(",")]
        if len(delays) != LANES or min(delays) < 0 or max(delays) - min(delays) > 7:
            sys.exit("bad delays " + delays_text)
        wire = ["# lane0_delay %d" % delays[0]]
        for index, times in enumerate(segments):
            if index:
                wire += ["down %X" % args.down, "up"]
            wire += skew(times, delays)
        write_lines(path, wire)
        print("make_case: %s, lane delays %s" % (path, delays_text))


if __name__ == "__main__":
    main()
