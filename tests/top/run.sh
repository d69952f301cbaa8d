#!/usr/bin/env bash
# Top-level testbench against the reference model
#
# Usage: tests/top/run.sh [case ...]   (default: every case in tests/cases/top/cases.txt)

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/top
CASES=${TOP_CASES:-$ROOT/tests/cases/top/cases.txt}
JOBS=${JOBS:-12}
BUILD_JOBS=${BUILD_JOBS:-7}
SIM_TIMEOUT=${SIM_TIMEOUT:-420}

cd "$ROOT" || exit 1
mkdir -p "$OUT"
rm -f "$OUT"/result_*

PASSED=0
FAILED=0
UNEXPECTED=0

record() {
  if [ "$2" -eq 0 ]; then
    PASSED=$((PASSED + 1))
    echo "run.sh: pass: $1"
  else
    FAILED=$((FAILED + 1))
    UNEXPECTED=$((UNEXPECTED + 1))
    echo "run.sh: FAIL: $1"
  fi
}

# Fail at once on a missing tool
for tool in verilator python3 make timeout; do
  if ! command -v "$tool" > /dev/null; then
    record "$tool present" 1
    echo "$PASSED passed, $FAILED failed"
    exit 1
  fi
done

# Packages first, then every other RTL file, so that units added later are picked up
PACKAGES="rtl/common/analyzer_pkg.sv rtl/core/crc_base_pkg.sv"
RTL="$PACKAGES $(ls rtl/*/*.sv | grep -v -x -F "$(echo $PACKAGES | tr ' ' '\n')" | tr '\n' ' ')"
MODELS="sim/primitives/EHXPLLL.sv sim/primitives/ECLKSYNCB.sv sim/primitives/CLKDIVF.sv
        sim/primitives/IDDR71B.sv sim/primitives/IDDRX1F.sv sim/primitives/ODDRX1F.sv
        sim/models/frontend_model.sv sim/models/sdram_model.sv sim/models/usb_host_model.sv"

# Check that every listed source exists
missing=0
for file in $RTL $MODELS tests/top/tb_top.sv tests/top/top_check.py "$CASES"; do
  [ -f "$file" ] || { echo "run.sh: missing $file"; missing=1; }
done
record "sources present" $missing
[ $missing -eq 0 ] || { echo "$PASSED passed, $FAILED failed"; exit 1; }

# Build the model tools
echo "run.sh: building the reference model"
make -C model BUILD="$OUT/model" > "$OUT/model_build.log" 2>&1
status=$?
[ $status -eq 0 ] || tail -20 "$OUT/model_build.log"
record "model tools build" $status
BIN=$OUT/model/bin

# Read the case list
names=()
declare -A settings
while IFS='|' read -r name build gen cut plusargs figure_options; do
  case "$name" in "#"*) continue ;; esac
  name=$(echo "$name" | xargs)
  [ -z "$name" ] && continue
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  names+=("$name")
  settings[$name]="$(echo "$build" | xargs)|$(echo "$gen" | xargs)|$(echo "$cut" | xargs)|$(echo "$plusargs" | xargs)|$(echo "$figure_options" | xargs)"
