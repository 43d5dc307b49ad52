#!/usr/bin/env python3
"""Flat timing result."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_paths import INSTANCES, ParseError, instance_of, read_summary  # noqa: E402

TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
REGISTER_CLASSES = ["top only", "top to slice", "slice to top", "slice internal"]
PORT_CLASSES = ["input to top", "input to slice", "top to output", "slice to output", "input to output"]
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


def path_class(start, end):
    """Class of a path by its start and end pins, and the slice instance that it touches."""
    start_place = "input" if "/" not in start else instance_of(start) or "top"
    end_place = "output" if "/" not in end else instance_of(end) or "top"
    instance = next((place for place in (start_place, end_place) if place in INSTANCES), None)
    places = ["slice" if place in INSTANCES else place for place in (start_place, end_place)]
    if places == ["top", "top"]:
        return "top only", None
    if places == ["slice", "slice"]:
        return ("slice internal" if start_place == end_place else "slice to slice"), instance
    return f"{places[0]} to {places[1]}", instance


def read_paths(path):
    """Worst setup and hold slack of each class and of each slice instance in it."""
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    worst = {}
    for row, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            raise ParseError(f"{path}:{row}: cannot parse '{line[:120]}'")
        try:
            slack = float(fields[1])
        except ValueError:
            raise ParseError(f"{path}:{row}: the slack '{fields[1]}' is not a number")
        side = "setup" if fields[0] == "max" else "hold"
        kind, instance = path_class(fields[2], fields[3])
        keys = [(side, kind, None)] + ([(side, kind, instance)] if instance else [])
        for key in keys:
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, fields[2], fields[3])
    return worst


def read_session(folder):
    """Parse one session's summary and worst paths into a dictionary."""
    name = folder.name
    log = folder / "sta.log"
    if not log.is_file() or not re.search(r"^flat_timing: .*: done", log.read_text(errors="replace"), re.M):
        problem(f"{name}: the session did not finish ({log})")
        return None
    try:
        summary = read_summary(folder)
    except ParseError as error:
        problem(f"{name}: {error}")
        return None
    text = summary["text"]
    result = {"name": name, "runs": summary["runs"]}

    # Both netlists linked into the four instances
    counts = dict(re.findall(r"^instance (\S+) (\d+)$", text, re.M))
    if sorted(counts) != INSTANCES:
        problem(f"{name}: instances {sorted(counts)} in place of {INSTANCES}")
    elif len({counts[instance] for instance in INSTANCES}) != 1 or counts["u_slice0"] == "0":
        problem(f"{name}: the instances hold {counts} cells, not one equal netlist")
    result["cells"] = counts.get("u_slice0")

    # Sign-off's netlists and parasitics of both levels, every loaded driver annotated
    sources = dict(re.findall(r"^parasitics (wdb_\w+) \S+ (.+)$", text, re.M))
    for level in ("wdb_slice", "wdb_top"):
        if level not in sources:
            problem(f"{name}: no parasitics line for {level}")
        elif not sources[level].startswith("sign-off "):
            problem(f"{name}: the parasitics of {level} come from {sources[level]}, not from a sign-off run")
        if level not in summary["runs"]:
            problem(f"{name}: no sign-off run of {level} is named")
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

    # Worst slack and total negative slack of all paths, in ps
    for side, word in (("setup", "max"), ("hold", "min")):
        result[f"{side}_worst"] = number(text, rf"^{side}_worst worst slack {word} (-?[\d.]+)", name)
        result[f"{side}_tns"] = number(text, rf"^{side}_tns tns {word} (-?[\d.]+)", name)

    # Worst paths of each class
    try:
        result["classes"] = read_paths(folder / "paths.txt")
    except ParseError as error:
        problem(f"{name}: {error}")
        return None
    for kind in REGISTER_CLASSES:
        for side in ("setup", "hold"):
            if (side, kind, None) not in result["classes"]:
                problem(f"{name}: no {side} path of the class {kind} was timed")
    return result


