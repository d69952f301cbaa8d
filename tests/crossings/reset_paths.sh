#!/usr/bin/env bash
# Reset path check on a small synthesized design
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/crossings
work="${BUILD:-build}/reset_paths_test"
mkdir -p "$work"
passed=0
failed=0

# Synthesize the test design with and without a planted path
for build in "good:" "reset_data:-DPLANT_RESET_DATA" "through:-DPLANT_THROUGH_FLOP" "gated:-DPLANT_GATED_CLEAR" \
    "no_sync:-DNO_RESET_SYNC"; do
  name="${build%%:*}"
  define="${build#*:}"
  echo "reset_paths: synthesizing $name"
  if ! yosys -q -p "read_slang $define rtl/common/reset_sync.sv $cases/reset_paths_top.sv --top reset_paths_top; \
      synth_ecp5 -nowidelut -top reset_paths_top -json $work/$name.json" > "$work/$name.yosys.log" 2>&1; then
    echo "reset_paths: FAIL synthesizing $name, see $work/$name.yosys.log"
    failed=$((failed + 1))
  fi
done

# Compare each checker run with its expected verdict and message
check_name=reset_paths
check_command=(python3 scripts/check_reset_paths.py --top reset_paths_top)
source tests/crossings/expect.sh

list=(--list "$cases/reset_paths.rst")

expect "resets kept apart pass" pass "every reset reaches logic" "$work/good.json" "${list[@]}"
expect "reset output used as enable" fail "unlisted path: reset link_reset into state (CE; main_reset)" \
  "$work/reset_data.json" "${list[@]}"
expect "cleared flop used as enable" fail "unlisted path: reset link_reset through link_up into state" \
  "$work/through.json" "${list[@]}"
expect "clear gated by data" fail "unlisted path: reset link_reset into link_out (LSR; other asynchronous reset)" \
  "$work/gated.json" "${list[@]}"
expect "no synchronizer" fail "no reset synchronizer found" "$work/no_sync.json" "${list[@]}"

# List the planted path, then list it as a known miss
{ cat "$cases/reset_paths.rst"; printf '%s\n' '   * - link flag' '     - ``link_reset``' '     - ``link_up``' \
    '     - ``state``' '     - planted' '     - none'; } > "$work/listed.rst"
expect "listed path passes" pass "allowed path 'link flag': 1 registers" "$work/through.json" --list "$work/listed.rst"
echo "reset link_reset through link_up into * | planted" > "$work/known.txt"
expect "known miss passes" pass "known miss: reset link_reset through link_up into \*: planted" "$work/through.json" "${list[@]}" \
  --known-misses "$work/known.txt"
expect "stale known miss" fail "now passes" "$work/good.json" "${list[@]}" --known-misses "$work/known.txt"
expect "known miss of another path" fail "FAIL unlisted path: reset link_reset into state" "$work/reset_data.json" \
  "${list[@]}" --known-misses "$work/known.txt"

# Datapath without a reset is allowed only through its row
python3 - "$cases/reset_paths.rst" "$work/no_row.rst" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines(True)
start = next(i for i, line in enumerate(lines) if line.startswith("   * - data without a reset"))
open(sys.argv[2], "w").writelines(lines[:start] + lines[start + 6:])
PYTHON
expect "datapath row left out" fail "unlisted path: reset main_reset through state into data_out (DI; no reset)" "$work/good.json" --list "$work/no_row.rst"

# Rows and inputs that cannot be used
expect "row that matches nothing" fail "matches no path" "$work/good.json" --list "$work/listed.rst"
sed 's/^   \* - data without a reset$/   * - data without a reset\n  stray text/' "$cases/reset_paths.rst" > "$work/unparsed.rst"
expect "unparsed table line" fail "unparsed line" "$work/good.json" --list "$work/unparsed.rst"
sed 's/     - one clock period/     -/' "$cases/reset_paths.rst" > "$work/no_bound.rst"
expect "row without a bound" fail "needs a reason and a bound" "$work/good.json" --list "$work/no_bound.rst"
expect "missing netlist" fail "No such file" "$work/absent.json" "${list[@]}"
yosys -q -p "read_slang rtl/common/reset_sync.sv $cases/reset_paths_top.sv --top reset_paths_top; synth -top reset_paths_top; \
  write_json $work/generic.json" > "$work/generic.yosys.log" 2>&1
expect "netlist without ECP5 cells" fail "not a synth_ecp5 netlist" "$work/generic.json" "${list[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
