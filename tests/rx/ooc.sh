#!/usr/bin/env bash
# Out-of-context timing of the receive word domain

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${RX_BUILD:-$ROOT/build/rx}/ooc
SEED=${SEED:-1}
FREQ=114
mkdir -p "$OUT"
cd "$ROOT" || exit 1

RTL="rtl/common/analyzer_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv
     rtl/common/sdp_ram.sv rtl/common/async_fifo.sv tests/rx/ooc_phy_stub.sv
     rtl/rx/rx_word_align.sv rtl/rx/rx_descrambler.sv rtl/rx/rx_lane_delay.sv rtl/rx/rx_deskew.sv
     rtl/rx/rx_stamp.sv rtl/rx/rx_gearbox.sv rtl/rx/rx_direction.sv"

echo "ooc.sh: synthesis"
yosys -q -l "$OUT/yosys.log" -p "read_slang $(echo $RTL) --top rx_direction; synth_ecp5 -top rx_direction -json $OUT/rx_direction.json; tee -o $OUT/utilization.txt stat" ||
  { echo "ooc.sh: synthesis failed"; echo "0 passed, 1 failed"; exit 1; }

echo "ooc.sh: place and route at $FREQ MHz, seed $SEED"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq "$FREQ" --placer static --seed "$SEED" \
  --json "$OUT/rx_direction.json" --report "$OUT/report.json" --log "$OUT/nextpnr.log" -q
echo "ooc.sh: nextpnr exit status $?"

# Judge the run from the log, a missing line is a failure
echo "ooc.sh: results"
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$OUT/nextpnr.log" | sed 's/^Info: *//' | sort -u
PASSED=0
FAILED=0
for clock in clk_p core_clk; do
  line=$(grep "Max frequency for clock *'$clock'" "$OUT/nextpnr.log" | tail -1)
  echo "ooc.sh: ${line:-no frequency line for $clock}"
  if echo "$line" | grep -q "(PASS at $FREQ.00 MHz)"; then
    PASSED=$((PASSED + 1))
  else
    FAILED=$((FAILED + 1))
  fi
done
echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]
