#!/usr/bin/env python3
"""Routed inputs of the checks."""

import argparse
import hashlib
import json
import shutil
import subprocess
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
        fail(f"{source} changed while it was copied, so a tool is writing it")
    return target


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def run_commit(inputs):
    """The newest commit whose tracked files equal the inputs that a sign-off run hashed."""
    try:
        tracked = set(git("ls-files", "-z").split("\0"))
    except (OSError, subprocess.CalledProcessError) as error:
        return None, f"git could not list the tracked inputs ({error})"
    paths = sorted(path for path in inputs if path in tracked)
    if not paths:
        return None, "the run hashed no tracked file"
    blobs = {}
    commits = git("rev-list", "--max-count=400", "HEAD", "--", *paths).split()
    for number, commit in enumerate(commits):
        listing = {}
        for line in git("ls-tree", "-r", commit, "--", *paths).splitlines():
            meta, path = line.split("\t", 1)
            listing[path] = meta.split()[2]
        if set(listing) != set(paths):
            continue
        for blob in listing.values():
            if blob not in blobs:
                content = subprocess.run(["git", "cat-file", "blob", blob], capture_output=True, check=True).stdout
                blobs[blob] = hashlib.sha256(content).hexdigest()
        if all(blobs[listing[path]] == inputs[path] for path in paths):
            # Name the newest commit that still holds these inputs, just before the next change
            newest = "HEAD" if number == 0 else commits[number - 1] + "^"
            short = git("rev-parse", "--short", newest).strip()
            last = git("rev-parse", "--short", commit).strip()
            return short, f"its {len(paths)} tracked inputs equal those of {short}, as last changed in {last}"
    return None, f"no commit of the last 400 holds the {len(paths)} tracked inputs of the run"


def signoff_run(level, folders, def_path, def_digest):
    """The first sign-off run of the level that holds its netlist and both corners' parasitics."""
    for folder in folders:
        report = folder / "report.json"
        files = {"netlist": folder / "layout" / "final.v"}
        files.update({corner: folder / "parasitics" / f"{name}.spef" for corner, name in CORNERS.items()})
        if not report.is_file():
            progress(f"{level}: {folder} holds no finished run")
            continue
        missing = [str(path) for path in files.values() if not path.is_file()]
        if missing:
            fail(f"{level}: the sign-off run {folder} lacks {', '.join(missing)}")
        try:
            data = json.loads(report.read_text())
        except json.JSONDecodeError as error:
            fail(f"{report} cannot be parsed: {error}")
        inputs = data.get("inputs", {})
        if inputs.get(def_path) != def_digest:
            fail(f"{level}: the sign-off run {folder} read {def_path} as {str(inputs.get(def_path))[:12]}, "
                 f"but it is now {def_digest[:12]}, so the layout was rebuilt since that run")
        return folder, files, data
    fail(f"{level}: no finished sign-off run in {', '.join(str(folder) for folder in folders) or 'no folder'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs=2, action="append", metavar=("LEVEL", "DIR"), required=True)
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "DIR"), default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    manifest = []
    runs = {}
    for level, results in args.results:
        results = Path(results)
        def_path = results / "7_eco.def"
        routed = results / "6_final.odb"
        for path in (def_path, routed):
            if not path.is_file():
                fail(f"{path} is missing")
        if def_path.stat().st_mtime < routed.stat().st_mtime:
            fail(f"{level}: 7_eco.def is older than 6_final.odb, so the level is being rebuilt")

        # Copy the routed DEF after the ECO, for the layout checks
        target = out / level
        target.mkdir(exist_ok=True)
        def_digest = digest(def_path)
        copy(def_path, target / def_path.name)
        if digest(target / def_path.name) != def_digest:
            fail(f"{def_path} changed while it was copied")
        manifest.append(f"def {level} {target / def_path.name} sha256 {def_digest}")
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
                view = results / f"wdb_slice_{corner}.lib"
                if not view.is_file():
                    fail(f"{view} is missing")
                manifest.append(f"view {level} {corner} {copy(view, target / view.name)}")
        progress(f"{level}: copied the routed DEF from {results}")

        # Take the netlist and parasitics of sign-off's run on that DEF
        folders = [Path(folder) for name, folder in args.signoff if name == level]
        folder, files, report = signoff_run(level, folders, str(def_path), def_digest)
        netlist = copy(files["netlist"], target / "final.v")
        manifest.append(f"netlist {level} {netlist}")
        for corner in CORNERS:
            spef = copy(files[corner], target / f"{CORNERS[corner]}.spef")
            manifest.append(f"spef {level} {corner} {spef} sign-off {folder}")
        commit, how = run_commit(report.get("inputs", {}))
        not_run = len(report.get("not_run", []))
        manifest.append(f"run {level} {folder} verdict {report.get('verdict', 'none')} not_run {not_run} commit {commit or 'unknown'}")
        manifest.append(f"note {level}: commit of the run: {how}")
        if not_run:
            manifest.append(f"note {level}: the sign-off run {folder} left {not_run} checks out (--only), so it was no whole run")
        runs[level] = report.get("inputs", {})
        progress(f"{level}: netlist and parasitics of the sign-off run {folder} ({report.get('verdict')}, "
                 f"{not_run} checks not run), commit {commit or 'unknown'}: {how}")

    # Note whether the top's run read the slice's abstract as it now stands
    slice_lef = [path for path in runs.get("wdb_top", {}) if path.endswith("/wdb_slice.lef")]
    results = dict(args.results)
    if "wdb_slice" in results and slice_lef:
        current = digest(Path(results["wdb_slice"]) / "wdb_slice.lef")
        if runs["wdb_top"][slice_lef[0]] != current:
            manifest.append("note wdb_top: the top's sign-off run read another slice abstract than the slice's results hold now")
    routed = {level: Path(path, "7_eco.def").stat().st_mtime for level, path in args.results}
    if {"wdb_slice", "wdb_top"} <= set(routed):
        lag = (routed["wdb_slice"] - routed["wdb_top"]) / 60
        order = f"routed {lag:.0f} min after the top, which was built on older views" if lag > 0 else "routed before the top"
        manifest.append(f"order wdb_slice {order}")
        progress(f"wdb_slice: {order}")

    (out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    progress(f"wrote {out / 'manifest.txt'}")


if __name__ == "__main__":
    main()
