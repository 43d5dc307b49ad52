#!/usr/bin/env python3
"""Idle power ratio from the sign-off power runs"""

import argparse
import csv
import hashlib
import json
import re
import sys

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
WINDOWS = {"idle": "test=idle", "workload": "test=workload"}
MACROS = re.compile(r"^(fakeregfile_\w+|wdb_slice)$")
SLICE_DESIGN = "designs/wdb_slice.json"


def fail(message):
    print(f"idle ratio: FAIL, {message}")
    sys.exit(1)


def run_names():
    """Each run's name, level, window and slice instance."""
    names = {}
    for window in WINDOWS:
        names[f"wdb_top_{window}"] = ("wdb_top", window, None)
        for instance in INSTANCES:
            names[f"wdb_slice_{window}_{instance}"] = ("wdb_slice", window, instance)
    return names


def check_instance(folder, name, report, instance):
    """The run must have taken the activity of its own slice instance."""
    path = f"{folder}/{name}.design.json"
    try:
        with open(path, "rb") as handle:
            content = handle.read()
        named = json.loads(content)["bench"]["instance"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{name}: no readable design file of the run ({error})")
    if named != f"dut.{instance}":
        fail(f"{name}: the run's design file names {named}, not dut.{instance}")
    hashed = report.get("inputs", {}).get(SLICE_DESIGN)
    if hashed != hashlib.sha256(content).hexdigest():
        fail(f"{name}: the run read another {SLICE_DESIGN} than {path}")


def read_run(folder, name, level, window, instance):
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
    if f"on the run {WINDOWS[window]}," not in texts:
        fail(f"{name}: the power check did not run {WINDOWS[window]}")
    if instance:
        check_instance(folder, name, report, instance)
    figures = {key: value.get("value") for key, value in power.get("figures", {}).items()}
    for key in ("power_mw", "macro_power_mw", "clock_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{name}: no figure {key}")
    span = None
    for note in power.get("notes", []):
        match = re.fullmatch(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's [0-9.]+", note)
        if match:
            span = (float(match.group(1)), float(match.group(2)))
    if span is None:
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
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"{name}: unreadable instance table ({error})")

    # The cells alone are the total less the macros; the table must agree
    standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard_mw - cells_mw) > 0.01 * max(standard_mw, 0.001) + 0.0005:
        fail(f"{name}: {standard_mw:.4f} mW of cells by the figures, {cells_mw:.4f} mW by the instance table")
    print(f"idle ratio: {name}: {standard_mw:.4f} mW of standard cells, {figures['clock_power_mw']:.4f} mW of it in the "
          f"clock tree; {figures['power_mw']:.3f} mW with {figures['macro_power_mw']:.3f} mW of macros (estimate); "
          f"{span[0]:.1f} to {span[1]:.1f} ns")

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
    return {"level": level, "window": window, "instance": instance, "standard_mw": standard_mw,
            "clock_mw": figures["clock_power_mw"], "inputs": inputs, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the power runs")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    runs = {name: read_run(args.folder, name, *place) for name, place in run_names().items()}

    # Every run must have read the same layout of each level
    written = {}
    for run in runs.values():
        for path, stamp in run["inputs"].items():
            written.setdefault(path, set()).add(stamp)
    for path, stamps in sorted(written.items()):
        if len(stamps) > 1:
            fail(f"the runs read {path} as written at {', '.join(sorted(stamps))}")
        print(f"idle ratio: layout input {path}, written {stamps.pop()}")

    # The slices are macros at the top, so their cells are not in its standard-cell figure
    for window in WINDOWS:
        name = f"wdb_top_{window}"
        if "wdb_slice" not in runs[name]["macros"]:
            fail(f"{name}: the instance table has no slice")
        print(f"idle ratio: {name}: the slices are macros of the top, so none of their cells is in its standard-cell figure")

    # Add each slice instance with its own activity
    parts = {window: {"top": runs[f"wdb_top_{window}"]} for window in WINDOWS}
    for window in WINDOWS:
        for instance in INSTANCES:
            parts[window][instance] = runs[f"wdb_slice_{window}_{instance}"]
    totals = {window: sum(run["standard_mw"] for run in parts[window].values()) for window in WINDOWS}
    if totals["workload"] <= 0.0:
        fail(f"workload standard-cell power is {totals['workload']} mW")
    ratio = 100.0 * totals["idle"] / totals["workload"]

    # Give each level's share, and each clock tree's idle power against its workload power
    print(f"idle ratio: {'part':<9} {'idle mW':>9} {'share':>7} {'workload mW':>12} {'share':>7} "
          f"{'clock idle':>11} {'clock work':>11} {'clock kept':>11}")
    for part in ["top"] + INSTANCES:
        idle, work = parts["idle"][part], parts["workload"][part]
        kept = 100.0 * idle["clock_mw"] / work["clock_mw"] if work["clock_mw"] > 0 else 0.0
        print(f"idle ratio: {part:<9} {idle['standard_mw']:9.4f} {100 * idle['standard_mw'] / totals['idle']:6.1f}% "
              f"{work['standard_mw']:12.4f} {100 * work['standard_mw'] / totals['workload']:6.1f}% "
              f"{idle['clock_mw']:11.4f} {work['clock_mw']:11.4f} {kept:10.1f}%")
    running = [part for part in ["top"] + INSTANCES
               if parts["workload"][part]["clock_mw"] > 0
               and parts["idle"][part]["clock_mw"] >= 0.5 * parts["workload"][part]["clock_mw"]]
    print(f"idle ratio: clock trees that keep at least half their workload power in idle: {', '.join(running) or 'none'}")
    print(f"idle ratio: idle {totals['idle']:.4f} mW over workload {totals['workload']:.4f} mW of standard cells; "
          "the ratio counts no macro, and the macro figures above rest on the macros' typical-only models")
    if ratio > args.limit_pct:
        fail(f"{ratio:.2f}% of the workload's standard-cell power at idle, at most {args.limit_pct:g}%")
    print(f"idle ratio: PASS, {ratio:.2f}% (at most {args.limit_pct:g}%)")


if __name__ == "__main__":
    main()
