#!/usr/bin/env bash
# Cell check on bad layouts, each of which it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

flow_merge=$1
shift
sources=("$@")
kit_gds=/opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
out=build/gds/bad
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run the check on one layout; it must exit 1 with the expected message
expect_fail() {
    local name=$1 message=$2
    shift 2
    echo "gds_cells_bad: $name: running"
    "$PYTHON_EXE" checks/gds_cells.py "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q -- "$message" "$out/$name.log"; then
        echo "gds_cells_bad: $name: PASS, failed as it must ($message)"
        passed=$((passed + 1))
    else
        echo "gds_cells_bad: $name: FAIL, exit $status, expected '$message'; last lines:"
        tail -n 5 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Write the small layouts
"$PYTHON_EXE" tests/cases/gds_cells_cases.py --kit-gds $kit_gds --out "$out" || exit 1

expect_fail doubled_cell "1 cells differ from their definition" --gds "$out/doubled_cell.gds" --source $kit_gds
expect_fail renamed "1 cells are renamed copies" --gds "$out/renamed.gds" --source $kit_gds
expect_fail doubled_top "1 cells hold a shape more than once" --gds "$out/doubled_top.gds" --source $kit_gds
expect_fail twice "1 structures are defined twice" --gds "$out/twice.gds" --source $kit_gds

# The flow's own merge of the top, which streams the slice's cells in twice
if [ -f "$flow_merge" ]; then
    expect_fail flow_merge "cells differ from their definition" --gds "$flow_merge" \
        $(printf -- '--source %s ' "${sources[@]}")
else
    echo "gds_cells_bad: flow_merge: FAIL, $flow_merge is missing"
    failed=$((failed + 1))
fi

# The slice's ECO layout, whose register file cell lacks the pin placeholder
if [ -f "${SLICE_ECO_GDS:-}" ] && [ -f "${PIN_PLACEHOLDER_GDS:-}" ]; then
    expect_fail no_placeholder "1 cells differ from their definition in $PIN_PLACEHOLDER_GDS" \
        --gds "$SLICE_ECO_GDS" --source $kit_gds --placeholder "$PIN_PLACEHOLDER_GDS"
else
    echo "gds_cells_bad: no_placeholder: FAIL, SLICE_ECO_GDS or PIN_PLACEHOLDER_GDS is missing"
    failed=$((failed + 1))
fi

echo "gds_cells_bad: $passed of $((passed + failed)) cases failed as they must"
[ $failed -eq 0 ]
