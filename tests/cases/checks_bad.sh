#!/usr/bin/env bash
# Routed-level checks on bad inputs, each of which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases
out=build/checks/bad
lefs=/opt/orfs/flow/platforms/asap7/lef
mkdir -p "$out"
passed=0
failed=0

# Run one check, which must exit 1 and print the expected message
expect_fail() {
    local name=$1 message=$2
    shift 2
    echo "checks_bad: $name: running"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q -- "$message" "$out/$name.log"; then
        echo "checks_bad: $name: PASS, failed as it must ($message)"
        passed=$((passed + 1))
    else
        echo "checks_bad: $name: FAIL, exit $status, expected '$message'; last lines:"
        tail -n 5 "$out/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# A sign-off run of the top without its fast-corner parasitics
results=$out/collect/results
run=$out/collect/so_top
rm -rf "$out/collect"
mkdir -p "$results" "$run/layout" "$run/parasitics"
touch -d '1 minute ago' "$results/6_final.odb"
echo "DESIGN wdb_top ;" > "$results/7_eco.def"
def_digest=$(sha256sum "$results/7_eco.def" | cut -d' ' -f1)
echo "{\"verdict\": \"PASS\", \"not_run\": [], \"inputs\": {\"$results/7_eco.def\": \"$def_digest\"}}" > "$run/report.json"
cp $cases/checks_slvt_top.v "$run/layout/final.v"
cp $cases/checks_wrong_design.spef "$run/parasitics/SS.spef"
expect_fail collect_no_spef "so_top lacks $run/parasitics/FF.spef" \
    python3 checks/collect_inputs.py --out "$out/collect/inputs" --results wdb_top "$results" --signoff wdb_top "$run"

# No sign-off run of the top, where the flow's results alone are at hand
expect_fail collect_no_run "wdb_top: no finished sign-off run in $out/collect/so_none" \
    python3 checks/collect_inputs.py --out "$out/collect/inputs" --results wdb_top "$results" \
    --signoff wdb_top "$out/collect/so_none"

# Flat timing given the top's parasitics as the slice's
cat > "$out/manifest.txt" <<EOF
netlist wdb_slice $cases/checks_slvt_slice.v
netlist wdb_top $cases/checks_slvt_top.v
spef wdb_slice slow $cases/checks_wrong_design.spef sign-off $out/collect/so_slice
spef wdb_top slow $cases/checks_wrong_design.spef sign-off $run
run wdb_slice $out/collect/so_slice verdict PASS not_run 0 commit unknown
run wdb_top $run verdict PASS not_run 0 commit unknown
EOF
expect_fail flat_timing "is the parasitics of wdb_top, not of wdb_slice" \
    env CHECK_CORNER=slow CHECK_MODE=func CHECK_MANIFEST="$out/manifest.txt" CHECK_LIBS="$out/no_libs.txt" \
    CHECK_SDC=constraints/wdb_top_func.sdc CHECK_OUT="$out/flat" \
    sta -threads 1 -no_init -no_splash -exit checks/flat_timing.tcl

# Flat timing given the flow's parasitics of the slice
grep -v "^spef wdb_slice" "$out/manifest.txt" > "$out/manifest_flow.txt"
echo "spef wdb_slice slow $cases/checks_wrong_design.spef flow build/pd" >> "$out/manifest_flow.txt"
expect_fail flat_timing_flow_spef "the parasitics of wdb_slice are not sign-off's own extraction" \
    env CHECK_CORNER=slow CHECK_MODE=func CHECK_MANIFEST="$out/manifest_flow.txt" CHECK_LIBS="$out/no_libs.txt" \
    CHECK_SDC=constraints/wdb_top_func.sdc CHECK_OUT="$out/flat" \
    sta -threads 1 -no_init -no_splash -exit checks/flat_timing.tcl

# Flat timing summary without its hold section
expect_fail flat_summary "no line matches '^hold_worst" \
    python3 checks/flat_summary.py --flat $cases --sessions checks_flat_no_hold --manifest "$out/manifest.txt" \
    --out "$out/flat_timing.txt"

# A hold miss of 3 ps from a top register into u_slice2
expect_fail flat_summary_class "miss: hold -3.0 ps, top to slice, in checks_flat_slice_hold" \
    python3 checks/flat_summary.py --flat $cases --sessions checks_flat_slice_hold --manifest "$out/manifest.txt" \
    --out "$out/flat_timing.txt"

# An input path that spends 300 ps inside u_slice1
expect_fail slice_budgets "miss: checks_boundary_over: u_slice1/wr_valid 300.0 ps" \
    python3 checks/slice_budgets.py --session $cases/checks_boundary_over --out "$out/slice_budgets.txt"

# Registers of u_slice2 clocked 50 ps after the top's
expect_fail slice_skew "miss: checks_skew_late: u_slice2 skew 50.0 ps" \
    python3 checks/slice_skew.py --session $cases/checks_skew_late --manifest $cases/checks_skew_late/manifest.txt \
    --out "$out/slice_skew.txt"

# A slice with three SLVT cells in five
expect_fail slvt_share "miss: wdb_slice 60.0% SLVT" \
    python3 checks/slvt_share.py --slice $cases/checks_slvt_slice.v --top $cases/checks_slvt_top.v --out "$out/slvt_share.txt"

# Slice rows 14 um apart
expect_fail layout_channels "miss: channel between u_slice0 and u_slice1 14.000 um" \
    python3 checks/layout_channels.py --top-def $cases/checks_channel_top.def --slice-def $cases/checks_channel_slice.def \
    --slice-lef $cases/checks_channel_slice.lef --lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef --out "$out/layout_channels.txt"

# An extraction without coupling capacitance, which the crosstalk bound cannot scale
expect_fail scale_coupling "holds no coupling capacitance" \
    python3 checks/scale_coupling.py 2 $cases/bus_coupling_ground.spef "$out/ground_scaled.spef"

# Clock nets whose extraction holds no coupling
expect_fail clock_coupling "holds no coupling capacitance on any clock net" \
    python3 checks/clock_coupling.py wdb_top $cases/clock_coupling_ground.def $cases/clock_coupling_ground.spef

# A flat session that loses 30 ps of setup under the crosstalk bound, and one that was read
# without the bound's factor
bound=$out/crosstalk
rm -rf "$bound"
mkdir -p "$bound/plain" "$bound/crosstalk/flat"
cp -r $cases/checks_flat_slice_hold "$bound/plain/slow_func"
cp -r $cases/checks_flat_slice_hold "$bound/crosstalk/flat/slow_func"
echo "coupling_factor 2" >> "$bound/crosstalk/flat/slow_func/summary.txt"
sed -i '2s/^max\t31.200/max\t-30.000/' "$bound/crosstalk/flat/slow_func/paths.txt"
expect_fail crosstalk_bound "miss: setup -30.0 ps under the bound, flat slow_func, top to slice" \
    python3 checks/crosstalk_summary.py --flat "$bound/plain" --crosstalk "$bound/crosstalk" --sessions slow_func \
    --manifest "$out/manifest.txt" --out "$out/crosstalk.txt"
sed -i 's/^coupling_factor 2$/coupling_factor 1/' "$bound/crosstalk/flat/slow_func/summary.txt"
expect_fail crosstalk_factor "names the coupling factor 1.0, not 2.0" \
    python3 checks/crosstalk_summary.py --flat "$bound/plain" --crosstalk "$bound/crosstalk" --sessions slow_func \
    --manifest "$out/manifest.txt" --out "$out/crosstalk.txt"

echo "checks_bad: $passed of $((passed + failed)) checks failed on their bad input as they must"
[ $failed -eq 0 ]
