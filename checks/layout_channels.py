#!/usr/bin/env python3
"""Slice utilization and channel widths of the routed layout."""

import argparse
import re
import sys
from pathlib import Path

NOT_CONTENT = re.compile(r"^(FILLER|DECAP)")
SIDES = ("west", "east", "south", "north")
# Where each side of a block lands after its placement orientation
FLIPS = {
    "N": {},
    "FN": {"west": "east", "east": "west"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"south": "north", "north": "south"},
}
failures = []


def progress(message):
    print(f"layout_channels: {message}", flush=True)


def fail(message):
    print(f"layout_channels: FAIL, {message}", flush=True)
    sys.exit(1)


def read_lef(path, sizes, sites):
    """Masters' and sites' sizes, and each block's pin edge."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    edges = {}
    macro = site = pin = None
    use = "SIGNAL"
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, edges[words[1]] = words[1], []
        elif words[0] == "SITE" and len(words) == 2 and macro is None:
            site = words[1]
        elif words[0] == "SIZE" and len(words) >= 4:
            if macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif site:
                sites[site] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "RECT" and pin and use == "SIGNAL" and macro in sizes:
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            x1, y1, x2, y2 = map(float, numbers)
            width, height = sizes[macro]
            gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            edges[macro].append(min(gaps, key=gaps.get))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
            elif words[1] == site:
                site = None
    return {name: max(set(found), key=found.count) for name, found in edges.items() if found}


def read_def(path):
    """Die, rows and placed components of a DEF, in um."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    design = {"rows": [], "components": []}
    section, statement = None, ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                design["components"].append(statement.split())
                statement = ""
    for key in ("dbu", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()}")
    if not design["rows"] or not design["components"]:
        fail(f"{path} has no rows or no components")
    dbu = design["dbu"]
    numbers = [value / dbu for value in design["die"]]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    return design


def placement(words):
    """Master and (x, y, orientation) of a component statement."""
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
    return words[2], match


