#!/usr/bin/env python3
"""Small merged layouts with a cell defined twice, for the cell check's bad cases."""

import argparse
from pathlib import Path

import klayout.db as db

CELL = "INVx1_ASAP7_75t_R"


def placed(kit_gds, top_name):
    """A top cell placing one kit cell, read from the kit's layout."""
    kit = db.Layout()
    kit.read(kit_gds)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(top_name)
    cell = layout.create_cell(CELL)
    cell.copy_tree(kit.cell(CELL))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return layout, top, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-gds", required=True, help="the kit layout that holds INVx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit cell's shapes streamed into it a second time
    layout, top, cell = placed(args.kit_gds, "case_doubled_cell")
    for layer in layout.layer_indexes():
        shapes = [shape.dup() for shape in cell.shapes(layer).each()]
        for shape in shapes:
            cell.shapes(layer).insert(shape)
    layout.write(str(out / "doubled_cell.gds"))

    # A second copy of the kit cell under the name a merge gives it
    layout, top, cell = placed(args.kit_gds, "case_renamed")
    copy = layout.create_cell(f"{CELL}$1")
    copy.copy_tree(cell)
    top.insert(db.CellInstArray(copy.cell_index(), db.Trans(db.Point(2000, 0))))
    layout.write(str(out / "renamed.gds"))

    # A wire drawn twice in the top cell, which no source defines
    layout, top, cell = placed(args.kit_gds, "case_doubled_top")
    metal = layout.layer(19, 0)
    top.shapes(metal).insert(db.Box(0, 0, 4000, 96))
    top.shapes(metal).insert(db.Box(0, 0, 4000, 96))
    layout.write(str(out / "doubled_top.gds"))

    # The kit cell's structure twice in the stream, which a reader folds into one cell
    layout, top, cell = placed(args.kit_gds, "case_twice")
    single = out / "twice_single.gds"
    layout.write(str(single))
    data = single.read_bytes()
    structures = []
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if record == 0x05:
            start = position
        if record == 0x06 and data[position + 4:position + length].rstrip(b"\0").decode() == CELL:
            structures.append(start)
        if record == 0x07 and structures and structures[-1] == start:
            structure = data[start:position + length]
        if record == 0x04:
            end_library = position
        position += length
    (out / "twice.gds").write_bytes(data[:end_library] + structure + data[end_library:])
    single.unlink()

    for name in ["doubled_cell", "renamed", "doubled_top", "twice"]:
        print(f"gds_cells_cases: wrote {out / name}.gds", flush=True)


if __name__ == "__main__":
    main()
