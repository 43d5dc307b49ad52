#!/usr/bin/env python3
"""Routed database and sign-off run of one level, checked before the hand-off views."""

import argparse
import json
import sys
from pathlib import Path

from file_digest import digest

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def fail(level, message):
    print(f"handoff_inputs: FAIL, {level}: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--gds", required=True, help="the layout that the level delivers")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = args.level

    # Check that the routed files come from one run of the ECO stage
    results = Path(args.results)
    database = results / "7_eco.odb"
    files = {suffix: results / f"7_eco.{suffix}" for suffix in ("odb", "def", "v")}
    for path in files.values():
        if not path.is_file():
            fail(level, f"{path} is missing; route the level first")
    for suffix in ("def", "v"):
        if files[suffix].stat().st_mtime < database.stat().st_mtime:
            fail(level, f"{files[suffix]} is older than {database}, so the level is being rebuilt")

    # Check that the sign-off run finished on exactly this DEF
    run = Path(args.signoff)
    report = run / "report.json"
    if not report.is_file():
        fail(level, f"no sign-off run in {run} ({report} is missing); run 'signoff run signoff/{level}.toml "
                    f"--out {run}' or set HANDOFF_SIGNOFF_{level}")
    try:
        content = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(level, f"{report} cannot be parsed: {error}")
    def_digest = digest(files["def"])
    inputs = content.get("inputs", {})
    if def_digest not in inputs.values():
        fail(level, f"the sign-off run in {run} did not read {files['def']} as it is now (SHA-256 {def_digest[:12]})")
    gds = Path(args.gds)
    if not gds.is_file():
        fail(level, f"{gds} is missing")
    gds_digest = digest(gds)
    if gds_digest not in inputs.values():
        fail(level, f"the sign-off run in {run} did not judge {gds} as it is now (SHA-256 {gds_digest[:12]})")
    for mode in ("func", "shift"):
        constraints = Path(f"constraints/{level}_{mode}.sdc")
        if inputs.get(constraints.as_posix()) != digest(constraints):
            fail(level, f"the sign-off run in {run} read another {constraints} than this checkout's")
    for corner, name in SIGNOFF_CORNERS.items():
        spef = run / "parasitics" / f"{name}.spef"
        if not spef.is_file():
            fail(level, f"the sign-off run in {run} has no {corner} parasitics {spef}")
    verdict = content.get("verdict", "unknown")
    print(f"handoff_inputs: {level}: {database} with sign-off run {run} ({verdict})", flush=True)

    lines = [
        f"database {database.resolve()} sha256 {digest(database)}",
        f"def {files['def'].resolve()} sha256 {def_digest}",
        f"netlist {files['v'].resolve()}",
        f"gds {gds.resolve()} sha256 {gds_digest}",
        f"signoff {run.resolve()} verdict {verdict}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
