#!/usr/bin/env bash
# Planted fault check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# Fail at once on a missing tool
for tool in git python3 verilator iverilog vvp yosys sby; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

python3 scripts/mutation_run.py "$@"
