#!/usr/bin/env python3
"""Idle ratio by cell group"""

import argparse
import csv
import re
import sys

from idle_ratio import INSTANCES, MACROS, run_names

# The first rule that matches names the group, by instance name or by cell
GROUPS = [
    ("clock tree buffers", "instance", r"^clkbuf_|clock_buffer$"),
    ("clock trunk and taps", "instance", r"^clock_(trunk|tap)"),
    ("slice clock pads", "instance", r"^u_slice\d+_clock_pad"),
    ("clock gates", "cell", r"^ICG"),
    ("hold buffers", "instance", r"^hold\d"),
    ("repair buffers", "instance", r"^(rebuffer|load_slew|max_length|wire|split)\d"),
    ("port buffers", "instance", r"^(input|output|scan_out_buffer|port_buffer)\d"),
    ("fill and tap cells", "cell", r"^(FILLER|DECAP|TAPCELL)"),
    ("logic and registers", "instance", r""),
]
LEVELS = ["top", "slices"]


def fail(message):
    print(f"power groups: FAIL, {message}")
    sys.exit(1)


def group_of(instance, cell):
    for name, field, pattern in GROUPS:
        if re.search(pattern, instance if field == "instance" else cell):
            return name
    return GROUPS[-1][0]


def read_folder(folder):
    """Standard-cell mW and cell count of each level, window and group."""
    power = {}
    count = {}
    for name, (level, window, instance) in run_names().items():
        path = f"{folder}/{name}/power/instances.tsv"
        print(f"power groups: reading {path}")
        part = "top" if level == "wdb_top" else "slices"
        try:
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    if MACROS.match(row["cell"]):
                        continue
                    group = group_of(row["instance"], row["cell"])
                    key = (part, window, group)
                    power[key] = power.get(key, 0.0) + float(row["total_w"]) * 1000.0

                    # Count the cells of one slice instance, in one window
                    if window == "idle" and instance in (None, INSTANCES[0]):
                        count[(part, group)] = count.get((part, group), 0) + 1
        except (OSError, KeyError, ValueError, TypeError) as error:
            fail(f"unreadable instance table {path} ({error})")
    return power, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the earlier power runs")
    parser.add_argument("--after", required=True, help="folder of the later power runs")
    args = parser.parse_args()

    before, before_count = read_folder(args.before)
    after, after_count = read_folder(args.after)

    # Sum both windows of each build
    def total(power, window):
        return sum(value for (part, seen, group), value in power.items() if seen == window)

    idle_before, work_before = total(before, "idle"), total(before, "workload")
    idle_after, work_after = total(after, "idle"), total(after, "workload")
    if work_before <= 0.0 or work_after <= 0.0:
        fail("a workload total is not above 0 mW")
    ratio_before = 100.0 * idle_before / work_before
    ratio_after = 100.0 * idle_after / work_after

    # Share the ratio's change out so that the groups add up to it exactly
    print(f"power groups: {'':<29} {'cells':>13}  {'idle mW':>23}  {'workload mW':>26}")
    print(f"power groups: {'level':<7} {'group':<21} {'before':>6} {'after':>6}  {'before':>7} {'after':>7} {'change':>7}  "
          f"{'before':>8} {'after':>8} {'change':>8} {'points':>7}")
    for part in LEVELS:
        for group, _, _ in GROUPS:
            idle = [power.get((part, "idle", group), 0.0) for power in (before, after)]
            work = [power.get((part, "workload", group), 0.0) for power in (before, after)]
            cells = [counts.get((part, group), 0) for counts in (before_count, after_count)]
            if not any(cells):
                continue
            points = 100.0 * ((idle[1] - idle[0]) / work_after
                              - idle_before * (work[1] - work[0]) / (work_before * work_after))
            print(f"power groups: {part:<7} {group:<21} {cells[0]:6d} {cells[1]:6d}  "
                  f"{idle[0]:7.4f} {idle[1]:7.4f} {idle[1] - idle[0]:+7.4f}  "
                  f"{work[0]:8.4f} {work[1]:8.4f} {work[1] - work[0]:+8.4f} {points:+7.3f}")
    print(f"power groups: idle {idle_before:.4f} to {idle_after:.4f} mW, workload {work_before:.4f} to "
          f"{work_after:.4f} mW of standard cells")
    print(f"power groups: ratio {ratio_before:.2f}% to {ratio_after:.2f}%, {ratio_after - ratio_before:+.2f} points")


if __name__ == "__main__":
    main()
