#!/usr/bin/env bash
# Scan shift through every chain of a routed netlist
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh wdb_slice|wdb_top OUT NETLIST STITCH_LOG [SLICE_NETLIST SLICE_STITCH_LOG]"
level=${1:?$usage}
out=${2:?$usage}
netlist=${3:?$usage}
stitch_log=${4:?$usage}
slice_netlist=${5:-}
slice_stitch_log=${6:-}
: "${SIM_COMMAND:?the simulator command is not set}" "${SIM_TOP:?}" "${SIM_INCDIR:?}" "${LIBERTY:?no Liberty files}"
start=$SECONDS

# Check and copy the inputs, so that a new layout run can not change them under the check
inputs=("$netlist" "$stitch_log")
case $level in
    wdb_slice) chains=0-7 ;;
    wdb_top) chains=0-40; inputs+=("${slice_netlist:?$usage}" "${slice_stitch_log:?$usage}") ;;
    *) echo "scan: unknown level $level"; exit 1 ;;
esac
for file in "${inputs[@]}" $LIBERTY; do
    [ -s "$file" ] || { echo "scan: missing input $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
cp "$netlist" "$out/netlist.v"
cp "$stitch_log" "$out/stitch.log"
netlists=("$out/netlist.v")
reports=(--report "$out/stitch.log")
macros=(rtl/macros/fakeregfile_64x64.v)
if [ "$level" = wdb_top ]; then
    cp "$slice_netlist" "$out/slice_netlist.v"
    cp "$slice_stitch_log" "$out/slice_stitch.log"
    netlists+=("$out/slice_netlist.v")
    reports+=(--report "$out/slice_stitch.log")
    macros+=(rtl/macros/fakeregfile_32x46.v)
fi
for file in "${inputs[@]}"; do
    echo "scan: input $file, $(stat -c '%y' "$file" | cut -c1-19)"
done

# Write cell models from Liberty
lib_args=()
for lib in $LIBERTY; do
    lib_args+=(--lib "$lib")
done
netlist_args=()
for file in "${netlists[@]}"; do
    netlist_args+=(--netlist "$file")
done
python3 tests/scan/cell_models.py "${lib_args[@]}" "${netlist_args[@]}" --out "$out/cells.v" | tail -n 1

# Trace the chains
model_args=(--models "$out/cells.v")
for file in "${macros[@]}"; do
    model_args+=(--models "$file")
done
python3 tests/scan/scan_chains.py "${netlist_args[@]}" "${model_args[@]}" "${reports[@]}" --chains "$chains" \
    --include "$out/chains.svh" --json "$out/chains.json"

# Shift a pattern through every chain
echo "scan: simulating the shift of $level"
status=0
$SIM_COMMAND "$SIM_TOP" "tb_scan_${level#wdb_}" "$SIM_INCDIR$out" "${SIM_INCDIR}tests/scan" \
    "tests/scan/tb_scan_${level#wdb_}.sv" "${netlists[@]}" "$out/cells.v" "${macros[@]}" >"$out/sim.log" 2>&1 || status=$?
grep -E "^scan shift: [0-9]+ of|^scan shift: [0-9]+ chains" "$out/sim.log" || true

# Judge the run
judged=0
python3 tests/scan/shift_result.py --log "$out/sim.log" --chains "$out/chains.json" | tee "$out/judge.log" || judged=$?
if [ "$status" -ne 0 ]; then
    echo "scan: the simulator exited with $status, last lines of $out/sim.log:"
    tail -n 5 "$out/sim.log"
    exit 1
fi
[ "$judged" -eq 0 ] || exit 1
echo "scan: $level passed in $((SECONDS - start)) s"
