#!/usr/bin/env python3
# Expected results with one wrong sequence number

import sys


def main():
    source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
    inside = False
    changed = False
    lines = []
    with open(source) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["C"]:
                inside = fields[1] == name
            if inside and not changed and fields[:1] == ["T"]:
                # Flip the low bit of the sequence number
                fields[5] = "%03x" % (int(fields[5], 16) ^ 1)
                line = " ".join(fields) + "\n"
                changed = True
            lines.append(line)
    if not changed:
        raise SystemExit("make_wrong: no TLP end in case %s" % name)
    with open(target, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
