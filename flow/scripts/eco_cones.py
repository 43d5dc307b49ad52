#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes."""
import argparse
import fnmatch
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the routed netlist of the base release")
parser.add_argument("--new", required=True, help="the netlist synthesized from the patched RTL")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--registers", nargs="+", required=True, help="register name patterns, * as wildcard")
parser.add_argument("--max-leaves", type=int, default=20)
parser.add_argument("--report", required=True)
parser.add_argument("--cone-rtl", required=True, help="Verilog of the changed cones, for mapping onto spares")
parser.add_argument("--leaves", required=True, help="each cone input and its register pin in the base")
args = parser.parse_args()

report_lines = []


def say(text=""):
    print(f"eco cones: {text}" if text else "eco cones:")
    report_lines.append(text)


def fail(text):
    say(f"FAIL {text}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(1)


# Read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            # A gate has a function on every output; registers, macros and blocks are cone inputs
            outputs = [function for direction, function in pins.values() if direction == "output"]
            gate = not sequential and bool(outputs) and all(outputs)
            cells[name] = {"gate": gate, "pins": pins}
    return cells


def python_expression(function):
    """A Liberty function as a Python expression over integers, inputs as v['PIN']."""
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\b1\b", "ones", text)
    text = re.sub(r"\b0\b", "0", text)
    return text


# Read a flat structural netlist: ports, instances with their pin nets, and assignments
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[()\[\]{},;.:=]")


def net_name(tokens, position):
    """A net reference at a position: a name, an escaped name, a bit or a constant."""
    token = tokens[position]
    if token.startswith("\\"):
        token = token[1:]
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{token}[{tokens[position + 2]}]", position + 4
    return token, position + 1


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances, aliases, inputs = {}, [], set()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("module",):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "wire", "inout"):
            direction = token
            position += 1
            width = None
            if tokens[position] == "[":
                end = tokens.index("]", position)
                numbers = [int(token) for token in tokens[position + 1:end] if token.isdigit()]
                width = (max(numbers), min(numbers))
                position = end + 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if direction == "input":
                        if width:
                            inputs.update(f"{name}[{bit}]" for bit in range(width[1], width[0] + 1))
                        else:
                            inputs.add(name)
                position += 1
            position += 1
        elif token == "assign":
            left, position = net_name(tokens, position + 1)
            position += 1
            right, position = net_name(tokens, position)
            aliases.append((left, right))
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            cell = token
            name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise SystemExit(f"eco cones: {path}: unexpected '{tokens[position]}' after {cell} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = None
                    elif tokens[position] == "{":
                        # A concatenation lists a bus pin's nets from its top bit down
                        bits = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            bit_net, position = net_name(tokens, position)
                            bits.append(bit_net)
                        position += 1
                        for index, bit_net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit_net
                    else:
                        pins[pin], position = net_name(tokens, position)
                    position += 1
                else:
                    position += 1
            position += 2
            instances[name] = (cell, pins)
    return instances, aliases, inputs


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances, aliases, self.inputs = read_netlist(path)

        # Merge assigned nets
        self.same = {}
        for left, right in aliases:
            self.same[self.root(left)] = self.root(right)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.output_pin(cell, pin):
                    self.driver[self.root(net)] = (name, pin)

    def root(self, net):
        while net in self.same:
            net = self.same[net]
        return net

    def output_pin(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell]["pins"].get(pin, ("", None))[0] == "output"
        return pin in ("Q", "QN", "Y", "H", "L", "GCLK", "QA", "QB") or pin.startswith(("dout", "scan_out", "rd_out"))

    def leaf_of(self, net):
        """A cone input: a register, macro or block pin, or a port."""
        net = self.root(net)
        if net in self.driver:
            name, pin = self.driver[net]
            return ("pin", name, pin)
        if net in self.inputs:
            return ("port", net, "")
        if re.fullmatch(r"\d+'[bh][01]+", net):
            return ("const", net, "")
        return ("undriven", net, "")

    def cone(self, net, limit=5000):
        """Gates of the fan-in cone of a net, and its leaves."""
        gates, leaves, stack, seen = [], set(), [self.root(net)], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf_of(current)
            if leaf[0] != "pin":
                leaves.add(leaf)
                continue
            cell, pins = self.instances[leaf[1]]
            info = self.cells.get(cell)
            if info is None or not info["gate"]:
                leaves.add(leaf)
                continue
            gates.append(leaf[1])
            if len(gates) > limit:
                raise SystemExit(f"eco cones: the cone of {net} passes {limit} gates")
            for pin, pin_net in pins.items():
                if pin_net is not None and info["pins"].get(pin, ("", None))[0] == "input":
                    stack.append(self.root(pin_net))
        return gates, leaves

    def evaluate(self, net, values, ones, memo):
        """The net's value over all patterns, as an integer of pattern bits."""
        net = self.root(net)
        if net in memo:
            return memo[net]
        leaf = self.leaf_of(net)
        if leaf in values:
            result = values[leaf]
        elif leaf[0] == "const":
            result = ones if leaf[1].endswith("1") else 0
        else:
            cell, pins = self.instances[leaf[1]]
            function = self.cells[cell]["pins"][leaf[2]][1]
            if function is None:
                raise SystemExit(f"eco cones: {cell} pin {leaf[2]} has no function")
            v = {pin: self.evaluate(pin_net, values, ones, memo) for pin, pin_net in pins.items()
                 if pin_net is not None and self.cells[cell]["pins"].get(pin, ("", None))[0] == "input"}
            result = eval(python_expression(function), {"v": v, "ones": ones}) & ones
        memo[net] = result
        return result


cells = read_liberty(args.liberty)
say(f"{len(cells)} cells read from {len(args.liberty)} Liberty files")
base = Design(args.base, cells)
new = Design(args.new, cells)
say(f"base netlist {args.base}: {len(base.instances)} instances")
say(f"new netlist {args.new}: {len(new.instances)} instances")

# Find the changed registers by name in both netlists
registers = sorted(name for name in new.instances
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)
                   and not cells.get(new.instances[name][0], {"gate": True})["gate"])
