#!/usr/bin/env bash
# Mask compare on changed copies of the base layout
set -uo pipefail
cd "$(dirname "$0")/../.."

base=$1
lef=$2
out=$3
passed=0
failed=0

# Run the compare on one pair and hold its exit status and last line to what the case expects
run_case() {
    local name=$1 eco=$2 status_expected=$3 line_expected=$4
    echo "mask_bad: $name: running, expecting exit $status_expected and '$line_expected'"
    $MASK_COMPARE --base "$base" --eco "$eco" --out "$out/$name.txt" > "$out/$name.log" 2>&1
    local status=$?
    local line
    line=$(tail -n 1 "$out/$name.log")
    if [ $status -eq "$status_expected" ] && grep -Eq -- "$line_expected" <<<"$line"; then
        echo "mask_bad: $name: PASS, got exit $status and '$line'"
        passed=$((passed + 1))
    else
        echo "mask_bad: $name: FAIL, got exit $status and '$line'"
        failed=$((failed + 1))
    fi
}

# Write the copies
rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$base" ]; then
    echo "mask_bad: FAIL, the base layout $base is missing"
    exit 1
fi
"$PYTHON_EXE" tests/cases/mask_cases.py --base "$base" --lef "$lef" --out "$out" || exit 1

run_case moved_cell "$out/moved.gds" 1 \
    '^mask_compare: FAIL, [1-9][0-9]* layers? other than metal and via differ: [^,]+ \([0-9]+/[0-9]+\)'
run_case m3_wire "$out/m3_wire.gds" 0 \
    '^mask_compare: PASS, only metal and via layers differ, 1 of them: M3 drawing \(30/0\)$'
run_case itself "$base" 0 \
    '^mask_compare: PASS, only metal and via layers differ, 0 of them: none$'

echo "mask_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
