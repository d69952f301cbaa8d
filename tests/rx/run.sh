#!/usr/bin/env bash
# Receive direction tests
#
# Usage: tests/rx/run.sh [verilator|icarus|all]   (default all)

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
CASES=$ROOT/tests/cases/rx
OUT=${RX_BUILD:-$ROOT/build/rx}
SIMULATORS=${1:-all}
[ "$SIMULATORS" = all ] && SIMULATORS="verilator icarus"

KNOWN=$CASES/known_misses.txt
PASSED=0
FAILED=0
UNEXPECTED=0

# A failing step listed in known_misses.txt counts as failed but does not fail the run
step() {
  local name=$1
  shift
  echo "run.sh: $name"
  if "$@"; then
    PASSED=$((PASSED + 1))
    echo "run.sh: pass: $name"
    if grep -q -F -x -e "$name" <(cut -d '|' -f 1 "$KNOWN" 2>/dev/null | sed 's/ *$//'); then
      echo "run.sh: $name passes but is listed as a known miss; take it off the list"
      UNEXPECTED=$((UNEXPECTED + 1))
    fi
  else
    FAILED=$((FAILED + 1))
    echo "run.sh: FAIL: $name"
    if grep -q -F -x -e "$name" <(cut -d '|' -f 1 "$KNOWN" 2>/dev/null | sed 's/ *$//'); then
      echo "run.sh: known miss: $(grep -F "$name |" "$KNOWN" | head -1)"
    else
      UNEXPECTED=$((UNEXPECTED + 1))
    fi
  fi
}

RTL="rtl/common/analyzer_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv
     rtl/common/sdp_ram.sv rtl/common/async_fifo.sv
     rtl/rx/rx_phy.sv rtl/rx/rx_word_align.sv rtl/rx/rx_descrambler.sv rtl/rx/rx_lane_delay.sv
     rtl/rx/rx_deskew.sv rtl/rx/rx_stamp.sv rtl/rx/rx_gearbox.sv rtl/rx/rx_direction.sv
     rtl/core/timebase.sv rtl/core/link_sequencer.sv"
MODELS="sim/primitives/EHXPLLL.sv sim/primitives/ECLKSYNCB.sv sim/primitives/CLKDIVF.sv
        sim/primitives/IDDR71B.sv sim/models/frontend_model.sv"

mkdir -p "$OUT"
cd "$ROOT" || exit 1

