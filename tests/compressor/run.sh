#!/usr/bin/env bash
# Parser and compressor unit tests

set -u
export PYTHONDONTWRITEBYTECODE=1
export PATH=/usr/local/bin:$PATH
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/compressor
CASES=$ROOT/tests/cases/compressor
KNOWN=$CASES/known_misses.txt
BUILD=${BUILD:-$ROOT/build}
mkdir -p "$BUILD"
OUT=$(cd "$BUILD" && pwd)/compressor_tests
cycles=40000
# A bench built for direction B runs these cases
B_CASES="tlp_formats link_events drop_kinds reserve_link_cut"
# Icarus runs these cases unless --icarus asks for all of them
ICARUS_CASES="tlp_formats idle_field_special link_events drop_kinds watermark_partial"
icarus=2
only=""
cases_only=0
random_only=0
planted=0
while [ $# -gt 0 ]; do
    case $1 in
        --cycles) cycles=$2; shift 2 ;;
        --icarus) icarus=1; shift ;;
        --only) only=$2; shift 2 ;;
        --cases-only) cases_only=1; shift ;;
        --random-only) random_only=1; shift ;;
        --planted) planted=1; shift ;;
        *) echo "usage: run.sh [--cycles N] [--icarus] [--only NAME] [--cases-only | --random-only] [--planted]"
           echo "0 passed, 1 failed"; exit 1 ;;
    esac
done
mkdir -p "$OUT"

passed=0
failed=0
misses=0
broken=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1: $2"
    failed=$((failed + 1))
    broken=$((broken + 1))
}

summary() {
    echo "$passed passed, $failed failed"
    [ "$broken" -eq 0 ]
    exit $?
}

# Find the tools
for tool in python3 verilator g++ make; do
    command -v "$tool" > /dev/null || { fail tools "$tool not found"; summary; }
done
if [ "$random_only" -eq 1 ]; then
    icarus=0
fi
if [ "$icarus" -ne 0 ]; then
    for tool in iverilog vvp; do
        command -v "$tool" > /dev/null || { fail tools "$tool not found"; summary; }
    done
fi

RTL="$ROOT/rtl/common/analyzer_pkg.sv $ROOT/rtl/core/crc_base_pkg.sv $ROOT/rtl/core/lcrc_terms.sv
     $ROOT/rtl/core/crc_dllp.sv $ROOT/rtl/core/lcrc_check.sv $ROOT/rtl/core/parser.sv"
compressor_files=${COMPRESSOR_RTL:-$(ls "$ROOT"/rtl/core/compressor*.sv 2> /dev/null | sort)}
if [ -z "$compressor_files" ]; then
    fail rtl "no rtl/core/compressor*.sv"
    summary
fi
RTL="$RTL $compressor_files"

# Build the model into this test's own folder, apart from the model step
echo "building the model in $OUT/model"
if make -s -C "$ROOT/model" BUILD="$OUT/model" > "$OUT/model_build.log" 2>&1 \
    && [ -x "$OUT/model/bin/model" ] && [ -x "$OUT/model/bin/gen" ]; then
    pass model_build
else
    fail model_build "see $OUT/model_build.log"
    summary
fi
MODEL=$OUT/model/bin/model
GEN=$OUT/model/bin/gen

# Build the testbench
echo "building the testbench with Verilator"
rm -rf "$OUT/verilator"
if verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module compressor_tb -Mdir "$OUT/verilator" -o compressor_tb \
    $RTL "$HERE/compressor_tb.sv" > "$OUT/verilator_build.log" 2>&1 \
    && [ -x "$OUT/verilator/compressor_tb" ]; then
    pass verilator_build
else
    fail verilator_build "see $OUT/verilator_build.log"
    tail -20 "$OUT/verilator_build.log"
    summary
fi
rm -rf "$OUT/verilator_b"
if [ "$random_only" -eq 0 ]; then
    echo "building the testbench for direction B with Verilator"
    if verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -GDIRECTION=1 \
        --top-module compressor_tb -Mdir "$OUT/verilator_b" -o compressor_tb \
        $RTL "$HERE/compressor_tb.sv" > "$OUT/verilator_b_build.log" 2>&1 \
        && [ -x "$OUT/verilator_b/compressor_tb" ]; then
        pass verilator_b_build
    else
        fail verilator_b_build "see $OUT/verilator_b_build.log"
    fi
fi
if [ "$icarus" -ne 0 ]; then
    echo "building the testbench with Icarus Verilog"
    if iverilog -g2012 -o "$OUT/compressor_tb.vvp" -s compressor_tb $RTL "$HERE/compressor_tb.sv" \
        > "$OUT/icarus_build.log" 2>&1; then
        pass icarus_build
    else
        fail icarus_build "see $OUT/icarus_build.log"
        tail -20 "$OUT/icarus_build.log"
        icarus=0
    fi
