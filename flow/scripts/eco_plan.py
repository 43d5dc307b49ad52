#!/usr/bin/env python3
"""Turn the cone mapped onto spare types into a wiring plan for the layout."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mapped", required=True, help="the cone's netlist of spare types")
parser.add_argument("--pins", required=True, help="the cone's inputs and outputs and their register pins")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the cone's ports and where each meets the base layout
ends = {}
with open(args.pins) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("input", "output") or fields[2] != "pin":
            sys.exit(f"eco plan: unparsed line in {args.pins}: {line.rstrip()}")
        ends[fields[1]] = ("in" if fields[0] == "input" else "out", fields[3], fields[4])

# Read the mapped gates: a cell, its name, then one pin connection a line
with open(args.mapped) as handle:
    text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
gates = []
for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    gates.append((name.lstrip("\\"), cell, {pin: net.strip() for pin, net in pins.items()}))
if re.search(r"^\s*assign\b", text, flags=re.M):
    sys.exit("eco plan: the mapped cone holds an assignment, which has no spare cell to carry it")
if not gates:
    sys.exit(f"eco plan: no gate in {args.mapped}")

# Name each net by what it meets in the layout: a register pin of the cone's ends, a constant,
# or a new wire between spares
used_outputs = set()
lines = []
for name, cell, pins in gates:
    refs = []
    for pin, net in sorted(pins.items()):
        if net in ends:
            kind, instance, instance_pin = ends[net]
            refs.append(f"{pin}={kind}:{instance}/{instance_pin}")
            if kind == "out":
                used_outputs.add(net)
        elif re.fullmatch(r"1'b[01]", net):
            refs.append(f"{pin}=const:{net[-1]}")
        else:
            refs.append(f"{pin}=wire:{net}")
    lines.append(f"gate {name} {cell} {' '.join(refs)}")
missing = [port for port, end in ends.items() if end[0] == "out" and port not in used_outputs]
if missing:
    sys.exit(f"eco plan: outputs without a driving gate: {' '.join(missing)}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco plan: {len(gates)} gates, {len(used_outputs)} register inputs, written to {args.out}")
