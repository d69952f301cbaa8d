#!/usr/bin/env bash
# Host interface tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/host"
mkdir -p "$build"
cd "$root"

passed=0
failed=0
unexpected=0
jobs=${JOBS:-4}

step_result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $1"
  else
    failed=$((failed + 1))
    unexpected=$((unexpected + 1))
    echo "FAIL  $1"
  fi
}

# Known misses: "bench | check | fault" lines. They count as failures but do not fail the script.
known=tests/cases/host/known_misses.txt

listed_checks() {
  [ -f "$known" ] || return 0
  grep -v '^#' "$known" | awk -F' [|] ' -v bench="$1" '$1 == bench { print $2 }'
}

# Fail at once on a missing tool
for tool in verilator iverilog vvp yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

common="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/handshake_sync.sv"
primitives="sim/primitives/IDDRX1F.sv"
host="$primitives rtl/host/usb_fifo_port.sv rtl/host/register_bus.sv rtl/host/command_parser.sv rtl/host/host_interface.sv"
bench="sim/models/usb_host_model.sv tests/host/readback_stub.sv tests/host/tb_host.sv"

# Lint each top with every warning on
echo "lint"
for top in host_interface registers reset_control status_lights; do
  verilator --lint-only -Wall $common $host rtl/host/status_lights.sv rtl/core/registers.sv rtl/top/reset_control.sv \
    --top-module "$top" > "$build/lint_$top.log" 2>&1
  status=$?
  grep -E "%(Warning|Error)" "$build/lint_$top.log" | head -20
  step_result "verilator lint $top" "$status"
done

# Find outputs tied to a constant, which only SIWU# may be
echo "constant outputs"
yosys -q -l "$build/outputs_synth.log" -p "read_slang $common $host --top host_interface; \
  hierarchy -top host_interface; proc; flatten; opt -full; write_json $build/host_outputs.json" > /dev/null 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  python3 tests/host/constant_outputs.py "$build/host_outputs.json" --top host_interface --allow usb_siwu_n
  status=$?
fi
step_result "no constant output of host_interface but SIWU#" "$status"

# Check one simulator log: last line exactly 'N passed, N failed' with no failures, or with
# failures that the known-miss list names for this bench, and no listed check passing
check_log() {
  local name=$1 log=$2 code=$3 bench=$4
  local summary fails listed unlisted count check
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  grep -E "^  FAIL|^\[" "$log" | head -20
  echo "      $name: ${summary:-no summary line}"
  listed=$(listed_checks "$bench")
  while IFS= read -r check; do
    [ -n "$check" ] || continue
    if grep -qxF "  pass  $check" "$log"; then
      echo "FAIL  $name: known miss passes, take it off the list: $check"
      failed=$((failed + 1))
      unexpected=$((unexpected + 1))
    fi
  done <<< "$listed"
  if [ "$code" -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
    step_result "$name" 0
    return
  fi
  fails=$(sed -n 's/^  FAIL  //p' "$log")
  count=$(grep -c '^  FAIL  ' "$log")
  unlisted=$(grep -vxF -f <(printf '%s\n' "$listed") <<< "$fails" | grep -c .)
  if [ -n "$summary" ] && [ -n "$listed" ] && [ "$count" -gt 0 ] && [ "$unlisted" -eq 0 ] &&
     [ "${summary#* passed, }" = "$count failed" ]; then
    failed=$((failed + 1))
    echo "MISS  $name: every failed check is a listed known miss"
  else
    step_result "$name" 1
  fi
}

# Run in Icarus
echo "icarus"
if iverilog -g2012 -I tests/host -o "$build/tb_icarus.vvp" -s tb_host $common $host rtl/core/registers.sv \
     rtl/top/reset_control.sv $bench > "$build/icarus_build.log" 2>&1; then
  timeout 600 vvp -n "$build/tb_icarus.vvp" +trace_file="$build/trace_icarus.txt" > "$build/icarus.log" 2>&1
  check_log "icarus testbench" "$build/icarus.log" $? tb_host
else
  cat "$build/icarus_build.log"
  step_result "icarus build" 1
fi

# Run in Verilator
echo "verilator"
if verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Itests/host --top-module tb_host \
     -Mdir "$build/verilator" -o tb_host $common $host rtl/core/registers.sv \
     rtl/top/reset_control.sv $bench > "$build/verilator_build.log" 2>&1; then
  timeout 600 "$build/verilator/tb_host" +trace_file="$build/trace_verilator.txt" > "$build/verilator.log" 2>&1
  check_log "verilator testbench" "$build/verilator.log" $? tb_host
else
  tail -30 "$build/verilator_build.log"
  step_result "verilator build" 1
fi

# Port and crossing testbenches in both simulators
for bench_top in tb_usb_port tb_handshake tb_status_lights tb_reset_meet; do
  case $bench_top in
    tb_usb_port)  sources="$primitives rtl/host/usb_fifo_port.sv tests/host/tb_usb_port.sv" ;;
    tb_handshake) sources="$common tests/host/tb_handshake.sv" ;;
    tb_status_lights) sources="rtl/host/status_lights.sv tests/host/tb_status_lights.sv" ;;
    tb_reset_meet) sources="$common $host rtl/core/registers.sv rtl/top/reset_control.sv \
                     sim/models/usb_host_model.sv tests/host/readback_stub.sv tests/host/tb_reset_meet.sv" ;;
  esac
  echo "$bench_top"
  if iverilog -g2012 -I tests/host -o "$build/$bench_top.vvp" -s "$bench_top" $sources > "$build/${bench_top}_icarus_build.log" 2>&1; then
    timeout 600 vvp -n "$build/$bench_top.vvp" > "$build/${bench_top}_icarus.log" 2>&1
    check_log "$bench_top icarus" "$build/${bench_top}_icarus.log" $? "$bench_top"
  else
    cat "$build/${bench_top}_icarus_build.log"
    step_result "$bench_top icarus build" 1
  fi
  if verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Itests/host --top-module "$bench_top" \
       -Mdir "$build/verilator_$bench_top" -o "$bench_top" $sources > "$build/${bench_top}_verilator_build.log" 2>&1; then
    timeout 600 "$build/verilator_$bench_top/$bench_top" > "$build/${bench_top}_verilator.log" 2>&1
    check_log "$bench_top verilator" "$build/${bench_top}_verilator.log" $? "$bench_top"
  else
    tail -30 "$build/${bench_top}_verilator_build.log"
    step_result "$bench_top verilator build" 1
  fi
done

# Compare the trace files the two simulators wrote
if [ -s "$build/trace_icarus.txt" ] && cmp -s "$build/trace_icarus.txt" "$build/trace_verilator.txt"; then
  step_result "trace files agree ($(wc -l < "$build/trace_icarus.txt") words)" 0
else
  step_result "trace files agree" 1
fi

[ "$failed" -gt 0 ] && [ "$unexpected" -eq 0 ] && echo "every failure is a listed known miss"
echo "$passed passed, $failed failed"
[ "$unexpected" -eq 0 ]
