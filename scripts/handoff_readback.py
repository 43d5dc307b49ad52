#!/usr/bin/env python3
"""Read-back of the hand-off views listed in a manifest."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

from file_digest import digest

LEVELS = ("wdb_slice", "wdb_top")
CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
SLICES = 4
START = time.monotonic()


def progress(message):
    print(f"handoff_readback: {message} ({time.monotonic() - START:.0f} s)", flush=True)


class Views:
    """The manifest's files by level, view and corner or mode."""

    def __init__(self, manifest):
        self.files = {}
        self.problems = []
        base = Path(manifest).parent
        with open(manifest, newline="") as handle:
            for row in csv.DictReader(handle):
                path = base / row["file"]
                if not path.is_file():
                    self.problems.append(f"{path} is missing")
                    continue
                if digest(path) != row["sha256"]:
                    self.problems.append(f"{path} differs from its digest in the manifest")
                key = (row["level"], row["view"], row["corner"] if row["corner"] != "-" else row["mode"])
                self.files[key] = path

    def get(self, level, view, which="-"):
        key = (level, view, which)
        if key not in self.files:
            raise KeyError(f"the manifest lists no {view} of {level}" + (f" for {which}" if which != "-" else ""))
        return self.files[key]


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.MULTILINE)
    return (float(match.group(1)), float(match.group(2))) if match else None


def check_gds(views, level):
    """Open a level's GDS: one top cell of the LEF's size, and for the top the four slices."""
    path = views.get(level, "GDS")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"{path}: top cells {tops}, not {level} alone"
    top = layout.cell(level)
    box = top.dbbox()
    size = lef_size(views.get(level, "LEF"))
    if size is None:
        return f"{views.get(level, 'LEF')} has no SIZE"
    if abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
        return f"{path}: {level} is {box.width():.2f} x {box.height():.2f} um, the LEF {size[0]} x {size[1]}"
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    text = f"{path.name}: top {level}, {layout.cells()} cells, {box.width():.2f} x {box.height():.2f} um"
    if level == "wdb_top":
        slice_cell = layout.cell("wdb_slice")
        if slice_cell is None or slice_cell.is_empty():
            return f"{path}: no laid-out cell wdb_slice"
        if counts.get("wdb_slice", 0) != SLICES:
            return f"{path}: the top places {counts.get('wdb_slice', 0)} of wdb_slice, not {SLICES}"
        text += f", {SLICES} of wdb_slice ({slice_cell.dbbox().width():.2f} x {slice_cell.dbbox().height():.2f} um)"
    unexpected = [name for name in empty if not name.startswith("fakeregfile")]
    if unexpected:
        return f"{path}: cells without layout: {' '.join(unexpected[:5])}"
    progress(text + f", empty: {' '.join(empty) or 'none'}")
    return None