fi
: > "$OUT/empty.blocks"

# Give the listed fault of a failing check, matched on the start of its name
known_reason() {
    [ -f "$KNOWN" ] || return 0
    python3 -c '
import sys
for line in open(sys.argv[1]):
    if line.startswith("#") or " | " not in line:
        continue
    check, reason = line.rstrip("\n").split(" | ", 1)
    if sys.argv[2].startswith(check):
        print(reason)
        break
' "$KNOWN" "$1"
}

# Count the check lines of one run, taking listed known misses out of the broken count
count_checks() {
    local name=$1 log=$2 status=$3
    local line check_name reason
    if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
        fail "$name" "checker gave no summary, see $log"
        return
    fi
    while IFS= read -r line; do
        case $line in
            "PASS "*) passed=$((passed + 1)) ;;
            "FAIL "*)
                check_name=${line#FAIL }
                failed=$((failed + 1))
                reason=$(known_reason "$check_name")
                if [ -n "$reason" ]; then
                    misses=$((misses + 1))
                    echo "    known miss: $reason"
                else
                    broken=$((broken + 1))
                fi
                ;;
        esac
    done < <(grep -E '^(PASS|FAIL) ' "$log")
    if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
        fail "$name" "checker exit status $status without a failing check"
    fi
}

# Run one stimulus through a simulator, the model and the checker
run_one() {
    local name=$1 stimulus=$2 blocks=$3 model_options=$4 case_json=$5 events=$6 simulator=$7
    local compare=${8:-}
    local direction=0 model_a=$blocks model_b=$OUT/empty.blocks binary=$OUT/verilator/compressor_tb
    if [ "$simulator" = verilator_b ]; then
        direction=1 model_a=$OUT/empty.blocks model_b=$blocks binary=$OUT/verilator_b/compressor_tb
    fi
    local prefix=$OUT/$simulator/$name status
    mkdir -p "$OUT/$simulator"
    if ! $MODEL $model_options "$model_a" "$model_b" "$prefix.model" > "$prefix.model.log" 2>&1; then
        fail "$simulator $name" "model failed, see $prefix.model.log"
        return
    fi
    rm -f "$prefix.records"
    if [ "$simulator" != icarus ]; then
        timeout 900 "$binary" +verilator+error+limit+1000 +stimulus="$stimulus" +records="$prefix.records" \
            > "$prefix.log" 2>&1
    else
        timeout 900 vvp -n "$OUT/compressor_tb.vvp" +stimulus="$stimulus" +records="$prefix.records" \
            > "$prefix.log" 2>&1
    fi
    status=$?
    if [ "$status" -ne 0 ]; then
        echo "FAIL $simulator $name: simulator exit status $status" >> "$prefix.log"
    fi
    if [ ! -f "$prefix.records" ]; then
        fail "$simulator $name" "no record file, exit status $status, see $prefix.log"
        return
    fi
    python3 "$HERE/check.py" ${case_json:+--case "$case_json"} ${compare:+--compare "$compare"} --events "$events" \
        --direction "$direction" --blocks "$blocks" \
        "$simulator $name" "$prefix.records" "$prefix.model" "$prefix.log" > "$prefix.check" 2>&1
    status=$?
    sed 's/^/  /' "$prefix.check" | grep -E '^  (FAIL|    )' | head -40
    count_checks "$simulator $name" "$prefix.check" "$status"
    echo "case $simulator $name: $(tail -1 "$prefix.check")"
}

