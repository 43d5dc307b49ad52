#!/usr/bin/env bash
# Hand-off read-back on broken views, each of which it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-build/handoff}
out=build/handoff_bad
pnr=${PNR:?PNR names the place-and-route tool}
python=${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
if [ ! -f "$views/manifest.csv" ]; then
    echo "handoff_bad: FAIL, no views in $views; run make handoff first"
    exit 1
fi
passed=0
failed=0

# Copy the manifest and link every view, then replace one file by a broken copy whose
# digest the manifest takes, so that the read-back meets the fault in the file itself
make_case() {
    local name=$1 file=$2
    rm -rf "$out/$name"
    mkdir -p "$out/$name"
    (cd "$views" && find wdb_slice wdb_top -maxdepth 1 -type f) | while read -r path; do
        mkdir -p "$out/$name/$(dirname "$path")"
        ln -s "$(realpath "$views/$path")" "$out/$name/$path"
    done
    cp "$views/manifest.csv" "$out/$name/manifest.csv"
    rm "$out/$name/$file"
}

take_digest() {
    local name=$1 file=$2
    local sum
    sum=$(sha256sum "$out/$name/$file" | cut -d' ' -f1)
    awk -F, -v OFS=, -v file="$file" -v sum="$sum" '$1 == file { $6 = sum } { print }' \
        "$views/manifest.csv" > "$out/$name/manifest.csv"
}

# Run the read-back, which must exit 1 with the expected message
expect_fail() {
    local name=$1 message=$2
    echo "handoff_bad: $name: running the read-back"
    "$python" scripts/handoff_readback.py --manifest "$out/$name/manifest.csv" --pnr "$pnr" \
        --platform "$platform" --out "$out/$name/readback" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q -- "$message" "$out/$name.log"; then
        echo "handoff_bad: $name: PASS, failed as it must ($message)"
        passed=$((passed + 1))
    else
        echo "handoff_bad: $name: FAIL, exit $status, expected '$message'; last lines:"
        tail -n 5 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# The slice's fast timing view cut off after its first 200 lines
make_case truncated_liberty wdb_slice/wdb_slice_fast.lib
head -n 200 "$views/wdb_slice/wdb_slice_fast.lib" > "$out/truncated_liberty/wdb_slice/wdb_slice_fast.lib"
take_digest truncated_liberty wdb_slice/wdb_slice_fast.lib
expect_fail truncated_liberty "wdb_top_fast_func: exit 1, no result; .*wdb_slice_fast.lib"

# The top's netlist placing a slice under a module that neither netlist nor library defines
make_case missing_module wdb_top/wdb_top.v
sed '0,/^ *wdb_slice u_slice2 /s//  wdb_slice_spare u_slice2 /' "$views/wdb_top/wdb_top.v" \
    > "$out/missing_module/wdb_top/wdb_top.v"
take_digest missing_module wdb_top/wdb_top.v
expect_fail missing_module "wdb_top_slow_func: exit 1, no result; .*wdb_slice_spare"

# The slice's functional constraints with the wr_ inputs' minimum delay stated and set at -50 ps,
# which no input hold can take
make_case input_hold wdb_slice/wdb_slice_func.sdc
sed -e 's/^set_input_delay [^ ]* \(-clock .* -min .*\[get_ports {wr_\)/set_input_delay -50.0000 \1/' \
    -e 's/^\(# hold group wr_: minimum input delay \)[^ ]* ps/\1-50.0 ps/' \
    "$views/wdb_slice/wdb_slice_func.sdc" > "$out/input_hold/wdb_slice/wdb_slice_func.sdc"
take_digest input_hold wdb_slice/wdb_slice_func.sdc
expect_fail input_hold "wdb_slice [a-z]* func: input hold missed with no driver: wr_ by"

# The top's functional constraints with one csr_ input's minimum delay off its group's statement
make_case input_delay_off wdb_top/wdb_top_func.sdc
sed '0,/^set_input_delay [^ ]* \(-clock .* -min .*\[get_ports {csr_wdata\)/s//set_input_delay 99.0000 \1/' \
    "$views/wdb_top/wdb_top_func.sdc" > "$out/input_delay_off/wdb_top/wdb_top_func.sdc"
take_digest input_delay_off wdb_top/wdb_top_func.sdc
expect_fail input_delay_off "has a minimum delay of 99.0000 ps, its group csr_ states"

# The slice's inputs given a layout that its sign-off run never judged
slice_run=${HANDOFF_SIGNOFF_wdb_slice:-build/so_wdb_slice_full}
mkdir -p "$out/unjudged_gds"
echo "a layout that no sign-off run read" > "$out/unjudged_gds/wdb_slice.gds"
echo "handoff_bad: unjudged_gds: running the input check"
python3 scripts/handoff_inputs.py --level wdb_slice --results build/pd/results/asap7/wdb_slice/base \
    --gds "$out/unjudged_gds/wdb_slice.gds" --signoff "$slice_run" --out "$out/unjudged_gds/inputs.txt" \
    > "$out/unjudged_gds.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "did not judge $out/unjudged_gds/wdb_slice.gds" "$out/unjudged_gds.log"; then
    echo "handoff_bad: unjudged_gds: PASS, failed as it must"
    passed=$((passed + 1))
else
    echo "handoff_bad: unjudged_gds: FAIL, exit $status; last lines:"
    tail -n 5 "$out/unjudged_gds.log" | sed 's/^/    /'
    failed=$((failed + 1))
fi

echo "handoff_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
