#!/usr/bin/env python3
# Planted fault draw

import argparse
import csv
import random
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TABLE = REPO / "tests" / "mutation" / "faults.csv"
FIELDS = ["id", "file", "anchor", "operator", "original", "replacement", "command", "status", "note"]

# Target files and the check expected to catch a fault in each
RTL_TARGETS = {
    "rtl/core/parser.sv": "bash tests/parser_smoke/run.sh",
    "rtl/host/command_parser.sv": "bash tests/host/run.sh",
    "rtl/core/registers.sv": "bash tests/host/run.sh",
    "rtl/mem/staging_row_encode.sv": "bash tests/mem/run.sh",
    "rtl/common/async_fifo.sv": "bash tests/mem/run.sh",
}
CONSTRAINT_TARGETS = {
    "constraints/analyzer_top.lpf": "bash tests/pins/test_check_pins.sh",
}

RTL_OPERATORS = [
    "relational-swap", "equality-inversion", "logical-swap", "constant-off-by-one",
    "condition-inversion", "stuck-at", "statement-deletion",
]
LPF_OPERATORS = ["io-type-change", "site-swap", "frequency-change", "locate-deletion"]

RELATIONAL = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
EQUALITY = {"==": "!=", "!=": "=="}
LOGICAL = {"&&": "||", "||": "&&"}
IO_TYPE = {"LVCMOS33": "LVCMOS25", "LVDS25": "LVCMOS25", "LVCMOS25": "LVCMOS33"}

SKIPPED_STARTS = (
    "module", "endmodule", "parameter", "input", "output", "inout", "import", "typedef", "function",
    "endfunction", "task", "endtask", "always", "for", "generate", "endgenerate", "`", "/*", "*/", "//",
    "logic", "int", "genvar", "case", "unique", "priority", "default:",
)
KEYWORDS = {
    "if", "else", "begin", "end", "assign", "return", "localparam", "case", "endcase", "for", "logic",
    "int", "unique", "priority", "default", "and", "or", "not",
}


def fragment(line, position, old, new):
    start, end = position, position + len(old)
    while line.count(line[start:end]) != 1:
        if start == 0 and end == len(line):
            return None
        start = max(0, start - 1)
        end = min(len(line), end + 1)
    while start > 0 and not line[start - 1].isspace():
        start -= 1
    while end < len(line) and not line[end].isspace():
        end += 1
    original = line[start:end]
    offset = position - start
    replacement = original[:offset] + new + original[offset + len(old):]
    return original, replacement


def expression_start(code):
    # Skip the target of an assignment so that its operator is never mutated
    match = re.match(r"assign\s+[\w.\[\]:+\-' ]+?\s*=(?!=)", code)
    if match:
        return match.end()
    match = re.match(r"localparam\b[^=]*=(?!=)", code)
    if match:
        return match.end()
    match = re.match(r"[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*\s*(?:<=|=)(?!=)", code)
    if match and match.group(0).split("[")[0].strip().rstrip("<=").strip() not in KEYWORDS:
        return match.end()
    return 0


def outside_brackets(code, position):
    return code[:position].count("[") == code[:position].count("]")


def rtl_candidates(line):
    code = re.sub(r"\s*//.*$", "", line).strip()
    if not code or code.startswith(SKIPPED_STARTS) or "lint_" in code:
        return []
    found = []
    start = expression_start(code)
    region = code[start:]
    is_assignment = start > 0 and not code.startswith("localparam")

    # Swap operators, leaving the assignments that follow a condition or case label
    target = re.compile(r"(?:^|[:;)]|\bbegin\b|\belse\b)\s*[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*\s*(<=)")
    assignments = {match.start(1) for match in target.finditer(code)}
    token = re.compile(r"(?<![<>=!&|])(<=|>=|==|!=|&&|\|\||<|>)(?![<>=&|])")
    for match in token.finditer(region):
        old = match.group(1)
        position = start + match.start(1)
        if old in RELATIONAL:
            operator, new = "relational-swap", RELATIONAL[old]
            if position in assignments or code[:position].rstrip().endswith("#"):
                continue
        elif old in EQUALITY:
            operator, new = "equality-inversion", EQUALITY[old]
        else:
            operator, new = "logical-swap", LOGICAL[old]
        site = fragment(code, position, old, new)
        if site:
            found.append((operator, *site))

    # Shift constants by one
    number = re.compile(r"(?<![\w'.])(\d+)'([dh])([0-9a-fA-F_]+)\b|(?<![\w'.$])(\d+)(?![\w'.])")
    for match in number.finditer(region):
        position = start + match.start()
        if not outside_brackets(code, position):
            continue
        if match.group(1):
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = int(digits, 16 if base == "h" else 10)
            shifted = value - 1 if value == (1 << width) - 1 else value + 1
            text = f"{width}'{base}" + (format(shifted, "x").zfill(len(digits)) if base == "h" else str(shifted))
        else:
            value = int(match.group(4))
            text = str(value - 1 if value > 0 and (position % 2) else value + 1)
        site = fragment(code, position, match.group(0), text)
        if site:
            found.append(("constant-off-by-one", *site))

    # Invert a whole condition
    match = re.match(r"((?:else\s+)?if\s*)\((.*)\)(\s*begin)?$", code)
    if match and balanced(match.group(2)):
        found.append(("condition-inversion", f"{match.group(1)}({match.group(2)})",
                      f"{match.group(1)}(!({match.group(2)}))"))

    # Hold the right-hand side at a constant, or drop the statement
    if is_assignment and code.endswith(";") and not re.search(r"[{}]|\bbegin\b", code):
        right = code[start:-1].strip()
        if right not in ("'0", "'1") and not re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", right):
            level = "'1" if right.startswith(("~", "!")) else "'0"
            found.append(("stuck-at", code, code[:start] + " " + level + ";"))
        if not code.startswith("assign"):
            found.append(("statement-deletion", code, ";"))
    return found


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def lpf_candidates(line, lines):
    code = line.strip()
    found = []
    match = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)(.*);', code)
    if match and match.group(2) in IO_TYPE:
        found.append(("io-type-change", f"IO_TYPE={match.group(2)}", f"IO_TYPE={IO_TYPE[match.group(2)]}"))
    match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', code)
    if match:
        value = float(match.group(2))
        found.append(("frequency-change", f"{match.group(2)} MHZ", f"{round(value * 0.8, 3):g} MHZ"))
    match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', code)
    if match:
        found.append(("locate-deletion", code, ""))
        partners = group_partners(code, lines)
        if partners:
            found.append(("site-swap", code, partners))
    return found


