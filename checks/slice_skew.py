#!/usr/bin/env python3
"""Boundary clock skew of the four slices."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_paths import (INSTANCES, NOT_SINKS, ParseError, instance_of, read_arrivals, read_boundary,  # noqa: E402
                        read_summary, sink_means)


def progress(message):
    print(f"slice_skew: {message}", flush=True)


def session_corner(folder):
    summary = read_summary(folder)
    if summary["mode"] != "func":
        raise ParseError(f"{folder.name} is a {summary['mode']} session, not a func one")
    return summary["corner"]


def view_latency(manifest, corner):
    """Mean register clock arrival of the slice's own timing view at a corner."""
    if not manifest.is_file():
        raise ParseError(f"{manifest} is missing")
    match = re.search(rf"^latency wdb_slice {corner} (\S+)$", manifest.read_text(), re.M)
    if not match:
        raise ParseError(f"{manifest} names no view latency of the slice at the {corner} corner")
    path = Path(match.group(1))
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    try:
        return float(path.read_text().strip())
    except ValueError:
        raise ParseError(f"{path} holds no number")


def judge(folder):
    registers, roots = read_arrivals(folder / "clock_arrivals.txt")
    means, counts = sink_means(registers)
    top_clocks = {pin.rsplit("/", 1)[0]: time for pin, (cell, time) in registers.items()
                  if instance_of(pin) is None and not NOT_SINKS.match(cell)}

    # Take the top registers at the far side of each slice pin
    talking = {instance: set() for instance in INSTANCES}
    for name, entry in read_boundary(folder / "boundary.txt").items():
        for far in entry["far"]:
            register = far.rsplit("/", 1)[0]
            if "/" in far and register in top_clocks:
                talking[instance_of(name)].add(register)

    rows = []
    for instance in INSTANCES:
        if instance not in roots:
            raise ParseError(f"{folder.name}: no clock root of {instance}")
        if not talking[instance]:
            raise ParseError(f"{folder.name}: no top register talks to {instance}")
        root = min(roots[instance])
        top = sum(top_clocks[register] for register in talking[instance]) / len(talking[instance])
        rows.append((instance, root, means[instance] - root, means[instance], counts[instance], top,
                     len(talking[instance]), means[instance] - top))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", required=True, help="folder of a func session")
    parser.add_argument("--budget-ps", type=float, default=30.0)
    parser.add_argument("--manifest", required=True, help="manifest of the copied inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Slice clock arrival against the top registers that talk to each slice, in ps", ""]
    failed = False
    figures = []
    for session in args.session:
        folder = Path(session)
        try:
            rows = judge(folder)
            view = view_latency(Path(args.manifest), session_corner(folder))
        except ParseError as error:
            progress(f"FAIL, {error}")
            lines.append(f"error: {error}")
            failed = True
            continue
        lines.append(f"{folder.name}: budget {args.budget_ps:.0f} ps")
        lines.append(f"{'instance':<10} {'pin':>7} {'insertion':>9} {'slice mean':>10} {'regs':>6} {'top mean':>9} {'regs':>5} {'skew':>7} {'view skew':>9}")
        for instance, root, insertion, mean, count, top, partner_count, skew in rows:
            view_skew = root + view - top
            progress(f"{folder.name}: {instance} slice mean {mean:.1f} ps, top mean {top:.1f} ps, skew {skew:+.1f} ps")
            lines.append(f"{instance:<10} {root:7.1f} {insertion:9.1f} {mean:10.1f} {count:6d} {top:9.1f} {partner_count:5d} {skew:7.1f} {view_skew:9.1f}")
            if abs(skew) > args.budget_ps:
                lines.append(f"miss: {folder.name}: {instance} skew {skew:.1f} ps")
                print(lines[-1], flush=True)
                failed = True
        lines.append(f"{folder.name}: the view skew takes the slice's insertion from its own timing view ({view:.1f} ps), for reference")
        lines.append("")
        worst = max(rows, key=lambda row: abs(row[7]))
        figures.append(f"{folder.name} worst {worst[7]:+.1f} ps ({worst[0]})")
        progress(f"{folder.name}: worst skew {worst[7]:+.1f} ps at {worst[0]}")

    line = f"check slice skew: {'FAIL' if failed else 'PASS'}  " + ("; ".join(figures) or "not measured") + f", budget {args.budget_ps:.0f} ps"
    lines.append(line)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(line, flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
