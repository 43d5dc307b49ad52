#!/usr/bin/env python3
"""Cell models from Liberty functions"""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cells(text):
    """Return {cell: {"pins": [(name, direction, function)], "ff": [...], "latch": [...], "icg": bool}}."""
    text = re.sub(r"\\\s*\n", " ", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    stack = []
    cell = None
    group = None
    for raw in text.split("\n"):
        line = raw.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, args = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": [], "ff": [], "latch": [], "icg": False}
                cells[args] = cell
            elif cell is not None and len(stack) == 3 and kind in ("pin", "ff", "latch", "statetable"):
                group = {"kind": kind, "names": [name.strip() for name in args.split(",")]}
                if kind == "pin":
                    cell["pins"].append(group)
                elif kind in ("ff", "latch"):
                    cell[kind].append(group)
                else:
                    cell["icg"] = True
            if line.endswith("}"):
                stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;\s*(\})?\s*$", line)
        if attribute and group is not None and len(stack) == 3:
            group[attribute.group(1)] = attribute.group(2).strip('"')
        if attribute and cell is not None and len(stack) == 2:
            cell[attribute.group(1)] = attribute.group(2).strip('"')
        for _ in range(line.count("}")):
            if stack:
                kind = stack.pop()
                if len(stack) == 2:
                    group = None
                if len(stack) == 1 and kind == "cell":
                    cell = None
    return cells


def expression(function):
    """Liberty Boolean function as a Verilog expression."""
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    if re.search(r"[^()!*+^&| A-Za-z0-9_]", function):
        raise ValueError(f"unparsed function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def model(name, cell):
    pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output")]
    ports = [pin["names"][0] for pin in pins]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in pins:
        lines.append(f"  {pin['direction']} {pin['names'][0]};")
    state = set()
    for ff in cell["ff"]:
        true_name, false_name = ff["names"]
        state.update(ff["names"])
        clock = ff["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        events = [f"{edge} {clock.lstrip('!')}"]
        body = []
        if "clear" in ff:
            lines.append(f"  wire clear = {expression(ff['clear'])};")
            events.append("posedge clear")
        if "preset" in ff:
            lines.append(f"  wire preset = {expression(ff['preset'])};")
            events.append("posedge preset")
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {false_name} = ~{true_name};")
        if "clear" in ff and "preset" in ff:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(ff.get("clear_preset_var1", "X"), "1'bx")
            body.append(f"    if (clear && preset) {true_name} <= {both};")
            body.append(f"    else if (clear) {true_name} <= 1'b0;")
            body.append(f"    else if (preset) {true_name} <= 1'b1;")
            body.append(f"    else {true_name} <= {expression(ff['next_state'])};")
        elif "clear" in ff or "preset" in ff:
            which = "clear" if "clear" in ff else "preset"
            value = "1'b0" if which == "clear" else "1'b1"
            body.append(f"    if ({which}) {true_name} <= {value};")
            body.append(f"    else {true_name} <= {expression(ff['next_state'])};")
        else:
            body.append(f"    {true_name} <= {expression(ff['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines.extend(body)
        lines.append("  end")
    for latch in cell["latch"]:
        true_name, false_name = latch["names"]
        state.update(latch["names"])
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {false_name} = ~{true_name};")
        lines.append(f"  always @* if ({expression(latch['enable'])}) {true_name} = {expression(latch['data_in'])};")
    if cell["icg"]:
        # Latch the enables while the clock is low, as the cell's state table gives
        if cell.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind '{cell.get('clock_gating_integrated_cell')}' has no model")
        lines.append("  reg IQ;")
        lines.append("  always @* if (!CLK) IQ = ENA | SE;")
        state.add("IQ")
    for pin in pins:
        if pin["direction"] != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin['names'][0]} has no function")
        lines.append(f"  assign {pin['names'][0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_cells(netlists):
    names = set()
    for path in netlists:
        for match in re.finditer(r"^\s*(\w+_ASAP7_\w+)\s", read_text(path), flags=re.M):
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--netlist", action="append", required=True, help="netlist whose cells need models")
    parser.add_argument("--extra", action="append", default=[], help="more cells to model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the libraries
    cells = {}
    for path in args.lib:
        found = parse_cells(read_text(path))
        if not found:
            sys.exit(f"cell models: no cell read from {path}")
        cells.update(found)
        print(f"cell models: {len(found)} cells in {path}")

    # Write one module for each cell that the netlists use
    wanted = sorted(used_cells(args.netlist) | set(args.extra))
    missing = [name for name in wanted if name not in cells]
    if missing:
        sys.exit(f"cell models: no Liberty for {len(missing)} cells: {' '.join(missing[:10])}")
    with open(args.out, "w") as out:
        out.write("// Cell models, written by tests/scan/cell_models.py from Liberty functions\n")
        out.write("`timescale 1ns/1ps\n")
        for name in wanted:
            try:
                out.write(model(name, cells[name]))
            except (KeyError, ValueError) as error:
                sys.exit(f"cell models: {name}: {error}")
    print(f"cell models: {len(wanted)} cells written to {args.out}")


if __name__ == "__main__":
    main()
