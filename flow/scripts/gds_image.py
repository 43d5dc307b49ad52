#!/usr/bin/env python3
"""Layout picture from GDS."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

SLICE_LAYER = (1001, 0)
MACRO_LAYER = (1002, 0)
SPINE_LAYER = (1003, 0)
LABEL_LAYER = (1004, 0)
CELL_LAYER = (1005, 0)
MARK_LAYER = (1006, 0)


def lef_sizes(paths):
    """Width and height in um of each macro that the LEF files describe."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placed_components(path):
    """Name, master and placed origin (um) of each component of a DEF."""
    components = []
    units = None
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                components.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units))
    return components


def block_names(path, block):
    """Instance name of the block at each placed origin (um), from the top's DEF."""
    return {(x, y): name for name, master, x, y in placed_components(path) if master == block}


def marked_places(path, pattern):
    """Placed origin (um) of each component of the DEF whose name matches a pattern."""
    return [(x, y) for name, master, x, y in placed_components(path) if re.search(pattern, name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--cells", default=r"_ASAP7_75t_(L|R|SL)$", help="names of the standard cells")
    parser.add_argument("--filler", default=r"^(FILLER|TAPCELL|DECAP)", help="cells that are left out of the placed cells")
    parser.add_argument("--block", default="wdb_slice", help="hardened block whose instances are outlined")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF, which names the block instances")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files that give the macros' sizes")
    parser.add_argument("--mark", help="names of the DEF's components to mark, such as spare cells")
    parser.add_argument("--mark-size", type=float, default=4.0, help="side in um of each mark")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    sizes = lef_sizes(args.macro_lef)
    print(f"gds image: {top.name} {die.width():.2f} x {die.height():.2f} um, macros {', '.join(sorted(sizes))}")

    # Outline the block instances and mark the spine between their columns
    names = block_names(args.def_path, args.block)
    slices = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == args.block]
    if not slices or len(slices) != len(names):
        raise SystemExit(f"gds image: {len(slices)} instances of {args.block} in the GDS, {len(names)} in the DEF")
    slice_layer = layout.layer(*SLICE_LAYER)
    label_layer = layout.layer(*LABEL_LAYER)
    for box in slices:
        name = next((name for (x, y), name in names.items() if abs(x - box.left) + abs(y - box.bottom) < 0.01), None)
        if name is None:
            raise SystemExit(f"gds image: no {args.block} of the DEF stands at {box.left}, {box.bottom}")
        top.shapes(slice_layer).insert(box)
        west = box.center().x < die.center().x
        label = db.DText(name, db.DTrans(db.DVector(box.left + 4 if west else box.right - 4, box.top - 4)))
        label.halign = db.HAlign.HAlignLeft if west else db.HAlign.HAlignRight
        label.valign = db.VAlign.VAlignTop
        top.shapes(label_layer).insert(label)
    left = max(box.right for box in slices if box.center().x < die.center().x)
    right = min(box.left for box in slices if box.center().x > die.center().x)
    spine = db.DBox(left, die.bottom, right, die.top)
    top.shapes(layout.layer(*SPINE_LAYER)).insert(spine)
    label = db.DText("spine", db.DTrans(db.DVector(spine.center().x, spine.top - 4)))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignTop
    top.shapes(label_layer).insert(label)
    print(f"gds image: {len(slices)} {args.block} instances, spine {spine.width():.2f} um wide")

    # Draw each macro at its LEF size, since its GDS cell is empty
    macro_layer = layout.layer(*MACRO_LAYER)
    found = {}
    walker = top.begin_instances_rec()
    while not walker.at_end():
        name = walker.inst_cell().name
        if name in sizes:
            width, height = sizes[name]
            box = (walker.dtrans() * walker.inst_dtrans()) * db.DBox(0, 0, width, height)
            top.shapes(macro_layer).insert(box)
            found[name] = found.get(name, 0) + 1
        walker.next()
    print("gds image: " + ", ".join(f"{count} x {name}" for name, count in sorted(found.items())))

    # Cover the area of every placed logic cell, leaving out fill, taps and decaps
    standard = re.compile(args.cells)
    filler = re.compile(args.filler)
    covered = db.Region()
    walker = top.begin_instances_rec()
    counted = 0
    while not walker.at_end():
        cell = walker.inst_cell()
        if standard.search(cell.name) and not filler.match(cell.name):
            covered.insert((walker.trans() * walker.inst_trans()) * cell.bbox())
            counted += 1
        walker.next()
    top.shapes(layout.layer(*CELL_LAYER)).insert(covered.merged())
    print(f"gds image: {counted} placed cells")

    # Mark the asked components, each by a square about its origin
    if args.mark:
        places = marked_places(args.def_path, args.mark)
        if not places:
            raise SystemExit(f"gds image: no component of {args.def_path} matches {args.mark}")
        marks = db.Region()
        half = args.mark_size / 2
        for x, y in places:
            marks.insert(db.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu))
        top.shapes(layout.layer(*MARK_LAYER)).insert(marks.merged())
        print(f"gds image: {len(places)} components marked")

    # Show the cells, macros, outlines and labels alone
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#202020")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("bitmap-oversampling", "3")
    view.show_layout(layout, False)
    view.load_layer_props(args.lyp)
    view.max_hier()
    styles = {
        "%d/%d" % CELL_LAYER: dict(fill=0x8a9ab0, frame=0x8a9ab0, dither=0, width=0),
        "%d/%d" % SPINE_LAYER: dict(fill=0xe08020, frame=0xe08020, dither=1, width=2),
        "%d/%d" % MACRO_LAYER: dict(fill=0x8c2d19, frame=0x8c2d19, dither=0, width=0),
        "%d/%d" % SLICE_LAYER: dict(fill=0x1f4e8c, frame=0x1f4e8c, dither=1, width=3),
        "%d/%d" % LABEL_LAYER: dict(fill=0x202020, frame=0x202020, dither=1, width=0),
        "%d/%d" % MARK_LAYER: dict(fill=0xd01010, frame=0xd01010, dither=0, width=1),
    }
    shown = set()
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        key = f"{props.source_layer}/{props.source_datatype}"
        props.visible = key in styles
        if key in styles:
            style = styles[key]
            props.fill_color = style["fill"]
            props.frame_color = style["frame"]
            props.dither_pattern = style["dither"]
            props.width = style["width"]
            shown.add(key)
        view.set_layer_properties(layers, props)
        layers.next()

    # Add the drawn layers that the kit's properties lack, each later one over the ones before
    for key in [key for key in styles if key not in shown]:
        props = lay.LayerPropertiesNode()
        number, datatype = (int(part) for part in key.split("/"))
        props.source = f"{number}/{datatype}@1"
        style = styles[key]
        props.fill_color = style["fill"]
        props.frame_color = style["frame"]
        props.dither_pattern = style["dither"]
        props.width = style["width"]
        view.insert_layer(view.end_layers(), props)

    # Draw the whole die at the asked width
    height = max(1, int(args.width * die.height() / die.width()))
    view.zoom_box(die)
    view.save_image(args.png, args.width, height)
    print(f"gds image: wrote {args.png}, {args.width} x {height}")


if __name__ == "__main__":
    main()
