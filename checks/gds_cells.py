#!/usr/bin/env python3
"""Cell definitions of a merged GDS."""

import argparse
import re
import struct
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

START = time.monotonic()
STRNAME = 0x06


def progress(message):
    print(f"gds_cells: {message} ({time.monotonic() - START:.0f} s)", flush=True)


def fail(message):
    print(f"gds_cells: FAIL, {message}", flush=True)
    sys.exit(1)


def stream_names(path):
    data = Path(path).read_bytes()
    names = Counter()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path} ends inside a record header at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            fail(f"{path} has a record of length {length} at byte {position}")
        if record == STRNAME:
            names[data[position + 4:position + length].rstrip(b"\0").decode()] += 1
        position += length
    return names


def shape_keys(cell, layer):
    keys = []
    for shape in cell.shapes(layer).each():
        if shape.is_text():
            keys.append(f"text {shape.text}")
        elif shape.is_box():
            keys.append(f"polygon {db.Polygon(shape.box)}")
        elif shape.is_path():
            keys.append(f"polygon {shape.path.polygon()}")
        else:
            keys.append(f"polygon {shape.polygon}")
    return keys


def instance_keys(cell):
    return Counter(f"{instance.cell.name} {instance.cplx_trans} {instance.size()}"
                   for instance in cell.each_inst())


def cell_content(cell, layers):
    """Shapes of each layer and the instances, as sorted keys."""
    content = {}
    for info, layer in layers.items():
        keys = shape_keys(cell, layer)
        if keys:
            content[info] = Counter(keys)
    return content, instance_keys(cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--source", action="append", default=[], help="a layout whose cells the merge takes")
    parser.add_argument("--placeholder", action="append", default=[],
                        help="a layout of macro pin placeholders, each of whose cells the GDS must hold as it is")
    parser.add_argument("--empty-list", help="file to list the cells without layout")
    parser.add_argument("--placeholder-list", help="file to list the cells that hold a pin placeholder")
    parser.add_argument("--out")
    args = parser.parse_args()

    for path in [args.gds, *args.source, *args.placeholder]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    lines = []

    # Count the structures of the stream, which a reader would fold together
    names = stream_names(args.gds)
    twice = sorted(name for name, count in names.items() if count > 1)
    progress(f"{args.gds}: {len(names)} structures, {len(twice)} named twice")
    if twice:
        fail(f"{len(twice)} structures are defined twice in the stream: {' '.join(twice[:10])}")

    # Look for copies that a merge renamed
    renamed = sorted(name for name in names if re.fullmatch(r"(.+)\$\d+", name)
                     and re.fullmatch(r"(.+)\$\d+", name).group(1) in names)
    if renamed:
        fail(f"{len(renamed)} cells are renamed copies of another: {' '.join(renamed[:10])}")

    layout = db.Layout()
    layout.read(args.gds)
    layers = {str(layout.get_info(layer)): layer for layer in layout.layer_indexes()}

    # Hold each cell taken from a source to that source's definition, shapes counted with repeats.
    # A placeholder's cell must also be present.
    sourced = set()
    placeholders = set()
    compared = 0
    for path in [*args.source, *args.placeholder]:
        source = db.Layout()
        source.read(path)
        if source.dbu != layout.dbu:
            fail(f"{path} has a database unit of {source.dbu} um, {args.gds} one of {layout.dbu} um")
        source_layers = {str(source.get_info(layer)): layer for layer in source.layer_indexes()}
        differ = []
        for source_cell in source.each_cell():
            cell = layout.cell(source_cell.name)
            if cell is None:
                if path in args.placeholder:
                    fail(f"{args.gds} has no cell {source_cell.name} to hold the pin placeholder of {path}")
                continue
            if path in args.placeholder:
                placeholders.add(cell.name)
            if cell_content(cell, layers) != cell_content(source_cell, source_layers):
                differ.append(source_cell.name)
            sourced.add(cell.name)
            compared += 1
        progress(f"{path}: {compared} cells compared so far, {len(differ)} differ from this source")
        lines.append(f"{path}: {len(differ)} differ")
        if differ:
            fail(f"{len(differ)} cells differ from their definition in {path}: {' '.join(differ[:10])}")

    # Find a shape held twice on one layer by a cell of no source. Kit cells may repeat a
    # shape in their own layout, so they are held to their source above instead.
    doubled = []
    for cell in layout.each_cell():
        if cell.name in sourced:
            continue
        content, _ = cell_content(cell, layers)
        repeats = sum(count - 1 for keys in content.values() for count in keys.values() if count > 1)
        if repeats:
            doubled.append((cell.name, repeats))
    progress(f"{layout.cells() - len(sourced)} cells of no source, {len(doubled)} hold a shape twice")
    if doubled:
        listed = " ".join(f"{name} ({repeats})" for name, repeats in doubled[:10])
        fail(f"{len(doubled)} cells hold a shape more than once on one layer: {listed}")

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"the layout has {len(tops)} top cells: {' '.join(tops[:10])}")
    summary = (f"gds_cells: PASS, {len(names)} cells of {tops[0]} each defined once, none holds a shape twice, "
               f"{len(sourced)} equal to their source")
    if placeholders:
        summary += f", {' '.join(sorted(placeholders))} exactly the pin placeholder"
    print(summary, flush=True)
    if args.empty_list:
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        Path(args.empty_list).write_text("".join(f"{name}\n" for name in empty))
    if args.placeholder_list:
        Path(args.placeholder_list).write_text("".join(f"{name}\n" for name in sorted(placeholders)))
    if args.out:
        Path(args.out).write_text("".join(f"{line}\n" for line in lines) + summary + "\n")


if __name__ == "__main__":
    main()
