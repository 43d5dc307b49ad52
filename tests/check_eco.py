#!/usr/bin/env python3
"""ECO result check"""
import argparse
import json
import sys

# Figure after the ECO, with the bound it must meet
AFTER = [
    ("eco__after__timing__setup__ws", "min", 0.0),
    ("eco__after__timing__hold__ws", "min", 0.0),
    ("eco__after__drv__max_slew", "max", 0),
    ("eco__after__drv__max_cap", "max", 0),
    ("eco__route__drc_errors", "max", 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--planted", action="store_true",
                        help="the level holds planted violations, which the ECO must have seen and repaired")
    args = parser.parse_args()

    try:
        metrics = json.load(open(args.metrics))
    except (OSError, ValueError) as error:
        print(f"FAIL eco: {args.metrics} can't be read: {error}")
        return 1

    # Read every figure; a missing one fails
    failures = 0
    checks = list(AFTER)
    if args.planted:
        checks += [("eco__before__timing__setup__ws", "max", -0.001),
                   ("eco__before__timing__hold__ws", "max", -0.001),
                   ("eco__changed", "min", 1)]
    for metric, kind, bound in checks:
        if metric not in metrics:
            print(f"FAIL eco: {metric} is missing from {args.metrics}")
            failures += 1
            continue
        value = metrics[metric]
        good = value <= bound if kind == "max" else value >= bound
        print(f"{'PASS' if good else 'FAIL'} eco: {metric} = {value}, bound {kind} {bound}")
        failures += 0 if good else 1
    print(f"eco result {args.metrics}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
