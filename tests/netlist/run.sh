#!/usr/bin/env bash
# Smoke test of the synthesized netlist

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/netlist
TOP=analyzer_top
BUILD_TIMEOUT=${BUILD_TIMEOUT:-2400}
SIM_TIMEOUT=${SIM_TIMEOUT:-3600}
SYMBOL_TIMES=${SYMBOL_TIMES:-4000}

cd "$ROOT" || exit 1
mkdir -p "$OUT"

PASSED=0
FAILED=0

record() {
  if [ "$2" -eq 0 ]; then
    PASSED=$((PASSED + 1))
    echo "netlist: pass: $1"
  else
    FAILED=$((FAILED + 1))
    echo "netlist: FAIL: $1"
  fi
}

finish() {
  echo "$PASSED passed, $FAILED failed"
  [ "$FAILED" -eq 0 ]
  exit
}

# Stop at once on a missing tool
for tool in yosys yosys-config verilator make timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    record "$tool present" 1
    finish
  fi
done

# Same file order as the Makefile: packages first, then the other RTL sorted
PACKAGES="rtl/common/analyzer_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v -x rtl/common/analyzer_pkg.sv | sort | tr '\n' ' ')"
RTL="$PACKAGES $(ls rtl/common/*.sv rtl/rx/*.sv rtl/core/*.sv rtl/mem/*.sv rtl/host/*.sv rtl/top/*.sv | sort |
      grep -v -x -F "$(echo $PACKAGES | tr ' ' '\n')" | tr '\n' ' ')"
RTL=$(echo $RTL)
PRIMITIVES="sim/primitives/EHXPLLL.sv sim/primitives/ECLKSYNCB.sv sim/primitives/CLKDIVF.sv
            sim/primitives/IDDR71B.sv sim/primitives/IDDRX1F.sv sim/primitives/ODDRX1F.sv"
MODELS="sim/models/frontend_model.sv sim/models/sdram_model.sv sim/models/usb_host_model.sv"
CELLS_DIR=$(yosys-config --datdir)/lattice
CELLS=$CELLS_DIR/cells_sim_ecp5.v
GENERIC_CELLS=$(yosys-config --datdir)/simcells.v

# Check the sources
missing=0
for file in $RTL $PRIMITIVES $MODELS scripts/synth.tcl tests/netlist/tb_netlist.sv "$CELLS" "$GENERIC_CELLS"; do
  [ -f "$file" ] || { echo "netlist: missing $file"; missing=1; }
done
record "sources present" $missing
[ $missing -eq 0 ] || finish

# Reuse the flow's netlist when it is newer than every input
json=$ROOT/build/synth/$TOP.json
REFERENCE_RTL=$RTL
current=1
[ -s "$json" ] || current=0
for file in $RTL scripts/synth.tcl; do
  [ $current -eq 1 ] && [ "$file" -nt "$json" ] && current=0
done

# Otherwise synthesize a snapshot of the RTL, which the reference run then uses as well,
# so that edits made during the long synthesis cannot split the two images
SNAPSHOT=$OUT/snapshot
if [ $current -eq 1 ]; then
  echo "netlist: reusing ${json#$ROOT/}"
  record "synthesis current" 0
else
  json=$OUT/synth/$TOP.json
  REFERENCE_RTL=$(for file in $RTL; do echo "$SNAPSHOT/$file"; done | tr '\n' ' ')
  same=1
  [ -s "$json" ] || same=0
  for file in $RTL scripts/synth.tcl; do
    [ $same -eq 1 ] && ! cmp -s "$file" "$SNAPSHOT/$file" && same=0
  done
  if [ $same -eq 1 ]; then
    echo "netlist: reusing build/netlist/synth, its snapshot matches the RTL"
    record "synthesis current" 0
  else
    echo "netlist: synthesizing a snapshot of the RTL into build/netlist/synth"
    started=$SECONDS
    rm -rf "$SNAPSHOT" "$OUT/synth"
    mkdir -p "$OUT/synth"
    for file in $RTL scripts/synth.tcl; do
      mkdir -p "$SNAPSHOT/$(dirname "$file")"
      cp "$file" "$SNAPSHOT/$file"
    done
    BUILD=$OUT TOP=$TOP RTL_FILES="$REFERENCE_RTL" yosys -q -c "$SNAPSHOT/scripts/synth.tcl" \
      -l "$OUT/synth/yosys.log" > /dev/null 2>&1
    status=$?
    [ $status -eq 0 ] || grep -i "error" "$OUT/synth/yosys.log" | head -10
    record "synthesis, $((SECONDS - started)) s" $status
    [ $status -eq 0 ] || finish
  fi
fi

# Write the simulation netlist and list its cell types
echo "netlist: writing the simulation netlist"
yosys -q -p "read_json $json; write_verilog -noattr $OUT/$TOP.v" > "$OUT/write_verilog.log" 2>&1
status=$?
record "simulation netlist written" $status
[ $status -eq 0 ] || finish

