#!/usr/bin/env python3
"""Coupling share of the clock nets of one level"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from bus_coupling import coupling, unescape  # noqa: E402

# Clock pins of registers, entry and staging macros and slices end the leaf nets
LEAF_MASTER = re.compile(r"^(DFF|SDF|fakeregfile|wdb_slice)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"clock coupling: FAIL, {message}", flush=True)
    sys.exit(1)


def clock_nets(def_path):
    """Each clock net with its rule and whether it ends at a register, macro or slice"""
    masters = {}
    nets = {}
    section = None
    text = []
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1]] = fields[2]
            elif section == "nets":
                text.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                statement = " ".join(text)
                text = []
                if "USE CLOCK" not in statement:
                    continue
                name = unescape(statement.split()[1])
                head = statement.split("+", 1)[0]
                leaf = False
                for instance, _ in PIN.findall(head):
                    master = masters.get(instance)
                    if instance != "PIN" and master is None:
                        fail(f"{name} connects {instance}, which is no component of {def_path}")
                    if master and LEAF_MASTER.match(master):
                        leaf = True
                rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
                nets[name] = {"leaf": leaf, "rule": rule.group(1) if rule else "default"}
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--report", help="file for the table of every clock net")
    args = parser.parse_args()

    nets = clock_nets(args.def_file)
    if not nets:
        fail(f"no clock net in {args.def_file}")
    caps = coupling(args.spef_file, nets)
    missing = sorted(set(nets) - set(caps))
    if missing:
        fail(f"{len(missing)} clock nets have no parasitics, first {missing[0]}")
    if not any(coupled for _, coupled in caps.values()):
        fail(f"{args.spef_file} holds no coupling capacitance on any clock net")

    rows = []
    for name, net in nets.items():
        grounded, coupled = caps[name]
        total = grounded + coupled
        share = coupled / total if total > 0 else 0.0
        rows.append((net["leaf"], -share, name, net["rule"], total))
    rows.sort()

    lines = [f"Coupling share of the clock nets of {args.level}: coupling over total capacitance of each net", ""]
    for leaf, label in ((False, "above the leaves"), (True, "leaf nets")):
        shares = [-row[1] for row in rows if row[0] == leaf]
        rules = sorted({row[3] for row in rows if row[0] == leaf})
        if not shares:
            lines.append(f"{label}: none")
            continue
        lines.append(f"{label}: {len(shares)} nets, worst {100 * max(shares):.1f}%, mean {100 * sum(shares) / len(shares):.1f}%, "
                     f"rules {', '.join(rules)}")
    lines.append("")
    lines.append(f"{'net':<48} {'kind':<6} {'rule':<12} {'cap fF':>8} {'share':>7}")
    for leaf, negative_share, name, rule, total in rows:
        lines.append(f"{name:<48} {'leaf' if leaf else 'branch':<6} {rule:<12} {1000 * total:8.2f} {-100 * negative_share:6.1f}%")
    text = "\n".join(lines)
    print("\n".join(lines[:4]), flush=True)
    if args.report:
        Path(args.report).write_text(text + "\n")


if __name__ == "__main__":
    main()
