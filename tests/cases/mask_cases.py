#!/usr/bin/env python3
"""Changed copies of a top layout, for the mask compare's cases."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SKIPPED_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)")


def site_width(lef, site):
    text = Path(lef).read_text()
    match = re.search(rf"^SITE {re.escape(site)}\b.*?SIZE\s+([\d.]+)\s+BY", text, re.S | re.M)
    if not match:
        sys.exit(f"mask_cases: {lef} defines no site {site}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", required=True, help="a cell LEF that defines the placement site")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.base)
    top = layout.top_cell()
    step = round(site_width(args.lef, args.site) / layout.dbu)

    # Move the first logic cell placed in the top one site to the right
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" in name and not SKIPPED_CELLS.search(name) and not instance.is_regular_array():
            break
    else:
        sys.exit(f"mask_cases: {top.name} places no logic cell")
    before = instance.trans.disp
    instance.transform(db.Trans(step, 0))
    print(f"mask_cases: moved {name} at {before} by {step} dbu to {instance.trans.disp}", flush=True)
    layout.write(str(out / "moved.gds"))
    instance.transform(db.Trans(-step, 0))

    # Add one M3 wire in the top cell, at the centre of its outline
    centre = top.bbox().center()
    wire = db.Box(centre.x, centre.y, centre.x + 40 * step, centre.y + step)
    top.shapes(layout.layer(30, 0)).insert(wire)
    print(f"mask_cases: added M3 {wire} to {top.name}", flush=True)
    layout.write(str(out / "m3_wire.gds"))


if __name__ == "__main__":
    main()
