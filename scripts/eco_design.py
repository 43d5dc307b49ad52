#!/usr/bin/env python3
"""Point a patched design description at the patched copy of the sources."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="patched design description in the copy")
parser.add_argument("--root", required=True, help="the copy's folder, relative to the project")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Move every project file of the description into the copy
moved = 0


def relocate(path):
    global moved
    if path.split("/")[0] in ("rtl", "tb", "doc"):
        moved += 1
        return f"{args.root}/{path}"
    return path


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["spec"] = relocate(design["spec"])
if moved == 0:
    sys.exit("eco design: no file of the description lies in rtl/, tb/ or doc/")

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {moved} files point into {args.root}, written to {args.out}")
