#!/usr/bin/env python3
"""Flow result check"""
import argparse
import fnmatch
import json
import os
import sys

# Metric of each item, by stage, with the bound it must meet; timing and limits are those of
# both corners after the ECO
ITEMS = [
    ("placement", "3_5_place_dp", "detailedplace__design__violations", "max", 0),
    ("global_route", "5_1_grt", "globalroute__design__violations", "max", 0),
    ("drc", "5_2_route", "detailedroute__route__drc_errors", "max", 0),
    ("setup", "7_eco", "eco__after__timing__setup__ws", "min", 0.0),
    ("hold", "7_eco", "eco__after__timing__hold__ws", "min", 0.0),
    ("slew", "7_eco", "eco__after__drv__max_slew", "max", 0),
    ("capacitance", "7_eco", "eco__after__drv__max_cap", "max", 0),
    ("eco_drc", "7_eco", "eco__route__drc_errors", "max", 0),
]


def pending_keys(path):
    keys = []
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--last-stage", required=True, choices=["place", "route"])
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    failures = 0
    for name, stage, metric, kind, bound in ITEMS:
        if args.last_stage == "place" and not stage.startswith(("2", "3")):
            continue
        key = f"{args.design}.flow.{name}"
        path = os.path.join(args.logs, stage + ".json")
        if not os.path.exists(path):
            print(f"FAIL {key}: {path} is missing")
            failures += 1
            continue
        metrics = json.load(open(path))
        if metric not in metrics:
            print(f"FAIL {key}: {metric} is missing from {path}")
            failures += 1
            continue
        value = metrics[metric]
        good = value <= bound if kind == "max" else value >= bound
        listed = any(fnmatch.fnmatchcase(key, row) for row in pending)
        if good:
            print(f"PASS {key}: {metric} = {value}")
        elif listed:
            print(f"OPEN {key}: {metric} = {value}, listed in {args.pending}")
        else:
            print(f"FAIL {key}: {metric} = {value}, bound {kind} {bound}")
            failures += 1
    print(f"flow results {args.design}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
