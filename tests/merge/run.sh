#!/usr/bin/env bash
# Merge unit tests

set -u
export PYTHONDONTWRITEBYTECODE=1
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/merge
BUILD=$ROOT/build/merge_tests
CASES=$BUILD/cases
RTL="$ROOT/rtl/common/analyzer_pkg.sv $ROOT/rtl/common/sdp_ram.sv $ROOT/rtl/core/record_fifo.sv
     $ROOT/rtl/core/merge.sv"
ICARUS_CASES="equal_stamps quiet_direction quiet_long_body empty_below control_records discard_then_active"
mkdir -p "$BUILD"
passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1: $2"
    failed=$((failed + 1))
}

summary() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

# Run one case and add up its checks
run_case() {
    local simulator=$1 name=$2 log=$BUILD/$1_$2.log status case_passed case_failed
    shift 2
    echo "running $simulator $name"
    timeout 900 "$@" +case="$CASES/$name.txt" > "$log" 2>&1
    status=$?
    grep -E '^(FAIL|  rate|  [0-9]+ records)' "$log" | sed "s/^/  /"
    if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
        fail "$simulator $name" "no summary, exit status $status, see $log"
        return
    fi
    case_passed=$(grep -c '^PASS ' "$log")
    case_failed=$(grep -c '^FAIL ' "$log")
    passed=$((passed + case_passed))
    failed=$((failed + case_failed))
    if [ "$status" -ne 0 ]; then
        fail "$simulator $name" "exit status $status"
    fi
}

for tool in python3 /usr/local/bin/verilator /usr/local/bin/iverilog /usr/local/bin/vvp; do
    command -v "$tool" > /dev/null || { fail tools "$tool not found"; summary; }
done

# Generate cases
echo "generating cases in $CASES"
rm -rf "$CASES"
if python3 "$HERE/make_cases.py" "$CASES"; then
    pass make_cases
else
    fail make_cases "generator failed"
    summary
fi

# Build and run with Verilator
echo "building with Verilator"
rm -rf "$BUILD/verilator"
if /usr/local/bin/verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module merge_tb -Mdir "$BUILD/verilator" -o merge_tb $RTL "$HERE/merge_tb.sv" \
    > "$BUILD/verilator_build.log" 2>&1 && [ -x "$BUILD/verilator/merge_tb" ]; then
    pass verilator_build
    while read -r name; do
        run_case verilator "$name" "$BUILD/verilator/merge_tb"
    done < "$CASES/cases.lst"
else
    fail verilator_build "see $BUILD/verilator_build.log"
    tail -20 "$BUILD/verilator_build.log"
fi

# Build and run the directed cases with Icarus, which is too slow for the long ones
echo "building with Icarus"
if /usr/local/bin/iverilog -g2012 -o "$BUILD/merge_tb.vvp" -s merge_tb $RTL "$HERE/merge_tb.sv" \
    > "$BUILD/icarus_build.log" 2>&1; then
    pass icarus_build
    for name in $ICARUS_CASES; do
        run_case icarus "$name" /usr/local/bin/vvp -n "$BUILD/merge_tb.vvp"
    done
else
    fail icarus_build "see $BUILD/icarus_build.log"
    tail -20 "$BUILD/icarus_build.log"
fi

# Check that a tie expected in the wrong order is caught
echo "running a deliberately wrong expectation"
log=$BUILD/wrong_tie_order.log
if [ -x "$BUILD/verilator/merge_tb" ]; then
    timeout 300 "$BUILD/verilator/merge_tb" +case="$CASES/wrong_tie_order.txt" > "$log" 2>&1
    grep '^FAIL' "$log" | sed 's/^/  wrong expectation: /'
    if grep -q '^FAIL order: ' "$log"; then
        pass wrong_expectation_caught
    else
        fail wrong_expectation_caught "swapped tie not reported, see $log"
    fi
else
    fail wrong_expectation_caught "no Verilator build"
fi

summary