# Case files written from the specification
for case_file in "$CASES"/*.case; do
    name=$(basename "$case_file" .case)
    [ -n "$only" ] && [ "$only" != "$name" ] && continue
    [ "$random_only" -eq 1 ] && continue
    prefix=$OUT/cases/$name
    mkdir -p "$OUT/cases"
    if ! python3 "$HERE/cases.py" "$case_file" "$prefix" > "$prefix.gen.log" 2>&1; then
        fail "case $name" "$(cat "$prefix.gen.log")"
        continue
    fi
    model_options=$(python3 -c "
import json, sys
settings = json.load(open(sys.argv[1]))['settings']
options = ['--truncate', str(settings['truncate']), '--t0', str(settings['t0'])]
if settings['t1'] is not None:
    options += ['--t1', str(settings['t1'])]
print(' '.join(options))" "$prefix.json")
    events=$(grep -c '^[DU] ' "$prefix.stim")
    run_one "$name" "$prefix.stim" "$prefix.blocks" "$model_options" "$prefix.json" "$events" verilator
    if [[ " $B_CASES " == *" $name "* ]] && [ -x "$OUT/verilator_b/compressor_tb" ]; then
        run_one "$name" "$prefix.stim" "$prefix.blocks" "$model_options" "$prefix.json" "$events" verilator_b
    fi
    if [ "$icarus" -eq 1 ] || { [ "$icarus" -eq 2 ] && [[ " $ICARUS_CASES " == *" $name "* ]]; }; then
        run_one "$name" "$prefix.stim" "$prefix.blocks" "$model_options" "$prefix.json" "$events" icarus
    fi
done

# Show that the checks fail on a corrupted model record and on a wrong expectation
if [ "$random_only" -eq 0 ] && { [ -z "$only" ] || [ "$only" = tlp_formats ]; }; then
    prefix=$OUT/verilator/tlp_formats
    planted_dir=$OUT/planted
    mkdir -p "$planted_dir"
    if [ -f "$prefix.records" ] && [ -f "$prefix.model" ]; then
        echo "planting a flipped bit in a TLP body word of the model's records"
        python3 -c "
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(i for i, line in enumerate(lines) if line[:1] == '1' and len(line.split()) > 4)
words = lines[index].split()
words[4] = f'{int(words[4], 16) ^ 1:08x}'
lines[index] = ' '.join(words)
open(sys.argv[2], 'w').write('\\n'.join(lines) + '\\n')" "$prefix.model" "$planted_dir/corrupt.model"
        python3 "$HERE/check.py" --case "$OUT/cases/tlp_formats.json" --blocks "$OUT/cases/tlp_formats.blocks" planted "$prefix.records" \
            "$planted_dir/corrupt.model" "$prefix.log" > "$planted_dir/corrupt.check" 2>&1
        if cmp -s "$prefix.model" "$planted_dir/corrupt.model"; then
            fail planted_model "the model file could not be corrupted"
        elif grep -q '^FAIL planted: records equal the model' "$planted_dir/corrupt.check"; then
            pass "planted model corruption caught"
        else
            fail planted_model "a corrupted model record was not caught, see $planted_dir/corrupt.check"
        fi
        echo "planting a wrong info field in the first expectation"
        python3 -c "
import json, sys
case = json.load(open(sys.argv[1]))
first = next(item for item in case['expects'] if 'info' in item)
first['info'] ^= 1
json.dump(case, open(sys.argv[2], 'w'))" "$OUT/cases/tlp_formats.json" "$planted_dir/wrong.json"
        python3 "$HERE/check.py" --case "$planted_dir/wrong.json" --blocks "$OUT/cases/tlp_formats.blocks" planted "$prefix.records" \
            "$prefix.model" "$prefix.log" > "$planted_dir/wrong.check" 2>&1
        if grep -q '^FAIL planted: expect at' "$planted_dir/wrong.check"; then
            pass "planted wrong expectation caught"
        else
            fail planted_expectation "a wrong expectation was not caught, see $planted_dir/wrong.check"
        fi
    else
        fail planted "no tlp_formats run to plant faults in"
    fi
fi

# Show that the first-drop check fails when the entry of the first gap's block is missing
if [ "$random_only" -eq 0 ] && { [ -z "$only" ] || [ "$only" = drop_closed_queue ]; }; then
    prefix=$OUT/verilator/drop_closed_queue
    planted_dir=$OUT/planted
    mkdir -p "$planted_dir"
    if [ -f "$prefix.records" ] && [ -f "$prefix.model" ]; then
        echo "planting a log without the entry of the first gap's block"
        gap_stamp=$(python3 -c "
import sys
for line in open(sys.argv[1]):
    words = [int(token, 16) for token in line.split()]
    if words and words[0] >> 28 == 8:
        print(f'{((words[2] & 0xFFFF) << 32) | words[1]:012x}')
        break" "$prefix.records")
        grep -v "^error log: code [0-9]* stamp $gap_stamp\$" "$prefix.log" > "$planted_dir/no_entry.log"
        python3 "$HERE/check.py" --case "$OUT/cases/drop_closed_queue.json" --blocks "$OUT/cases/drop_closed_queue.blocks" \
            --compare gaps planted "$prefix.records" "$prefix.model" "$planted_dir/no_entry.log" \
            > "$planted_dir/no_entry.check" 2>&1
        if cmp -s "$prefix.log" "$planted_dir/no_entry.log"; then
            fail planted_first_drop "no log entry at the first gap's stamp $gap_stamp to remove"
        elif grep -q '^FAIL planted: statistics outputs' "$planted_dir/no_entry.check"; then
            pass "planted missing first-drop entry caught"
        else
            fail planted_first_drop "a missing entry in the first gap's block was not caught, see $planted_dir/no_entry.check"
        fi
    else
        fail planted_first_drop "no drop_closed_queue run to plant a fault in"
    fi
fi

# Show that the bench's own cycle checks catch body words written after their entry
if [ "$planted" -eq 1 ]; then
    echo "building the testbench with body words planted 16 cycles late"
    if verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style +define+PLANTED_LATE_BODY \
        --top-module compressor_tb -Mdir "$OUT/planted/verilator" -o compressor_tb \
        $RTL "$HERE/compressor_tb.sv" > "$OUT/planted/verilator_build.log" 2>&1; then
        timeout 300 "$OUT/planted/verilator/compressor_tb" +stimulus="$OUT/cases/tlp_formats.stim" \
            +records="$OUT/planted/late.records" > "$OUT/planted/late.log" 2>&1
        if grep -q 'TLP entry written ahead of its body words' "$OUT/planted/late.log"; then
            pass "planted late body words caught"
        else
            fail planted_late_body "late body words were not caught, see $OUT/planted/late.log"
        fi
    else
        fail planted_late_body "build failed, see $OUT/planted/verilator_build.log"
    fi
fi

# Show that the queue depth check catches a record FIFO that reports too few entries
if [ "$planted" -eq 1 ]; then
    echo "building the testbench with an entry count planted 64 low"
    if verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style +define+PLANTED_LOW_COUNT \
        --top-module compressor_tb -Mdir "$OUT/planted/verilator_count" -o compressor_tb \
        $RTL "$HERE/compressor_tb.sv" > "$OUT/planted/verilator_count_build.log" 2>&1; then
        timeout 300 "$OUT/planted/verilator_count/compressor_tb" +verilator+error+limit+1000 \
            +stimulus="$OUT/cases/drop_entry_hold.stim" +records="$OUT/planted/count.records" \
            > "$OUT/planted/count.log" 2>&1
        if grep -q 'entry queue overflow' "$OUT/planted/count.log"; then
            pass "planted low entry count caught"
        else
            fail planted_low_count "the low entry count was not caught, see $OUT/planted/count.log"
        fi
    else
        fail planted_low_count "build failed, see $OUT/planted/verilator_count_build.log"
    fi
fi

# Random traffic from the generator, compared record for record with the model
# Each run takes an equal share of the cycles at about 4 symbol times a cycle. Odd
# seeds feed blocks at random instead of at the link's pace. A run marked b feeds
# direction B's stream, and a down run takes a link-down halfway. junk_dllp is
# compared with exact gaps because it outruns the closed-entry queue at any
# drain, and a held run because its drain stops.
runs="typical:1:a short:2:a dllp_flood:3:a errors:4:a b2b_min_tlp:5:a mw256_65:6:a max_tlp:7:a
      idle:8:a typical:9:b dllp_distinct:10:a dllp_alt_idle:11:a tlp_ack:12:b junk_dllp:13:a all_kinds:14:a
      typical:21:a:held errors:22:a:held errors:23:a:down dllp_flood:24:a:down"
count=$(echo $runs | wc -w)
share=$(( cycles * 4 / count ))
for entry in $runs; do
    IFS=: read -r mix seed side variant <<< "$entry"
    name=random_${mix}_${seed}
    held=""
    down=""
    [ "$variant" = held ] && held=1 && name=random_held_${mix}_${seed}
    [ "$variant" = down ] && down="--down-at $(( share / 2 ))" && name=random_down_${mix}_${seed}
    [ -n "$only" ] && [ "$only" != "$name" ] && continue
    [ "$cases_only" -eq 1 ] && continue
    prefix=$OUT/random/$name
    mkdir -p "$OUT/random"
    if ! $GEN --mix "$mix" --seed "$seed" --symbol-times "$share" $down --prefix "$prefix" \
        > "$prefix.gen.log" 2>&1; then
        fail "random $name" "gen failed, see $prefix.gen.log"
        continue
    fi
    compare=model
    [ "$mix" = junk_dllp ] && compare=gaps
    [ -n "$held" ] && compare=gaps
    {
        echo "# $name, direction ${side^^}"
        echo "T 40"
        echo "P $(( seed % 2 ? 2 : 0 )) $seed"
        # A held run stops the drain for the middle third of its blocks
        grep -E '^[BDU] ' "${prefix}_$side.blocks" | awk -v held="$held" '
            { line[NR] = $0 }
            END {
                for (i = 1; i <= NR; i++) {
                    if (held != "" && i == int(NR / 3)) print "A 0"
                    if (held != "" && i == int(2 * NR / 3)) print "A 1"
                    print line[i]
                }
            }'
        echo "F"
        echo "Q"
    } > "$prefix.stim"
    grep -E '^[BDU] ' "${prefix}_$side.blocks" > "$prefix.blocks"
    events=$(grep -c '^[DU] ' "$prefix.stim")
    run_one "$name" "$prefix.stim" "$prefix.blocks" "--truncate 256" "" "$events" verilator "$compare"
done

if [ "$misses" -gt 0 ]; then
    echo "run.sh: $misses failing checks are listed known misses in tests/cases/compressor/known_misses.txt"
fi
summary
