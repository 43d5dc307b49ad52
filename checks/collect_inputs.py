#!/usr/bin/env python3
"""Routed inputs of the checks."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"collect_inputs: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"collect_inputs: {message}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def copy(source, target):
    """Copy a file and refuse it if it changed meanwhile."""
    before = source.stat()
    shutil.copy2(source, target)
    after = source.stat()
    if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size):
        fail(f"{source} changed while it was copied, so the flow is writing it")
    return target


def signoff_parasitics(level, def_digest, folders):
    """Take parasitics from the first sign-off run that read exactly this DEF."""
    for folder in folders:
        report = folder / "report.json"
        if not report.is_file():
            continue
        try:
            inputs = json.loads(report.read_text()).get("inputs", {})
        except json.JSONDecodeError as error:
            fail(f"{report} cannot be parsed: {error}")
        if def_digest not in inputs.values():
            continue
        files = {corner: folder / "parasitics" / f"{name}.spef" for corner, name in CORNERS.items()}
        missing = [str(path) for path in files.values() if not path.is_file()]
        if missing:
            progress(f"{level}: {folder} read this DEF but lacks {', '.join(missing)}")
            continue
        return folder, files
    progress(f"{level}: none of {len(folders)} sign-off folders holds a finished run on this DEF")
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs=2, action="append", metavar=("LEVEL", "DIR"), required=True)
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "DIR"), default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    manifest = []
    for level, results in args.results:
        results = Path(results)
        files = {suffix: results / f"6_final.{suffix}" for suffix in ("v", "def", "spef")}
        for path in files.values():
            if not path.is_file():
                fail(f"{path} is missing")
        routed = results / "5_route.odb"
        if not routed.is_file():
            fail(f"{routed} is missing")
        stale = [path.name for path in files.values() if path.stat().st_mtime < routed.stat().st_mtime]
        if stale:
            fail(f"{level}: {', '.join(stale)} older than 5_route.odb, so the level is being rebuilt")

        # Copy the netlist, DEF and flow parasitics of one flow run
        target = out / level
        target.mkdir(exist_ok=True)
        def_digest = digest(files["def"])
        for suffix, path in files.items():
            copy(path, target / path.name)
        if digest(target / "6_final.def") != def_digest:
            fail(f"{files['def']} changed while it was copied")
        manifest.append(f"netlist {level} {target / '6_final.v'}")
        manifest.append(f"def {level} {target / '6_final.def'} sha256 {def_digest}")
        if level == "wdb_slice":
            lef = results / "wdb_slice.lef"
            if not lef.is_file():
                fail(f"{lef} is missing")
            manifest.append(f"lef {level} {copy(lef, target / lef.name)}")
            for corner in CORNERS:
                latency = results / f"wdb_slice_{corner}.latency"
                if not latency.is_file():
                    fail(f"{latency} is missing")
                manifest.append(f"latency {level} {corner} {copy(latency, target / latency.name)}")
        progress(f"{level}: copied the routed netlist, DEF and parasitics from {results}")

        # Prefer sign-off's own extraction of the same DEF
        folders = [Path(folder) for name, folder in args.signoff if name == level]
        folder, parasitics = signoff_parasitics(level, def_digest, folders)
        for corner in CORNERS:
            if folder:
                spef = copy(parasitics[corner], target / f"signoff_{CORNERS[corner]}.spef")
                manifest.append(f"spef {level} {corner} {spef} sign-off {folder}")
            else:
                manifest.append(f"spef {level} {corner} {target / '6_final.spef'} flow {results}")
        source = f"sign-off's extraction in {folder}" if folder else f"the flow's 6_final.spef in {results}"
        progress(f"{level}: parasitics from {source}")

    # Note the order in which the levels were routed
    routed = {level: Path(results, "6_final.def").stat().st_mtime for level, results in args.results}
    if {"wdb_slice", "wdb_top"} <= set(routed):
        lag = (routed["wdb_slice"] - routed["wdb_top"]) / 60
        order = f"routed {lag:.0f} min after the top, which was built on older views" if lag > 0 else "routed before the top"
        manifest.append(f"order wdb_slice {order}")
        progress(f"wdb_slice: {order}")

    (out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    progress(f"wrote {out / 'manifest.txt'}")


if __name__ == "__main__":
    main()
