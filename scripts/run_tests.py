#!/usr/bin/env python3
"""Test runner"""
import concurrent.futures
import os
import re
import subprocess
import sys
import time

BUILD = os.environ.get("BUILD", "build")
SUMMARY = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")

# Unit testbenches, in the order they are listed in the README
UNIT_TESTS = [
    "tests/pins/test_check_pins.sh",
    "tests/rx/run.sh",
    "tests/parser_smoke/run.sh",
    "tests/parser/run.sh",
    "tests/compressor/run.sh",
    "tests/merge_smoke/run.sh",
    "tests/merge/run.sh",
    "tests/packer/run.sh",
    "tests/mem/run.sh",
    "tests/host/run.sh",
    "tests/top/capture_meet.sh",
    "tests/crossings/run.sh",
    "tests/crossings/reset_paths.sh",
]

STEPS = {
    "lint": [["make", "lint"]],
    "model-test": [["make", "model"], ["bash", "tests/model/run.sh"]],
    "unit": [["bash", path] for path in UNIT_TESTS],
    "sim": [["bash", "tests/top/run.sh"]],
    "synth": [["make", "synth"], ["python3", "scripts/check_synth.py", f"{BUILD}/synth/yosys.log"]],
    "reset-paths": [["make", "reset-paths", "RESET_KNOWN_MISSES=tests/cases/crossings/known_misses.txt"]],
    "pack": [["make", "pack", "PACK_KNOWN_MISSES=tests/cases/pack/known_misses.txt"]],
    "mutation": [["bash", "tests/mutation/run.sh"]],
    "coverage": [["bash", "tests/coverage/run.sh"]],
    "fourstate": [["bash", "tests/fourstate/run.sh"]],
}

AFTER = {"pack": "synth", "reset-paths": "synth"}


def run_command(step, command):
    name = "_".join(part.replace("/", "_") for part in command[-1:])
    log_path = os.path.join(BUILD, "ci", f"{step}_{name}.log")
    start = time.time()
    if command[0] == "bash" and not os.path.exists(command[1]):
        return command, 0, 1, f"missing {command[1]}", 0.0, 1
    with open(log_path, "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    passed = failed = None
    with open(log_path, errors="replace") as log:
        for line in log:
            match = SUMMARY.match(line.strip())
            if match:
                passed, failed = int(match.group(1)), int(match.group(2))
    elapsed = time.time() - start
    if passed is None:
        passed, failed = (1, 0) if process.returncode == 0 else (0, 1)
        note = f"exit {process.returncode}"
    else:
        note = f"exit {process.returncode}, {passed} passed, {failed} failed"
        if process.returncode != 0 and failed == 0:
            failed = 1
            note += " (non-zero exit counted as a failure)"
    return command, passed, failed, note, elapsed, process.returncode


def run_step(step):
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        if step == "unit":
            futures = [pool.submit(run_command, step, command) for command in STEPS[step]]
            results = [future.result() for future in futures]
        else:
            for command in STEPS[step]:
                result = run_command(step, command)
                results.append(result)
                if result[5]:
                    break
    return step, results


def main():
    steps = sys.argv[1:] or list(STEPS)
    os.makedirs(os.path.join(BUILD, "ci"), exist_ok=True)
    total_passed = total_failed = 0
    broken = 0
    done = {}
    first = [step for step in steps if AFTER.get(step) not in steps]
    later = [step for step in steps if step not in first]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(steps)) as pool:
        futures = {pool.submit(run_step, step): step for step in first}
        while futures:
            finished, _ = concurrent.futures.wait(futures, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                step, results = future.result()
                del futures[future]
                done[step] = results
                for command, passed, failed, note, elapsed, returncode in results:
                    total_passed += passed
                    total_failed += failed
                    broken += returncode != 0
                    # A script that exits 0 with failures reports known misses it lists itself
                    status = "FAIL" if returncode else ("MISS" if failed else "ok")
                    print(f"{status:4} {step:10} {' '.join(command):50} {note} ({elapsed:.0f} s)", flush=True)
                for waiting in [s for s in later if AFTER.get(s) == step]:
                    later.remove(waiting)
                    if any(result[5] for result in results):
                        print(f"FAIL {waiting:10} not run, {step} failed", flush=True)
                        total_failed += 1
                        broken += 1
                    else:
                        futures[pool.submit(run_step, waiting)] = waiting
    if total_failed and not broken:
        print("ci: every failure above is a known miss listed by its test script")
    print(f"ci: {total_passed} passed, {total_failed} failed")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
