#!/usr/bin/env python3
"""Merged GDS of a routed level."""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

START = time.monotonic()


def progress(message):
    print(f"merge_gds: {message} ({time.monotonic() - START:.0f} s)", flush=True)


def fail(message):
    print(f"merge_gds: FAIL, {message}", flush=True)
    sys.exit(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts, in the order read")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--empty-list", help="file to list the cells left empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt, *args.lef, *args.gds]:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # Read the routed DEF with the kit's layer map and every LEF given by its full path,
    # since the technology's own LEF path counts from the folder of the DEF
    technology = db.Technology.create_technology("merge")
    technology.load(str(Path(args.lyt).resolve()))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no cell {args.top}")
    progress(f"read {args.def_file}: {layout.cells()} cells, top {args.top}")

    # Empty every LEF macro and mark it as a placeholder, so that a layout read later fills it
    macros = lef_macros(args.lef[1:])
    placeholders = 0
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
            cell.ghost_cell = True
            placeholders += 1
    progress(f"{placeholders} cells wait for their layout")

    # Fill them from the GDS files; a cell already laid out is kept as it is
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)
        progress(f"read {path}")

    # Keep the top and what it places, and fail on a cell without layout
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top)
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if refused:
        fail(f"{len(refused)} cells have no layout: {' '.join(refused[:10])}")
    for name in empty:
        progress(f"cell {name} has no layout in the kit and stays empty")

    tops = [cell.name for cell in result.top_cells()]
    if tops != [args.top]:
        fail(f"top cells are {tops}, not {args.top} alone")
    result.write(args.out)
    if args.empty_list:
        Path(args.empty_list).write_text("".join(f"{name}\n" for name in empty))
    progress(f"wrote {args.out}: {result.cells()} cells, {len(empty)} empty")


if __name__ == "__main__":
    main()
