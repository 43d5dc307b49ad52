#!/usr/bin/env python3
"""Scan chains of a routed netlist"""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_")


def fail(message):
    sys.exit(f"scan chains: {message}")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Bits of a declared vector, most significant first."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def split_statements(text):
    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|[^;\\]+|;", text):
        piece = token.group(0)
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    return statements


def expand(module, expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"unparsed concatenation '{expression[:60]}'")
        bits = []
        for part in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", expression[1:-1]):
            bits.extend(expand(module, part))
        return bits
    ranged = re.fullmatch(r"(\\\S+\s|[\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        name, high, low = clean(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ_]+", expression):
        return ["constant"] * int(expression.split("'")[0])
    if expression == "":
        return []
    return module.bits(clean(expression))


def parse_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", text), flags=re.S)
    found = []
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for statement in split_statements(match.group(2)):
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                for name in re.findall(r"\\\S+\s|[\w$]+", declaration.group(5)):
                    name = clean(name)
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        module.ports[name] = declaration.group(1)
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assignment:
                left = expand(module, assignment.group(1))
                right = expand(module, assignment.group(2))
                if len(left) != len(right):
                    fail(f"{path}: unparsed assignment '{statement[:80]}'")
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            instance = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if instance:
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", instance.group(3)):
                    pins[pin.group(1)] = pin.group(2)
                module.instances[clean(instance.group(2))] = (instance.group(1), pins)
                continue
            if module.ports == {} and module.instances == {} and not module.widths:
                continue
            if statement:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
        modules[module.name] = module
        found.append(module.name)
    if not found:
        fail(f"{path}: no module")
    return found


