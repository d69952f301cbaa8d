#!/usr/bin/env python3
"""Synthesis report check"""
import re
import sys

LUT_LIMIT = 83640
RAM_LIMIT = 208


def main(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        print(f"check_synth: cannot read {path}: {error}")
        print("0 passed, 1 failed")
        return 1

    # Take the last statistics block, which covers the whole design
    blocks = text.split("Printing statistics.")
    if len(blocks) < 2:
        print("check_synth: no statistics section in the log")
        print("0 passed, 1 failed")
        return 1
    stat = blocks[-1]

    # Take the totals of a hierarchical design from its last section
    if "=== design hierarchy ===" in stat:
        stat = stat.split("=== design hierarchy ===")[-1]
    cells = {}
    for name in ("LUT4", "TRELLIS_FF", "DP16KD", "CCU2C", "TRELLIS_DPR16X4", "EHXPLLL", "IDDR71B", "MULT18X18D"):
        match = re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M) or re.search(rf"^\s+{name}\s+(\d+)\s*$", stat, re.M)
        cells[name] = int(match.group(1)) if match else 0

    checks = [
        ("LUT4 cells present", cells["LUT4"] > 0),
        (f"LUT4 {cells['LUT4']} <= {LUT_LIMIT}", cells["LUT4"] <= LUT_LIMIT),
        (f"DP16KD {cells['DP16KD']} <= {RAM_LIMIT}", cells["DP16KD"] <= RAM_LIMIT),
        ("no latches", not re.search(r"\$_DLATCH|\bLATCH\b", stat)),
    ]
    for name, value in cells.items():
        print(f"check_synth: {name} {value}")
    passed = failed = 0
    for label, ok in checks:
        print(f"check_synth: {'ok' if ok else 'FAIL'} {label}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
