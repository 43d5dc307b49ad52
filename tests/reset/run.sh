#!/usr/bin/env bash
# Four-state reset check of the top, on its RTL or its routed netlist
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh rtl OUT | netlist OUT TOP_NETLIST SLICE_NETLIST | case OUT FILE"
mode=${1:?$usage}
out=${2:?$usage}
: "${SIM_COMMAND:?the simulator command is not set}" "${SIM_TOP:?}" "${LIBERTY:?no Liberty files}"
start=$SECONDS
rm -rf "$out"
mkdir -p "$out/design"

# Copy the design, so that later edits and layout runs can not change it under the check
files=()
case $mode in
    rtl)
        [ -s designs/wdb_top.json ] || { echo "reset: missing designs/wdb_top.json"; exit 1; }
        mapfile -t listed < <(python3 -c "import json; print('\n'.join(json.load(open('designs/wdb_top.json'))['files']))")
        [ "${#listed[@]}" -gt 0 ] || { echo "reset: the design lists no files"; exit 1; }
        revision=${RTL_COMMIT:-}
        for file in "${listed[@]}"; do
            mkdir -p "$out/design/$(dirname "$file")"
            if [ -n "$revision" ]; then
                git show "$revision:$file" >"$out/design/$file" || { echo "reset: no $file at $revision"; exit 1; }
            else
                [ -s "$file" ] || { echo "reset: missing input $file"; exit 1; }
                cp "$file" "$out/design/$file"
            fi
            files+=("$out/design/$file")
        done
        if [ -n "$revision" ]; then
            echo "reset: RTL of commit $(git rev-parse --short "$revision")"
        elif git diff --quiet HEAD -- "${listed[@]}"; then
            echo "reset: RTL of the tree, as at commit $(git rev-parse --short HEAD)"
        else
            echo "reset: RTL of the tree, with edits beside commit $(git rev-parse --short HEAD)"
        fi
        ;;
    netlist)
        top_netlist=${3:?$usage}
        slice_netlist=${4:?$usage}
        for file in "$top_netlist" "$slice_netlist"; do
            [ -s "$file" ] || { echo "reset: missing input $file"; exit 1; }
            echo "reset: input $file, $(stat -c '%y' "$file" | cut -c1-19)"
        done
        cp "$top_netlist" "$out/design/top.v"
        cp "$slice_netlist" "$out/design/slice.v"
        files=("$out/design/top.v" "$out/design/slice.v" rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_32x46.v)
        ;;
    case)
        file=${3:?$usage}
        [ -s "$file" ] || { echo "reset: missing input $file"; exit 1; }
        files=("$file")
        echo "reset: design $file"
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac

# Write models of the kit cells that the design uses
lib_args=()
for lib in $LIBERTY; do
    [ -s "$lib" ] || { echo "reset: missing Liberty $lib"; exit 1; }
    lib_args+=(--lib "$lib")
done
design_args=()
for file in "${files[@]}"; do
    design_args+=(--netlist "$file")
done
python3 tests/scan/cell_models.py "${lib_args[@]}" "${design_args[@]}" --out "$out/cells.v" | tail -n 1

# Simulate from an unknown state
echo "reset: simulating the $mode design"
status=0
$SIM_COMMAND "$SIM_TOP" tb_reset_x tests/reset/tb_reset_x.sv "${files[@]}" "$out/cells.v" >"$out/sim.log" 2>&1 || status=$?
grep "^reset: " "$out/sim.log" || true

# Judge the run
judged=0
python3 tests/reset/reset_result.py --log "$out/sim.log" | tee "$out/judge.log" || judged=$?
if [ "$status" -ne 0 ]; then
    echo "reset: the simulator exited with $status"
    exit 1
fi
[ "$judged" -eq 0 ] || exit 1
echo "reset: the $mode design passed in $((SECONDS - start)) s"
