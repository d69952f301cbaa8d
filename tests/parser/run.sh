#!/usr/bin/env bash
# Parser unit tests

set -u
export PYTHONDONTWRITEBYTECODE=1
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/parser
BUILD=$ROOT/build/parser_tests
RTL="$ROOT/rtl/common/analyzer_pkg.sv $ROOT/rtl/core/crc_base_pkg.sv $ROOT/rtl/core/lcrc_terms.sv
     $ROOT/rtl/core/crc_dllp.sv $ROOT/rtl/core/lcrc_check.sv $ROOT/rtl/core/parser.sv"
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

# Add the comparison results of one simulator run
count_results() {
    local log=$1 status=$2 label=$3
    local last case_passed case_failed
    last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$last" ]; then
        fail "$label" "no comparison summary, see $log"
        return
    fi
    case_passed=$(grep -c '^PASS ' "$log")
    case_failed=$(grep -c '^FAIL ' "$log")
    passed=$((passed + case_passed))
    failed=$((failed + case_failed))
    if [ "$status" -ne 0 ] && [ "$case_failed" -eq 0 ]; then
        fail "$label" "compare exit status $status without a failing case"
    fi
}

for tool in python3 /usr/local/bin/verilator /usr/local/bin/iverilog /usr/local/bin/vvp; do
    command -v "$tool" > /dev/null || { fail tools "$tool not found"; summary; }
done

# Generate cases
echo "generating cases in $BUILD"
if python3 "$HERE/make_cases.py" "$BUILD/stimulus.txt" "$BUILD/expected.txt"; then
    pass make_cases
else
    fail make_cases "generator failed"
    summary
fi

# Build with Verilator
echo "building with Verilator"
rm -rf "$BUILD/verilator"
if /usr/local/bin/verilator --binary --timing -O2 -j 4 -Wno-UNUSEDPARAM \
    --top-module parser_tb -Mdir "$BUILD/verilator" -o parser_tb \
    $RTL "$HERE/parser_tb.sv" > "$BUILD/verilator_build.log" 2>&1 \
    && [ -x "$BUILD/verilator/parser_tb" ]; then
    pass verilator_build
else
    fail verilator_build "see $BUILD/verilator_build.log"
    tail -20 "$BUILD/verilator_build.log"
fi

# Run with Verilator and compare
if [ -x "$BUILD/verilator/parser_tb" ]; then
    echo "running Verilator"
    rm -f "$BUILD/verilator_observed.txt"
    timeout 600 "$BUILD/verilator/parser_tb" +stimulus="$BUILD/stimulus.txt" \
        +observed="$BUILD/verilator_observed.txt" > "$BUILD/verilator_run.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ]; then
        fail verilator_run "exit status $status, see $BUILD/verilator_run.log"
    fi
    python3 "$HERE/compare.py" "$BUILD/expected.txt" "$BUILD/verilator_observed.txt" \
        > "$BUILD/verilator_compare.log" 2>&1
    status=$?
    sed 's/^/verilator: /' "$BUILD/verilator_compare.log"
    count_results "$BUILD/verilator_compare.log" "$status" verilator_compare
fi

# Build and run with Icarus
echo "building with Icarus"
if /usr/local/bin/iverilog -g2012 -o "$BUILD/parser_tb.vvp" -s parser_tb $RTL "$HERE/parser_tb.sv" \
    > "$BUILD/icarus_build.log" 2>&1; then
    pass icarus_build
    echo "running Icarus"
    rm -f "$BUILD/icarus_observed.txt"
    timeout 1200 /usr/local/bin/vvp -n "$BUILD/parser_tb.vvp" +stimulus="$BUILD/stimulus.txt" \
        +observed="$BUILD/icarus_observed.txt" > "$BUILD/icarus_run.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ]; then
        fail icarus_run "exit status $status, see $BUILD/icarus_run.log"
    fi
    python3 "$HERE/compare.py" "$BUILD/expected.txt" "$BUILD/icarus_observed.txt" \
        > "$BUILD/icarus_compare.log" 2>&1
    status=$?
    sed 's/^/icarus: /' "$BUILD/icarus_compare.log"
    count_results "$BUILD/icarus_compare.log" "$status" icarus_compare
else
    fail icarus_build "see $BUILD/icarus_build.log"
    tail -20 "$BUILD/icarus_build.log"
fi

# Check that a wrong expectation is caught
observed=$BUILD/verilator_observed.txt
[ -f "$observed" ] || observed=$BUILD/icarus_observed.txt
echo "comparing against a deliberately wrong expectation"
if python3 "$HERE/make_wrong.py" "$BUILD/expected.txt" "$BUILD/expected_wrong.txt" tlp_at_2_length_7 \
    && [ -f "$observed" ]; then
    python3 "$HERE/compare.py" "$BUILD/expected_wrong.txt" "$observed" > "$BUILD/wrong_compare.log" 2>&1
    status=$?
    grep -A3 '^FAIL tlp_at_2_length_7' "$BUILD/wrong_compare.log" | sed 's/^/wrong expectation: /'
    if [ "$status" -ne 0 ] && grep -q '^FAIL tlp_at_2_length_7: .*' "$BUILD/wrong_compare.log" \
        && grep -A6 '^FAIL tlp_at_2_length_7' "$BUILD/wrong_compare.log" | grep -q 'sequence'; then
        pass wrong_expectation_caught
    else
        fail wrong_expectation_caught "altered sequence number not reported"
    fi
else
    fail wrong_expectation_caught "could not build the altered expectation"
fi

summary
