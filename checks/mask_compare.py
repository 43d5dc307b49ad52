#!/usr/bin/env python3
"""Mask compare of a metal-only ECO."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

START = time.monotonic()
METAL = re.compile(r"M[1-9]|V[0-8]")
# Count pin and label shapes as metal, because they sit on the wires and move with them. Net
# and blockage shapes come from cell and macro layouts, which a metal-only ECO leaves alone.
METAL_PURPOSES = {"drawing", "pin", "label"}
report_lines = []
report_path = None


def progress(message):
    print(f"mask_compare: {message} ({time.monotonic() - START:.0f} s)", flush=True)


def finish(status, message):
    line = f"mask_compare: {status}, {message}"
    print("".join(f"{text}\n" for text in report_lines) + line, flush=True)
    if report_path:
        report_path.write_text("".join(f"{text}\n" for text in report_lines) + line + "\n")
    sys.exit(0 if status == "PASS" else 1)


def fail(message):
    finish("FAIL", message)


def kit_names(lyp, lyt, extra):
    """Layer names by (layer, datatype) from the layer properties, then the tech's layer map."""
    names = {}

    # Layer properties, whose names repeat the numbers before the name itself
    try:
        root = ElementTree.parse(lyp).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {lyp}: {error}")
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        key = (int(source.group(1)), int(source.group(2)))
        if name and key not in names:
            names[key] = " ".join(name.split())

    # The LEF/DEF reader's map, for layers the properties leave unnamed (DIEAREA)
    try:
        tech = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the technology {lyt}: {error}")
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    # Names given on the command line for layers the kit does not know
    for item in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not match:
            fail(f"--layer-name {item} is not LAYER/DATATYPE=NAME")
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def is_metal(name):
    words = re.split(r"[\s.]+", name)
    purpose = words[1].lower() if len(words) > 1 else "drawing"
    return bool(METAL.fullmatch(words[0])) and purpose in METAL_PURPOSES and len(words) <= 2


def read_layout(path, label):
    if not Path(path).is_file():
        fail(f"the {label} GDS {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read the {label} GDS {path}: {error}")
    progress(f"{label} {path}: {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout


def top_cell(layout, name, label):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"the {label} GDS has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the {label} GDS has {len(tops)} top cells, name one with --top")
    return tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def text_keys(cell, index):
    keys = Counter()
    if index is None:
        return keys
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        keys[(text.string, text.x, text.y)] += 1
        shapes.next()
    return keys


def has_texts(layout, index):
    if index is None:
        return False
    return any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
               for cell in layout.each_cell())


def listed(layers):
    return ", ".join(f"{name} ({layer}/{datatype})" for name, (layer, datatype), _ in layers) or "none"


def main():
    global report_path
    flow_home = os.environ.get("FLOW_HOME", "")
    kit_dir = Path(flow_home) / "platforms/asap7/KLayout" if flow_home else None
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp", default=str(kit_dir / "asap7.lyp") if kit_dir else None)
    parser.add_argument("--lyt", default=str(kit_dir / "asap7.lyt") if kit_dir else None)
    parser.add_argument("--layer-name", action="append", default=[], metavar="LAYER/DATATYPE=NAME")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Drop an old report, so that a crash leaves none
    report_path = Path(args.out)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.unlink(missing_ok=True)
    if not args.lyp or not args.lyt:
        fail("FLOW_HOME is not set and --lyp or --lyt is not given")
    names = kit_names(args.lyp, args.lyt, args.layer_name)
    progress(f"{len(names)} layer names from {args.lyp} and {args.lyt}")

    base = read_layout(args.base, "base")
    eco = read_layout(args.eco, "ECO")
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"the base has a database unit of {base.dbu} um, the ECO one of {eco.dbu} um")
    base_top = top_cell(base, args.top, "base")
    eco_top = top_cell(eco, args.top or base_top.name, "ECO")
    base_layers = layer_map(base)
    eco_layers = layer_map(eco)
    keys = sorted(set(base_layers) | set(eco_layers))

    # Name every layer before the long part
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        fail(f"the layer map names no layer {' '.join(unnamed)}")

    report_lines.extend([
        f"base  {args.base}",
        f"ECO   {args.eco}",
        f"top   {base_top.name}",
    ])
    rows = []

    # XOR each layer over the flattened hierarchy. Deep mode runs the real top about twice as
    # fast as tiled flat mode on 4 threads, because most layers sit in cells placed many times.
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing = []
    for key in keys:
        name = names[key]
        kind = "metal" if is_metal(name) else "base"
        started = time.monotonic()
        base_index = base_layers.get(key)
        eco_index = eco_layers.get(key)
        empty = db.Region()
        base_region = db.Region(base_top.begin_shapes_rec(base_index), store) if base_index is not None else empty
        eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store) if eco_index is not None else empty
        xor = base_region ^ eco_region
        area = xor.area() * base.dbu * base.dbu
        count = xor.count()

        # Compare texts too, which the regions leave out
        text_changes = 0
        if has_texts(base, base_index) or has_texts(eco, eco_index):
            base_texts = text_keys(base_top, base_index)
            eco_texts = text_keys(eco_top, eco_index)
            text_changes = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())

        if base_index is None or eco_index is None:
            result = "only in " + ("ECO" if base_index is None else "base")
        elif count or text_changes:
            result = "differs"
        else:
            result = "same"
        gds = f"{key[0]}/{key[1]}"
        if result != "same":
            differing.append((name, key, kind))
            rows.append(f"{name:<16} {gds:>7} {kind:<6} {area:>12.4f} {count:>10} {text_changes:>6}  {result}")
        progress(f"{name} ({gds}, {kind}): {result}, XOR {area:.4f} um2 in {count} shapes, "
                 f"{text_changes} texts, {time.monotonic() - started:.1f} s")

    # List the differing layers
    report_lines.append(f"{len(keys)} layers compared, {len(differing)} differ")
    if rows:
        report_lines.extend([
            "",
            f"{'layer':<16} {'gds':>7} {'class':<6} {'xor_um2':>12} {'xor_shapes':>10} {'texts':>6}  result",
            *rows,
        ])
    report_lines.append("")
    base_changes = [layer for layer in differing if layer[2] == "base"]
    metal_changes = [layer for layer in differing if layer[2] == "metal"]
    if base_changes:
        plural = "s" if len(base_changes) > 1 else ""
        fail(f"{len(base_changes)} layer{plural} other than metal and via differ: {listed(base_changes)}")
    finish("PASS", f"only metal and via layers differ, {len(metal_changes)} of them: {listed(metal_changes)}")


if __name__ == "__main__":
    main()
