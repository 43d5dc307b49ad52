#!/usr/bin/env bash
# Slice clock gating check on the RTL
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh OUT [+test=NAME ...] [+PLUSARG ...]"
out=${1:?$usage}
shift
: "${SIM_COMMAND:?the simulator command is not set}" "${SIM_TOP:?}" "${LIBERTY:?no Liberty files}"
start=$SECONDS
rm -rf "$out"
mkdir -p "$out"

# Read one field of the design description
[ -s designs/wdb_top.json ] || { echo "gate: missing designs/wdb_top.json"; exit 1; }
field() {
    python3 -c "
import json, sys
value = json.load(open('designs/wdb_top.json'))
for key in sys.argv[1:]:
    value = value[key]
print('\n'.join(map(str, value)) if isinstance(value, list) else value)" "$@"
}

# Gather the design, the top-level bench and the gating bench around it
mapfile -t design < <(field files)
mapfile -t bench < <(field bench files)
[ "${#design[@]}" -gt 0 ] || { echo "gate: the design lists no files"; exit 1; }
[ "${#bench[@]}" -gt 0 ] || { echo "gate: the design lists no bench files"; exit 1; }
sources=("${design[@]}" "${bench[@]}" tb/wdb_gate_tb.sv)
for file in "${sources[@]}"; do
    [ -s "$file" ] || { echo "gate: missing input $file"; exit 1; }
done
if git diff --quiet HEAD -- "${sources[@]}"; then
    echo "gate: RTL and bench of the tree, as at commit $(git rev-parse --short HEAD)"
else
    echo "gate: RTL and bench of the tree, with edits beside commit $(git rev-parse --short HEAD)"
fi

# Take the sign-off bench's runs and time-out, unless the command line names tests
runs=()
extra=()
for arg in "$@"; do
    case $arg in
        +test=*) runs+=("$arg") ;;
        +*) extra+=("$arg") ;;
        *) echo "$usage"; exit 1 ;;
    esac
done
if [ "${#runs[@]}" -eq 0 ]; then
    mapfile -t runs < <(field bench plusargs)
fi
[ "${#runs[@]}" -gt 0 ] || { echo "gate: the design lists no bench runs"; exit 1; }
limit=$(field bench seconds)
[[ $limit =~ ^[0-9]+$ ]] || { echo "gate: unreadable bench time-out '$limit'"; exit 1; }
echo "gate: ${#runs[@]} runs, each within $limit s${extra[*]:+, with ${extra[*]}}"

# Write models of the kit cells that the RTL instantiates
lib_args=()
for lib in $LIBERTY; do
    [ -s "$lib" ] || { echo "gate: missing Liberty $lib"; exit 1; }
    lib_args+=(--lib "$lib")
done
design_args=()
for file in "${design[@]}"; do
    design_args+=(--netlist "$file")
done
python3 tests/scan/cell_models.py "${lib_args[@]}" "${design_args[@]}" --out "$out/cells.v" | tail -n 1
grep -q "^module " "$out/cells.v" || { echo "gate: no cell model written, so the clock gates have none"; exit 1; }

# Run each test and judge it by the gating bench's verdict
passed=0
failed=()
for run in "${runs[@]}"; do
    read -r -a plusargs <<<"$run"
    tag=${run//[^A-Za-z0-9_]/_}
    tag=${tag#_}
    log=$out/$tag.log
    begun=$SECONDS
    status=0
    timeout -k 10 "$limit" $SIM_COMMAND "$SIM_TOP" wdb_gate_tb "${sources[@]}" "$out/cells.v" \
        "${plusargs[@]}" "${extra[@]}" >"$log" 2>&1 || status=$?
    verdicts=$(grep -c -E "^GATE CHECK (PASS|FAIL)$" "$log" || true)
    verdict=$(grep -E "^GATE CHECK (PASS|FAIL)$" "$log" | tail -n 1 || true)
    summary=$(grep -m 1 "^gate check: " "$log" | sed "s/^gate check: //" || true)
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        result="timed out after $limit s"
    elif [ "$verdicts" -ne 1 ] || [ -z "$summary" ]; then
        result="no gate verdict in $log (simulator exit $status), last lines:"$'\n'"$(tail -n 5 "$log")"
    elif [ "$verdict" != "GATE CHECK PASS" ]; then
        result="$verdict, $summary"$'\n'"$(grep -m 1 "^BENCH FAIL" "$log" || true)"
    elif [ "$status" -ne 0 ]; then
        result="GATE CHECK PASS, but the simulator exited with $status"
    else
        result="pass"
    fi
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
        echo "gate: $run passed in $((SECONDS - begun)) s, $summary"
    else
        failed+=("$run")
        echo "gate: $run FAILED in $((SECONDS - begun)) s: $result"
    fi
done

# Pass only when every run passed
echo "gate: ${passed} of ${#runs[@]} runs passed in $((SECONDS - start)) s"
if [ "${#failed[@]}" -gt 0 ]; then
    echo "gate: failed: ${failed[*]}"
    exit 1
fi
