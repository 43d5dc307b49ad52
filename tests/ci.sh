#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
CI_DIR=build/ci
mkdir -p "$CI_DIR"
THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one named step, log it, and count the result
step() {
    local name=$1
    shift
    local log=$CI_DIR/$name.log
    local start=$SECONDS
    echo "ci: $name: started"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Check that sign-off ended with a verdict that lands
signoff_step() {
    local level=$1 checks=$2 out=$3
    shift 3
    signoff run "signoff/$level.toml" --only "$checks" --out "$out" "$@"
}

# Require the installed tools
tools_present() {
    local missing=0
    for tool in signoff verilator openroad yosys python3 make; do
        if ! command -v "$tool" >/dev/null; then
            echo "missing: $tool"
            missing=1
        fi
    done
    make -s tools-present || missing=1
    [ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing: FLOW_HOME with asap7"; missing=1; }
    return $missing
}

echo "ci: checks at $(git rev-parse --short HEAD)"
step tools tools_present

# Function checks of both levels, in the background beside the layout flow
function_checks() {
    local level
    for level in wdb_slice wdb_top; do
        local start=$SECONDS
        signoff_step "$level" "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" "$CI_DIR/so_${level}_function" \
            >"$CI_DIR/signoff_function_$level.log" 2>&1
        echo $? >"$CI_DIR/signoff_function_$level.rc"
        echo $((SECONDS - start)) >"$CI_DIR/signoff_function_$level.seconds"
    done
}
rm -f "$CI_DIR"/signoff_function_*.rc
echo "ci: function checks of both levels: started in the background"
function_checks &
function_pid=$!

# Layout flow at full size, as far as it goes
# The top's synthesis reads the routed slice's timing view
step synth_slice make -s synth-slice SYNTH_THREADS=$THREADS
step flow_slice make -s ci-flow-slice NUM_CORES=$THREADS
step synth_top make -s synth-top SYNTH_THREADS=$THREADS
step equivalence_synth make -s eq
step flow_top make -s ci-flow-top NUM_CORES=$THREADS
step flow_results make -s flow-results
step floorplan_targets make -s layout-check
step signoff_early make -s layout-early
step equivalence_flow make -s eq-flow

# Collect the function checks
wait "$function_pid"
for level in wdb_slice wdb_top; do
    name=signoff_function_$level
    rc=$(cat "$CI_DIR/$name.rc" 2>/dev/null || echo missing)
    if [ "$rc" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name: PASS ($(cat "$CI_DIR/$name.seconds") s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL (exit $rc), last lines of $CI_DIR/$name.log:"
        tail -n 25 "$CI_DIR/$name.log" | sed 's/^/    /'
    fi
done

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