def slack_text(entry):
    return f"{entry[0]:8.1f}" if entry else "       -"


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
        notes_in = []
    else:
        notes_in = re.findall(r"^(?:order|note) (\S+?):? (.+)$", manifest.read_text(), re.M)
    for session in args.sessions:
        progress(f"reading {session}")
        result = read_session(Path(args.flat) / session)
        if result:
            results.append(result)
    if len(results) != len(args.sessions):
        problem(f"{len(args.sessions) - len(results)} of {len(args.sessions)} sessions could not be read")

    # Tabulate the worst slack of each class in each session
    lines = ["Flat timing of wdb_top with four routed slices, in ps", ""]
    for result in results:
        for level in ("wdb_slice", "wdb_top"):
            lines.append(f"{result['name']}: {level} from sign-off run {result['runs'].get(level, 'none')}")
    lines.append("")
    lines.append(f"{'session':<12} {'class':<16} {'setup':>8} {'hold':>8}  worst setup path")
    misses, notes = [], []
    for result in results:
        for kind in REGISTER_CLASSES + ["slice to slice"] + PORT_CLASSES:
            setup = result["classes"].get(("setup", kind, None))
            hold = result["classes"].get(("hold", kind, None))
            if not setup and not hold:
                continue
            where = f"{setup[1]} -> {setup[2]}" if setup else ""
            lines.append(f"{result['name']:<12} {kind:<16} {slack_text(setup)} {slack_text(hold)}  {where}")
            for side, entry in (("setup", setup), ("hold", hold)):
                if not entry or entry[0] >= 0:
                    continue
                message = f"{side} {entry[0]:.1f} ps, {kind}, in {result['name']}: {entry[1]} -> {entry[2]}"
                if kind in PORT_CLASSES:
                    notes.append(message + "; port budgets count here from the mean arrival of all registers, the "
                                 "slices' included, while sign-off holds the top's ports to its own registers")
                else:
                    misses.append(message)
        lines.append(f"{result['name']:<12} {'all paths':<16} {result['setup_worst']:8.1f} {result['hold_worst']:8.1f}  "
                     f"TNS {result['setup_tns']:.1f} and {result['hold_tns']:.1f}")
    lines.append("")
    lines.append("Worst slack seen in each slice instance, among the 40 worst paths of each group")
    lines.append(f"{'session':<12} {'class':<16} " + " ".join(f"{instance:>17}" for instance in INSTANCES))
    for result in results:
        for kind in ("top to slice", "slice to top", "slice internal"):
            cells = []
            for instance in INSTANCES:
                setup = result["classes"].get(("setup", kind, instance))
                hold = result["classes"].get(("hold", kind, instance))
                cells.append(f"{slack_text(setup).strip():>8} {slack_text(hold).strip():>8}")
            lines.append(f"{result['name']:<12} {kind:<16} " + " ".join(cells))
    lines.append("(setup and hold in each instance column; - where none of the 40 was in that instance)")
    lines.append("")
    for result in results:
        lines.append(f"{result['name']}: {result['cells']} cells in each slice instance; without parasitics "
                     f"{result['ties']} tie cells and {result['unloaded']} drivers without load")
    for level, note in notes_in:
        lines.append(f"note: {level}: {note}")
    for message in notes:
        lines.append(f"note: {message}")
    for message in misses:
        lines.append(f"miss: {message}")
        print(lines[-1], flush=True)
    for message in problems:
        lines.append(f"error: {message}")

    verdict = "FAIL" if misses or problems else "PASS"
    if results and not problems:
        figures = []
        for side in ("setup", "hold"):
            entries = [(result["classes"][(side, kind, None)][0], kind, result["name"])
                       for result in results for kind in REGISTER_CLASSES]
            slack, kind, name = min(entries)
            figures.append(f"{side} {slack:.1f} ps ({kind}, {name})")
        ports = [result["classes"].get((side, kind, None), (math.inf,))[0]
                 for result in results for kind in PORT_CLASSES for side in ("setup", "hold")]
        figures = ", ".join(figures) + f" between registers; port paths {min(ports):.1f} ps"
        figures += "; runs " + ", ".join(f"{level} {' '.join(results[0]['runs'][level].split()[0:1] + results[0]['runs'][level].split()[-2:])}"
                                        for level in ("wdb_slice", "wdb_top"))
    else:
        figures = "not measured"
    line = f"check flat timing: {verdict}  {figures}"
    lines.append(line)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "all paths" in line), flush=True)
    print(line, flush=True)
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
