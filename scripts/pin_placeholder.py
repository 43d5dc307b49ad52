#!/usr/bin/env python3
"""Pin placeholder layout of a LEF macro."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Drawing layers of the kit's metals
METALS = {f"M{number}": (layer, 0) for number, layer in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}


def fail(message):
    print(f"pin_placeholder: FAIL, {message}", flush=True)
    sys.exit(1)


def macro_pins(text, name):
    """Rectangles of every pin port of one macro, by layer, in microns."""
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$",
                      text, re.MULTILINE | re.DOTALL)
    if match is None:
        fail(f"no MACRO {name} in the LEF")
    body = match.group(1)
    rectangles = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer not in METALS:
                    fail(f"pin {pin.group(1)} has a rectangle on {layer}, which is not a metal")
                rectangles.append((pin.group(1), layer, [float(value) for value in words[1:5]]))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                fail(f"pin {pin.group(1)} has a {words[0]}, which this script does not draw")
    return rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layout", help="a layout whose empty cell of the macro takes the pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rectangles = macro_pins(Path(args.lef).read_text(), args.macro)
    if not rectangles:
        fail(f"{args.macro} has no pin rectangles")

    # Take the macro's empty cell in the given layout, or a new layout of the macro alone
    layout = db.Layout()
    if args.layout:
        layout.read(args.layout)
        cell = layout.cell(args.macro)
        if cell is None:
            fail(f"{args.layout} has no cell {args.macro}")
        if not cell.is_empty():
            fail(f"{args.macro} in {args.layout} already has a layout")
    else:
        layout.dbu = 0.00025
        cell = layout.create_cell(args.macro)

    # Draw each pin rectangle on its metal's drawing layer, and nothing else
    for _, metal, (x1, y1, x2, y2) in rectangles:
        layer = layout.layer(*METALS[metal])
        cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    layout.write(args.out)
    pins = len({name for name, _, _ in rectangles})
    print(f"pin_placeholder: wrote {args.out}: {args.macro}, {pins} pins, {len(rectangles)} rectangles", flush=True)


if __name__ == "__main__":
    main()
