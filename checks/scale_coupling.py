#!/usr/bin/env python3
"""Copy of an extraction with its coupling capacitance scaled"""
import argparse
import sys


def fail(message):
    print(f"scale coupling: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("factor", type=float)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    args = parser.parse_args()
    if args.factor < 0:
        fail(f"the factor {args.factor} is negative")

    # Scale the third field of each two-node line in a *CAP section, and keep the rest
    scaled = 0
    grounded = 0
    section = None
    with open(args.spef_in) as source, open(args.spef_out, "w") as target:
        first = source.readline()
        if not first.startswith("*SPEF"):
            fail(f"{args.spef_in} does not begin with *SPEF")
        target.write(first)
        target.write(f"// coupling capacitance scaled by {args.factor:g} from {args.spef_in}\n")
        for line in source:
            if line.startswith("*"):
                section = line.split()[0]
                target.write(line)
                continue
            if section == "*CAP":
                fields = line.split()
                if len(fields) == 4:
                    try:
                        value = float(fields[3])
                    except ValueError:
                        fail(f"unparsed coupling line: {line.strip()}")
                    target.write(f"{fields[0]} {fields[1]} {fields[2]} {value * args.factor:.6g}\n")
                    scaled += 1
                    continue
                if len(fields) == 3:
                    grounded += 1
                elif fields:
                    fail(f"unparsed capacitance line: {line.strip()}")
            target.write(line)
    if not scaled:
        fail(f"{args.spef_in} holds no coupling capacitance")
    print(f"scale coupling: {scaled} coupling and {grounded} ground capacitances read, coupling scaled by "
          f"{args.factor:g} into {args.spef_out}", flush=True)


if __name__ == "__main__":
    main()
