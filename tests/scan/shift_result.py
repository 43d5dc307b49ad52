#!/usr/bin/env python3
"""Scan shift simulation result"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the netlist")
    args = parser.parse_args()

    with open(args.chains) as handle:
        table = {int(bit): chain for bit, chain in json.load(handle).items()}
    with open(args.log) as handle:
        lines = handle.read().splitlines()

    # Read every line of the run
    results = {}
    verdict = None
    problems = []
    for line in lines:
        chain = re.fullmatch(r"scan shift: chain (\d+): (\d+) flops, (inverting|not inverting), "
                             r"(\d+) bits checked, (\d+) wrong", line)
        if chain:
            results[int(chain.group(1))] = (int(chain.group(2)), chain.group(3) == "inverting",
                                            int(chain.group(4)), int(chain.group(5)))
            continue
        final = re.fullmatch(r"SCAN (PASS|FAIL): .*", line)
        if final:
            verdict = final.group(1)
            continue
        if re.fullmatch(r"scan shift: (\d+ chains, the longest of \d+ flops, \d+ shift cycles at \d+ ns"
                        r"|\d+ of \d+ cycles|chain \d+, cycle \d+: scan_out is [01xz], [01] expected)", line):
            continue
        if line.strip():
            problems.append(f"unparsed line: {line}")

    # Judge each chain of the table
    for bit, chain in sorted(table.items()):
        if bit not in results:
            problems.append(f"chain {bit}: no result")
            continue
        length, inverts, checked, wrong = results[bit]
        if length != chain["length"] or inverts != bool(chain["inverts"]):
            problems.append(f"chain {bit}: the run used {length} flops, the netlist has {chain['length']}")
        if checked <= length:
            problems.append(f"chain {bit}: {checked} bits checked, not more than its {length} flops")
        if wrong:
            problems.append(f"chain {bit}: {wrong} of {checked} bits wrong")
        print(f"scan result: chain {bit}: {length} flops, {checked} bits checked, {wrong} wrong")
    extra = sorted(set(results) - set(table))
    if extra:
        problems.append(f"results for chains that the netlist does not have: {extra}")
    if verdict is None:
        problems.append("no final SCAN line")
    elif verdict == "FAIL" and not problems:
        problems.append("the testbench reports SCAN FAIL")

    if problems:
        for problem in problems:
            print(f"scan result: {problem}")
        print(f"scan result: FAIL, {len(problems)} problems")
        sys.exit(1)
    print(f"scan result: PASS, {len(table)} chains shifted through")


if __name__ == "__main__":
    main()