done < "$CASES"
record "case list read, ${#names[@]} cases" $([ ${#names[@]} -gt 0 ]; echo $?)

# Build the testbench: full staging, and a small staging for the burst case
build() {
  local name=$1
  shift
  verilator --binary --timing -j "$BUILD_JOBS" --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_top -CFLAGS -O1 -Mdir "$OUT/obj_$name" -o tb_top "$@" $RTL $MODELS tests/top/tb_top.sv \
    > "$OUT/build_$name.log" 2>&1 || { grep "%Error" "$OUT/build_$name.log" | head -20; return 1; }
}

# Build only the images that the chosen cases use
wanted_builds=$(for name in "${names[@]}"; do echo "${settings[$name]%%|*}"; done | sort -u | tr '\n' ' ')
echo "run.sh: building the testbench ($wanted_builds)"
if [[ " $wanted_builds " == *" default "* ]]; then
  build default & default_job=$!
fi
if [[ " $wanted_builds " == *" staging "* ]]; then
  build staging -GSTAGING_ROWS=192 & staging_job=$!
fi
if [[ " $wanted_builds " == *" default "* ]]; then
  wait $default_job
  record "verilator build, 3,072 staging rows" $?
fi
if [[ " $wanted_builds " == *" staging "* ]]; then
  wait $staging_job
  record "verilator build, 192 staging rows" $?
fi

# Find error and warning messages of the RTL in a simulation log
rtl_messages() {
  grep -E "%Error|%Warning|closed-entry queue overflow" "$1" | grep -v "Verilog \$stop" > "$2"
}

# Run one case from generation to the trace check
run_case() {
  local name=$1 build=$2 gen_options=$3 cut=$4 plusargs=$5 figure_options=$6
  local dir=$OUT/cases/$name
  local log=$dir/case.log
  local failures=0
  local started=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"

  # Each step has a short key, which known_misses.txt can name as case:key
  : > "$OUT/failed_$name"
  fail_step() {
    failures=$((failures + 1))
    echo "$1" >> "$OUT/failed_$name"
  }

  step() {
    local key=$1 what=$2
    shift 2
    if "$@" >> "$log" 2>&1; then
      echo "[$name] step passed: $what"
    else
      echo "[$name] step FAILED: $what"
      fail_step "$key"
    fi
  }

  # Generate the streams
  step gen "gen $gen_options" "$BIN/gen" $gen_options --prefix "$dir/gen"
  if [ "$cut" != "-" ]; then
    step cut "clock stop in a TLP, or unknown ordered sets ($cut)" python3 tests/top/top_check.py cut --logical "$dir/gen_a.logical" \
      --wire "$dir/gen_a.wire" --fraction "${cut%,*}" --length "${cut#*,}"
  fi

  # Simulate, passing progress lines through
  echo "[$name] simulating"
  # Send the data one bit behind the clock, where the divider starts, so words align without a slip;
  # a case's own plusargs come first and win
  (cd "$dir" && timeout "$SIM_TIMEOUT" "$OUT/obj_$build/tb_top" +case="$name" \
      +wire_a=gen_a.wire +wire_b=gen_b.wire +time_a=time_a.txt +time_b=time_b.txt $plusargs \
      +bit_delay_a=1 +bit_delay_b=1) > "$dir/sim.log" 2>&1 &
  local sim=$!
  tail -n +1 -f --pid=$sim "$dir/sim.log" 2>/dev/null | grep --line-buffered -E "^\[$name\] ([0-9.]+ us|FAIL|figures|at the time-out)"
  wait $sim
  local sim_status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -1)
  if [ $sim_status -eq 0 ] && [ "${summary#* passed, }" = "0 failed" ]; then
    echo "[$name] step passed: simulation ($summary)"
  else
    echo "[$name] step FAILED: simulation, exit $sim_status, ${summary:-no summary line}"
    grep "FAIL" "$dir/sim.log" | head -6 | sed "s/^/[$name]   /" | cut -c1-220
    fail_step simulation
  fi

  # An error message from the RTL fails the case even where the testbench carried on
  if rtl_messages "$dir/sim.log" "$dir/messages.log"; then
    echo "[$name] step FAILED: RTL messages, $(head -1 "$dir/messages.log" | cut -c1-160)"
    fail_step messages
  else
    echo "[$name] step passed: no error or warning messages from the RTL"
  fi

  # Model the captured blocks and compare the trace
  if [ -s "$dir/trace.txt" ]; then
    step prepare "window and model inputs" python3 tests/top/top_check.py prepare --blocks-a "$dir/blocks_a.txt" \
      --blocks-b "$dir/blocks_b.txt" --model-a "$dir/model_a.txt" --model-b "$dir/model_b.txt" \
      --trace "$dir/trace.txt" --window "$dir/window.txt"
    local t0 t1 truncate
    read -r t0 t1 < "$dir/window.txt" 2>/dev/null || { t0=0; t1=0; }
    truncate=$(echo "$plusargs" | grep -o '+truncate=[0-9]*' | cut -d= -f2)
    # A full trace stops itself, so its end record has the full bit and not the host-stop bit
    local end_info=2
    case "$figure_options" in *--expect-full*) end_info=1 ;; esac
    step model "model" "$BIN/model" --t0 "$t0" --t1 "$t1" --truncate "${truncate:-256}" --build-id 0x7e570001 \
      --end-info "$end_info" "$dir/model_a.txt" "$dir/model_b.txt" "$dir/model.txt"
    "$BIN/check" "$dir/trace.txt" "$dir/model.txt" > "$dir/check.log" 2>&1
    local check_status=$?
    cat "$dir/check.log" >> "$log"
    if [ $check_status -eq 0 ]; then
      echo "[$name] step passed: check, $(tail -1 "$dir/check.log")"
    else
      echo "[$name] step FAILED: check, $(tail -1 "$dir/check.log")"
      grep "^FAIL" "$dir/check.log" | head -8 | sed "s/^/[$name]   /" | cut -c1-220
      fail_step check
    fi

    # Compare every counter and both error logs with the model's figures
    if [ -s "$dir/registers.txt" ] && python3 tests/top/top_check.py counters --registers "$dir/registers.txt" \
        --trace "$dir/trace.txt" --model "$dir/model.txt" --blocks-a "$dir/model_a.txt" \
        --blocks-b "$dir/model_b.txt" > "$dir/counters.log" 2>&1; then
      echo "[$name] step passed: counters and error logs, $(tail -1 "$dir/counters.log")"
    else
      echo "[$name] step FAILED: counters and error logs, $(tail -1 "$dir/counters.log" 2>/dev/null || echo no registers read)"
      grep "FAIL" "$dir/counters.log" | head -8 | sed "s/^/[$name]   /" | cut -c1-220
      fail_step counters
    fi
  else
    echo "[$name] step FAILED: no trace was read back"
    fail_step trace
  fi

  # Compare the received blocks with the logical streams
  local slip=""
  case "$plusargs" in *+slip_at_*) slip="--slip" ;; esac
  python3 tests/top/top_check.py logical --direction A "$dir/gen_a.logical" "$dir/blocks_a.txt" $slip \
    --direction B "$dir/gen_b.logical" "$dir/blocks_b.txt" \
    --times A "$dir/time_a.txt" --times B "$dir/time_b.txt" > "$dir/logical.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "[$name] step passed: blocks against the logical streams, $(grep -o "at most .* ns) apart" "$dir/logical.log")"
  else
    echo "[$name] step FAILED: blocks against the logical streams"
    grep "FAIL" "$dir/logical.log" | head -4 | sed "s/^/[$name]   /" | cut -c1-220
    fail_step logical
  fi

  # Report the figures and the case's own expectations
  local length
  length=$(sed -n "s/^\[$name\] TRACE_LENGTH \([0-9]*\) words.*/\1/p" "$dir/sim.log")
  if [ -s "$dir/trace.txt" ]; then
    local registers=""
    [ -s "$dir/registers.txt" ] && registers="--registers $dir/registers.txt"
    python3 tests/top/top_check.py figures --trace "$dir/trace.txt" ${length:+--trace-length $length} \
      --blocks-a "$dir/model_a.txt" --blocks-b "$dir/model_b.txt" $registers $figure_options > "$dir/figures.log" 2>&1
    local figure_status=$?
    grep "^figures: [a-z0-9]" "$dir/figures.log" | grep -v "pass:" | sed "s/^/[$name] /"
    grep "FAIL" "$dir/figures.log" | sed "s/^/[$name] /"
    if [ $figure_status -eq 0 ]; then
      echo "[$name] step passed: case expectations"
    else
      echo "[$name] step FAILED: case expectations"
      fail_step figures
    fi
  fi

  echo "[$name] $((SECONDS - started)) s, $failures failed steps"
  echo $failures > "$OUT/result_$name"
}

