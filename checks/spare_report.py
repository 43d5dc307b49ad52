#!/usr/bin/env python3
"""Spare cells of one level through the flow's stages."""
import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--stage", action="append", required=True, metavar="NAME=LIST",
                    help="a stage's spare list, in flow order; the first is the insertion")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_list(path):
    """Spare cells by name, with the core box and the cell areas."""
    spares, areas, core = {}, {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core" and len(fields) == 5:
                core = [float(value) for value in fields[1:]]
            elif fields[0] == "area" and len(fields) == 3:
                areas[fields[1]] = float(fields[2])
            elif fields[0] == "spare" and len(fields) in (8, 9):
                name, master, x, y, orient, status, keep = fields[1:8]
                pins = dict(pin.split("=", 1) for pin in fields[8].split(",")) if len(fields) == 9 else {}
                spares[name] = {"master": master, "place": (float(x), float(y), orient), "status": status,
                                "keep": keep == "1", "pins": pins}
            else:
                sys.exit(f"spare report: {path}:{number}: unparsed line: {line.rstrip()}")
    if core is None or set(areas) != {"logic", "spare", "block"}:
        sys.exit(f"spare report: {path} lacks the core box or the cell areas")
    return spares, areas, core


def cell_type(master):
    return master.split("_")[0]


stages = []
for item in args.stage:
    name, _, path = item.partition("=")
    stages.append((name, *read_list(path)))

lines = [f"Spare cells of {args.level}", ""]
failures = []
first_name, first, _, _ = stages[0]
if not first:
    failures.append(f"{first_name} holds no spare cell")

# Mix and clusters at insertion
by_type = collections.Counter(cell_type(spare["master"]) for spare in first.values())
clusters = sorted({name.split("_")[1] for name in first}, key=int)
lines.append(f"Inserted at {first_name}: {len(first)} cells in {len(clusters)} clusters")
lines.append("  " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())))
lines.append("")

# Each stage against the insertion
lines.append(f"{'stage':<18} {'cells':>6} {'removed':>8} {'moved':>6} {'resized':>8} {'unkept':>7} {'used':>5} "
             f"{'logic util':>11} {'with spares':>12}")
for name, spares, areas, core in stages:
    removed = [spare for spare in first if spare not in spares]
    moved = [spare for spare in first if spare in spares and spares[spare]["place"] != first[spare]["place"]]
    resized = [spare for spare in first if spare in spares and spares[spare]["master"] != first[spare]["master"]]
    unkept = [spare for spare in spares if not spares[spare]["keep"]]

    # A spare is used once any input leaves its cluster's tie net, or its output drives a net
    used = []
    for spare_name, spare in spares.items():
        cluster_tie = "_".join(spare_name.split("_")[:2]) + "_low"
        for pin, net in spare["pins"].items():
            if spare_name.endswith(("_tie_lo", "_tie_hi")):
                if net not in ("-", cluster_tie):
                    used.append(spare_name)
                    break
            elif (pin in ("Y", "H", "L") and net != "-") or (pin not in ("Y", "H", "L") and net != cluster_tie):
                used.append(spare_name)
                break
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - areas["block"]
    without = 100.0 * areas["logic"] / core_area
    with_spares = 100.0 * (areas["logic"] + areas["spare"]) / core_area
    lines.append(f"{name:<18} {len(spares):>6} {len(removed):>8} {len(moved):>6} {len(resized):>8} {len(unkept):>7} "
                 f"{len(used):>5} {without:>10.2f}% {with_spares:>11.2f}%")
    for kind, names in (("removed", removed), ("moved", moved), ("resized", resized), ("not dont_touch", unkept)):
        if names:
            failures.append(f"{name}: {len(names)} spare cells {kind}, first {sorted(names)[0]}")
    if name != "eco" and used:
        failures.append(f"{name}: {len(used)} spare cells connected to logic before the ECO, first {sorted(used)[0]}")
    if name == "eco":
        used_types = collections.Counter(cell_type(spares[spare]["master"]) for spare in used)
        lines.append("")
        lines.append(f"Used by the ECO: {len(used)} cells, " + ", ".join(f"{kind} {count}" for kind, count in
                                                                         sorted(used_types.items())))
        for spare_name in sorted(used):
            x, y, _ = spares[spare_name]["place"]
            lines.append(f"  {spare_name} {spares[spare_name]['master']} at {x:.3f} {y:.3f}")
        left = collections.Counter(cell_type(spare["master"]) for spare_name, spare in spares.items()
                                   if spare_name not in used)
        lines.append(f"Left: {len(spares) - len(used)} cells, " + ", ".join(f"{kind} {count}" for kind, count in
                                                                         sorted(left.items())))
lines.append("")
lines.append("Utilization: standard cells without fillers, taps and decaps over the core less its macros and blocks")
lines.append("")

# Cluster places, from each cluster's tie-low cell
lines.append("Cluster places (x, y of the cluster's first cell, um):")
for cluster in clusters:
    x, y, _ = first[f"spare_{cluster}_tie_lo"]["place"]
    lines.append(f"  spare_{cluster} {x:.3f} {y:.3f}")
lines.append("")

for failure in failures:
    lines.append(f"FAIL {failure}")
verdict = "FAIL" if failures else "PASS"
lines.append(f"spare report {args.level}: {verdict}, {len(first)} spare cells, {len(failures)} faults over "
             f"{len(stages)} stages")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
