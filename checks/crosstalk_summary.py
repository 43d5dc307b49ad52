#!/usr/bin/env python3
"""Crosstalk bound result."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import flat_summary  # noqa: E402
from flat_paths import INSTANCES, NOT_SINKS, ParseError, instance_of, read_arrivals  # noqa: E402
from flat_summary import PORT_CLASSES, REGISTER_CLASSES, read_session  # noqa: E402

FACTORS = {"slow": 2.0, "fast": 0.0}
JUDGED = {"slow": "setup", "fast": "hold"}
LEVELS = ["wdb_slice", "wdb_top"]
LEVEL_CLASSES = ["internal", "input to register", "register to output", "input to output"]
problems = flat_summary.problems


def progress(message):
    print(f"crosstalk: {message}", flush=True)


def problem(message):
    problems.append(message)
    print(f"crosstalk: FAIL, {message}", flush=True)


def coupling_factor(text):
    match = re.search(r"^coupling_factor (\S+)$", text, re.M)
    return float(match.group(1)) if match else None


def check_factor(name, folder, expected):
    """The factor that a session's summary names must be the bound's, or none without it."""
    path = folder / "summary.txt"
    if not path.is_file():
        problem(f"{name}: {path} is missing")
        return False
    factor = coupling_factor(path.read_text())
    if factor != expected:
        problem(f"{name}: {path} names the coupling factor {factor}, not {expected}")
        return False
    return True


def level_class(start, end):
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port and end_port:
        return "input to output"
    if start_port:
        return "input to register"
    if end_port:
        return "register to output"
    return "internal"


def read_level(folder, name):
    """Worst setup and hold of each class of one level alone."""
    log = folder / "sta.log"
    path = folder / "summary.txt"
    if not log.is_file() or not re.search(r"^level_timing: .*: done", log.read_text(errors="replace"), re.M):
        problem(f"{name}: the session did not finish ({log})")
        return None
    if not path.is_file():
        problem(f"{name}: {path} is missing")
        return None
    text = path.read_text()
    worst = {}
    rows = 0
    for line in text.splitlines():
        if not line.startswith("path\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("setup", "hold"):
            problem(f"{name}: cannot parse '{line[:120]}'")
            return None
        try:
            slack = float(fields[2])
        except ValueError:
            problem(f"{name}: the slack '{fields[2]}' is not a number")
            return None
        key = (fields[1], level_class(fields[3], fields[4]))
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, fields[3], fields[4])
        rows += 1
    for side in ("setup", "hold"):
        if (side, "internal") not in worst:
            problem(f"{name}: no {side} path between registers was timed")
    count = re.search(r"^unannotated_count (\d+)$", text, re.M)
    if not count:
        problem(f"{name}: no count of drivers without parasitics")
        return None
    if not re.search(r"^parasitics \S+ \S+ sign-off ", text, re.M):
        problem(f"{name}: the parasitics are not sign-off's extraction")
    worst["unannotated"] = int(count.group(1))
    return worst if rows else None


def cell(entry):
    return f"{entry[0]:8.1f}" if entry else "       -"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat sessions without the bound")
    parser.add_argument("--crosstalk", required=True, help="folder of the bound's sessions")
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = Path(args.crosstalk)
    manifest = Path(args.manifest)
    runs = re.findall(r"^run (wdb_\w+) (.+)$", manifest.read_text(), re.M) if manifest.is_file() else []
    if len(runs) != 2:
        problem(f"{manifest} does not name the sign-off run of both levels")

    lines = ["Crosstalk bound, in ps: coupling capacitance grounded at twice its value for setup at the slow",
             "corner and left out for hold at the fast corner, beside the slack with it grounded once", ""]
    lines += [f"{level}: sign-off run {run}" for level, run in runs]
    lines.append("")
    header = f"{'session':<24} {'class':<20} {'setup':>8} {'bound':>8} {'hold':>8} {'bound':>8}  worst judged path under the bound"
    misses = []

    # Flat block
    lines.append("Flat block, four routed slices")
    lines.append(header)
    for session in args.sessions:
        corner = session.split("_")[0]
        judged = JUDGED.get(corner)
        if judged is None:
            problem(f"{session}: no bound is defined at the {corner} corner")
            continue
        progress(f"reading the flat session {session}")
        plain_folder = Path(args.flat) / session
        bound_folder = root / "flat" / session
        if not (check_factor(session, plain_folder, None) and check_factor(session, bound_folder, FACTORS[corner])):
            continue
        plain = read_session(plain_folder)
        bound = read_session(bound_folder)
        if not plain or not bound:
            continue
        for kind in REGISTER_CLASSES + ["slice to slice"] + PORT_CLASSES:
            entries = [result["classes"].get((side, kind, None))
                       for side in ("setup", "hold") for result in (plain, bound)]
            if not any(entries):
                continue
            worst = bound["classes"].get((judged, kind, None))
            where = f"{judged} {worst[1]} -> {worst[2]}" if worst else ""
            lines.append(f"{'flat ' + session:<24} {kind:<20} " + " ".join(cell(entry) for entry in entries) + f"  {where}")
            if worst and worst[0] < 0:
                misses.append(f"{judged} {worst[0]:.1f} ps under the bound, flat {session}, {kind}: {worst[1]} -> {worst[2]}")
        lines.append(f"{'flat ' + session:<24} {'all paths':<20} {plain['setup_worst']:8.1f} {bound['setup_worst']:8.1f} "
                     f"{plain['hold_worst']:8.1f} {bound['hold_worst']:8.1f}  TNS of the judged side under the bound "
                     f"{bound[judged + '_tns']:.1f}")

    # Clock arrival at the registers of the top and of each slice, without and under the bound
    lines.append("")
    lines.append("Clock arrival at the registers in ps, mean of early and late: least, mean and greatest, and their spread")
    lines.append(f"{'session':<24} {'registers':<10} {'least':>8} {'mean':>8} {'most':>8} {'spread':>8}")
    for session in args.sessions:
        if not session.endswith("_func"):
            continue
        for label, folder in (("", Path(args.flat) / session), (" bound", root / "flat" / session)):
            try:
                registers, _ = read_arrivals(folder / "clock_arrivals.txt")
            except ParseError as error:
                problem(f"{session}{label}: {error}")
                continue
            groups = {}
            for pin, (master, time) in registers.items():
                if not NOT_SINKS.match(master):
                    groups.setdefault(instance_of(pin) or "top", []).append(time)
            for group in ["top"] + INSTANCES:
                times = groups.get(group)
                if not times:
                    problem(f"{session}{label}: no registers of {group} in the clock arrivals")
                    continue
                lines.append(f"{session + label:<24} {group:<10} {min(times):8.1f} {sum(times) / len(times):8.1f} "
                             f"{max(times):8.1f} {max(times) - min(times):8.1f}")

    # Each level alone
    lines.append("")
    lines.append("Each level alone, the top with the slice's timing view")
    lines.append(header)
    for level in LEVELS:
        for session in args.sessions:
            corner = session.split("_")[0]
            judged = JUDGED.get(corner)
            name = f"{level} {session}"
            plain_folder = root / "plain" / level / session
            bound_folder = root / "bound" / level / session
            progress(f"reading {name}")
            if not (check_factor(name, plain_folder, None) and check_factor(name, bound_folder, FACTORS[corner])):
                continue
            plain = read_level(plain_folder, name)
            bound = read_level(bound_folder, name)
            if not plain or not bound:
                continue
            if plain["unannotated"] != bound["unannotated"]:
                problem(f"{name}: {bound['unannotated']} drivers lack parasitics under the bound, "
                        f"{plain['unannotated']} without it")
            for kind in LEVEL_CLASSES:
                entries = [plain.get(("setup", kind)), bound.get(("setup", kind)), plain.get(("hold", kind)),
                           bound.get(("hold", kind))]
                if not any(entries):
                    continue
                worst = bound.get((judged, kind))
                where = f"{judged} {worst[1]} -> {worst[2]}" if worst else ""
                lines.append(f"{name:<24} {kind:<20} " + " ".join(cell(entry) for entry in entries) + f"  {where}")
                if worst and worst[0] < 0:
                    misses.append(f"{judged} {worst[0]:.1f} ps under the bound, {name}, {kind}: {worst[1]} -> {worst[2]}")

    lines.append("")
    for message in misses:
        lines.append(f"miss: {message}")
        print(lines[-1], flush=True)
    for message in problems:
        lines.append(f"error: {message}")
    verdict = "FAIL" if misses or problems else "PASS"
    line = f"check crosstalk: {verdict}  {len(misses)} classes below zero under the bound"
    if problems:
        line += f", {len(problems)} errors"
    lines.append(line)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(line, flush=True)
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
