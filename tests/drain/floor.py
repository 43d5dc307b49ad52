#!/usr/bin/env python3
"""Drain rate floor of traced workload runs"""
import re
import sys

# Timing register reset values, in core cycles
TCCD_S = 4
RANK_GAP = 8
RANK_RUN = 32
TRP = 20
TRCD = 20
TWR = 36
WLAT = 19
TRFC = 354

# No WR of a rank from this long before its REF to this long after it
BEFORE_REF = WLAT + 4 + TWR + TRP
AFTER_REF = TRFC + TRCD

START = re.compile(r"^\[(\d+)\] warm-up:")
WINDOW = re.compile(r"^\[(\d+)\] (\d+) WRs in the window, (\d+) same-rank pairs, "
                    r"mean spacing ([\d.]+) cycles, ([\d.]+) over all WRs")
REF = re.compile(r"^DRAIN EVENT cycle (\d+) REF rank (\d)")
SEED = re.compile(r"test workload, seed (\d+)")


def blocked(refs, rank, cycle):
    return any(f - BEFORE_REF < cycle < f + AFTER_REF for r, f in refs if r == rank)


def earliest(refs, rank, cycle):
    while blocked(refs, rank, cycle):
        cycle += 1
    return cycle


def floor_span(refs, start, lines, first_rank):
    """Cycles from the first to the last of `lines` WRs at the best legal pace"""
    rank = first_rank
    cycle = earliest(refs, rank, start)
    first = cycle
    run = 1
    for _ in range(lines - 1):
        other = 1 - rank
        stay = earliest(refs, rank, cycle + TCCD_S)
        move = earliest(refs, other, cycle + RANK_GAP)

        # Change rank at the run limit while the other rank can take a WR
        if run >= RANK_RUN and move <= stay + RANK_GAP:
            rank, cycle, run = other, move, 1
        elif stay <= move:
            cycle, run = stay, run + 1
        else:
            rank, cycle, run = other, move, 1
    return cycle - first


def read_log(path):
    seed = start = window = None
    refs = []
    with open(path) as log:
        for line in log:
            if m := SEED.search(line):
                seed = int(m.group(1))
            elif m := START.match(line):
                start = int(m.group(1))
            elif m := WINDOW.match(line):
                window = m
            elif m := REF.match(line):
                refs.append((int(m.group(2)), int(m.group(1))))
    if seed is None or start is None or window is None:
        sys.exit(f"drain floor: {path} lacks the seed, the window start or the window figures")
    if "BENCH PASS" not in open(path).read():
        sys.exit(f"drain floor: {path} has no BENCH PASS")
    end = int(window.group(1))
    lines, pairs = int(window.group(2)), int(window.group(3))
    rate, whole = float(window.group(4)), float(window.group(5))

    # Pairs left out of the figure are rank changes, each at least RANK_GAP apart
    changes = lines - 1 - pairs
    total = whole * (lines - 1)
    across = total - rate * pairs
    floor = min(floor_span(refs, start, lines, r) for r in (0, 1)) / (lines - 1)
    return {
        "seed": seed,
        "lines": lines,
        "rate": rate,
        "all": whole,
        "floor": floor,
        "refs": sum(1 for _, f in refs if start < f <= end),
        "same_rank": (rate - TCCD_S) * pairs / (lines - 1),
        "changes": changes,
        "change_wait": (across - RANK_GAP * changes) / (lines - 1),
    }


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: floor.py SEED_LOG...")
    rows = [read_log(path) for path in sys.argv[1:]]
    rows.sort(key=lambda row: row["seed"])
    print("seed  all    floor  loss   same-rank  changes  change wait  REFs")
    for row in rows:
        print(f"{row['seed']:4d}  {row['all']:.3f}  {row['floor']:.3f}  {row['all'] - row['floor']:.3f}  "
              f"{row['same_rank']:.3f}      {row['changes']:3d}      {row['change_wait']:.3f}        {row['refs']}")

    # Means over the seeds, in cycles a line
    count = len(rows)
    mean = {key: sum(row[key] for row in rows) / count
            for key in ("rate", "all", "floor", "same_rank", "change_wait", "changes", "lines")}
    unforced = (mean["all"] - mean["floor"]) - mean["same_rank"] - mean["change_wait"]
    print(f"drain floor: {count} seeds, mean figure {mean['rate']:.3f}, mean over all WRs {mean['all']:.3f}")
    print(f"drain floor: run limit alone {TCCD_S + (RANK_GAP - TCCD_S) / RANK_RUN:.3f}, "
          f"floor with the runs' refreshes {mean['floor']:.3f}")
    print(f"drain floor: scheduler loss {mean['all'] - mean['floor']:.3f}: same-rank gaps {mean['same_rank']:.3f}, "
          f"waits above RANK_GAP at rank changes {mean['change_wait']:.3f}, "
          f"rank changes beyond the floor's {unforced:.3f}")
    print(f"drain floor: {mean['changes']:.1f} rank changes in a window of {mean['lines']:.0f} WRs")


if __name__ == "__main__":
    main()
