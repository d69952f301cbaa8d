#!/usr/bin/env python3
# RTL line coverage summary

import argparse
import os
import sys


def read_info(path):
    files = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            tag, _, value = line.partition(":")
            if tag == "SF":
                current = files.setdefault(os.path.normpath(value), {})
            elif tag == "DA" and current is not None:
                fields = value.split(",")
                try:
                    line_number, count = int(fields[0]), int(fields[1])
                except (ValueError, IndexError):
                    sys.exit("summary: %s line %d not understood: %s" % (path, number, line))
                current[line_number] = max(current.get(line_number, 0), count)
            elif line == "end_of_record":
                current = None
            elif tag in ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH"):
                continue
            else:
                sys.exit("summary: %s line %d not understood: %s" % (path, number, line))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--cases", default="")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    files = read_info(args.info)
    with open(args.files) as handle:
        listed = [os.path.normpath(name) for name in handle.read().split()]

    # Keep the RTL only, and every listed RTL file even without data
    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl" + os.sep)}
    for name in listed:
        rtl.setdefault(name, {})

    rows = []
    total_lines = 0
    total_hit = 0
    empty = []
    for name in sorted(rtl):
        lines = rtl[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        if not lines:
            empty.append(name)
            rows.append("%-36s %6s %6s %8s" % (name, 0, 0, "no data"))
        else:
            rows.append("%-36s %6d %6d %7.1f%%" % (name, hit, len(lines), 100.0 * hit / len(lines)))

    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    passed = total_lines > 0 and total >= args.target

    report = ["RTL line coverage, a line counts as covered when any of its points was hit once",
              "cases: %s" % (args.cases or "unknown"),
              "",
              "%-36s %6s %6s %8s" % ("file", "hit", "lines", "covered")]
    report += rows
    report += ["",
               "%-36s %6d %6d %7.1f%%" % ("total", total_hit, total_lines, total),
               "target %.0f%%: %s" % (args.target, "met" if passed else "NOT met")]
    if empty:
        report.append("files without line coverage points (declarations, continuous assignments and "
                      "instances only): %s" % ", ".join(empty))

    with open(args.summary, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
