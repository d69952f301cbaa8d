#!/usr/bin/env bash
# Place and route of the whole image for one seed
set -euo pipefail
cd "$(dirname "$0")/.."

seed="${1:?seed}"
build="${BUILD:-build}"
out="$build/pnr/seed$seed"
mkdir -p "$out"

# Place and route on the committed constraints, no allow-fail options
# The static placer leaves less wire, so router1 finishes at this fill, which it does not after HeAP
# (runs 7 and 9). It stalls with block RAM overlap on some seeds, so the committed seed is one that placed.
placer="${PLACER:-static}"
echo "pnr: seed $seed, placer $placer, log in $out/nextpnr.log"
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$build/synth/analyzer_top.json" --lpf constraints/analyzer_top.lpf \
  --seed "$seed" --placer "$placer" \
  --report "$out/report.json" --write "$out/placed.json" --textcfg "$out/analyzer_top.config" \
  --log "$out/nextpnr.log" || status=$?
echo $(( $(date +%s) - start )) > "$out/elapsed"
echo "pnr: nextpnr exit $status after $(cat "$out/elapsed") s"

# Summarize figures and draw the placement
python3 scripts/pnr_summary.py "$out" > "$out/summary.md" || status=1
cat "$out/summary.md"
[ -f "$out/placed.json" ] && python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png"
exit $status