if not registers:
    fail(f"no register of the new netlist matches {' '.join(args.registers)}")
missing = [name for name in registers if name not in base.instances]
if missing:
    fail(f"{len(missing)} registers are missing in the base netlist, first {missing[0]}")
say(f"{len(registers)} registers match {' '.join(args.registers)}")
say()

# Compare each register's next-state function, over the union of both cones' leaves
say(f"{'register':<40} {'base gates':>10} {'new gates':>10} {'leaves':>7}  result")
changed = []
cone_gates = {}
for register in registers:
    base_gates, base_leaves = base.cone(base.instances[register][1]["D"])
    new_gates, new_leaves = new.cone(new.instances[register][1]["D"])

    # A leaf register is matched by name; a port by its name
    leaves = sorted((base_leaves | new_leaves) - {leaf for leaf in base_leaves | new_leaves if leaf[0] == "const"})
    for leaf in leaves:
        if leaf[0] == "undriven":
            fail(f"{register}: cone input {leaf[1]} has no driver")
        if leaf[0] == "pin" and (leaf[1] not in base.instances or leaf[1] not in new.instances):
            fail(f"{register}: cone input {leaf[1]} is not in both netlists")
    if len(leaves) > args.max_leaves:
        fail(f"{register}: {len(leaves)} cone inputs, more than {args.max_leaves} to compare exhaustively")
    ones = (1 << (1 << len(leaves))) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        for bit in range(1 << len(leaves)):
            if bit >> index & 1:
                pattern |= 1 << bit
        values[leaf] = pattern
    base_value = base.evaluate(base.instances[register][1]["D"], values, ones, {})
    new_value = new.evaluate(new.instances[register][1]["D"], values, ones, {})
    result = "same" if base_value == new_value else "changed"
    say(f"{register:<40} {len(base_gates):>10} {len(new_gates):>10} {len(leaves):>7}  {result}")
    if result == "changed":
        changed.append(register)
        cone_gates[register] = (new_gates, new_leaves)
say()
if not changed:
    fail("no register's next state differs between the netlists")
say(f"{len(changed)} of {len(registers)} registers change their next state")

# Write the changed cones of the new netlist as plain assignments for mapping onto spares
# Each cone input is named after its register pin, so that the mapped gates can be wired to
# the same register's net in the base layout.
inputs = sorted({leaf for register in changed for leaf in cone_gates[register][1] if leaf[0] != "const"})
input_names = {leaf: f"in_{index}" for index, leaf in enumerate(inputs)}
gates = []
for register in changed:
    for gate in cone_gates[register][0]:
        if gate not in gates:
            gates.append(gate)
lines = ["// Changed next-state cones, written by flow/scripts/eco_cones.py", "module eco_cone ("]
ports = [f"  input {name}" for name in input_names.values()]
ports += [f"  output out_{index}" for index in range(len(changed))]
lines.append(",\n".join(ports))
lines.append(");")
wires = {}


def wire(net):
    net = new.root(net)
    leaf = new.leaf_of(net)
    if leaf in input_names:
        return input_names[leaf]
    if leaf[0] == "const":
        return leaf[1]
    return wires.setdefault(net, f"w_{len(wires)}")


body = []
for gate in gates:
    cell, pins = new.instances[gate]
    for pin, (direction, function) in cells[cell]["pins"].items():
        if direction != "output" or pins.get(pin) is None:
            continue
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: wire(pins[match.group(1)]), function)
        expression = expression.replace("*", "&").replace("+", "|")
        body.append(f"  assign {wire(pins[pin])} = {expression};")
for index, register in enumerate(changed):
    body.append(f"  assign out_{index} = {wire(new.instances[register][1]['D'])};")
lines += [f"  wire {name};" for name in wires.values()]
lines += body
lines.append("endmodule")
with open(args.cone_rtl, "w") as handle:
    handle.write("\n".join(lines) + "\n")

with open(args.leaves, "w") as handle:
    for leaf, name in input_names.items():
        handle.write(f"input {name} {leaf[0]} {leaf[1]} {leaf[2] or '-'}\n")
    for index, register in enumerate(changed):
        handle.write(f"output out_{index} pin {register} D\n")
say(f"{len(gates)} gates of the new netlist, {len(inputs)} cone inputs, written to {args.cone_rtl}")
with open(args.report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
