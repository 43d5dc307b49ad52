#!/usr/bin/env python3
"""Idle power ratio from the sign-off power runs"""

import argparse
import csv
import json
import re
import sys

RUNS = {
    "wdb_slice_idle": ("wdb_slice", "test=idle"),
    "wdb_slice_workload": ("wdb_slice", "test=workload"),
    "wdb_top_idle": ("wdb_top", "test=idle"),
    "wdb_top_workload": ("wdb_top", "test=workload"),
}
MACROS = re.compile(r"^(fakeregfile_\w+|wdb_slice)$")
SLICES = 4


def fail(message):
    print(f"idle ratio: FAIL, {message}")
    sys.exit(1)


def read_run(folder, name):
    level, run = RUNS[name]
    path = f"{folder}/{name}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{name}: no readable report ({error})")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{name}: the report has no power check")
    if power.get("status") != "pass":
        fail(f"{name}: the power check says {power.get('status')}")
    texts = " ".join(item.get("text", "") for item in power.get("items", []))
    if f"on the run {run}," not in texts:
        fail(f"{name}: the power check did not run {run}")
    figures = {key: value.get("value") for key, value in power.get("figures", {}).items()}
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{name}: no figure {key}")
    window = None
    for note in power.get("notes", []):
        match = re.fullmatch(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's [0-9.]+", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        fail(f"{name}: the report names no activity window")

    # Sum the cells and the macros of the instance table
    cells_mw = 0.0
    macros = {}
    try:
        with open(f"{folder}/{name}/power/instances.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                watts = float(row["total_w"])
                if MACROS.match(row["cell"]):
                    macros[row["cell"]] = macros.get(row["cell"], 0.0) + watts * 1000.0
                else:
                    cells_mw += watts * 1000.0
    except (OSError, KeyError, ValueError) as error:
        fail(f"{name}: unreadable instance table ({error})")

    # The cells alone are the total less the macros; the table must agree
    standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard_mw - cells_mw) > 0.01 * max(standard_mw, 0.001) + 0.0005:
        fail(f"{name}: {standard_mw:.4f} mW of cells by the figures, {cells_mw:.4f} mW by the instance table")
    print(f"idle ratio: {name}: {figures['power_mw']:.3f} mW in all, {figures['macro_power_mw']:.3f} mW of macros, "
          f"{standard_mw:.4f} mW of standard cells, {window[0]:.1f} to {window[1]:.1f} ns")
    # Note the layout files that the run was given
    inputs = {}
    try:
        with open(f"{folder}/{name}.inputs") as handle:
            for line in handle.read().splitlines():
                match = re.fullmatch(r"(\S+) (\d{4}-\d\d-\d\d \d\d:\d\d:\d\d)", line)
                if not match:
                    fail(f"{name}: unparsed input line '{line}'")
                inputs[match.group(1)] = match.group(2)
    except OSError as error:
        fail(f"{name}: no list of inputs ({error})")
    if not inputs:
        fail(f"{name}: the list of inputs is empty")
    return {"level": level, "standard_mw": standard_mw, "inputs": inputs, "total_mw": figures["power_mw"],
            "macro_mw": figures["macro_power_mw"], "macros": macros, "window": window}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the four power runs")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    runs = {name: read_run(args.folder, name) for name in RUNS}

    # Every run must have read the same layout of each level
    written = {}
    for name, run in runs.items():
        for path, stamp in run["inputs"].items():
            written.setdefault(path, set()).add(stamp)
    for path, stamps in sorted(written.items()):
        if len(stamps) > 1:
            fail(f"the runs read {path} as written at {', '.join(sorted(stamps))}")
        print(f"idle ratio: layout input {path}, written {stamps.pop()}")

    # The slices are macros at the top, so their cells are not in its standard-cell figure
    for name in ("wdb_top_idle", "wdb_top_workload"):
        slice_mw = runs[name]["macros"].get("wdb_slice")
        if slice_mw is None:
            fail(f"{name}: the instance table has no slice")
        print(f"idle ratio: {name}: the slices are macros of the top, with {slice_mw:.4f} mW in its instance table, "
              f"so none of their cells is in its standard-cell figure")

    # Add the named slice's own figure once for each slice
    idle = runs["wdb_top_idle"]["standard_mw"] + SLICES * runs["wdb_slice_idle"]["standard_mw"]
    workload = runs["wdb_top_workload"]["standard_mw"] + SLICES * runs["wdb_slice_workload"]["standard_mw"]
    if workload <= 0.0:
        fail(f"workload standard-cell power is {workload} mW")
    ratio = 100.0 * idle / workload
    print(f"idle ratio: idle {idle:.4f} mW = top {runs['wdb_top_idle']['standard_mw']:.4f} + {SLICES} x slice "
          f"{runs['wdb_slice_idle']['standard_mw']:.4f}")
    print(f"idle ratio: workload {workload:.4f} mW = top {runs['wdb_top_workload']['standard_mw']:.4f} + {SLICES} x "
          f"slice {runs['wdb_slice_workload']['standard_mw']:.4f}")
    if ratio > args.limit_pct:
        fail(f"{ratio:.2f}% of the workload's standard-cell power at idle, at most {args.limit_pct:g}%")
    print(f"idle ratio: PASS, {ratio:.2f}% (at most {args.limit_pct:g}%)")


if __name__ == "__main__":
    main()
