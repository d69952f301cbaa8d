#!/usr/bin/env bash
# Line coverage of the RTL from the top-level cases

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/coverage
CASES=$ROOT/tests/cases/top/cases.txt
JOBS=${JOBS:-12}
SIM_TIMEOUT=${SIM_TIMEOUT:-540}
TARGET=${TARGET:-90}

cd "$ROOT" || exit 1
mkdir -p "$OUT"
rm -rf "$OUT"/data "$OUT"/result_* "$OUT"/merged.* "$OUT"/summary.txt
mkdir -p "$OUT/data"

PASSED=0
FAILED=0

record() {
  if [ "$2" -eq 0 ]; then
    PASSED=$((PASSED + 1))
    echo "coverage: pass: $1"
  else
    FAILED=$((FAILED + 1))
    echo "coverage: FAIL: $1"
  fi
}

finish() {
  echo "$PASSED passed, $FAILED failed"
  [ "$FAILED" -eq 0 ]
  exit
}

# Stop at once on a missing tool
for tool in verilator verilator_coverage python3 make timeout; do
  if ! command -v "$tool" > /dev/null; then
    record "$tool present" 1
    finish
  fi
done

# Packages first, then every other RTL file, as in the top-level runner
PACKAGES="rtl/common/analyzer_pkg.sv rtl/core/crc_base_pkg.sv"
RTL="$PACKAGES $(ls rtl/*/*.sv | grep -v -x -F "$(echo $PACKAGES | tr ' ' '\n')" | tr '\n' ' ')"
MODELS="sim/primitives/EHXPLLL.sv sim/primitives/ECLKSYNCB.sv sim/primitives/CLKDIVF.sv
        sim/primitives/IDDR71B.sv sim/primitives/IDDRX1F.sv sim/primitives/ODDRX1F.sv
        sim/models/frontend_model.sv sim/models/sdram_model.sv sim/models/usb_host_model.sv"

# Check the sources
missing=0
for file in $RTL $MODELS tests/top/tb_top.sv tests/top/top_check.py tests/coverage/sim_main.cpp \
            tests/coverage/summary.py "$CASES"; do
  [ -f "$file" ] || { echo "coverage: missing $file"; missing=1; }
done
record "sources present" $missing
[ $missing -eq 0 ] || finish
echo $RTL | tr ' ' '\n' > "$OUT/rtl_files.txt"

# Build the stream generator
echo "coverage: building the model tools"
make -C model BUILD="$OUT/model" > "$OUT/model_build.log" 2>&1
status=$?
[ $status -eq 0 ] || tail -20 "$OUT/model_build.log"
record "model tools build" $status
[ $status -eq 0 ] || finish
BIN=$OUT/model/bin

# Build both testbench images with line coverage
build() {
  local name=$1
  shift
  verilator --cc --exe --build --timing --coverage-line -j 7 --timescale 1ns/1fs \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_top -CFLAGS -O1 \
    -Mdir "$OUT/obj_$name" -o tb_top "$@" $RTL $MODELS tests/top/tb_top.sv "$ROOT/tests/coverage/sim_main.cpp" \
    > "$OUT/build_$name.log" 2>&1 || { grep "%Error" "$OUT/build_$name.log" | head -20; return 1; }
}

echo "coverage: building the testbench with line coverage"
started=$SECONDS
build default & default_job=$!
build staging -GSTAGING_ROWS=192 & staging_job=$!
wait $default_job
default_status=$?
record "verilator build, 3,072 staging rows" $default_status
wait $staging_job
staging_status=$?
record "verilator build, 192 staging rows" $staging_status
echo "coverage: builds took $((SECONDS - started)) s"
[ $default_status -eq 0 ] && [ $staging_status -eq 0 ] || finish

