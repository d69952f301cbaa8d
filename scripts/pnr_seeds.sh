#!/usr/bin/env bash
# Place and route of the whole image on the committed seed and three others, side by side
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
committed=$(cat constraints/seed)
seeds="${SEEDS:-$committed $((committed - 2)) $((committed + 2)) $((committed + 4))}"
mkdir -p "$build/pnr"

# Start every seed in its own process
for seed in $seeds; do
  echo "pnr_seeds: starting seed $seed"
  BUILD="$build" bash scripts/pnr.sh "$seed" > "$build/pnr/seed$seed.out" 2>&1 &
done

# Collect the results
wait
committed_met=0
others_met=0
for seed in $seeds; do
  result=$(grep -h "^Result:" "$build/pnr/seed$seed/summary.md" 2>/dev/null || echo "Result: no summary")
  echo "pnr_seeds: seed $seed: ${result#Result: }"
  case "$result" in
    *"all clocks met"*) if [ "$seed" = "$committed" ]; then committed_met=1; else others_met=$((others_met + 1)); fi ;;
  esac
done

# Pass needs the committed seed and at least one other
if [ "$committed_met" -eq 1 ] && [ "$others_met" -ge 1 ]; then
  echo "pnr_seeds: committed seed and $others_met other seed(s) met every clock"
  exit 0
fi
echo "pnr_seeds: target not met (committed seed and at least one other must meet every clock, hold too)"
exit 1
