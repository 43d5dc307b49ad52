#!/usr/bin/env python3
"""Coupling share of the top's data bus nets"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_paths import ParseError, read_boundary  # noqa: E402

GROUPS = (
    ("wr_data", re.compile(r"\(\s*(?:u_slice\d\s+wr_data|PIN\s+wr_data)\[")),
    ("fwd_data", re.compile(r"\(\s*u_slice\d\s+fwd_data\[")),
    ("lkp_data", re.compile(r"\(\s*PIN\s+lkp_data\[")),
)
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(M\d)")
ENDS = re.compile(r"\(\s*(u_slice\d|PIN)\s+((?:wr_data|fwd_data|lkp_data)\[\d+\])\s*\)")
TOP = 20


def fail(message):
    print(f"bus coupling: FAIL, {message}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def bus_nets(def_path):
    """Map each bus net to its group, and count its route segments by layer"""
    nets = {}
    ends = {}
    layers = defaultdict(Counter)
    inside = False
    text = []
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            name = statement.split()[1]
            for group, pattern in GROUPS:
                if pattern.search(statement):
                    nets[unescape(name)] = group
                    ends[unescape(name)] = [pin if owner == "PIN" else f"{owner}/{pin}"
                                            for owner, pin in ENDS.findall(statement.split("+", 1)[0])]
                    layers[group].update(LAYER.findall(statement))
                    break
    return nets, ends, layers


def read_ports(path):
    """{port: (setup slack, hold slack)} from a flat session's port file."""
    ports = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            values = [float(value) for value in fields[2:6]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:120]}'")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot parse '{line[:120]}'")
        ports[fields[1]] = (min(values[0:2]), min(values[2:4]))
    return ports


def end_slack(session, ends):
    """Worst setup and hold slack at the slice pins and ports of one net in a flat session."""
    setup, hold = math.inf, math.inf
    for end in ends:
        if "/" in end:
            entry = session["pins"].get(end)
            if entry is None:
                fail(f"{end} is not in the boundary timing of {session['folder']}")
            for _, _, slacks in entry["leaves"]:
                setup = min(setup, *slacks)
            hold = min(hold, entry["hold"])
        else:
            if end not in session["ports"]:
                fail(f"{end} is not in the port timing of {session['folder']}")
            setup = min(setup, session["ports"][end][0])
            hold = min(hold, session["ports"][end][1])
    return setup, hold


def read_session(folder):
    folder = Path(folder)
    try:
        pins = read_boundary(folder / "boundary.txt")
    except ParseError as error:
        fail(str(error))
    return {"folder": folder, "pins": pins, "ports": read_ports(folder / "ports.txt")}


def coupling(spef_path, nets):
    """Ground and coupling capacitance of each bus net, in pF"""
    names = {}
    caps = {}
    current = None
    section = None
    with open(spef_path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            # Name map entries, then sections of each net
            if section == "map" and key[1:].isdigit():
                names[key] = unescape(fields[1])
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(fields[1], unescape(fields[1]))
                current = name if name in nets else None
                if current:
                    caps[current] = [0.0, 0.0]
                section = "net"
            elif key == "*CAP":
                section = "cap"
            elif key.startswith("*"):
                section = "other"
            elif section == "cap" and current:
                if len(fields) == 3:
                    caps[current][0] += float(fields[2])
                elif len(fields) == 4:
                    caps[current][1] += float(fields[3])
                else:
                    fail(f"unparsed capacitance line in {current}: {line.strip()}")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--report", help="file for the per-group table")
    parser.add_argument("--setup", nargs=2, metavar=("PLAIN", "BOUND"),
                        help="flat sessions at the slow corner, without and under the crosstalk bound")
    parser.add_argument("--hold", nargs=2, metavar=("PLAIN", "BOUND"),
                        help="flat sessions at the fast corner, without and under the crosstalk bound")
    args = parser.parse_args()

    nets, ends, layers = bus_nets(args.def_file)
    if not nets:
        fail(f"no wr_data, fwd_data or lkp_data net in {args.def_file}")
    caps = coupling(args.spef_file, nets)
    missing = sorted(set(nets) - set(caps))
    if missing:
        fail(f"{len(missing)} bus nets have no parasitics, first {missing[0]}")
    if not any(coupled for _, coupled in caps.values()):
        fail(f"{args.spef_file} holds no coupling capacitance on any bus net")

    lines = ["Coupling share of the bus nets: coupling over total capacitance of each net", ""]
    lines.append(f"{'group':<10} {'nets':>5} {'worst':>7} {'mean':>7}  worst net, layers by route segments")
    shares_of = {}
    for group, _ in GROUPS:
        shares = sorted((coupled / (grounded + coupled), name)
                        for name, (grounded, coupled) in caps.items() if nets[name] == group)
        shares_of[group] = shares
        if not shares:
            fail(f"no {group} net found")
        worst, worst_name = shares[-1]
        mean = sum(share for share, _ in shares) / len(shares)
        total = sum(layers[group].values())
        mix = ", ".join(f"{layer} {100.0 * count / total:.0f}%" for layer, count in sorted(layers[group].items()))
        lines.append(f"{group:<10} {len(shares):>5} {100 * worst:>6.1f}% {100 * mean:>6.1f}%  {worst_name}; {mix}")
    # The nets of each group with the highest share, with their slack
    if args.setup and args.hold:
        sessions = [read_session(folder) for folder in args.setup + args.hold]
        lines.append("")
        lines.append(f"The {TOP} nets of each group with the highest coupling share, with the worst slack at their slice pins")
        lines.append("and ports in ps: setup at the slow corner and hold at the fast corner, without and under the bound")
        lines.append(f"{'group':<10} {'net':<24} {'share':>7} {'setup':>8} {'bound':>8} {'hold':>8} {'bound':>8}  ends")
        for group, _ in GROUPS:
            for share, name in reversed(shares_of[group][-TOP:]):
                if not ends[name]:
                    fail(f"{name} reaches no slice pin or port")
                values = [end_slack(session, ends[name])[0 if index < 2 else 1] for index, session in enumerate(sessions)]
                if not all(math.isfinite(value) for value in values):
                    fail(f"{name} has no timed path through {' '.join(ends[name])}")
                lines.append(f"{group:<10} {name:<24} {100 * share:6.1f}% " + " ".join(f"{value:8.1f}" for value in values)
                             + f"  {' '.join(ends[name])}")
    elif args.setup or args.hold:
        fail("the slack columns need both --setup and --hold")

    text = "\n".join(lines)
    print(text, flush=True)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