def read_directions(path, directions):
    """Output pins of the cells and macros, from their models."""
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        outputs = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
        directions[match.group(1)] = outputs


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, (master, pins) in module.instances.items():
            if master in self.modules:
                sub = self.modules[master]
                for pin, expression in pins.items():
                    if sub.ports.get(pin) == "output":
                        for net, bit in zip(expand(module, expression), sub.bits(pin)):
                            drivers[net] = (name, bit)
                continue
            if master not in self.directions:
                fail(f"no model gives the pins of {master}")
            for pin in self.directions[master]:
                if pin in pins:
                    for net in expand(module, pins[pin]):
                        drivers[net] = (name, pin)
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, module, instance, bit):
        """Net of a module's instance on one bit of one of its pins."""
        master, pins = module.instances[instance]
        pin = bit.split("[")[0]
        if pin not in pins:
            fail(f"{module.name}: {instance} has no connection on {pin}")
        if master in self.modules:
            nets = expand(module, pins[pin])
            names = self.modules[master].bits(pin)
            if len(nets) != len(names):
                fail(f"{module.name}: {instance}.{pin} has {len(nets)} bits, {master} has {len(names)}")
            return nets[names.index(bit)]
        nets = expand(module, pins[pin])
        if len(nets) != 1:
            fail(f"{module.name}: {instance}.{pin} is not one bit")
        return nets[0]

    def clock_root(self, module, net):
        """Input port that clocks a net, through buffers, inverters and clock gates."""
        drivers = self.driver_map(module)
        for _ in range(256):
            while net in module.aliases:
                net = module.aliases[net]
            if module.ports.get(net.split("[")[0]) == "input":
                return net
            if net not in drivers:
                fail(f"{module.name}: clock net {net} has no driver")
            instance, _ = drivers[net]
            master, _ = module.instances[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.connection(module, instance, "A")
            elif CLOCK_GATE.match(master):
                net = self.connection(module, instance, "CLK")
            else:
                fail(f"{module.name}: clock net {net} passes {master} {instance}")
        fail(f"{module.name}: clock net {net} does not reach a port")

    def trace(self, module, output):
        """Follow a chain back from an output port bit to its input port bit."""
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        net = output
        for _ in range(1000000):
            while net in module.aliases:
                net = module.aliases[net]
            if module.ports.get(net.split("[")[0]) == "input":
                return net, flops, inversions
            if net not in drivers:
                fail(f"{module.name}: net {net} on the chain of {output} has no driver")
            instance, pin = drivers[net]
            master, _ = module.instances[instance]
            if master in self.modules:
                start, inner, inner_inversions = self.trace(self.modules[master], pin)
                roots = {}
                for flop, clock in inner:
                    if clock not in roots:
                        roots[clock] = self.clock_root(module, self.connection(module, instance, clock))
                    flops.append((f"{instance}/{flop}", roots[clock]))
                inversions += inner_inversions
                net = self.connection(module, instance, start)
            elif SCAN_FLOP.match(master):
                flops.append((instance, self.clock_root(module, self.connection(module, instance, "CLK"))))
                inversions += 1
                net = self.connection(module, instance, "SI")
            elif BUFFER.match(master):
                net = self.connection(module, instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.connection(module, instance, "A")
            else:
                fail(f"{module.name}: the chain of {output} passes {master} {instance} at {net}")
        fail(f"{module.name}: the chain of {output} does not end")


def scan_flops(modules, module, prefix=""):
    names = []
    for name, (master, _) in module.instances.items():
        if master in modules:
            names.extend(scan_flops(modules, modules[master], f"{prefix}{name}/"))
        elif SCAN_FLOP.match(master):
            names.append(prefix + name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the top's first")
    parser.add_argument("--models", action="append", required=True, help="Verilog models of cells and macros")
    parser.add_argument("--report", action="append", default=[], help="flow log with the stitching report")
    parser.add_argument("--chains", required=True, help="scan port bits, for example 0-7 or 0-40")
    parser.add_argument("--include", required=True, help="chain table for the testbench")
    parser.add_argument("--json", required=True, help="chain table for the judge")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Read the netlists and the cell pins
    modules = {}
    top = None
    for path in args.netlist:
        names = parse_netlist(path, modules)
        top = top or names[0]
        print(f"scan chains: read {', '.join(names)} from {path}")
    directions = {}
    for path in args.models:
        read_directions(path, directions)
    first, last = (int(value) for value in args.chains.split("-"))
    bits = list(range(first, last + 1))

    # Trace every chain from its output
    tracer = Tracer(modules, directions)
    chains = {}
    for bit in bits:
        start, flops, inversions = tracer.trace(modules[top], f"scan_out[{bit}]")
        if start != f"scan_in[{bit}]":
            fail(f"chain {bit} starts at {start}, not at scan_in[{bit}]")
        if not flops:
            fail(f"chain {bit} holds no flop")
        clocks = sorted({clock for _, clock in flops})
        if len(clocks) != 1:
            fail(f"chain {bit} mixes the clocks {', '.join(clocks)}")
        chains[bit] = ([name for name, _ in flops], inversions % 2)
        print(f"scan chains: chain {bit}: {len(flops)} flops on {clocks[0]}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")

    # Every scan flop sits on exactly one chain
    seen = {}
    for bit, (flops, _) in chains.items():
        for flop in flops:
            if flop in seen:
                fail(f"{flop} is on chains {seen[flop]} and {bit}")
            seen[flop] = bit
    every = scan_flops(modules, modules[top])
    left = sorted(set(every) - set(seen))
    if left:
        fail(f"{len(left)} scan flops are on no chain, for example {' '.join(left[:5])}")
    print(f"scan chains: {len(every)} scan flops, each on one chain")

    # Hold the lengths to the stitching report
    reported = {}
    for path in args.report:
        try:
            with open(path) as handle:
                log = handle.read()
        except OSError as error:
            fail(f"stitching report: {error}")
        lines = re.findall(r"^scan stitch: chain (\d+) on (\w+), (\d+) flops$", log, flags=re.M)
        if not lines:
            fail(f"{path} has no stitching report")
        for bit, _, count in lines:
            reported[int(bit)] = int(count)
    if args.report:
        for bit, (flops, _) in chains.items():
            # Slice chains keep their slice port bit in the report, 8s to 8s+7 at the top
            expected = reported.get(bit if bit >= 32 else bit % 8)
            if expected is None:
                fail(f"the stitching report has no chain {bit}")
            if expected != len(flops):
                fail(f"chain {bit}: {len(flops)} flops in the netlist, {expected} in the stitching report")
        print(f"scan chains: lengths agree with the stitching report ({len(reported)} chains reported)")

    # Write the table for the testbench
    with open(args.include, "w") as out:
        out.write("// Chain table, written by tests/scan/scan_chains.py from the netlist\n")
        out.write(f"localparam int CHAIN_FIRST = {first};\n")
        out.write(f"localparam int CHAIN_COUNT = {len(bits)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                  + ", ".join(str(len(chains[bit][0])) for bit in bits) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
                  + ", ".join(str(chains[bit][1]) for bit in bits) + "};\n")
        out.write(f"localparam int LONGEST = {max(len(chains[bit][0]) for bit in bits)};\n")
    with open(args.json, "w") as out:
        json.dump({str(bit): {"length": len(chains[bit][0]), "inverts": chains[bit][1]} for bit in bits}, out, indent=1)
    print(f"scan chains: table written to {args.include} and {args.json}")


if __name__ == "__main__":
    main()
