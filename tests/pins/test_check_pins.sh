#!/bin/sh
# Pin checker tests

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
checker="$root/scripts/check_pins.py"
lpf="$root/constraints/analyzer_top.lpf"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the checker and compare its verdict with the expected one
expect() {
    name=$1
    want=$2
    shift 2
    if python3 "$checker" "$@" > "$work/out.txt" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ] && tail -n 1 "$work/out.txt" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
        passed=$((passed + 1))
        echo "PASS $name (checker said $got)"
    else
        failed=$((failed + 1))
        echo "FAIL $name (checker said $got, expected $want)"
        sed 's/^/     /' "$work/out.txt"
    fi
}

echo "checking $lpf"
expect "committed constraints" pass --lpf "$lpf"

# Drop one pin
grep -v 'LOCATE COMP "sd1_dq\[7\]"' "$lpf" > "$work/missing.lpf"
expect "missing pin" fail --lpf "$work/missing.lpf"

# Move a forwarded clock off its PLL input
sed 's/LOCATE COMP "a_clk_p" SITE "W2"/LOCATE COMP "a_clk_p" SITE "P4"/' "$lpf" > "$work/clock.lpf"
expect "forwarded clock off PLL input" fail --lpf "$work/clock.lpf"

# Swap two pins within one bus
sed 's/LOCATE COMP "sd1_addr\[5\]" SITE "D19"/LOCATE COMP "sd1_addr[5]" SITE "B17"/; s/LOCATE COMP "sd1_addr\[10\]" SITE "B17"/LOCATE COMP "sd1_addr[10]" SITE "D19"/' "$lpf" > "$work/swap.lpf"
expect "two pins of a bus swapped" fail --lpf "$work/swap.lpf"

# Put an LVDS pair on its complement pin
sed 's/LOCATE COMP "b_data_p\[3\]" SITE "P25"/LOCATE COMP "b_data_p[3]" SITE "P26"/' "$lpf" > "$work/complement.lpf"
expect "LVDS on complement pin" fail --lpf "$work/complement.lpf"

# Mix voltages in one bank
sed 's/IOBUF PORT "status_led\[0\]" IO_TYPE=LVCMOS33/IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS25/' "$lpf" > "$work/voltage.lpf"
expect "unknown standard in bank 4" fail --lpf "$work/voltage.lpf"

# Add a statement the checker does not know
{ cat "$lpf"; echo 'BLOCK RESETPATHS;'; } > "$work/unparsed.lpf"
expect "unparsed statement" fail --lpf "$work/unparsed.lpf"

# Point at a database that does not exist
expect "missing database" fail --lpf "$lpf" --iodb "$work/absent.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
