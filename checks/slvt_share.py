#!/usr/bin/env python3
"""SLVT share of the routed netlists."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeregfile_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def progress(message):
    print(f"slvt_share: {message}", flush=True)


def fail(message):
    print(f"slvt_share: FAIL, {message}", flush=True)
    sys.exit(1)


def read_netlist(path):
    """{module: Counter of masters} of a structural netlist."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    modules, current = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] == "module":
            current = re.match(r"module\s+(\w+)", line.strip()).group(1)
            modules[current] = Counter()
        elif words[0] == "endmodule":
            current = None
        elif current and words[0] not in KEYWORDS:
            match = INSTANCE.match(line)
            if match:
                modules[current][match.group(1)] += 1
    if not modules:
        fail(f"{path} holds no module")
    return modules


def count(masters, modules, path):
    """Standard cells by flavour, with submodules and macros apart."""
    flavours, submodules, macros, physical = Counter(), Counter(), 0, 0
    for master, number in masters.items():
        flavour = STANDARD_CELL.match(master)
        if master in modules:
            submodules[master] += number
        elif MACRO.match(master):
            macros += number
        elif PHYSICAL_ONLY.match(master):
            physical += number
        elif flavour:
            flavours[FLAVOURS[flavour.group(1)]] += number
        else:
            fail(f"{path}: {master} is neither an ASAP7 cell, a macro nor a module")
    return flavours, submodules, macros, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="routed slice netlist")
    parser.add_argument("--top", required=True, help="routed top netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slice_modules = read_netlist(args.slice)
    top_modules = read_netlist(args.top)
    if "wdb_slice" not in slice_modules or "wdb_top" not in top_modules:
        fail("the netlists do not hold wdb_slice and wdb_top")
    slice_cells, _, slice_macros, _ = count(slice_modules["wdb_slice"], slice_modules, args.slice)
    top_cells, submodules, top_macros, _ = count(top_modules["wdb_top"], {**slice_modules, **top_modules}, args.top)
    instances = submodules.get("wdb_slice", 0)
    if instances == 0:
        fail(f"{args.top} instantiates no wdb_slice")
    if set(submodules) - {"wdb_slice"}:
        fail(f"{args.top} holds other modules {sorted(set(submodules) - {'wdb_slice'})}")
    progress(f"{sum(slice_cells.values())} cells in the slice, {sum(top_cells.values())} in the top, {instances} slice instances")

    # Judge each level and the whole block
    block = Counter(top_cells)
    for flavour, number in slice_cells.items():
        block[flavour] += instances * number
    lines = ["SLVT share of the routed cells, macros and physical-only cells left out", ""]
    lines.append(f"{'level':<22} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'share':>7}")
    failed = False
    figures = []
    for label, cells in (("wdb_slice", slice_cells), ("wdb_top, own cells", top_cells), (f"block, {instances} slices", block)):
        total = sum(cells.values())
        if total == 0:
            fail(f"{label} has no standard cells")
        share = 100.0 * cells["SLVT"] / total
        lines.append(f"{label:<22} {total:>8} {cells['SLVT']:>8} {cells['LVT']:>8} {cells['RVT']:>8} {share:>6.1f}%")
        figures.append(f"{label.split(',')[0]} {share:.1f}%")
        if share > args.limit:
            failed = True
            lines.append(f"miss: {label} {share:.1f}% SLVT against at most {args.limit:.0f}%")
    line = f"check SLVT share: {'FAIL' if failed else 'PASS'}  " + ", ".join(figures) + f", at most {args.limit:.0f}%"
    lines.append(line)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]), flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