def run_session(args, out, name, environment):
    """Run one timing session of the read-back and return its result line or a failure, and its group lines."""
    log = out / f"{name}.log"
    command = [args.pnr, "-no_init", "-exit", "flow/scripts/handoff_readback.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    lines = log.read_text().splitlines()
    groups = [line.split("group ", 1)[1] for line in lines if line.startswith("handoff_readback: group ")]
    failures = [line for line in lines if line.startswith("handoff_readback: FAIL")]
    if failures:
        return None, failures[0].split("FAIL, ", 1)[1], groups

    # The constraints must read without a warning or an error
    reading = False
    for line in lines:
        if re.match(r"handoff_readback: .*: reading ", line):
            reading = True
        elif re.match(r"handoff_readback: .*: read the constraints", line):
            reading = False
        elif reading and re.search(r"warning|error", line, re.IGNORECASE):
            return None, f"{name}: the constraints gave '{line.strip()}'", groups
    results = [line for line in lines if line.startswith("handoff_readback: result")]
    if status != 0 or not results:
        errors = [line for line in lines if line.startswith("[ERROR")] or \
            [line for line in lines if re.search(r"error", line, re.IGNORECASE)] or lines[-1:] or ["no output"]
        return None, f"{name}: exit {status}, no result; {errors[0].strip()}", groups
    return results[0].split("result ", 1)[1], None, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.manifest).is_file():
        progress(f"FAIL, no manifest {args.manifest}")
        sys.exit(1)
    views = Views(args.manifest)
    failures = list(views.problems)
    progress(f"{len(views.files)} views listed in {args.manifest}")

    # Open each level's layout
    for level in LEVELS:
        try:
            problem = check_gds(views, level)
        except (KeyError, RuntimeError) as error:
            problem = str(error)
        if problem:
            failures.append(problem)
            progress(f"FAIL, {problem}")

    # Kit files, then the views that each level places
    platform = Path(args.platform)
    cell_lefs = [platform / "lef/asap7_tech_1x_201209.lef"] + \
        [platform / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
    macro = {"wdb_slice": "fakeregfile_64x64", "wdb_top": "fakeregfile_32x46"}
    kit_libs = {"slow": "SS", "fast": "FF", "typical": "TT"}
    results = []
    groups = []
    for level in LEVELS:
        for corner in CORNERS:
            try:
                lefs = cell_lefs + [platform / f"lef/{macro[level]}.lef"]
                pattern = re.compile(rf"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|SL|R)VT_{kit_libs[corner]}_nldm_\d+\.lib(\.gz)?")
                libs = sorted(str(path) for path in (platform / "lib/NLDM").iterdir() if pattern.fullmatch(path.name))
                libs.append(str(platform / f"lib/NLDM/{macro[level]}.lib"))
                if level == "wdb_top":
                    lefs.append(views.get("wdb_slice", "LEF"))
                    libs.append(str(views.get("wdb_slice", "Liberty", corner)))
                (out / f"{level}_{corner}_lefs.txt").write_text("\n".join(map(str, lefs)) + "\n")
                (out / f"{level}_{corner}_libs.txt").write_text("\n".join(libs) + "\n")
                common = {
                    "READBACK_LEVEL": level, "READBACK_CORNER": corner,
                    "READBACK_LEFS": str(out / f"{level}_{corner}_lefs.txt"),
                    "READBACK_NETLIST": str(views.get(level, "netlist")),
                }
                sessions = []
                for mode in MODES:
                    sessions.append((f"{level}_{corner}_{mode}", {
                        **common, "READBACK_KIND": "netlist", "READBACK_MODE": mode,
                        "READBACK_LIBS": str(out / f"{level}_{corner}_libs.txt"),
                        "READBACK_SPEF": str(views.get(level, "SPEF", corner)),
                        "READBACK_SDC": str(views.get(level, "SDC", mode)),
                        "READBACK_REPORT": str(out / f"{level}_{corner}_{mode}.rpt"),
                    }))

                # Each hold group's inputs with no driver, at the mode's minimum input delays
                for mode in MODES:
                    sessions.append((f"{level}_{corner}_{mode}_inputs", {
                        **common, "READBACK_KIND": "inputs", "READBACK_MODE": mode,
                        "READBACK_LIBS": str(out / f"{level}_{corner}_libs.txt"),
                        "READBACK_SPEF": str(views.get(level, "SPEF", corner)),
                        "READBACK_SDC": str(views.get(level, "SDC", mode)),
                        "READBACK_REPORT": str(out / f"{level}_{corner}_{mode}_inputs.rpt"),
                    }))

                # The level's own LEF and Liberty, placed in a wrapper
                (out / f"{level}_{corner}_view_lefs.txt").write_text(
                    "\n".join(map(str, lefs + [views.get(level, "LEF")])) + "\n")
                (out / f"{level}_{corner}_view_libs.txt").write_text(
                    "\n".join(libs + [str(views.get(level, "Liberty", corner))]) + "\n")
                sessions.append((f"{level}_{corner}_view", {
                    **common, "READBACK_KIND": "view",
                    "READBACK_LEFS": str(out / f"{level}_{corner}_view_lefs.txt"),
                    "READBACK_LIBS": str(out / f"{level}_{corner}_view_libs.txt"),
                    "READBACK_SDC": str(views.get(level, "SDC", "func")),
                    "READBACK_WRAPPER": str(out / f"{level}_{corner}_wrapper.v"),
                    "READBACK_REPORT": str(out / f"{level}_{corner}_view.rpt"),
                }))
            except KeyError as error:
                failures.append(str(error))
                progress(f"FAIL, {error}")
                continue
            for name, environment in sessions:
                result, problem, group_lines = run_session(args, out, name, environment)
                groups.extend(group_lines)
                for line in group_lines:
                    progress(f"group {line}")
                if problem:
                    failures.append(problem)
                    progress(f"FAIL, {problem}")
                else:
                    results.append(result)
                    progress(result)

    summary = out / "summary.txt"
    summary.write_text("".join(f"result {line}\n" for line in results) + "".join(f"group {line}\n" for line in groups)
                       + "".join(f"fail {line}\n" for line in failures))
    if failures:
        progress(f"FAIL, {len(failures)} problems, {len(results)} sessions passed; see {summary}")
        sys.exit(1)
    progress(f"PASS, both layouts and {len(results)} timing sessions read back, {len(groups)} input hold groups met; "
             f"see {summary}")


if __name__ == "__main__":
    main()
