#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import csv
import subprocess
import sys
from pathlib import Path

from file_digest import digest

FIELDS = ["file", "level", "view", "corner", "mode", "sha256", "commit", "database", "database_sha256",
          "signoff_run", "signoff_verdict", "source", "note"]


def fail(message):
    print(f"handoff_manifest: FAIL, {message}", flush=True)
    sys.exit(1)


def commit():
    """The checked-out commit, marked when tracked files differ from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        fail(f"git rev-parse failed: {head.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("+modified" if changed.stdout.strip() else "")


def read_inputs(path):
    """database, def, netlist, gds and signoff lines of one level."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            found[words[0]] = words[1:]
    for key in ("database", "def", "netlist", "gds", "signoff"):
        if key not in found:
            fail(f"{path} has no {key} line")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", action="append", required=True)
    parser.add_argument("--inputs", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    parser.add_argument("--empty", nargs=2, action="append", metavar=("LEVEL", "FILE"), default=[])
    parser.add_argument("--placeholders", nargs=2, action="append", metavar=("LEVEL", "FILE"), default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    inputs = {level: read_inputs(path) for level, path in args.inputs}
    empty = {level: Path(path).read_text().split() for level, path in args.empty}
    placeholders = {level: Path(path).read_text().split() for level, path in args.placeholders}
    revision = commit()

    rows = []
    lines = []
    for rows_file in args.rows:
        if not Path(rows_file).is_file():
            fail(f"{rows_file} is missing, so a level's views were not written")
        lines += Path(rows_file).read_text().splitlines()
    for line in lines:
        words = line.split()
        if len(words) != 6:
            fail(f"unparsed row '{line}'")
        path, level, view, corner, mode, source = words
        if level not in inputs:
            fail(f"no inputs of {level} for {path}")
        if not Path(path).is_file():
            fail(f"{path} is missing")
        facts = inputs[level]
        database, database_sha = facts["database"][0], facts["database"][2]
        run, verdict = facts["signoff"][0], " ".join(facts["signoff"][2:])
        uses_run = view in ("SPEF", "Liberty", "SDC")

        # Name the origin of each view
        if source == "signoff":
            source = f"{run}/parasitics, sign-off's extraction of {facts['def'][0]}"
        elif source == "netlist":
            source = facts["netlist"][0]
        elif source == "gds":
            source = facts["gds"][0]
        elif source == "database":
            source = database
        elif source == "database+signoff":
            source = f"{database} with the {corner} parasitics of sign-off"
        note = ""
        if view == "GDS":
            cells = empty.get(level, [])
            pinned = placeholders.get(level, [])
            note = "the layout that sign-off's DRC and LVS judged"
            if level == "wdb_top":
                note += ", merged once from the routed DEF, the kit's cell layouts and the slice's GDS"
            else:
                note += ", the layout flow's merge of the routed DEF with the kit's cell layouts"
            if pinned:
                note += (f"; {' and '.join(pinned)} {'holds' if len(pinned) == 1 else 'hold'} the LEF pin shapes only, "
                         "to be replaced by the macro's own layout at the final merge")
            if len(cells) == 1:
                note += f"; {cells[0]} has no layout in the kit and is an empty cell"
            elif cells:
                note += f"; {' and '.join(cells)} have no layout in the kit and are empty cells"
        elif view == "Liberty":
            note = "written in a session with only this corner loaded, from the functional constraints without drivers"
        elif view == "SDC":
            note = "standalone, sources no other file; port delays count from a named reference register"
        elif view == "LEF":
            note = "abstract with every used layer blocked over the die"
        rows.append({
            "file": Path(path).resolve().relative_to(out.parent.resolve()).as_posix(),
            "level": level, "view": view, "corner": corner, "mode": mode,
            "sha256": digest(path), "commit": revision,
            "database": database, "database_sha256": database_sha,
            "signoff_run": run if uses_run else "-", "signoff_verdict": verdict if uses_run else "-",
            "source": source, "note": note,
        })

    with open(out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff_manifest: wrote {out}, {len(rows)} views at {revision}", flush=True)


if __name__ == "__main__":
    main()
