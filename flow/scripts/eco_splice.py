#!/usr/bin/env python3
"""Put the routed changed nets into the patched layout, leaving every other net as it was."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF with the new connections and the changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


def net_entries(path):
    """The NETS section of a DEF: its lines before, its entries by net name, and the rest."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"eco splice: {path} has no NETS section")
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = unescape(line.split()[1])
            order.append(current)
            entries[current] = []
        if current is None:
            sys.exit(f"eco splice: {path}: a line before the first net: {line}")
        entries[current].append(line)
    return lines[:start], entries, order, lines[end:]


with open(args.nets) as handle:
    changed = [line.strip() for line in handle if line.strip()]
head, patched, order, tail = net_entries(args.patched)
_, routed, _, _ = net_entries(args.routed)

# Take each changed net's entry, with its wires, from the routing session
spliced = 0
for name in changed:
    if name not in patched:
        sys.exit(f"eco splice: changed net {name} is not in {args.patched}")
    if name not in routed:
        sys.exit(f"eco splice: changed net {name} is not among the routed nets of {args.routed}")
    if not any("ROUTED" in line for line in routed[name]):
        sys.exit(f"eco splice: changed net {name} has no wires in {args.routed}")
    patched[name] = routed[name]
    spliced += 1

with open(args.out, "w") as handle:
    handle.write("\n".join(head) + "\n")
    handle.write(f"NETS {len(order)} ;\n")
    for name in order:
        handle.write("\n".join(patched[name]) + "\n")
    handle.write("\n".join(tail))
print(f"eco splice: {spliced} routed nets spliced into {len(order)} nets, written to {args.out}")
