#!/usr/bin/env python3
# Records ahead of the first gap in the burst phase runs
import glob
import os
import sys


def stamp(record):
    return ((record[2] & 0xFFFF) << 32) | record[1]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/top/cases"
    rows = []
    for path in sorted(glob.glob(os.path.join(folder, "burst_phase_*", "trace.txt"))):
        with open(path) as handle:
            records = [[int(token, 16) for token in line.split()] for line in handle if line.strip()]
        ours = [record for record in records if record[0] != 0 and (record[0] >> 27) & 1 == 0
                and record[0] >> 28 not in (12, 13)]
        first = next((i for i, record in enumerate(ours) if record[0] >> 28 == 2), None)
        gap = next((i for i, record in enumerate(ours) if record[0] >> 28 == 8), None)
        name = os.path.basename(os.path.dirname(path))
        if first is None or gap is None:
            print(f"burst_phase: FAIL {name}: no DLLP record or no gap record on A")
            return 1
        rows.append((gap - first, (stamp(ours[gap]) - stamp(ours[first])) * 4 / 1000))
        print(f"burst_phase: {name}: {gap - first} records, first gap {rows[-1][1]:.3f} us after the first DLLP")
    if not rows:
        print(f"burst_phase: FAIL no trace in {folder}")
        return 1
    counts = [count for count, _ in rows]
    times = [time for _, time in rows]
    print(f"burst_phase: {len(rows)} runs, {min(counts)} to {max(counts)} records "
          f"(mean {sum(counts) / len(counts):.1f}), {min(times):.2f} to {max(times):.2f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