def group_partners(code, lines):
    # Swap only within the same commented group, where a board mix-up is plausible
    stripped = [line.strip() for line in lines]
    index = stripped.index(code)
    first = index
    while first > 0 and stripped[first - 1] and not stripped[first - 1].startswith("#"):
        first -= 1
    last = index
    while last + 1 < len(stripped) and stripped[last + 1] and not stripped[last + 1].startswith("#"):
        last += 1
    return [s for s in stripped[first:last + 1] if s.startswith("LOCATE COMP") and s != code]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def draw_row(rng, path, command, taken):
    lines = (REPO / path).read_text().splitlines()
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    in_comment = False
    choices = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("/*") and "*/" not in stripped:
            in_comment = True
        if in_comment:
            in_comment = "*/" not in stripped
            continue
        if counts[stripped] != 1:
            continue
        if path.endswith(".lpf"):
            candidates = lpf_candidates(line, lines)
        else:
            candidates = rtl_candidates(line)
        for operator, original, replacement in candidates:
            if (path, stripped, operator, original) not in taken:
                choices.append((stripped, operator, original, replacement))
    if not choices:
        raise SystemExit(f"mutation_draw: no untaken fault left in {path}")

    # Pick the operator first so that frequent ones do not crowd out the rest
    operator = rng.choice(sorted({choice[1] for choice in choices}))
    anchor, operator, original, replacement = rng.choice([c for c in choices if c[1] == operator])
    if operator == "site-swap":
        partner = rng.choice(replacement)
        first = re.search(r'SITE "[^"]+"', anchor).group(0)
        second = re.search(r'SITE "[^"]+"', partner).group(0)
        anchor = f"{anchor}\n{partner}"
        original = f"{first}\n{second}"
        replacement = f"{second}\n{first}"
    return {"file": path, "anchor": anchor, "operator": operator, "original": original,
            "replacement": replacement, "command": command, "status": "active"}


def main():
    parser = argparse.ArgumentParser(description="Append planted-fault rows to the mutation table")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=int, default=0, help="rows to add in RTL")
    parser.add_argument("--constraints", type=int, default=0, help="rows to add in constraints")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()

    rows = read_table()
    taken = {(row["file"], row["anchor"].split("\n")[0], row["operator"], row["original"].split("\n")[0])
             for row in rows}
    next_number = max([int(row["id"][1:]) for row in rows] + [0]) + 1

    # Seed from the table size so that a later draw continues rather than repeats
    rng = random.Random(f"{args.seed}:{len(rows)}")
    rtl_files = sorted(RTL_TARGETS)
    rng.shuffle(rtl_files)
    plan = [(rtl_files[i % len(rtl_files)], RTL_TARGETS[rtl_files[i % len(rtl_files)]]) for i in range(args.rtl)]
    constraint_files = sorted(CONSTRAINT_TARGETS)
    plan += [(constraint_files[i % len(constraint_files)], CONSTRAINT_TARGETS[constraint_files[i % len(constraint_files)]])
             for i in range(args.constraints)]
    if not plan:
        parser.error("nothing to draw, give --rtl or --constraints")

    added = []
    for path, command in plan:
        row = draw_row(rng, path, command, taken)
        row["id"] = f"M{next_number:03d}"
        row["note"] = f"drawn with seed {args.seed}"
        next_number += 1
        taken.add((row["file"], row["anchor"].split("\n")[0], row["operator"], row["original"].split("\n")[0]))
        added.append(row)
        print(f"{row['id']} {row['file']} {row['operator']}: {row['original']!r} -> {row['replacement']!r}",
              flush=True)

    if args.dry_run:
        print(f"dry run, {len(added)} rows not written")
        return 0

    # Append only, never rewrite earlier rows
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    new_table = not TABLE.exists()
    with TABLE.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if new_table:
            writer.writeheader()
        for row in added:
            writer.writerow(row)
    print(f"appended {len(added)} rows to {TABLE.relative_to(REPO)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
