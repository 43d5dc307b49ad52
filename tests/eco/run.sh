#!/usr/bin/env bash
# ECO bench test on RTL or netlists
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh OUT pass|fail rtl DESIGN_JSON | OUT pass|fail netlist TOP_NETLIST SLICE_NETLIST"
out=${1:?$usage}
expect=${2:?$usage}
mode=${3:?$usage}
: "${SIM_COMMAND:?the simulator command is not set}" "${SIM_TOP:?}" "${LIBERTY:?no Liberty files}"
: "${ECO_DESIGN:?no ECO design description}"
test_name=${ECO_TEST:-rank_run_zero}
limit=${ECO_TEST_SECONDS:-600}
case $expect in
    pass|fail) ;;
    *) echo "$usage"; exit 1 ;;
esac
start=$SECONDS
rm -rf "$out"
mkdir -p "$out/design"

# List the files of a design description, or one field of it
field() {
    python3 -c "
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print('\n'.join(map(str, value)) if isinstance(value, list) else value)" "$@"
}

# Take the patched bench from the ECO's description
[ -s "$ECO_DESIGN" ] || { echo "eco test: missing $ECO_DESIGN, run make eco-sources first"; exit 1; }
mapfile -t bench < <(field "$ECO_DESIGN" bench files)
[ "${#bench[@]}" -gt 0 ] || { echo "eco test: $ECO_DESIGN lists no bench files"; exit 1; }
for file in "${bench[@]}"; do
    [ -s "$file" ] || { echo "eco test: missing bench file $file"; exit 1; }
done
grep -q "\"$test_name\"" "${bench[@]}" || { echo "eco test: the bench has no test $test_name"; exit 1; }

# Copy the design, so that a later build can not change it under the test
files=()
case $mode in
    rtl)
        design=${4:?$usage}
        [ -s "$design" ] || { echo "eco test: missing $design"; exit 1; }
        mapfile -t listed < <(field "$design" files)
        [ "${#listed[@]}" -gt 0 ] || { echo "eco test: $design lists no files"; exit 1; }
        for file in "${listed[@]}"; do
            [ -s "$file" ] || { echo "eco test: missing input $file"; exit 1; }
            mkdir -p "$out/design/$(dirname "$file")"
            cp "$file" "$out/design/$file"
            files+=("$out/design/$file")
        done
        echo "eco test: RTL of $design, $(grep -h "rank_run <=" "${listed[@]}" | sed "s/^ *//" || true)"
        ;;
    netlist)
        top_netlist=${4:?$usage}
        slice_netlist=${5:?$usage}
        for file in "$top_netlist" "$slice_netlist"; do
            [ -s "$file" ] || { echo "eco test: missing input $file"; exit 1; }
            echo "eco test: input $file, $(stat -c '%y' "$file" | cut -c1-19)"
        done
        cp "$top_netlist" "$out/design/top.v"
        cp "$slice_netlist" "$out/design/slice.v"
        files=("$out/design/top.v" "$out/design/slice.v" rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_32x46.v)
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac

# Write models of the kit cells that the design uses
lib_args=()
for lib in $LIBERTY; do
    [ -s "$lib" ] || { echo "eco test: missing Liberty $lib"; exit 1; }
    lib_args+=(--lib "$lib")
done
design_args=()
for file in "${files[@]}"; do
    design_args+=(--netlist "$file")
done
python3 tests/scan/cell_models.py "${lib_args[@]}" "${design_args[@]}" --out "$out/cells.v" | tail -n 1
grep -q "^module " "$out/cells.v" || { echo "eco test: no cell model written"; exit 1; }

# Run the test
echo "eco test: simulating test=$test_name on the $mode design, within $limit s, expected to $expect"
log=$out/sim.log
status=0
timeout -k 10 "$limit" $SIM_COMMAND "$SIM_TOP" wdb_tb "${bench[@]}" "${files[@]}" "$out/cells.v" \
    "+test=$test_name" >"$log" 2>&1 || status=$?
grep -E "^\[[0-9]+\] rank run" "$log" || true

# Judge the run by the bench's own verdict
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
first=$(grep -m 1 "^BENCH FAIL: " "$log" || true)
seconds=$((SECONDS - start))
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "eco test: FAIL, timed out after $limit s"
    exit 1
fi
if [ -z "$verdict" ]; then
    echo "eco test: FAIL, no bench verdict in $log (simulator exit $status), last lines:"
    tail -n 5 "$log"
    exit 1
fi
echo "eco test: $verdict"
case $expect in
    pass)
        if [ "$verdict" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
            echo "eco test: FAIL, test=$test_name must pass on the $mode design (simulator exit $status), $seconds s"
            exit 1
        fi
        echo "eco test: PASS, test=$test_name passed on the $mode design as it must, $seconds s"
        ;;
    fail)
        # Only the rank run check may fail, so that a design broken in another way does not count
        if [ "$verdict" = "BENCH PASS" ]; then
            echo "eco test: FAIL, test=$test_name passed on the $mode design, which must fail it, $seconds s"
            exit 1
        fi
        if ! grep -qE "^BENCH FAIL: rank [01] run ended after [0-9]+ of RANK_RUN 255 WRs" <<<"$first"; then
            echo "eco test: FAIL, test=$test_name failed on the $mode design, but not first on the rank run, $seconds s"
            exit 1
        fi
        echo "eco test: PASS, test=$test_name failed on the $mode design on the rank run as it must, $seconds s"
        ;;
esac
