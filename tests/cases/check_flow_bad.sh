#!/usr/bin/env bash
# Flow result check on a bad input
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write metrics with router violations, negative setup slack and two capacitance violations after the ECO
echo '{"detailedplace__design__violations": 0}' >"$work/3_5_place_dp.json"
echo '{"globalroute__design__violations": 0}' >"$work/5_1_grt.json"
echo '{"detailedroute__route__drc_errors": 3}' >"$work/5_2_route.json"
echo '{"eco__after__timing__setup__ws": -12.0, "eco__after__timing__hold__ws": 1.0, "eco__after__drv__max_slew": 0,
  "eco__after__drv__max_cap": 2, "eco__route__drc_errors": 0}' >"$work/7_eco.json"
: >"$work/pending"

# Expect the check to fail on them
if python3 tests/check_flow.py --design bad --logs "$work" --pending "$work/pending" --last-stage route; then
    echo "check_flow bad case: FAIL (the check passed a bad input)"
    exit 1
fi
echo "check_flow bad case: PASS (the check failed as it must)"
