#!/usr/bin/env python3
"""Slice port budgets in the four placed instances."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_paths import (INSTANCES, ParseError, inside_share, read_arrivals, read_boundary, read_summary,  # noqa: E402
                        read_uncertainty, sink_means)


def progress(message):
    print(f"slice_budgets: {message}", flush=True)


def period(folder):
    periods = read_summary(folder)["periods"]
    if "core_clk" not in periods:
        raise ParseError(f"{folder / 'summary.txt'} gives no period of core_clk")
    return periods["core_clk"]


def port_group(pin):
    """Port group of a slice pin: its name up to the first underscore, or the whole name."""
    port = pin.split("/", 1)[1].split("[", 1)[0]
    return port.split("_", 1)[0] + "_" if "_" in port and port != "rst_n" else port


def judge(folder, share, constant):
    """Every pin's inside share in one session, against the budget."""
    clock_period = period(folder)
    budget = share * clock_period
    uncertainty = read_uncertainty(folder / "constraints.sdc")
    registers, _ = read_arrivals(folder / "clock_arrivals.txt")
    means, _ = sink_means(registers)
    pins = read_boundary(folder / "boundary.txt")
    progress(f"{folder.name}: {len(pins)} slice pins, budget {budget:.1f} ps")
    rows, misses, untimed = [], [], []
    groups = {}
    for instance in INSTANCES:
        for direction in ("input", "output"):
            names = [name for name, entry in pins.items() if entry["direction"] == direction and name.startswith(instance + "/")]
            if not names:
                raise ParseError(f"{folder.name}: no {direction} pins of {instance}")
            worst, worst_pin, judged = None, None, 0
            hold = min(pins[name]["hold"] for name in names)
            for name in names:
                found = inside_share(pins[name], instance, clock_period, uncertainty, means)
                group = groups.setdefault((port_group(name), direction), {}).setdefault(
                    instance, {"share": None, "setup": math.inf, "hold": math.inf})
                slacks = [slack for _, _, pair in pins[name]["leaves"] for slack in pair if not math.isinf(slack)]
                group["setup"] = min([group["setup"]] + slacks)
                group["hold"] = min(group["hold"], pins[name]["hold"])
                if found is not None and (group["share"] is None or found[0] > group["share"]):
                    group["share"] = found[0]
                if found is None:
                    if not constant.match(name.split("/", 1)[1]):
                        untimed.append(name)
                    continue
                value, leaf = found
                judged += 1
                if value > budget:
                    misses.append(f"{name} {value:.1f} ps at {leaf}")
                if worst is None or value > worst:
                    worst, worst_pin = value, name
            rows.append((instance, direction, len(names), judged, worst, worst_pin, hold))
    untimed += [name for name, entry in pins.items() if entry["direction"] is None]
    return budget, rows, groups, misses, untimed


def group_lines(name, budget, top_share, groups):
    """Worst slice share and setup slack of each port group in each instance."""
    lines = [f"{name}: each port group's worst slice share and worst setup slack in ps, in each instance; "
             f"slice share at most {budget:.1f}, top share {top_share:.1f} with its flops' clock-to-output and setup"]
    lines.append(f"{'group':<8} {'side':<7} " + " ".join(f"{instance:>15}" for instance in INSTANCES))
    for (group, direction), entries in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        cells = []
        for instance in INSTANCES:
            entry = entries.get(instance)
            if entry is None or entry["share"] is None:
                cells.append(f"{'-':>15}")
            else:
                cells.append(f"{entry['share']:7.1f} {entry['setup']:7.1f}")
        lines.append(f"{group:<8} {direction:<7} " + " ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", required=True, help="folder of a func session")
    parser.add_argument("--share", type=float, default=0.30, help="slice share of the period on each side")
    parser.add_argument("--constant", default=r"^scan_en$", help="pins that are constant in the mode")
    parser.add_argument("--skew-ps", type=float, default=30.0, help="boundary skew budget, taken from the top's share")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Slice share of each boundary path, in ps", ""]
    failed = False
    worst_line = []
    for session in args.session:
        folder = Path(session)
        try:
            budget, rows, groups, misses, untimed = judge(folder, args.share, re.compile(args.constant))
        except ParseError as error:
            progress(f"FAIL, {error}")
            lines.append(f"error: {error}")
            failed = True
            continue
        lines.append(f"{folder.name}: budget {budget:.1f} ps ({100 * args.share:.0f}% of the period)")
        lines.append(f"{'instance':<10} {'side':<7} {'pins':>5} {'timed':>6} {'worst':>7} {'hold':>7}  pin")
        for instance, direction, count, judged, worst, pin, hold in rows:
            shown = f"{worst:7.1f}" if worst is not None else "      -"
            lines.append(f"{instance:<10} {direction:<7} {count:>5} {judged:>6} {shown} {hold:7.1f}  {pin or ''}")
        lines.append(f"{folder.name}: worst is the slice's share of the worst setup path, hold the least hold slack "
                     "at the pin's first or last cell inside, for reference")
        lines.append("")
        top_share = period(folder) - budget - read_uncertainty(folder / "constraints.sdc") - args.skew_ps
        lines += group_lines(folder.name, budget, top_share, groups)
        for number, message in enumerate(misses):
            lines.append(f"miss: {folder.name}: {message}")
            if number < 20:
                print(lines[-1], flush=True)
        for name in untimed:
            lines.append(f"untimed: {folder.name}: {name} has no constrained path")
        lines.append("")
        worst = max((row[4] for row in rows if row[4] is not None), default=None)
        if misses or untimed or worst is None:
            failed = True
        worst_text = f"{worst:.1f}" if worst is not None else "none"
        worst_line.append(f"{folder.name} worst {worst_text} ps of {budget:.1f}, {len(misses)} over, {len(untimed)} untimed")
        progress(f"{folder.name}: worst share {worst_text} ps, {len(misses)} pins over budget, {len(untimed)} untimed")

    line = f"check slice budgets: {'FAIL' if failed else 'PASS'}  " + ("; ".join(worst_line) or "not measured")
    lines.append(line)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(line, flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