# Run the cases in parallel
running=0
for name in "${names[@]}"; do
  IFS='|' read -r build gen cut plusargs figure_options <<< "${settings[$name]}"
  echo "run.sh: starting $name"
  run_case "$name" "$build" "$gen" "$cut" "$plusargs" "$figure_options" &
  running=$((running + 1))
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Known misses stay in the run and are counted as failures, but do not fail the script.
# A line names a whole case, or one failed step of it as case:key, or of every case as *:key.
KNOWN=$ROOT/tests/cases/top/known_misses.txt
for name in "${names[@]}"; do
  result=$(cat "$OUT/result_$name" 2>/dev/null || echo missing)
  record "case $name" $([ "$result" = 0 ]; echo $?)
  listed=$(grep -E "^($name(:[a-z]+)?|\*:[a-z]+) " "$KNOWN" 2>/dev/null)
  listed_here=$(grep -E "^$name(:[a-z]+)? " "$KNOWN" 2>/dev/null)
  if [ "$result" != 0 ]; then
    unlisted=""
    if [ "$result" = missing ] || ! [ -s "$OUT/failed_$name" ]; then
      unlisted="result"
    elif ! grep -q "^$name " "$KNOWN" 2>/dev/null; then
      for key in $(sort -u "$OUT/failed_$name"); do
        grep -q -E "^($name|\*):$key " "$KNOWN" 2>/dev/null || unlisted="$unlisted $key"
      done
    fi
    if [ -z "$unlisted" ]; then
      if grep -q "^$name " "$KNOWN"; then
        grep "^$name " "$KNOWN" | sed "s/^/run.sh: known miss: /"
      else
        for key in $(sort -u "$OUT/failed_$name"); do
          grep -E "^($name|\*):$key " "$KNOWN" | head -1 | sed "s/^/run.sh: known miss: /"
        done
      fi
      UNEXPECTED=$((UNEXPECTED - 1))
    elif [ -n "$listed" ]; then
      echo "run.sh: case $name fails in steps not listed as known misses:$unlisted"
    fi
  else
    while read -r line; do
      [ -n "$line" ] || continue
      echo "run.sh: case $name passes but is listed as a known miss; take it off the list: ${line%% *}"
      UNEXPECTED=$((UNEXPECTED + 1))
    done <<< "$listed_here"
  fi
