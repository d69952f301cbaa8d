#!/usr/bin/env python3
# Scrambler checks through the generator

import os
import subprocess
import sys

import coding

SPEC_BYTES = [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82,
              0x72, 0x6E, 0x28, 0xA6, 0xBE, 0x6D, 0xBF, 0x8D]

RUNS = [
    ("short", "0,0,0,0", "0,0,0,0"),
    ("short", "0,3,7,1", "2,0,0,5"),
    ("errors", "1,0,4,2", "0,0,0,0"),
    ("typical", "7,0,0,0", "0,6,2,3"),
]


def read_stream(path):
    segments = [[]]
    downs = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "down":
                downs.append(int(fields[1], 16))
                continue
            if fields[0] == "up":
                segments.append([])
                continue
            if len(fields) != 4:
                raise ValueError("%s: unparsed line %r" % (path, line))
            segments[-1].append([int(field, 16) for field in fields])
    return segments, downs


def compare(logical_path, wire_path, delays):
    logical, logical_downs = read_stream(logical_path)
    wire, wire_downs = read_stream(wire_path)
    largest = max(delays)
    if len(logical) != len(wire):
        return "segment count %d on the wire, %d logical" % (len(wire), len(logical))
    expected_downs = [length - largest for length in logical_downs]
    if wire_downs != expected_downs:
        return "wire down lengths %s, expected %s" % (wire_downs, expected_downs)

    # Descramble each lane, take its delay out and compare
    for index, (logical_rows, wire_rows) in enumerate(zip(logical, wire)):
        if len(wire_rows) < len(logical_rows) + largest:
            return "segment %d: %d wire rows for %d logical rows" % (
                index, len(wire_rows), len(logical_rows))
        for lane in range(4):
            descrambler = coding.Descrambler()
            plain = [descrambler.symbol(row[lane]) for row in wire_rows]
            for time, row in enumerate(logical_rows):
                got = plain[time + delays[lane]]
                if got != row[lane]:
                    return "segment %d, symbol time %d, lane %d: descrambled %03x, logical %03x" % (
                        index, time, lane, got, row[lane])
    return None


def main():
    binary, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    passed = failed = 0

    # Check the scrambling bytes after COM
    got = coding.scrambling_bytes(16)
    if got == SPEC_BYTES:
        print("PASS scrambler_first_16_bytes")
        passed += 1
    else:
        print("FAIL scrambler_first_16_bytes: %s" % " ".join("%02X" % b for b in got))
        failed += 1

    # Descramble generated wire streams
    for number, (mix, skew_a, skew_b) in enumerate(RUNS):
        name = "scrambler_wire_%s_%d" % (mix, number)
        prefix = os.path.join(work, "scramble%d" % number)
        command = [os.path.join(binary, "gen"), "--mix", mix, "--symbol-times", "3000",
                   "--seed", str(number + 3), "--skew", skew_a, "--skew-b", skew_b,
                   "--prefix", prefix]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            if result.returncode != 0:
                raise RuntimeError("gen exit %d: %s" % (result.returncode, result.stderr.strip()))
            problems = []
            for side, skew in (("a", skew_a), ("b", skew_b)):
                delays = [int(value) for value in skew.split(",")]
                problem = compare(prefix + "_%s.logical" % side, prefix + "_%s.wire" % side, delays)
                if problem:
                    problems.append("direction %s: %s" % (side.upper(), problem))
        except Exception as error:
            problems = [str(error)]
        if problems:
            print("FAIL %s: %s" % (name, "; ".join(problems)))
            failed += 1
        else:
            print("PASS %s" % name)
            passed += 1
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
