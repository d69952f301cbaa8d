#!/usr/bin/env python3
# Top-level trace and block checks

import argparse
import sys

RECORD_NAMES = {0: "padding", 1: "tlp", 2: "dllp", 3: "os", 4: "idle", 8: "gap", 9: "link-down",
                10: "link-up", 12: "start", 13: "end"}
GAP = 8
END = 13
START = 12


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, condition, what):
        if condition:
            self.passed += 1
            print("%s: pass: %s" % (self.name, what))
        else:
            self.failed += 1
            print("%s: FAIL: %s" % (self.name, what))

    def finish(self):
        print("%d passed, %d failed" % (self.passed, self.failed))
        return 1 if self.failed or not self.passed else 0


def read_blocks(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "B" and len(fields) == 7:
                    entries.append(("B", int(fields[1], 16), [int(text, 16) for text in fields[2:]]))
                elif fields[0] == "D" and len(fields) == 3:
                    entries.append(("D", int(fields[1], 16), int(fields[2], 16)))
                elif fields[0] == "U" and len(fields) == 2:
                    entries.append(("U", int(fields[1], 16), None))
                else:
                    raise ValueError
            except ValueError:
                sys.exit("top_check: %s line %d not understood: %s" % (path, number, line.strip()))
    return entries


def read_records(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                records.append([int(text, 16) for text in line.split()])
            except ValueError:
                sys.exit("top_check: %s line %d not understood" % (path, number))
    return records


def stamp_of(record):
    return record[1] | ((record[2] & 0xFFFF) << 32)


def kind_of(record):
    return record[0] >> 28


# Clamp link-down stamps for the model
def prepare(args):
    tally = Tally("prepare")
    for source, target in ((args.blocks_a, args.model_a), (args.blocks_b, args.model_b)):
        floor = 0
        clamped = 0
        with open(target, "w") as out:
            for kind, stamp, value in read_blocks(source):
                if kind == "B":
                    # The model refuses a block that starts before the previous block's last stamp
                    if stamp < floor - 1:
                        tally.check(False, "%s block stamp %012x starts below %012x, the model will refuse it"
                                    % (source, stamp, floor - 1))
                    floor = stamp + 5
                    out.write("B %012x %s\n" % (stamp, " ".join("%09x" % symbol for symbol in value)))
                    continue
                if stamp < floor:
                    clamped += 1
                    print("prepare: %s %s stamp %012x raised to %012x, %d units"
                          % (source, kind, stamp, floor, floor - stamp))
                    tally.check(kind == "D", "%s only link-down stamps fall behind blocks" % source)
                    stamp = floor
                floor = stamp
                if kind == "D":
                    out.write("D %012x %02x\n" % (stamp, value))
                else:
                    out.write("U %012x\n" % stamp)
        print("prepare: %s, %d link stamps raised" % (target, clamped))

    # Take the capture window from the trace
    records = read_records(args.trace)
    starts = [record for record in records if len(record) >= 3 and kind_of(record) == START]
    ends = [record for record in records if len(record) >= 3 and kind_of(record) == END and record[0] != 0]
    tally.check(len(starts) == 1 and len(ends) == 1,
                "trace has one start and one end record (%d, %d)" % (len(starts), len(ends)))
    if starts and ends:
        with open(args.window, "w") as out:
            out.write("%d %d\n" % (stamp_of(starts[0]), stamp_of(ends[-1])))
        print("prepare: window %012x to %012x" % (stamp_of(starts[0]), stamp_of(ends[-1])))
    return tally.finish()


def read_logical(path):
    segments = [[]]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("down"):
                segments.append([])
            elif line == "up":
                continue
            else:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit("top_check: %s line %d not understood" % (path, number))
                segments[-1].append(tuple(int(field, 16) for field in fields))
    return segments


def block_segments(entries):
    segments = []
    stamps = []
    for kind, stamp, value in entries:
        if kind == "U":
            segments.append([])
            stamps.append([])
        elif kind == "B":
            if not segments:
                segments.append([])
                stamps.append([])
            for k, symbol_time in enumerate(value):
                segments[-1].append(tuple((symbol_time >> (9 * lane)) & 0x1FF for lane in range(4)))
            stamps[-1].append(stamp)
    return segments, stamps


# Compare received blocks with the generated logical stream
def logical(args):
    tally = Tally("logical")
    for name, logical_path, block_path in args.direction:
        expected = read_logical(logical_path)
        received, stamps = block_segments(read_blocks(block_path))
        tally.check(len(received) == len(expected),
                    "%s: %d link-up segments, logical stream has %d" % (name, len(received), len(expected)))
        for index, symbols in enumerate(received):
            if index >= len(expected):
                break
            stream = expected[index]
            # Anchor on the first 40-symbol-time probe that fits one place only, because
            # the training prefix repeats and the flush can pad the tail
            window = min(40, len(symbols))
            places = []
            probe_at = 0
            for probe_at in range(0, max(1, len(symbols) - window + 1), window):
                probe = symbols[probe_at:probe_at + window]
                places = [i for i in range(len(stream) - window + 1) if stream[i:i + window] == probe]
                if len(places) == 1:
                    break
            tally.check(len(places) == 1 and window > 0,
                        "%s segment %d: a %d-symbol-time probe found once in the logical stream (%d places)"
                        % (name, index, window, len(places)))
            if len(places) != 1 or places[0] < probe_at:
                continue
            start = places[0] - probe_at
            # Blocks must begin right after a COM symbol time, where deskew locks
            before = [i for i in range(max(0, start - 16), start) if stream[i][0] == 0x1BC]
            # Allow the flush tail: up to 11 symbol times with lanes 1 to 3 drained to data 00
            bad = None
            for offset, lanes in enumerate(symbols):
                if start + offset >= len(stream) or stream[start + offset] != lanes:
                    tail = symbols[offset:]
                    if not (len(tail) <= 11 and all(t[1] == t[2] == t[3] == 0 and not (t[0] & 0x100)
                                                    for t in tail)):
                        bad = offset
                    break
            tally.check(bad is None,
                        "%s segment %d: %d symbol times match logical %d to %d%s"
                        % (name, index, len(symbols), start, start + len(symbols) - 1,
                           "" if bad is None else ", first mismatch at received symbol time %d" % bad))
            tally.check(len(stream) - (start + len(symbols)) < 5,
                        "%s segment %d: %d logical symbol times after the last block"
                        % (name, index, len(stream) - (start + len(symbols))))
            steps = [b - a for a, b in zip(stamps[index], stamps[index][1:])]
            tally.check(all(3 <= step <= 7 for step in steps),
                        "%s segment %d: block stamp steps %s to %s" % (name, index, min(steps or [0]),
                                                                      max(steps or [0])))
            print("logical: %s segment %d begins at logical symbol time %d, %d symbol times after its COM"
                  % (name, index, start, start - before[-1] if before else -1))
    return tally.finish()


# Summarize the trace and check what the case expects of it
def figures(args):
    tally = Tally("figures")
    records = read_records(args.trace)
    counts = {}
    gap_records = [0, 0]
    dropped_packets = [0, 0]
    dropped_symbols = [0, 0]
    end = None
    words = 0
    words_to_end = 0
    for position, record in enumerate(records):
        words += len(record)
        kind = kind_of(record)
        if record[0] == 0:
            continue
        direction = (record[0] >> 27) & 1
        if kind == END:
            end = record
            words_to_end = words
            continue
        counts[kind] = counts.get(kind, 0) + 1
        if kind == GAP and len(record) >= 5:
            gap_records[direction] += 1
            dropped_packets[direction] += record[3]
            dropped_symbols[direction] += record[4]
    summary = ", ".join("%s %d" % (RECORD_NAMES.get(kind, str(kind)), count) for kind, count in sorted(counts.items()))
    print("figures: %d records (%s), %d words" % (sum(counts.values()) + (end is not None), summary, words))
    print("figures: gap records A %d B %d, dropped packets A %d B %d, dropped symbol times A %d B %d"
          % (gap_records[0], gap_records[1], dropped_packets[0], dropped_packets[1],
             dropped_symbols[0], dropped_symbols[1]))
    tally.check(end is not None and len(end) == 5, "capture end record present")
    if end is None:
        return tally.finish()
    full = end[0] & 1
    print("figures: end record info %04x, trace full %d, stopped by host %d, drop counts A %d B %d"
          % (end[0] & 0xFFFF, full, (end[0] >> 1) & 1, end[3], end[4]))

    if args.expect_gaps:
        tally.check(gap_records[0] > 0 and gap_records[1] > 0, "gap records on both directions")
    if args.expect_no_gaps:
        tally.check(sum(gap_records) == 0, "no gap records")
    if args.expect_link_down:
        tally.check(counts.get(9, 0) >= 1 and counts.get(10, 0) >= 1, "link-down and link-up records in the trace")
    if args.expect_full:
        tally.check(full == 1, "end record has the trace full bit")
        # Every drop of the capture, the final ones included, must be in a gap record
        tally.check(dropped_packets[0] == end[3] and dropped_packets[1] == end[4],
                    "gap records carry the end record's drop counts (A %d of %d, B %d of %d)"
                    % (dropped_packets[0], end[3], dropped_packets[1], end[4]))
        if args.trace_length is not None:
            tally.check(words_to_end == args.trace_length,
                        "records through the end record fill %d words, TRACE_LENGTH %d"
                        % (words_to_end, args.trace_length))
    else:
        tally.check(full == 0, "end record has no trace full bit")
    return tally.finish()


# Stop a direction's clock in the middle of a TLP
def cut(args):
    with open(args.logical) as handle:
        logical_lines = handle.readlines()
    with open(args.wire) as handle:
        wire_lines = handle.readlines()
    data = [i for i, line in enumerate(logical_lines) if line.strip() and not line.startswith("#")]
    wire_data = [i for i, line in enumerate(wire_lines) if line.strip() and not line.startswith("#")]
    if len(data) != len(wire_data) or any(logical_lines[i].startswith("down") for i in data):
        sys.exit("top_check: cut needs a wire stream without lane skew or link-downs")
    place = None
    for position in range(int(len(data) * args.fraction), len(data) - 16):
        fields = logical_lines[data[position]].split()
        if fields[0] != "1fb":
            continue
        following = [logical_lines[data[position + k]].split() for k in range(1, 10)]
        if all(lanes[3] not in ("1fd", "1fe") for lanes in following):
            place = position + 4
            break
    if place is None:
        sys.exit("top_check: no TLP of ten symbol times after the cut point")
    insert = ["down %x\n" % args.length, "up\n"]
    logical_lines[data[place]:data[place]] = insert
    wire_lines[wire_data[place]:wire_data[place]] = insert
    with open(args.logical, "w") as handle:
        handle.writelines(logical_lines)
    with open(args.wire, "w") as handle:
        handle.writelines(wire_lines)
    print("cut: clock stopped at symbol time %d, four symbol times into a TLP, for %d symbol times"
          % (place, args.length))
    return 0


# Make bad copies of a record file and a block file for the checker self-test
def corrupt(args):
    with open(args.records) as handle:
        lines = handle.read().split("\n")
    fields = lines[3].split()
    fields[1] = "%08x" % (int(fields[1], 16) + 1)
    lines[3] = " ".join(fields)
    with open(args.bad_records, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.blocks) as handle:
        lines = handle.read().split("\n")
    blocks = [i for i, line in enumerate(lines) if line.startswith("B ")]
    fields = lines[blocks[49]].split()
    fields[2] = "%09x" % (int(fields[2], 16) ^ 1)
    lines[blocks[49]] = " ".join(fields)
    with open(args.bad_blocks, "w") as handle:
        handle.write("\n".join(lines))
    print("corrupt: fourth record stamp plus one, block 50 symbol time 0 bit 0 flipped")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--blocks-a", required=True)
    command.add_argument("--blocks-b", required=True)
    command.add_argument("--model-a", required=True)
    command.add_argument("--model-b", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--window", required=True)

    command = commands.add_parser("logical")
    command.add_argument("--direction", nargs=3, action="append", required=True,
                         metavar=("NAME", "LOGICAL", "BLOCKS"))

    command = commands.add_parser("figures")
    command.add_argument("--trace", required=True)
    command.add_argument("--trace-length", type=int)
    command.add_argument("--expect-gaps", action="store_true")
    command.add_argument("--expect-no-gaps", action="store_true")
    command.add_argument("--expect-full", action="store_true")
    command.add_argument("--expect-link-down", action="store_true")

    command = commands.add_parser("cut")
    command.add_argument("--logical", required=True)
    command.add_argument("--wire", required=True)
    command.add_argument("--fraction", type=float, default=0.5)
    command.add_argument("--length", type=int, default=2500)

    command = commands.add_parser("corrupt")
    command.add_argument("--records", required=True)
    command.add_argument("--bad-records", required=True)
    command.add_argument("--blocks", required=True)
    command.add_argument("--bad-blocks", required=True)

    args = parser.parse_args()
    return {"prepare": prepare, "logical": logical, "figures": figures, "cut": cut,
            "corrupt": corrupt}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
