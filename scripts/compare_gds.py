#!/usr/bin/env python3
"""Layer by layer comparison of two layouts of one top cell."""

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

START = time.monotonic()


def progress(message):
    print(f"compare_gds: {message} ({time.monotonic() - START:.0f} s)", flush=True)


def fail(message):
    print(f"compare_gds: FAIL, {message}", flush=True)
    sys.exit(1)


def read(path, top_name, left_out):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    for name in left_out:
        cell = layout.cell(name)
        if cell is not None:
            cell.clear()
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--leave-out", action="append", default=[], help="a cell whose content is not compared")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.gds, args.reference):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    layout, top = read(args.gds, args.top, args.leave_out)
    reference, reference_top = read(args.reference, args.top, args.leave_out)
    progress(f"read {args.gds} ({layout.cells()} cells) and {args.reference} ({reference.cells()} cells)")
    if args.leave_out:
        progress(f"left out the content of {' '.join(args.leave_out)}")

    # XOR each layer of the two, merged, in hierarchical mode
    infos = sorted({str(layout.get_info(layer)) for layer in layout.layer_indexes()}
                   | {str(reference.get_info(layer)) for layer in reference.layer_indexes()})
    store = db.DeepShapeStore()
    rows = []
    differing = 0
    for info in infos:
        layer_info = db.LayerInfo.from_string(info)
        layer = layout.find_layer(layer_info)
        reference_layer = reference.find_layer(layer_info)
        region = db.Region(top.begin_shapes_rec(layer), store) if layer is not None else db.Region()
        reference_region = (db.Region(reference_top.begin_shapes_rec(reference_layer), store)
                            if reference_layer is not None else db.Region())
        difference = region ^ reference_region
        area = difference.area() * layout.dbu * layout.dbu
        count = difference.count()
        rows.append(f"{info:>8} {region.area() * layout.dbu ** 2:14.3f} {count:8d} {area:12.6f}")
        if count:
            differing += 1
        progress(f"layer {info}: {count} polygons differ, {area:.6f} um2")

    header = f"{'layer':>8} {'area um2':>14} {'differ':>8} {'diff um2':>12}"
    verdict = (f"compare_gds: {'PASS' if not differing else 'FAIL'}, {differing} of {len(infos)} layers differ "
               f"between {args.gds} and {args.reference}")
    if args.leave_out:
        verdict += f", {' '.join(args.leave_out)} left out"
    Path(args.out).write_text("\n".join([header, *rows, verdict]) + "\n")
    print(verdict, flush=True)
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
