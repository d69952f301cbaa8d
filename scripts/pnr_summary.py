#!/usr/bin/env python3
"""Place and route summary"""
import json
import os
import re
import sys


def main(folder):
    log_path = os.path.join(folder, "nextpnr.log")
    text = open(log_path, errors="replace").read()
    lines = []

    # Utilisation after packing
    section = re.search(r"Device utilisation:\n((?:Info:\s+\S+:.*\n)+)", text)
    if not section:
        print("pnr_summary: no utilisation section")
        return 1
    lines.append("| Resource | Used | Available | Share |")
    lines.append("|---|---|---|---|")
    for row in section.group(1).splitlines():
        match = re.match(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%", row)
        if match and int(match.group(2)) > 0:
            lines.append(f"| {match.group(1)} | {match.group(2)} | {match.group(3)} | {match.group(4)}% |")

    # Final clock figures, the last report in the log
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        clocks[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    lines.append("")
    lines.append("| Clock | Achieved MHz | Target MHz | Result |")
    lines.append("|---|---|---|---|")
    for name, (achieved, result, target) in clocks.items():
        lines.append(f"| {name} | {achieved} | {target} | {result} |")
    if not clocks:
        lines.append("| (no clock report: routing did not finish) | | | |")

    # Hold and errors
    errors = [row for row in text.splitlines() if row.startswith("ERROR")]
    hold = re.findall(r"(?i)hold.*violat.*", text)
    lines.append("")
    lines.append(f"Errors: {len(errors)}")
    for row in errors[:5]:
        lines.append(f"    {row}")
    lines.append(f"Hold lines mentioning violations: {len(hold)}")
    report_path = os.path.join(folder, "report.json")
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        fmax = report.get("fmax", {})
        for name, figures in fmax.items():
            lines.append(f"    report fmax {name}: achieved {figures.get('achieved', 0):.2f} MHz, constraint {figures.get('constraint', 0):.2f} MHz")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