# Every cell type needs a simulation model; the tristate buffers are Yosys's own $_TBUF_ cells
awk '/^module \\\$_TBUF_ /, /^endmodule/' "$GENERIC_CELLS" > "$OUT/tbuf.v"
models=$(cat "$CELLS" "$CELLS_DIR"/*.vh "$OUT/tbuf.v" $PRIMITIVES |
         sed -n 's/^ *module \+\\\?\([$A-Za-z0-9_]\+\).*/\1/p' | sort -u)
cells=$(sed -n 's/^  \\\?\([$A-Za-z_][$A-Za-z0-9_]*\) \+\(#(\|[\\A-Za-z_]\).*/\1/p' "$OUT/$TOP.v" |
        grep -v -x -E 'wire|reg|assign|input|output|inout|always|initial|module|endmodule' | sort -u)
unmodelled=$(comm -23 <(echo "$cells") <(echo "$models") | tr '\n' ' ')
echo "netlist: cell types: $(echo $cells)"
[ -n "$cells" ] && [ -z "$unmodelled" ]
record "every cell type has a model${unmodelled:+, missing: $unmodelled}" $?

# Generate the streams
echo "netlist: building the stream generator"
make -C model BUILD="$OUT/model" > "$OUT/model_build.log" 2>&1
status=$?
record "model tools build" $status
[ $status -eq 0 ] || finish
for side in rtl gate; do
  mkdir -p "$OUT/$side"
  "$OUT/model/bin/gen" --mix typical --seed 21 --symbol-times "$SYMBOL_TIMES" --prefix "$OUT/$side/gen" \
    > "$OUT/$side/gen.log" 2>&1 || status=1
done
record "streams generated, $SYMBOL_TIMES symbol times" $status

# Build the RTL and the netlist images of the same testbench
verilate() {
  local name=$1
  shift
  local started=$SECONDS
  timeout "$BUILD_TIMEOUT" verilator --binary --timing -j 14 --timescale 1ns/1fs -Wno-fatal -Wno-lint \
    -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-MODDUP -Wno-SPECIFYIGN --top-module tb_netlist -CFLAGS -O1 -Mdir "$OUT/obj_$name" \
    -o tb_netlist "$@" $MODELS tests/netlist/tb_netlist.sv > "$OUT/build_$name.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || grep "%Error" "$OUT/build_$name.log" | head -10
  [ $status -ne 124 ] || echo "netlist: $name build stopped after $BUILD_TIMEOUT s"
  echo "netlist: $name build took $((SECONDS - started)) s"
  return $status
}

echo "netlist: building the RTL and netlist testbenches"
verilate rtl $REFERENCE_RTL $PRIMITIVES & rtl_job=$!
verilate gate -I"$CELLS_DIR" "$CELLS" "$OUT/tbuf.v" $PRIMITIVES "$OUT/$TOP.v" & gate_job=$!
wait $rtl_job
rtl_status=$?
record "verilator build of the RTL testbench" $rtl_status
wait $gate_job
gate_status=$?
record "verilator build of the netlist testbench" $gate_status

# Run one image, passing progress lines through
simulate() {
  local side=$1
  local started=$SECONDS
  echo "netlist: simulating the $side image"
  (cd "$OUT/$side" && rm -f trace_head.txt trace_tail.txt &&
   timeout "$SIM_TIMEOUT" "$OUT/obj_$side/tb_netlist" +case="$side" +wire_a=gen_a.wire +wire_b=gen_b.wire) \
    > "$OUT/$side/sim.log" 2>&1 &
  local sim=$!
  tail -n +1 -f --pid=$sim "$OUT/$side/sim.log" 2>/dev/null | grep --line-buffered "^\[$side\]"
  wait $sim
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/$side/sim.log" | tail -1)
  echo "netlist: $side simulation took $((SECONDS - started)) s, exit $status"
  [ $status -eq 0 ] && [ "${summary#* passed, }" = "0 failed" ]
}

[ $rtl_status -eq 0 ] && simulate rtl
record "smoke sequence on the RTL" $?
[ $gate_status -eq 0 ] && simulate gate
record "smoke sequence on the netlist" $?

# The netlist must read back exactly the RTL's trace
for part in head tail; do
  words=$(cat "$OUT/gate/trace_$part.txt" 2>/dev/null | wc -l)
  [ -s "$OUT/rtl/trace_$part.txt" ] && [ -s "$OUT/gate/trace_$part.txt" ] &&
    cmp -s "$OUT/rtl/trace_$part.txt" "$OUT/gate/trace_$part.txt"
  record "trace $part equal on the netlist and the RTL, $words words" $?
done
rtl_length=$(sed -n 's/.*TRACE_LENGTH \([0-9]*\) words.*/\1/p' "$OUT/rtl/sim.log" 2>/dev/null)
gate_length=$(sed -n 's/.*TRACE_LENGTH \([0-9]*\) words.*/\1/p' "$OUT/gate/sim.log" 2>/dev/null)
[ -n "$rtl_length" ] && [ "$rtl_length" = "$gate_length" ]
record "TRACE_LENGTH equal, RTL ${rtl_length:-none}, netlist ${gate_length:-none}" $?

finish