done

# Show once that the checks pass good inputs and catch a changed stamp and a changed symbol
self_test() {
  local plain=${names[0]} bad=$OUT/self_test
  # Use a case whose streams are gen's own, so gen's block file fits its logical stream, and that has a trace
  for name in "${names[@]}"; do
    IFS='|' read -r build gen cut plusargs figure_options <<< "${settings[$name]}"
    if [ "$cut" = "-" ] && [ -s "$OUT/cases/$name/model.txt" ]; then
      plain=$name
      break
    fi
  done
  local dir=$OUT/cases/$plain
  mkdir -p "$bad"
  [ -s "$dir/model.txt" ] && [ -s "$dir/gen_a.blocks" ] || return 1
  python3 tests/top/top_check.py corrupt --records "$dir/model.txt" --bad-records "$bad/trace.txt" \
    --blocks "$dir/gen_a.blocks" --bad-blocks "$bad/blocks_a.txt" > "$bad/corrupt.log" 2>&1 &&
  "$BIN/check" "$dir/model.txt" "$dir/model.txt" > "$bad/check_good.log" 2>&1 &&
  ! "$BIN/check" "$bad/trace.txt" "$dir/model.txt" > "$bad/check_bad.log" 2>&1 &&
  grep -q "^FAIL record" "$bad/check_bad.log" &&
  python3 tests/top/top_check.py logical --direction A "$dir/gen_a.logical" "$dir/gen_a.blocks" \
    > "$bad/logical_good.log" 2>&1 &&
  ! python3 tests/top/top_check.py logical --direction A "$dir/gen_a.logical" "$bad/blocks_a.txt" \
    > "$bad/logical_bad.log" 2>&1 &&
  counter_self_test "$dir" "$bad" &&
  message_self_test "$bad"
}

