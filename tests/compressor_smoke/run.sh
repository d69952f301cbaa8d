#!/usr/bin/env bash
# Compressor smoke test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/compressor_smoke
build=${BUILD:-$root/build/compressor}
out=$build/smoke
export PATH=/usr/local/bin:$PATH
mkdir -p "$out"

passed=0
failed=0
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && exit 0 || exit 1
}

for tool in verilator iverilog; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    failed=$((failed + 1))
    finish
  fi
done

rtl="$root/rtl/common/analyzer_pkg.sv $root/rtl/core/compressor_scan.sv $root/rtl/core/compressor_walk.sv"
rtl="$rtl $root/rtl/core/compressor_fields.sv $root/rtl/core/compressor_records.sv $root/rtl/core/compressor.sv"

# Plant a fault in a copy when asked with --planted, to show that the checks catch it
if [ "${1:-}" = "--planted" ]; then
  echo "planting a fault: body words kept up to the limit plus one"
  mkdir -p "$out/planted"
  sed 's/= 12.(s_index) < /= 12'"'"'(s_index) <= /' \
    "$root/rtl/core/compressor_fields.sv" > "$out/planted/compressor_fields.sv"
  if cmp -s "$root/rtl/core/compressor_fields.sv" "$out/planted/compressor_fields.sv"; then
    echo "FAIL: the fault could not be planted"
    failed=$((failed + 1))
    finish
  fi
  rtl="$root/rtl/common/analyzer_pkg.sv $root/rtl/core/compressor_scan.sv $root/rtl/core/compressor_walk.sv"
  rtl="$rtl $out/planted/compressor_fields.sv $root/rtl/core/compressor_records.sv $root/rtl/core/compressor.sv"
  out=$out/planted
  mkdir -p "$out"
fi

# Lint the RTL
echo "step: verilator lint -Wall"
if verilator --lint-only -Wall "$here/lint.vlt" $rtl --top-module compressor > "$out/lint.log" 2>&1; then
  echo "pass: verilator lint"
  passed=$((passed + 1))
else
  cat "$out/lint.log"
  echo "FAIL: verilator lint"
  failed=$((failed + 1))
fi

# Check that Icarus accepts the RTL
echo "step: iverilog -g2012 elaboration"
if iverilog -g2012 -o "$out/compressor.vvp" $rtl > "$out/iverilog.log" 2>&1 \
   && ! grep -q -i "error" "$out/iverilog.log"; then
  echo "pass: iverilog elaboration"
  passed=$((passed + 1))
else
  cat "$out/iverilog.log"
  echo "FAIL: iverilog elaboration"
  failed=$((failed + 1))
fi

# Build and run the testbench
echo "step: verilator build of the testbench"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module compressor_smoke_tb \
     -Mdir "$out/obj" -o compressor_smoke $rtl "$here/compressor_smoke_tb.sv" > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  echo "FAIL: testbench build"
  failed=$((failed + 1))
  finish
fi

echo "step: testbench run"
timeout 300 "$out/obj/compressor_smoke" | tee "$out/run.log"
status=${PIPESTATUS[0]}
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "FAIL: testbench exit status $status"
  failed=$((failed + 1))
fi
if [ -n "$summary" ]; then
  passed=$((passed + $(echo "$summary" | awk '{print $1}')))
  failed=$((failed + $(echo "$summary" | awk '{print $3}')))
fi
finish
