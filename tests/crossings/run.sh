#!/usr/bin/env bash
# Crossing check on a small routed test design
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/crossings
work="${BUILD:-build}/crossings_test"
mkdir -p "$work"
passed=0
failed=0

# Build the test design with and without a planted crossing
route() {
  local name="$1" define="$2" stop="${3:-}"
  echo "crossings: building $name"
  yosys -q -p "read_slang $define rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/handshake_sync.sv \
    $cases/crossing_top.sv --top crossing_top; synth_ecp5 -nowidelut -top crossing_top -json $work/$name.json" \
    > "$work/$name.yosys.log" 2>&1 || return 1
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$work/$name.json" --lpf "$cases/crossing_top.lpf" \
    --seed 1 $stop --write "$work/${name}_routed.json" --log "$work/$name.pnr.log" -q || return 1
  rm -f "$work/$name.extract.json" "$work/$name.sdf"
  CROSSINGS_EXTRACT="$work/$name.extract.json" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$work/${name}_routed.json" --run scripts/crossings_extract.py --sdf "$work/$name.sdf" \
    --log "$work/$name.extract.log" -q
}

for build in "good:" "planted:-DPLANT_UNLISTED" "clock_data:-DPLANT_CLOCK_DATA" "placed:NO_ROUTE"; do
  name="${build%%:*}"
  define="${build#*:}"
  stop=""
  if [ "$define" = NO_ROUTE ]; then define=""; stop="--no-route"; fi
  if ! route "$name" "$define" "$stop"; then
    echo "crossings: FAIL building $name, see $work"
    failed=$((failed + 1))
  fi
done

# Compare each checker run with its expected verdict and message
check_name=crossings
check_command=(python3 scripts/check_crossings.py)
source tests/crossings/expect.sh

good=(--extract "$work/good.extract.json" --sdf "$work/good.sdf")
planted=(--extract "$work/planted.extract.json" --sdf "$work/planted.sdf")
placed=(--extract "$work/placed.extract.json" --sdf "$work/placed.sdf")

expect "listed design passes" pass "every crossing" "${good[@]}" --list "$cases/good.rst"
expect "planted crossing is unlisted" fail "unlisted crossing fast -> slow" "${planted[@]}" --list "$cases/good.rst"

# Tighten the Gray bound below the routed delay
sed 's/direct, two-flop, delay 10.0 ns/direct, two-flop, delay 0.2 ns/' "$cases/good.rst" > "$work/tight.rst"
expect "broken delay bound" fail "over its bound" "${good[@]}" --list "$work/tight.rst"
sed 's/direct, delay 25.0 ns/direct, delay 25.0 ns, spread 0.1 ns/' "$cases/good.rst" > "$work/spread.rst"
expect "broken spread bound" fail "spread .* over its bound" "${good[@]}" --list "$work/spread.rst"

# Drop the count row, so its arcs are unlisted
python3 - "$cases/good.rst" "$work/no_count.rst" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines(True)
start = next(i for i, line in enumerate(lines) if line.startswith("   * - count"))
open(sys.argv[2], "w").writelines(lines[:start] + lines[start + 7:])
EOF
expect "row left out" fail "unlisted crossing fast -> slow: 4 arcs into gray_sync" "${good[@]}" --list "$work/no_count.rst"

# List a crossing that the netlist does not have
{ cat "$cases/good.rst"; printf '%s\n' '   * - ghost' '     - fast' '     - slow' '     - ``ghost.*``' '     -' \
    '     - none' '     - direct'; } > "$work/ghost.rst"
expect "listed crossing missing from the netlist" fail "no arc found" "${good[@]}" --list "$work/ghost.rst"

# A planted crossing that matches a planned row
{ cat "$cases/good.rst"; printf '%s\n' '   * - stray' '     - fast' '     - slow' '     - ``stray*``' '     -' \
    '     - planned stray bit' '     - planned'; } > "$work/planned.rst"
expect "planned row found in the netlist" fail "listed as planned" "${planted[@]}" --list "$work/planned.rst"

# A synchronizer first stage that feeds logic is not a two-flop synchronizer
sed 's/- direct, delay 25.0 ns/- direct, two-flop, delay 25.0 ns/' "$cases/good.rst" > "$work/not_two_flop.rst"
expect "held data is not a two-flop synchronizer" fail "without a second stage" "${good[@]}" --list "$work/not_two_flop.rst"

# Leave a clock root out of the domain table
sed 's/``slow_clk$tr_io\/O``/``slow_pad\/O``/' "$cases/good.rst" > "$work/no_root.rst"
expect "unknown clock root" fail "cannot classify" "${good[@]}" --list "$work/no_root.rst"
expect "clock sampled as data" fail "reaches a data pin" --extract "$work/clock_data.extract.json" \
  --sdf "$work/clock_data.sdf" --list "$cases/good.rst"

# Inputs that cannot be read
expect "missing SDF" fail "No such file" --extract "$work/good.extract.json" --sdf "$work/absent.sdf" --list "$cases/good.rst"
expect "unrouted design" fail "not routed" "${placed[@]}" --list "$cases/good.rst"
sed 's/^   \* - count$/   * - count\n  stray text/' "$cases/good.rst" > "$work/unparsed.rst"
expect "unparsed table line" fail "unparsed line" "${good[@]}" --list "$work/unparsed.rst"
sed 's/direct, delay 25.0 ns/direct, delay 25 microseconds/' "$cases/good.rst" > "$work/bad_check.rst"
expect "unknown check word" fail "unknown check" "${good[@]}" --list "$work/bad_check.rst"
head -c 2000 "$work/good.sdf" > "$work/cut.sdf"
echo "(INTERCONNECT broken" >> "$work/cut.sdf"
expect "unparsed SDF line" fail "unparsed line" --extract "$work/good.extract.json" --sdf "$work/cut.sdf" --list "$cases/good.rst"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
