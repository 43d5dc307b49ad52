#!/usr/bin/env python3
"""Nested macro pin markers"""
import argparse
import re
import sys

from layout_channels import placement, read_def




def fail(message):
    print(f"nested pins: FAIL: {message}", flush=True)
    sys.exit(1)


def placed(design, master):
    """(x, y, orientation) in um of each component of one master"""
    found = []
    for words in design["components"]:
        name, match = placement(words)
        if name == master and match:
            found.append((int(match.group(2)) / design["dbu"], int(match.group(3)) / design["dbu"], match.group(4)))
    return found


def read_lef(path, macro, nets):
    """Size of a macro and the rectangles of its supply pins on one layer, in um"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        fail(f"{path} has no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = []
    for net in nets:
        pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", body.group(1), re.S)
        if not pin:
            fail(f"{macro} has no pin {net}")
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                pins.append(tuple(float(value) for value in words[1:5]))
    if not size or not pins:
        fail(f"{macro} in {path} gives no size or no M4 supply pin")
    return (float(size.group(1)), float(size.group(2))), pins


def place(rect, width, height, x, y, orient):
    """A rectangle of a cell placed at x, y with a DEF orientation"""
    left, bottom, right, top = rect
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"orientation {orient} is not handled")
    return (left + x, bottom + y, right + x, top + y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--markers", required=True, help="the top's violations.txt from its sign-off DRC")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the macro inside the slice")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    args = parser.parse_args()

    # Place every supply pin of the slices' macros in the top
    top_design = read_def(args.top_def)
    slice_design = read_def(args.slice_def)
    (macro_width, macro_height), pins = read_lef(args.lef, args.macro, ("VDD", "VSS"))
    left, bottom, right, top_edge = slice_design["die"]
    slice_width, slice_height = right - left, top_edge - bottom
    macros = placed(slice_design, args.macro)
    slices = placed(top_design, "wdb_slice")
    if not macros or not slices:
        fail(f"found {len(macros)} {args.macro} in the slice and {len(slices)} slices in the top")
    pin_rects = []
    for slice_x, slice_y, slice_orient in slices:
        for macro_x, macro_y, macro_orient in macros:
            for pin in pins:
                in_slice = place(pin, macro_width, macro_height, macro_x, macro_y, macro_orient)
                pin_rects.append(place(in_slice, slice_width, slice_height, slice_x, slice_y, slice_orient))
    print(f"nested pins: {len(pin_rects)} M4 supply pin rectangles of {len(macros)} macros in {len(slices)} slices",
          flush=True)

    # Hold every marker of the rule to a pin rectangle
    try:
        lines = open(args.markers).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.markers}: {error}")
    markers, outside = 0, []
    tolerance = 0.0015
    for line in lines:
        words = line.split()
        if not words or words[0] != args.rule:
            continue
        if len(words) != 5:
            fail(f"cannot read the marker line '{line}'")
        x1, y1, x2, y2 = (float(value) for value in words[1:])
        markers += 1
        inside = any(left - tolerance <= min(x1, x2) and max(x1, x2) <= right + tolerance and
                     bottom - tolerance <= min(y1, y2) and max(y1, y2) <= top + tolerance
                     for left, bottom, right, top in pin_rects)
        if not inside:
            outside.append(line)
    print(f"nested pins: {markers} markers of {args.rule} read, {markers - len(outside)} on a nested macro's pin",
          flush=True)
    for line in outside[:10]:
        print(f"nested pins: off every pin: {line}", flush=True)
    if outside:
        fail(f"{len(outside)} markers of {args.rule} lie off the nested macros' supply pins")
    print("nested pins: PASS", flush=True)


if __name__ == "__main__":
    main()
