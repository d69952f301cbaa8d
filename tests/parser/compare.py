#!/usr/bin/env python3
# Parser result comparison

import sys

S_FIELDS = ["kind", "first", "last", "body_valid", "body_word", "dllp_word", "dllp_crc_ok", "os_kind"]
T_FIELDS = ["block", "index", "flags", "body_words", "sequence"]
O_FIELDS = ["symbols", "kflags"]
SHOWN = 6


def read_cases(path, observed):
    cases = {}
    order = []
    current = None
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "C" and len(fields) == 2:
                current = {"S": [], "T": [], "O": [], "F": [], "X": [], "E": 0}
                if fields[1] in cases:
                    raise SystemExit("%s line %d: case %s twice" % (path, number, fields[1]))
                cases[fields[1]] = current
                order.append(fields[1])
            elif tag == "D" and observed:
                complete = True
            elif current is None:
                raise SystemExit("%s line %d: result outside a case" % (path, number))
            elif tag == "E":
                current["E"] += 1
            elif tag == "X":
                current["X"].append(" ".join(fields[1:]))
            elif tag in ("S", "T", "O", "F"):
                current[tag].append(fields[1:])
            else:
                raise SystemExit("%s line %d: unparsed line %r" % (path, number, line.rstrip()))
    if observed and not complete:
        raise SystemExit("%s: testbench did not finish" % path)
    return cases, order


def match(want, got):
    return want == "*" or want.lower() == got.lower()


def compare_list(tag, names, wanted, got, problems):
    for index in range(max(len(wanted), len(got))):
        if index >= len(got):
            problems.append("%s %d missing: expected %s" % (tag, index, " ".join(wanted[index])))
            continue
        if index >= len(wanted):
            problems.append("%s %d extra: got %s" % (tag, index, " ".join(got[index])))
            continue
        if tag == "S" and wanted[index][0] != got[index][0]:
            problems.append("S %d: stamp %s expected, got %s" % (index, wanted[index][0], got[index][0]))
            continue
        offset = 1 if tag == "S" else 0
        wrong = []
        for position, name in enumerate(names):
            want = wanted[index][offset + position]
            have = got[index][offset + position]
            if not match(want, have):
                wrong.append("%s %s expected %s" % (name, have, want))
        if wrong:
            where = "stamp %s" % wanted[index][0] if tag == "S" else "number %d" % index
            problems.append("%s %s: %s" % (tag, where, ", ".join(wrong)))


def main():
    expected, order = read_cases(sys.argv[1], False)
    observed, _ = read_cases(sys.argv[2], True)
    passed = failed = 0
    for name in order:
        want = expected[name]
        got = observed.get(name)
        problems = []
        if got is None:
            problems.append("case not run")
        else:
            problems += ["testbench: %s" % text for text in got["X"]]
            if got["E"] != 1:
                problems.append("case did not end")
            compare_list("S", S_FIELDS, want["S"], got["S"], problems)
            compare_list("T", T_FIELDS, want["T"], got["T"], problems)
            compare_list("O", O_FIELDS, want["O"], got["O"], problems)
            if len(want["F"]) != len(got["F"]):
                problems.append("%d flushes reported, %d expected" % (len(got["F"]), len(want["F"])))
        if problems:
            failed += 1
            print("FAIL %s: %d differences" % (name, len(problems)))
            for text in problems[:SHOWN]:
                print("    %s" % text)
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
