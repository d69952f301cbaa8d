#!/bin/bash
# Merge path smoke test
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
OUT=$BUILD/merge/smoke
mkdir -p "$OUT"
passed=0
failed=0

RTL="rtl/common/analyzer_pkg.sv rtl/common/sdp_ram.sv rtl/core/record_fifo.sv rtl/core/merge.sv
     rtl/core/packer.sv rtl/core/capture_control.sv rtl/core/merge_path.sv"

# Build
echo "building with $(command -v verilator)"
if ! verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_merge_smoke \
       -Mdir "$OUT/obj" $RTL tests/merge_smoke/tb_merge_smoke.sv > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one case and pick up its summary line
run_case() {
  local name=$1 expect=$2
  shift 2
  echo "running $name"
  timeout 600 "$OUT/obj/Vtb_merge_smoke" "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  grep -E "^  (pass|FAIL)|^capture|^  [0-9]|^  burst|^  first|^  stamp|time-out" "$OUT/$name.log"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/$name.log" | tail -1)
  if [ -z "$summary" ] || [ $status -ne 0 ]; then
    echo "  $name: no summary or exit $status"
    failed=$((failed + 1))
    return
  fi
  local case_passed=${summary%% passed*}
  local case_failed=${summary#*passed, }
  case_failed=${case_failed%% failed}
  if [ "$expect" = pass ]; then
    passed=$((passed + case_passed))
    failed=$((failed + case_failed))
  elif [ "$case_failed" -gt 0 ]; then
    echo "  $name: caught as expected ($case_failed checks failed)"
    passed=$((passed + 1))
  else
    echo "  $name: bad input was not caught"
    failed=$((failed + 1))
  fi
}

run_case normal pass +seed=1
run_case normal_seed7 pass +seed=7

# The order checks must catch a watermark published ahead of its records
run_case bad_watermark fail +seed=1 +bad_watermark

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
