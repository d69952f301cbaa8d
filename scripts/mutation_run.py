#!/usr/bin/env python3
# Planted fault run

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TABLE = REPO / "tests" / "mutation" / "faults.csv"
OUT = REPO / "build" / "mutation"
SUMMARY = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed")
VERILATOR = "/usr/local/bin/verilator"

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def tree_files():
    # Take untracked files too, since work not yet committed is what the checks run on
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             cwd=REPO, capture_output=True, check=True).stdout.decode()
    files = []
    for path in sorted(set(filter(None, listing.split("\0")))):
        if path.startswith("build/") or not (REPO / path).is_file():
            continue
        files.append(path)
    return files


def snapshot(files):
    # Read the tree once so that every copy sees the same files while others edit it
    return {path: ((REPO / path).read_bytes(), (REPO / path).stat().st_mode) for path in files}


def copy_tree(files, destination):
    if destination.exists():
        shutil.rmtree(destination)
    for path, (content, mode) in files.items():
        target = destination / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(content)
        target.chmod(mode & 0o777)


def apply_fault(row, copy):
    path = copy / row["file"]
    if not path.is_file():
        return f"{row['file']} is missing"
    lines = path.read_text().split("\n")
    anchors = row["anchor"].split("\n")
    originals = row["original"].split("\n")
    replacements = row["replacement"].split("\n")
    if not (len(anchors) == len(originals) == len(replacements)):
        return "anchor, original and replacement have different line counts"

    # Find every anchor by its text before changing any line
    places = []
    for anchor in anchors:
        matches = [index for index, line in enumerate(lines) if line.strip() == anchor]
        if len(matches) != 1:
            return f"anchor found {len(matches)} times: {anchor}"
        places.append(matches[0])

    # Replace exactly one occurrence on each anchored line
    for index, original, replacement in zip(places, originals, replacements):
        line = lines[index]
        if line.count(original) != 1:
            return f"original text found {line.count(original)} times on line {index + 1}: {original}"
        lines[index] = line.replace(original, replacement, 1)
    path.write_text("\n".join(lines))
    return None


def rtl_files(copy):
    package = "rtl/common/analyzer_pkg.sv"
    others = sorted(str(path.relative_to(copy)) for path in copy.glob("rtl/*/*.sv"))
    primitives = sorted(str(path.relative_to(copy)) for path in copy.glob("sim/primitives/*.sv"))
    return [package] + [path for path in others if path != package] + primitives


def build_command(row, copy):
    if not row["file"].endswith((".sv", ".v")):
        return None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", (copy / row["file"]).read_text(), flags=re.S)
    module = re.search(r"^\s*module\s+(\w+)", text, flags=re.M)
    if module is None:
        return None
    return [VERILATOR, "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", module.group(1)] + rtl_files(copy)


def run_logged(command, copy, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(f"$ {command if isinstance(command, str) else ' '.join(command)}\n")
        log.flush()
        process = subprocess.Popen(command, cwd=copy, shell=isinstance(command, str),
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return status


def verdict_of(log_path, status):
    # Count a summary line with failures as a failing check even on a zero exit
    failures = 0
    with open(log_path, errors="replace") as log:
        for line in log:
            match = SUMMARY.match(line.strip())
            if match:
                failures = int(match.group(2))
    return status != 0 or failures > 0


def run_baseline(command, files, timeout):
    name = re.sub(r"\W+", "_", command).strip("_")
    copy = OUT / f"baseline_{name}"
    copy_tree(files, copy)
    log_path = OUT / f"baseline_{name}.log"
    start = time.time()
    status = run_logged(command, copy, log_path, timeout)
    elapsed = time.time() - start
    if status is None:
        outcome = "timed out"
    elif verdict_of(log_path, status):
        outcome = "fails"
    else:
        outcome = "passes"
    say(f"baseline {outcome:10} {command} ({elapsed:.0f} s)")
    return outcome


def run_row(row, files, timeout, baselines):
    copy = OUT / row["id"]
    log_path = OUT / f"{row['id']}.log"
    start = time.time()
    say(f"{row['id']} start   {row['file']} {row['operator']}")
    copy_tree(files, copy)

    # Plant the fault
    problem = apply_fault(row, copy)
    if problem:
        log_path.write_text(problem + "\n")
        return row, "not applicable", problem, time.time() - start

    # Check that the mutant still elaborates
    command = build_command(row, copy)
    if command:
        status = run_logged(command, copy, OUT / f"{row['id']}_build.log", timeout)
        if status != 0:
            return row, "does not build", f"see {OUT.relative_to(REPO)}/{row['id']}_build.log", time.time() - start

    # Run the check only against a baseline that passes
    outcome = baselines[row["command"]].result()
    if outcome != "passes":
        return row, "check unusable", f"the check {outcome} without the fault", time.time() - start
    status = run_logged(row["command"], copy, log_path, timeout)
    elapsed = time.time() - start
    if status is None:
        return row, "timed out", f"after {timeout} s", elapsed
    if verdict_of(log_path, status):
        return row, "caught", f"exit {status}", elapsed
    return row, "missed", f"exit {status}, the check passed with the fault in place", elapsed


def read_rows(selected):
    with TABLE.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    if selected:
        unknown = set(selected) - {row["id"] for row in rows}
        if unknown:
            raise SystemExit(f"mutation_run: unknown rows {', '.join(sorted(unknown))}")
        rows = [row for row in rows if row["id"] in selected]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Run the planted-fault table")
    parser.add_argument("rows", nargs="*", help="row ids, all rows when none are given")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=420, help="seconds per check")
    args = parser.parse_args()

    started = time.time()
    rows = read_rows(args.rows)
    if not rows:
        print("mutation_run: the table has no rows")
        print("0 passed, 1 failed")
        return 1
    OUT.mkdir(parents=True, exist_ok=True)
    files = snapshot(tree_files())
    say(f"mutation_run: {len(rows)} rows, {len(files)} files per copy, {args.jobs} jobs")

    # Run every check once without a fault, alongside the mutants
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {}
        for command in sorted({row["command"] for row in rows}):
            baselines[command] = pool.submit(run_baseline, command, files, args.timeout)
        futures = [pool.submit(run_row, row, files, args.timeout, baselines) for row in rows]
        for future in concurrent.futures.as_completed(futures):
            row, outcome, detail, elapsed = future.result()
            results.append((row, outcome, detail, elapsed))
            status = row.get("status", "active")
            label = outcome if status == "active" else f"{outcome} ({status})"
            say(f"{row['id']} {label:16} {row['file']} {row['operator']}, {detail} ({elapsed:.0f} s)")

    # Count equivalent rows apart, since no check can catch them
    passed = failed = 0
    print("\nrow   outcome         operator              file")
    for row, outcome, detail, elapsed in sorted(results, key=lambda result: result[0]["id"]):
        status = row.get("status", "active")
        print(f"{row['id']:5} {outcome:15} {row['operator']:21} {row['file']}"
              + ("" if status == "active" else f"  [{status}, not counted]"))
        if status != "active" or outcome == "does not build":
            continue
        if outcome == "caught":
            passed += 1
        else:
            failed += 1
    unbuilt = [row["id"] for row, outcome, _, _ in results if outcome == "does not build"]
    if unbuilt:
        print(f"does not build: {', '.join(unbuilt)}; remove them and draw replacements")
    print(f"run time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
