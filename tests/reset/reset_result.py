#!/usr/bin/env python3
"""Four-state reset check result"""

import argparse
import re
import sys

KNOWN = [
    r"reset: both resets asserted, every flop and memory unknown",
    r"reset: (core|reg)_rst_n released at [0-9.]+ ns after \d+ (core|reg)_clk cycles",
    r"reset: wr_ready and lkp_ready high \d+ cycles after the core reset",
    r"reset: idle cycles done",
    r"reset: write to [0-9a-f]+ taken",
    r"reset: lookup hit, -?\d+ cycles to the answer, data \d+ cycles after the lookup",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    with open(args.log) as handle:
        lines = handle.read().splitlines()

    # Read every line of the run
    problems = []
    unknown = []
    samples = None
    verdict = None
    steps = 0
    for line in lines:
        if any(re.fullmatch(pattern, line) for pattern in KNOWN):
            steps += 1
            continue
        match = re.fullmatch(r"reset: unknown (\w+) at [0-9.]+ ns \(core edge \d+\)", line)
        if match:
            unknown.append(match.group(1))
            continue
        match = re.fullmatch(r"reset: (\d+) output samples judged, (\d+) unknown", line)
        if match:
            samples = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.fullmatch(r"reset: FAIL at [0-9.]+ ns: (.*)", line)
        if match:
            problems.append(match.group(1))
            continue
        match = re.fullmatch(r"RESET (PASS|FAIL)(: .*)?", line)
        if match:
            verdict = match.group(1)
            continue
        if line.strip():
            problems.append(f"unparsed line: {line.strip()}")

    # Judge the run
    if samples is None:
        problems.append("no count of judged samples")
    else:
        print(f"reset result: {samples[0]} output samples, {samples[1]} unknown")
        if samples[1]:
            problems.append(f"{samples[1]} unknown output samples on {', '.join(sorted(set(unknown)))}")
    if steps < len(KNOWN) + 1:
        problems.append(f"{steps} of {len(KNOWN) + 1} steps reported")
    if verdict is None:
        problems.append("no final RESET line")
    elif verdict == "FAIL" and not problems:
        problems.append("the testbench reports RESET FAIL")

    if problems:
        for problem in problems:
            print(f"reset result: {problem}")
        print(f"reset result: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("reset result: PASS, no control output unknown after reset")


if __name__ == "__main__":
    main()
