#!/usr/bin/env python3
# Record file comparison

import sys


def read_records(path):
    records = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                words = [int(field, 16) for field in text.split()]
            except ValueError:
                raise SystemExit("%s line %d: unparsed record %r" % (path, number, text))
            if any(len(field) != 8 for field in text.split()):
                raise SystemExit("%s line %d: word not 8 digits" % (path, number))
            records.append(words)
    return records


def show(record):
    return " ".join("%08x" % word for word in record) if record else "(none)"


def main():
    expected = read_records(sys.argv[1])
    actual = read_records(sys.argv[2])

    # Report every differing record up to a limit
    differences = 0
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            differences += 1
            if differences <= 4:
                print("  record %d: expected %s" % (index, show(want)))
                print("  record %d: model    %s" % (index, show(got)))
    if differences:
        print("  %d of %d records differ (model wrote %d)" % (differences, len(expected), len(actual)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
