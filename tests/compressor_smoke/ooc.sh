#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the compressor
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/compressor}
out=$build/ooc
mkdir -p "$out"
export PATH=/usr/local/bin:$PATH

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

rtl="$root/rtl/common/analyzer_pkg.sv $root/rtl/core/compressor_scan.sv $root/rtl/core/compressor_walk.sv"
rtl="$rtl $root/rtl/core/compressor_fields.sv $root/rtl/core/compressor_records.sv $root/rtl/core/compressor.sv"

echo "synthesis: yosys synth_ecp5 -top compressor"
if ! yosys -q -l "$out/yosys.log" -p "read_slang $rtl --top compressor; synth_ecp5 -top compressor -json $out/compressor.json; tee -o $out/utilization.txt stat"; then
  echo "FAIL: synthesis"
  echo "0 passed, 1 failed"
  exit 1
fi

# Timing failure makes nextpnr exit non-zero, so read the figures from its log either way
echo "place and route: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 83 --placer static"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 83 --placer static \
  --json "$out/compressor.json" --report "$out/report.json" --log "$out/nextpnr.log" --quiet
status=$?

lut=$(grep -E 'TRELLIS_COMB: *[0-9]+/' "$out/nextpnr.log" | tail -1 | sed -E 's/.*TRELLIS_COMB: *([0-9]+)\/.*/\1/')
fmax=$(grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
split=$(grep -E "ns logic, .* ns routing" "$out/nextpnr.log" | tail -1 | sed -E 's/^Info: //')
if [ -z "$lut" ] || [ -z "$fmax" ]; then
  echo "FAIL: utilization or frequency missing from the nextpnr log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "logic cells (TRELLIS_COMB): $lut"
echo "achieved frequency: $fmax MHz"
echo "worst path: $split"

passed=0
failed=0
if [ "$status" -eq 0 ]; then echo "pass: nextpnr finished"; passed=$((passed+1)); else echo "FAIL: nextpnr exit status $status"; failed=$((failed+1)); fi
if awk "BEGIN{exit !($fmax >= 83)}"; then echo "pass: 83 MHz met"; passed=$((passed+1)); else echo "FAIL: below 83 MHz"; failed=$((failed+1)); fi
if [ "$lut" -le 4000 ]; then echo "pass: at most 4,000 logic cells"; passed=$((passed+1)); else echo "FAIL: above 4,000 logic cells"; failed=$((failed+1)); fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
