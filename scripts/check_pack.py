#!/usr/bin/env python3
"""Packing report check"""
import re
import sys


def main(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        print(f"check_pack: cannot read {path}: {error}")
        print("0 passed, 1 failed")
        return 1
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    utilisation = re.search(r"Device utilisation:\n((?:Info:\s+\S+:.*\n)+)", text)
    checks = [
        ("no errors", not errors),
        ("utilisation section present", utilisation is not None),
    ]
    for line in errors:
        print(f"check_pack: {line}")
    if utilisation:
        for line in utilisation.group(1).splitlines():
            print("check_pack:", line.replace("Info:", "").strip())
    passed = sum(ok for _, ok in checks)
    for label, ok in checks:
        print(f"check_pack: {'ok' if ok else 'FAIL'} {label}")
    print(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
