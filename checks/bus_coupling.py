#!/usr/bin/env python3
"""Coupling share of the top's data bus nets"""
import argparse
import re
import sys
from collections import Counter, defaultdict

GROUPS = (
    ("wr_data", re.compile(r"\(\s*(?:u_slice\d\s+wr_data|PIN\s+wr_data)\[")),
    ("fwd_data", re.compile(r"\(\s*u_slice\d\s+fwd_data\[")),
    ("lkp_data", re.compile(r"\(\s*PIN\s+lkp_data\[")),
)
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(M\d)")


def fail(message):
    print(f"bus coupling: FAIL, {message}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def bus_nets(def_path):
    """Map each bus net to its group, and count its route segments by layer"""
    nets = {}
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
                    layers[group].update(LAYER.findall(statement))
                    break
    return nets, layers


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
    args = parser.parse_args()

    nets, layers = bus_nets(args.def_file)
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
    for group, _ in GROUPS:
        shares = sorted((coupled / (grounded + coupled), name)
                        for name, (grounded, coupled) in caps.items() if nets[name] == group)
        if not shares:
            fail(f"no {group} net found")
        worst, worst_name = shares[-1]
        mean = sum(share for share, _ in shares) / len(shares)
        total = sum(layers[group].values())
        mix = ", ".join(f"{layer} {100.0 * count / total:.0f}%" for layer, count in sorted(layers[group].items()))
        lines.append(f"{group:<10} {len(shares):>5} {100 * worst:>6.1f}% {100 * mean:>6.1f}%  {worst_name}; {mix}")
    text = "\n".join(lines)
    print(text, flush=True)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
