#!/bin/sh
# Trace the WR gaps of the bench's workload run
set -e
cd "$(dirname "$0")/../.."
build=${1:-build/drain/trace}
shift 2>/dev/null || true
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=$(python3 -c 'import json; d = json.load(open("designs/wdb_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
mkdir -p "$build"

# Build the bench with the trace bound into the scheduler
echo "drain trace: building in $build"
verilator --binary --timing -j ${THREADS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module wdb_tb -Mdir "$build" \
  $files tests/drain/drain_trace.sv -v "$cells" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run the workload as sign-off runs it
echo "drain trace: running test=workload $*"
"$build/Vwdb_tb" +test=workload "$@" +period_ns=0.833 > "$build/workload.log" 2>&1 || true
grep -E "^DRAIN (GAP|EVENT|SWITCH)" "$build/workload.log" > "$build/gaps.log" || true
grep -E "FIGURE drain_cycles_per_line |same-rank WR spacing|^DRAIN SUMMARY|BENCH (PASS|FAIL)" "$build/workload.log"
grep -q "^BENCH PASS" "$build/workload.log"