# The message search passes a clean log and catches a closed-entry queue overflow
message_self_test() {
  local bad=$1
  printf '[case] 10.0 us, capture\n%%Error: compressor.sv:1753: closed-entry queue overflow: 33 entries held\n' \
    > "$bad/sim_bad.log"
  grep -v "overflow" "$bad/sim_bad.log" > "$bad/sim_good.log"
  rtl_messages "$bad/sim_bad.log" "$bad/messages_bad.log" && ! rtl_messages "$bad/sim_good.log" "$bad/messages_good.log"
}

# The counter comparison passes the figures it derives and fails when one counter is one higher
counter_self_test() {
  local dir=$1 bad=$2
  local inputs="--trace $dir/trace.txt --model $dir/model.txt --blocks-a $dir/model_a.txt --blocks-b $dir/model_b.txt"
  [ -s "$dir/registers.txt" ] || return 1
  python3 tests/top/top_check.py counters --registers "$dir/registers.txt" $inputs \
    --write-expected "$bad/registers_good.txt" > "$bad/counters_write.log" 2>&1
  awk '$1 == "A" && $2 == "4" { $3 = $3 + 1 } { print }' "$bad/registers_good.txt" > "$bad/registers_bad.txt"
  python3 tests/top/top_check.py counters --registers "$bad/registers_good.txt" $inputs > "$bad/counters_good.log" 2>&1 &&
  ! python3 tests/top/top_check.py counters --registers "$bad/registers_bad.txt" $inputs > "$bad/counters_bad.log" 2>&1 &&
  grep -q "FAIL: A SYMBOL_TIMES" "$bad/counters_bad.log"
}
echo "run.sh: checker self-test"
self_test
record "checks pass good inputs and reject a changed stamp, a changed symbol, a changed counter and an RTL error message" $?

# Each case's own placement check fails once its input is spoiled: B's records removed, one InitFC1 word
# changed, A's cut TLP records removed, every STP taken out of A's blocks, A's last link-up removed, A's PAD
# TS1 records made unknown sets, B's junk log entries removed
figures_self_test() {
  local bad=$OUT/self_test status=0 name what phrase
  while read -r name what phrase; do
    if [[ " ${names[*]} " != *" $name "* ]]; then
      echo "run.sh: self-test of the $name expectations not run, because the case is not in this run"
      continue
    fi
    local dir=$OUT/cases/$name blocks_a=$OUT/cases/$name/model_a.txt figure_options
    figure_options=${settings[$name]##*|}
    if ! python3 tests/top/top_check.py spoil --what "$what" --trace "$dir/trace.txt" --out "$bad/${name}_trace.txt" \
        --blocks "$dir/model_a.txt" --out-blocks "$bad/${name}_a.txt" --registers "$dir/registers.txt" \
        --out-registers "$bad/${name}_registers.txt" > "$bad/${name}_spoil.log" 2>&1; then
      echo "run.sh: $name: the input could not be spoiled ($what)"
      status=1
      continue
    fi
    [ "$what" = blocks ] && blocks_a=$bad/${name}_a.txt
    local registers=$dir/registers.txt
    [ "$what" = flush-entry ] && registers=$bad/${name}_registers.txt
    python3 tests/top/top_check.py figures --trace "$bad/${name}_trace.txt" --blocks-a "$blocks_a" \
      --blocks-b "$dir/model_b.txt" --registers "$registers" $figure_options > "$bad/${name}_figures.log" 2>&1
    if [ $? -ne 0 ] && grep "FAIL" "$bad/${name}_figures.log" | grep -q "$phrase"; then
      echo "run.sh: $name expectations fail on the spoiled input ($what)"
    else
      echo "run.sh: $name expectations do not catch the spoiled input ($what)"
      status=1
    fi
  done <<'EOF'
watermark_edges no-b with a B record
fc_init dllp-word in rotation
cut_end drop-cut cut by the next block
densest blocks densest stream in phase
flaps_sdram drop-up link records alternate
pad_ts1 os-kind recorded as TS1
flush_junk flush-entry just ahead of the link-down
EOF
  return $status
}
mkdir -p "$OUT/self_test"
figures_self_test
record "placement and flap expectations reject a spoiled input" $?

echo "$PASSED passed, $FAILED failed"
[ "$UNEXPECTED" -eq 0 ]