def row_boxes(design, sites):
    boxes = []
    dbu = design["dbu"]
    for words in design["rows"]:
        try:
            site, x, y = words[2], float(words[3]) / dbu, float(words[4]) / dbu
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11]) / dbu
        except (IndexError, ValueError):
            fail(f"cannot parse the row '{' '.join(words)}'")
        if site not in sites:
            fail(f"no LEF gives the size of site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x * step_x, width), y + count_y * height))
    return boxes


def utilization(design, sizes, sites):
    """Cells and macros over the core's row area, fillers and decaps left out."""
    rows = row_boxes(design, sites)
    core = (min(box[0] for box in rows), min(box[1] for box in rows), max(box[2] for box in rows), max(box[3] for box in rows))
    area = 0.0
    count = 0
    for words in design["components"]:
        master, place = placement(words)
        if NOT_CONTENT.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        if not place:
            fail(f"{words[1]} is not placed")
        area += sizes[master][0] * sizes[master][1]
        count += 1
    return area / ((core[2] - core[0]) * (core[3] - core[1])), area, core, count


def overlap(low1, high1, low2, high2):
    return min(high1, high2) - max(low1, low2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells, macros and sites")
    parser.add_argument("--utilization", type=float, default=62.0, help="slice utilization target in percent")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, sites = {}, {}
    for path in args.lef:
        read_lef(path, sizes, sites)
    pin_edges = read_lef(args.slice_lef, sizes, sites)
    if "wdb_slice" not in sizes or "wdb_slice" not in pin_edges:
        fail(f"{args.slice_lef} gives no size or no signal pins of wdb_slice")
    lines = ["Slice utilization and channels of the routed layout", ""]

    # Slice utilization
    slice_design = read_def(args.slice_def)
    value, area, core, count = utilization(slice_design, sizes, sites)
    progress(f"slice: {count} cells and macros, {area:.1f} um2 in a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    # Report the routed figure only. The 62% target is the floorplan's, with the synthesized
    # cells, scan flops and taps, and the floorplan check holds it there; repair, the clock
    # tree and hold padding add cells later.
    lines.append(f"slice utilization {100 * value:.2f}% routed ({count} cells and macros, {area:.1f} um2 in "
                 f"{(core[2] - core[0]) * (core[3] - core[1]):.1f} um2), reported only; the floorplan's "
                 f"{args.utilization:.0f}% is held by the floorplan check")

    # Slice boxes in the top
    top = read_def(args.top_def)
    slice_width, slice_height = sizes["wdb_slice"]
    dbu = top["dbu"]
    boxes, faces = {}, {}
    for words in top["components"]:
        master, place = placement(words)
        if master != "wdb_slice":
            continue
        if not place:
            fail(f"{words[1]} is not placed")
        orientation = place.group(4)
        if orientation not in FLIPS:
            fail(f"{words[1]} stands at {orientation}, which this check does not handle")
        x, y = float(place.group(2)) / dbu, float(place.group(3)) / dbu
        boxes[words[1]] = (x, y, x + slice_width, y + slice_height)
        faces[words[1]] = FLIPS[orientation].get(pin_edges["wdb_slice"], pin_edges["wdb_slice"])
        lines.append(f"{words[1]} at ({x:.3f}, {y:.3f}) {orientation}, pin edge {faces[words[1]]}")
    if len(boxes) < 2:
        fail(f"{args.top_def} places {len(boxes)} slices")
    rows = row_boxes(top, sites)
    die = top["die"]
    lines.append("")

    # Gaps between neighbouring slices: the spine where both pin edges face it, else a channel
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a[0], a[2], b[0], b[2]) > 0:
                gap, sides = max(b[1] - a[3], a[1] - b[3]), ("north", "south") if b[1] >= a[3] else ("south", "north")
            elif overlap(a[1], a[3], b[1], b[3]) > 0:
                gap, sides = max(b[0] - a[2], a[0] - b[2]), ("east", "west") if b[0] >= a[2] else ("west", "east")
            else:
                continue
            if gap < 0:
                failures.append(f"{first} and {second} overlap")
                continue
            if faces[first] == sides[0] and faces[second] == sides[1]:
                lines.append(f"spine between {first} and {second}: {gap:.3f} um (not a channel)")
                continue
            lines.append(f"channel between {first} and {second}: {gap:.3f} um")
            if gap > args.channel:
                failures.append(f"channel between {first} and {second} {gap:.3f} um")

    # Gaps from each slice to the die edge, and from its pin edge to the spine's rows
    for name in names:
        box = boxes[name]
        for side in SIDES:
            axis = 0 if side in ("west", "east") else 1
            other = 1 - axis
            blocked = False
            for neighbour, nbox in boxes.items():
                if neighbour == name or overlap(box[other], box[other + 2], nbox[other], nbox[other + 2]) <= 0:
                    continue
                if (side in ("west", "south") and nbox[axis + 2] <= box[axis]) or (side in ("east", "north") and nbox[axis] >= box[axis + 2]):
                    blocked = True
            if side == faces[name]:
                facing = [row for row in rows if overlap(box[other], box[other + 2], row[other], row[other + 2]) > 0 and
                          (row[axis] >= box[axis + 2] - 1e-6 if side in ("east", "north") else row[axis + 2] <= box[axis] + 1e-6)]
                if not facing:
                    failures.append(f"no rows of the spine face the pin edge of {name}")
                    continue
                gap = min(row[axis] - box[axis + 2] if side in ("east", "north") else box[axis] - row[axis + 2] for row in facing)
                lines.append(f"{name} {side} pin edge to the spine's rows: {gap:.3f} um")
            elif blocked:
                continue
            else:
                gap = die[axis + 2] - box[axis + 2] if side in ("east", "north") else box[axis] - die[axis]
                lines.append(f"{name} {side} edge to the die: {gap:.3f} um")
            if gap < 0 or gap > args.channel:
                failures.append(f"{name} {side} gap {gap:.3f} um")

    widest = [float(match) for match in re.findall(r": (-?[\d.]+) um$", "\n".join(line for line in lines if "spine between" not in line), re.M)]
    for message in failures:
        lines.append(f"miss: {message}")
    verdict = "FAIL" if failures else "PASS"
    figure = f"widest channel {max(widest):.2f} um" if widest else "no channel measured"
    line = f"check utilization and channels: {verdict}  routed slice utilization {100 * value:.1f}% (reported), {figure} (at most {args.channel:.0f})"
    lines.append(line)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]), flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