# Check the committed cases against the generator
regenerate() {
  mkdir -p "$OUT/cases" &&
  python3 tests/rx/make_case.py --logical "$OUT/cases/logical_skew.txt" \
    --wire "$OUT/cases/wire_skew_a.txt:3,4,5,6" --wire "$OUT/cases/wire_skew_b.txt:3,2,1,0" &&
  python3 tests/rx/make_case.py --seed 2 --segments 2 --training 40 --traffic 800 \
    --logical "$OUT/cases/logical_stop.txt" \
    --wire "$OUT/cases/wire_stop_a.txt:3,4,5,6" --wire "$OUT/cases/wire_stop_b.txt:3,2,1,0" &&
  python3 tests/rx/make_case.py --seed 2 --segments 2 --training 40 --traffic 800 --last-traffic 30000 \
    --logical "$OUT/cases/logical_realign.txt" \
    --wire "$OUT/cases/wire_realign_a.txt:3,4,5,6" --wire "$OUT/cases/wire_realign_b.txt:3,2,1,0" &&
  python3 tests/rx/make_case.py --seed 3 --traffic 3000 --skp-run 6 --logical "$OUT/cases/logical_skprun.txt" \
    --wire "$OUT/cases/wire_skprun_a.txt:0,2,4,6" --wire "$OUT/cases/wire_skprun_b.txt:6,1,7,2" &&
  python3 tests/rx/make_case.py --seed 4 --traffic 1200 --pad-sets 40 --logical "$OUT/cases/logical_pad.txt" \
    --wire "$OUT/cases/wire_pad_a.txt:3,4,5,6" --wire "$OUT/cases/wire_pad_b.txt:3,2,1,0" &&
  for file in "$OUT"/cases/*.txt; do
    cmp "$file" "$CASES/$(basename "$file")" || return 1
  done
}
step "cases match make_case.py" regenerate

# Lint the RTL alone
lint() {
  verilator --lint-only -Wall --top-module rx_direction tests/rx/lint.vlt \
    $(echo $RTL | tr ' ' '\n' | grep -v rtl/core) $(echo $MODELS | tr ' ' '\n' | grep primitives) \
    --timing --timescale 1ns/1fs > "$OUT/lint.log" 2>&1
  local status=${PIPESTATUS[0]}
  cat "$OUT/lint.log"
  [ "$status" -eq 0 ] && ! grep -q "%Warning\|%Error" "$OUT/lint.log"
}

lint_core() {
  verilator --lint-only -Wall --top-module link_sequencer rtl/common/sync_bits.sv rtl/core/link_sequencer.sv &&
  verilator --lint-only -Wall --top-module timebase rtl/core/timebase.sv
}

build_verilator() {
  verilator --binary --timing -j "${BUILD_JOBS:-0}" --timescale 1ns/1fs -Wno-fatal --top-module tb_rx \
    -Mdir "$OUT/verilator" -o tb_rx $MODELS $RTL tests/rx/tb_rx.sv > "$OUT/verilator_build.log" 2>&1 ||
    { tail -20 "$OUT/verilator_build.log"; return 1; }
}

build_icarus() {
  iverilog -g2012 -s tb_rx -o "$OUT/icarus/tb_rx.vvp" $MODELS $RTL tests/rx/tb_rx.sv \
    > "$OUT/icarus_build.log" 2>&1 || { tail -20 "$OUT/icarus_build.log"; return 1; }
  cat "$OUT/icarus_build.log"
  ! grep -qi "warning\|sorry" "$OUT/icarus_build.log"
}

# Run one case and check its blocks. Extra arguments go first, because a
# simulator takes the first match of a plusarg. The data go one bit time behind the
# clock, which in both simulators puts the word boundary on the divider's first
# bit position, so that the short cases lock within their training sets.
run_case() {
  local simulator=$1 name=$2 expect_down=$3 timeout=$4
  shift 4
  local dir=$OUT/$simulator/$name
  local command
  mkdir -p "$dir"
  rm -f "$dir"/blocks_?.txt "$dir"/time_?.txt
  if [ "$simulator" = verilator ]; then
    command=("$OUT/verilator/tb_rx")
  else
    command=(vvp -n "$OUT/icarus/tb_rx.vvp")
  fi
  (cd "$dir" && timeout "$timeout" "${command[@]}" "$@" \
      +wire_a="$CASES/wire_${name%%_*}_a.txt" +wire_b="$CASES/wire_${name%%_*}_b.txt" \
      +time_a=time_a.txt +time_b=time_b.txt +blocks_a=blocks_a.txt +blocks_b=blocks_b.txt \
      +word_ppm_a=100 +link_ppm_a=300 +word_ppm_b=-100 +link_ppm_b=-300 +core_ppm=50 \
      +bit_delay_a=1 +bit_delay_b=1 +expect_down="$expect_down" +timeout_us=60) 2>&1 |
    tee "$dir/sim.log" | grep -v "blocks at"
  [ "${PIPESTATUS[0]}" -eq 0 ] && grep "^[0-9]* passed, [0-9]* failed$" "$dir/sim.log" | tail -1 | grep -q " 0 failed$"
}

check_case() {
  local simulator=$1 name=$2
  local dir=$OUT/$simulator/$name
  python3 tests/rx/check_blocks.py --logical "$CASES/logical_${name%%_*}.txt" \
    "A:$CASES/wire_${name%%_*}_a.txt:$dir/time_a.txt:$dir/blocks_a.txt" \
    "B:$CASES/wire_${name%%_*}_b.txt:$dir/time_b.txt:$dir/blocks_b.txt"
}

# Count the symbol times that a wire file sends before its first clock stop
stop_symbol() {
  awk '/^down/ { print count; exit } /^[0-9A-F]/ { count++ }' "$CASES/$1"
}

step "lint rx_direction with the primitive models" lint
step "lint timebase and link_sequencer" lint_core

for simulator in $SIMULATORS; do
  mkdir -p "$OUT/$simulator"
  if ! command -v "$([ "$simulator" = verilator ] && echo verilator || echo iverilog)" > /dev/null; then
    step "$simulator present" false
    continue
  fi
  step "$simulator build" "build_$simulator"
  step "$simulator skew case simulation" run_case "$simulator" skew 0 1200
  step "$simulator skew case blocks" check_case "$simulator" skew

  # Send runs of six SKP ordered sets back to back with 6 symbol times of
  # skew, more than the 4 between their COMs
  step "$simulator back-to-back SKP case simulation" run_case "$simulator" skprun 0 1200 +check_content=1
  step "$simulator back-to-back SKP case blocks" check_case "$simulator" skprun

  # Send B's data one bit time earlier after the clock stop. The divider comes
  # back one bit position later on B in both simulators, and the second segment
  # is far shorter than one 4,096-word trial. The realignment case below covers
  # the slips.
  step "$simulator clock-stop case simulation" run_case "$simulator" stop 1 1200 \
    +slip_at_b="$(stop_symbol wire_stop_b.txt)" +slip_bits_b=-1
  step "$simulator clock-stop case blocks" check_case "$simulator" stop

  # Send TS1s with PAD link and lane numbers back to back after the training,
  # whose bodies must come through as sent
  step "$simulator PAD training set case simulation" run_case "$simulator" pad 0 1200 +check_content=1
  step "$simulator PAD training set case blocks" check_case "$simulator" pad

  # Run the long cases in Verilator alone. They simulate 130 to 550 us, which
  # takes Icarus 4 to 20 minutes.
  if [ "$simulator" = icarus ]; then
    echo "run.sh: icarus runs the skew, back-to-back SKP, clock-stop and PAD training set cases only, the wrong bit position," \
      "word boundary slip and both realignment cases run in verilator only"
    continue
  fi

  # Start one and two bit positions off, with the skew case sent 14 times over
  step "$simulator wrong initial bit position" run_case "$simulator" skew_offset 0 3600 \
    +bit_delay_a=2 +bit_delay_b=3 +passes_a=14 +passes_b=14 +min_slips=1 +check_content=1 +timeout_us=200

  # Move the word boundary by a bit on both directions after about 12 us. The
  # front end's lock bit, which the slip garbles too, is masked so that the loss
  # is found by the COM check alone, 16,384 words later.
  step "$simulator word boundary slip" run_case "$simulator" skew_slip 1 7200 \
    +slip_at_a=3000 +slip_at_b=3000 +passes_a=60 +passes_b=60 +expect_cause=04 +check_content=1 +mask_lock=1 \
    +timeout_us=700

  # Stop the clock with the first segment of the clock-stop case and a second
  # segment of about 10,000 words. After the return, B's divider is one bit
  # position off as in the clock-stop case, and A's data go two bit times later,
  # so the two directions need one and two slips.
  step "$simulator realignment after a clock stop simulation" run_case "$simulator" realign 1 1200 \
    +slip_at_a="$(stop_symbol wire_realign_a.txt)" +slip_bits_a=2 +min_recovery_slips=1 +check_content=1 \
    +recovery_slips_a=2 +recovery_slips_b=1 +timeout_us=200
  step "$simulator realignment after a clock stop blocks" check_case "$simulator" realign

  # Restart the word divider one bit time later after the stop. The same
  # traffic then needs one slip fewer on each direction, and every symbol
  # time after the link-up must still arrive.
  step "$simulator realignment, divider restarted a bit later simulation" run_case "$simulator" realign_late 1 1200 \
    +divider_restart_halves=1 +recovery_slips_a=1 +recovery_slips_b=0 \
    +slip_at_a="$(stop_symbol wire_realign_a.txt)" +slip_bits_a=2 +check_content=1 +timeout_us=200
  step "$simulator realignment, divider restarted a bit later blocks" check_case "$simulator" realign_late
done

echo "$PASSED passed, $FAILED failed"
[ "$UNEXPECTED" -eq 0 ]
