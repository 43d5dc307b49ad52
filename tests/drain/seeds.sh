#!/bin/sh
# Run the traced workload of a built bench over several seeds
build=${1:-build/drain/trace}
shift
for seed in "$@"; do
  "$build/Vwdb_tb" +test=workload +seed=$seed +period_ns=0.833 > "$build/seed$seed.log" 2>&1 || true
  figure=$(sed -n 's/^FIGURE drain_cycles_per_line \(.*\)/\1/p' "$build/seed$seed.log")
  whole=$(sed -n 's/^FIGURE drain_cycles_per_line_all \(.*\)/\1/p' "$build/seed$seed.log")
  lost=$(sed -n 's/^DRAIN SUMMARY \([0-9]*\) cycles lost in all/\1/p' "$build/seed$seed.log")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/seed$seed.log")
  echo "drain seeds: seed $seed figure $figure all WRs $whole lost $lost $verdict"
done
