#!/usr/bin/env python3
"""Flat timing result."""

import argparse
import re
import sys
from pathlib import Path

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
problems = []


def progress(message):
    print(f"flat_summary: {message}", flush=True)


def problem(message):
    problems.append(message)
    print(f"flat_summary: FAIL, {message}", flush=True)


def number(text, pattern, where):
    match = re.search(pattern, text, re.M)
    if not match:
        problem(f"{where}: no line matches '{pattern}'")
        return None
    try:
        return float(match.group(1))
    except ValueError:
        problem(f"{where}: '{match.group(1)}' is not a number")
        return None


def read_session(folder):
    """Parse one session's summary into a dictionary."""
    name = folder.name
    summary = folder / "summary.txt"
    log = folder / "sta.log"
    result = {"name": name}
    if not log.is_file() or not re.search(r"^flat_timing: .*: done", log.read_text(errors="replace"), re.M):
        problem(f"{name}: the session did not finish ({log})")
        return None
    if not summary.is_file():
        problem(f"{name}: {summary} is missing")
        return None
    text = summary.read_text()

    # Both netlists linked into the four instances
    counts = dict(re.findall(r"^instance (\S+) (\d+)$", text, re.M))
    if sorted(counts) != INSTANCES:
        problem(f"{name}: instances {sorted(counts)} in place of {INSTANCES}")
    elif len({counts[instance] for instance in INSTANCES}) != 1 or counts["u_slice0"] == "0":
        problem(f"{name}: the instances hold {counts} cells, not one equal netlist")
    result["cells"] = counts.get("u_slice0")

    # Parasitics of both levels, every loaded driver annotated
    sources = dict(re.findall(r"^parasitics (wdb_\w+) \S+ (.+)$", text, re.M))
    for level in ("wdb_slice", "wdb_top"):
        if level not in sources:
            problem(f"{name}: no parasitics line for {level}")
    result["sources"] = sources
    count = number(text, r"^unannotated_count (\d+)$", name)
    drivers = re.findall(r"^unannotated (\S+) (\S+) (\d+)$", text, re.M)
    if count is not None and count != len(drivers):
        problem(f"{name}: {int(count)} drivers without parasitics counted, {len(drivers)} listed")
    loaded = [pin for pin, cell, loads in drivers if loads != "0" and not TIE_CELL.match(cell)]
    if loaded:
        problem(f"{name}: {len(loaded)} loaded drivers other than tie cells have no parasitics, first {loaded[0]}")
    result["unloaded"] = sum(1 for _, _, loads in drivers if loads == "0")
    result["ties"] = len(drivers) - len(loaded) - result["unloaded"]

    # Worst slack and total negative slack, in ps, of all paths and of those between registers
    for prefix in ("", "internal_"):
        for side, word in (("setup", "max"), ("hold", "min")):
            result[f"{prefix}{side}_worst"] = number(text, rf"^{prefix}{side}_worst worst slack {word} (-?[\d.]+)", name)
            result[f"{prefix}{side}_tns"] = number(text, rf"^{prefix}{side}_tns tns {word} (-?[\d.]+)", name)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the sessions")
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--manifest", required=True, help="manifest of the copied inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = []
    manifest = Path(args.manifest)
    if not manifest.is_file():
        problem(f"{manifest} is missing")
        orders = []
    else:
        orders = re.findall(r"^order (\S+) (.+)$", manifest.read_text(), re.M)
    for session in args.sessions:
        progress(f"reading {session}")
        result = read_session(Path(args.flat) / session)
        if result:
            results.append(result)

    if len(results) != len(args.sessions):
        problem(f"{len(args.sessions) - len(results)} of {len(args.sessions)} sessions could not be read")

    # Tabulate each session, and judge the paths between registers
    keys = ["setup_worst", "setup_tns", "hold_worst", "hold_tns", "internal_setup_worst", "internal_setup_tns",
            "internal_hold_worst", "internal_hold_tns"]
    lines = ["Flat timing of wdb_top with four routed slices, in ps", ""]
    lines.append(f"{'':<12} {'all paths':^43} {'between registers':^43}")
    lines.append(f"{'session':<12} " + " ".join(f"{label:>10}" for label in ["setup WNS", "setup TNS", "hold WNS", "hold TNS"] * 2))
    misses, notes = [], []
    for result in results:
        values = [result.get(key) for key in keys]
        if None in values:
            continue
        lines.append(f"{result['name']:<12} " + " ".join(f"{value:>10.1f}" for value in values))
        for side in ("setup", "hold"):
            worst = result[f"internal_{side}_worst"]
            if worst < 0:
                misses.append(f"{side} {worst:.1f} ps (TNS {result[f'internal_{side}_tns']:.1f}) between registers in {result['name']}")
            elif result[f"{side}_worst"] < 0:
                notes.append(f"{side} {result[f'{side}_worst']:.1f} ps in {result['name']} is on a path from or to a top port, "
                             "against the mean arrival of all registers; sign-off holds the top's ports to its own registers")
    lines.append("")
    for result in results:
        for level, source in sorted(result["sources"].items()):
            lines.append(f"{result['name']}: parasitics of {level} from {source}")
        lines.append(f"{result['name']}: {result['cells']} cells in each slice instance; without parasitics "
                     f"{result['ties']} tie cells and {result['unloaded']} drivers without load")
    for level, order in orders:
        lines.append(f"note: {level} was {order}")
    for message in notes:
        lines.append(f"note: {message}")
    for message in misses:
        lines.append(f"miss: {message}")
    for message in problems:
        lines.append(f"error: {message}")

    verdict = "FAIL" if misses or problems else "PASS"
    if results and not problems:
        worst = {side: min(results, key=lambda result: result[f"internal_{side}_worst"]) for side in ("setup", "hold")}
        figures = ", ".join(f"{side} WNS {worst[side][f'internal_{side}_worst']:.1f} ps ({worst[side]['name']})" for side in worst)
        figures += " between registers"
        lowest = {side: min(result[f"{side}_worst"] for result in results) for side in ("setup", "hold")}
        figures += f"; all paths {lowest['setup']:.1f} and {lowest['hold']:.1f} ps"
    else:
        figures = "not measured"
    line = f"check flat timing: {verdict}  {figures}"
    lines.append(line)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:4 + len(results)]))
    print(line, flush=True)
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