# Run one case and keep its coverage data
run_case() {
  local name=$1 build=$2 gen_options=$3 cut=$4 plusargs=$5
  local dir=$OUT/cases/$name
  local started=$SECONDS
  local result=0
  rm -rf "$dir"
  mkdir -p "$dir"

  # Generate the streams
  if ! "$BIN/gen" $gen_options --prefix "$dir/gen" > "$dir/gen.log" 2>&1; then
    echo "[$name] stream generation failed"
    echo 1 > "$OUT/result_$name"
    return
  fi
  if [ "$cut" != "-" ] && ! python3 tests/top/top_check.py cut --logical "$dir/gen_a.logical" \
       --wire "$dir/gen_a.wire" --fraction "${cut%,*}" --length "${cut#*,}" > "$dir/cut.log" 2>&1; then
    echo "[$name] clock stop could not be placed"
    echo 1 > "$OUT/result_$name"
    return
  fi

  # Simulate
  echo "[$name] simulating"
  (cd "$dir" && timeout "$SIM_TIMEOUT" "$OUT/obj_$build/tb_top" +case="$name" +wire_a=gen_a.wire \
      +wire_b=gen_b.wire +coverage_file="$OUT/data/$name.dat" $plusargs) > "$dir/sim.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -1)

  # Exit 1 is the testbench's own verdict, anything above is a crash or the time-out
  if [ $status -gt 1 ]; then
    echo "[$name] simulation ended with exit $status after $((SECONDS - started)) s"
    tail -3 "$dir/sim.log" | sed "s/^/[$name]   /"
    result=1
  elif [ ! -s "$OUT/data/$name.dat" ]; then
    echo "[$name] no coverage data written"
    result=1
  fi
  echo "[$name] testbench verdict: ${summary:-no summary line}$(grep -q 'time-out after' "$dir/sim.log" && echo ', testbench time-out')"
  echo "[$name] $((SECONDS - started)) s"
  echo $result > "$OUT/result_$name"
}

# Read the case list
trim() {
  sed -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' -e 's/[[:space:]]\+/ /g' <<< "$1"
}

names=()
declare -A settings
while IFS='|' read -r name build gen cut plusargs figure_options; do
  name=$(trim "$name")
  [ -z "$name" ] || [ "${name:0:1}" = "#" ] && continue
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  names+=("$name")
  settings[$name]="$(trim "$build")|$(trim "$gen")|$(trim "$cut")|$(trim "$plusargs")"
done < "$CASES"
record "case list read, ${#names[@]} cases" $([ ${#names[@]} -gt 0 ]; echo $?)
[ ${#names[@]} -gt 0 ] || finish

# Run the cases in parallel
started=$SECONDS
running=0
for name in "${names[@]}"; do
  IFS='|' read -r build gen cut plusargs <<< "${settings[$name]}"
  echo "coverage: starting $name"
  run_case "$name" "$build" "$gen" "$cut" "$plusargs" &
  running=$((running + 1))
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
echo "coverage: cases took $((SECONDS - started)) s"

for name in "${names[@]}"; do
  result=$(cat "$OUT/result_$name" 2>/dev/null || echo missing)
  record "coverage data from $name" $([ "$result" = 0 ]; echo $?)
done

# Merge the data
data=$(ls "$OUT"/data/*.dat 2>/dev/null)
if [ -z "$data" ]; then
  record "coverage data merged" 1
  finish
fi
verilator_coverage --write "$OUT/merged.dat" $data > "$OUT/merge.log" 2>&1 &&
  verilator_coverage --write-info "$OUT/merged.info" "$OUT/merged.dat" >> "$OUT/merge.log" 2>&1
status=$?
[ $status -eq 0 ] || tail -5 "$OUT/merge.log"
record "coverage data merged, $(echo $data | wc -w) files" $status
[ $status -eq 0 ] || finish

# Report line coverage of the RTL against the target
python3 tests/coverage/summary.py --info "$OUT/merged.info" --files "$OUT/rtl_files.txt" \
  --target "$TARGET" --cases "${names[*]}" --summary "$OUT/summary.txt"
record "RTL line coverage at least $TARGET%" $?

finish
