#!/usr/bin/env python3
# Receive block checker

import argparse
import sys

UNIT_NS = 4.0


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, what):
        if condition:
            self.passed += 1
            print("check_blocks: pass: " + what)
        else:
            self.failed += 1
            print("check_blocks: FAIL: " + what)


def read_segments(path):
    segments = [[]]
    lane0_delay = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("# lane0_delay"):
                lane0_delay = int(line.split()[2])
                continue
            if not line or line.startswith("#"):
                continue
            if line.startswith("down"):
                segments.append([])
            elif line == "up":
                continue
            else:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit("check_blocks: bad line in %s: %s" % (path, line))
                segments[-1].append(tuple(int(field, 16) for field in fields))
    return segments, lane0_delay


def read_times(path):
    times = {}
    with open(path) as handle:
        for line in handle:
            index, value = line.split()
            times[int(index)] = float(value)
    return times


def read_blocks(path):
    segments = []
    downs = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "U":
                segments.append([])
            elif fields[0] == "D":
                downs += 1
            elif fields[0] == "B":
                if not segments:
                    sys.exit("check_blocks: block before the first link-up in " + path)
                stamp = int(fields[1], 16)
                for k, text in enumerate(fields[2:7]):
                    value = int(text, 16)
                    lanes = tuple((value >> (9 * lane)) & 0x1FF for lane in range(4))
                    segments[-1].append((stamp + k, lanes))
            else:
                sys.exit("check_blocks: bad line in %s: %s" % (path, line))
    return segments, downs


def locate(logical, received, window):
    probe = [lanes for _, lanes in received[:window]]
    return [i for i in range(len(logical) - window + 1) if logical[i:i + window] == probe]


def check_direction(tally, name, logical, wire_path, time_path, block_path, spread_limit):
    wire_segments, lane0_delay = read_segments(wire_path)
    if lane0_delay is None:
        sys.exit("check_blocks: no lane0_delay line in " + wire_path)
    times = read_times(time_path)
    received, _ = read_blocks(block_path)
    tally.check(len(received) == len(logical),
                "%s link-up segments %d, expected %d" % (name, len(received), len(logical)))

    offsets = {}
    wire_start = 0
    for segment, symbols in enumerate(received):
        if segment >= len(logical):
            break
        expected = logical[segment]
        window = min(20, len(symbols))
        places = locate(expected, symbols, window)
        tally.check(len(places) == 1, "%s segment %d first blocks found once in the logical stream (%d places)"
                    % (name, segment, len(places)))
        if len(places) != 1:
            wire_start += len(wire_segments[segment])
            continue
        start = places[0]

        # Every logical symbol time from the first block on must arrive in order
        wanted = len(expected) - start
        got = [lanes for _, lanes in symbols]
        bad = next((i for i in range(min(wanted, len(got))) if got[i] != expected[start + i]), None)
        tally.check(bad is None and len(got) >= wanted,
                    "%s segment %d, logical %d to %d in order%s" %
                    (name, segment, start, len(expected) - 1,
                     ", first mismatch at received %d" % bad if bad is not None else
                     "" if len(got) >= wanted else ", %d symbol times missing" % (wanted - len(got))))

        # Past the end come the symbol times whose lane 0 the front end still
        # sent while later lanes finished, then the flush padding
        overrun = len(wire_segments[segment]) - len(expected) - lane0_delay
        tail = got[wanted:]
        idle = all(lanes == (0, 0, 0, 0) for lanes in tail)
        tally.check(idle and overrun <= len(tail) <= overrun + 4,
                    "%s segment %d, %d idle symbol times after the end, %d to %d allowed (%d past lane 0's end)%s"
                    % (name, segment, len(tail), overrun, overrun + 4, overrun,
                       "" if idle else ", not all idle"))

        # Compare stamps with the time each lane 0 symbol went on the wire
        for offset, (stamp, _) in enumerate(symbols):
            row = start + offset + lane0_delay
            if row < len(wire_segments[segment]) and wire_start + row in times:
                offsets[(segment, start + offset)] = stamp - times[wire_start + row] / UNIT_NS
        values = [value for (seg, _), value in offsets.items() if seg == segment]
        if values:
            spread = max(values) - min(values)
            tally.check(spread <= spread_limit, "%s segment %d stamp minus wire time: %.2f to %.2f units, spread %.2f"
                        % (name, segment, min(values), max(values), spread))
        wire_start += len(wire_segments[segment])
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logical", required=True)
    parser.add_argument("--spread", type=float, default=12.0, help="units")
    parser.add_argument("--between", type=float, default=12.0, help="units, A against B")
    parser.add_argument("direction", nargs="+", help="name:wire:times:blocks")
    args = parser.parse_args()

    tally = Tally()
    logical, _ = read_segments(args.logical)
    print("check_blocks: %s, %d segments" % (args.logical, len(logical)))
    results = []
    for spec in args.direction:
        name, wire_path, time_path, block_path = spec.split(":")
        results.append((name, check_direction(tally, name, logical, wire_path, time_path,
                                              block_path, args.spread)))

    # Same symbol time on both directions, opposite lane skews
    if len(results) == 2:
        first, second = results[0][1], results[1][1]
        common = sorted(set(first) & set(second))
        tally.check(len(common) > 100, "%d symbol times seen on both directions" % len(common))
        if common:
            worst = max(abs(first[key] - second[key]) for key in common)
            tally.check(worst <= args.between, "largest stamp difference between directions %.2f units (%.1f ns)"
                        % (worst, worst * UNIT_NS))

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
