#!/usr/bin/env bash
# Parser smoke test
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/parser/smoke
mkdir -p "$OUT"

RTL="$ROOT/rtl/common/analyzer_pkg.sv $ROOT/rtl/core/crc_base_pkg.sv $ROOT/rtl/core/lcrc_terms.sv
     $ROOT/rtl/core/crc_dllp.sv $ROOT/rtl/core/lcrc_check.sv $ROOT/rtl/core/parser.sv"

passed=0
failed=0

for tool in python3 verilator iverilog; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Lint and compile
echo "run.sh: lint"
if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module parser $RTL; then
  passed=$((passed + 1))
else
  echo "run.sh: FAIL verilator lint"
  failed=$((failed + 1))
fi

echo "run.sh: iverilog compile"
if iverilog -g2012 -o "$OUT/parser.vvp" -s parser $RTL 2> "$OUT/iverilog.log"; then
  passed=$((passed + 1))
else
  cat "$OUT/iverilog.log"
  echo "run.sh: FAIL iverilog"
  failed=$((failed + 1))
fi

# Icarus warns with "sorry" where it simulates a construct only approximately
echo "run.sh: iverilog messages"
if grep -q "sorry" "$OUT/iverilog.log"; then
  grep "sorry" "$OUT/iverilog.log" | sort | uniq -c
  echo "run.sh: FAIL iverilog reports constructs it does not fully support"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "run.sh: verilator build"
if ! verilator --cc --exe --build -j 4 -O2 -Wno-UNUSEDPARAM --top-module parser -Mdir "$OUT/obj" \
     -o parser_smoke $RTL "$ROOT/tests/parser_smoke/parser_smoke.cpp" > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "run.sh: FAIL verilator build"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Clean case
echo "run.sh: clean case"
python3 "$ROOT/tests/parser_smoke/make_blocks.py" "$OUT/blocks.txt" "$OUT/expect.txt" || failed=$((failed + 1))
if timeout 60 "$OUT/obj/parser_smoke" "$OUT/blocks.txt" "$OUT/expect.txt"; then
  passed=$((passed + 1))
else
  echo "run.sh: FAIL clean case"
  failed=$((failed + 1))
fi

# The same case with one LCRC bit flipped must be caught
echo "run.sh: corrupted case, expected to fail"
python3 "$ROOT/tests/parser_smoke/make_blocks.py" --corrupt "$OUT/blocks_bad.txt" "$OUT/expect_bad.txt" || failed=$((failed + 1))
timeout 60 "$OUT/obj/parser_smoke" "$OUT/blocks_bad.txt" "$OUT/expect_bad.txt" > "$OUT/corrupt.log"
status=$?
grep -E "FAIL|passed" "$OUT/corrupt.log"
if [ $status -eq 1 ] && grep -q "FAIL missing:    00000008 T 00" "$OUT/corrupt.log"; then
  echo "run.sh: corrupted case caught"
  passed=$((passed + 1))
else
  echo "run.sh: FAIL corrupted case not caught (status $status)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
