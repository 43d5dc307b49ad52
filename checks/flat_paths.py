"""Boundary timing and clock arrivals of a flat timing session."""

import math
import re
from pathlib import Path

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
NOT_SINKS = re.compile(r"^(ICG|fakeregfile)")


class ParseError(Exception):
    pass


def read_summary(folder):
    """The session's corner and mode, clock periods (ps) and sign-off runs, from its summary."""
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    text = path.read_text()
    match = re.search(r"^session (\S+) (\S+)$", text, re.M)
    if not match:
        raise ParseError(f"{path} names no corner and mode")
    periods = {}
    for clock, value in re.findall(r"^period (\S+) (\S+)$", text, re.M):
        try:
            periods[clock] = float(value)
        except ValueError:
            raise ParseError(f"{path}: the period '{value}' of {clock} is not a number")
    runs = dict(re.findall(r"^run (wdb_\w+) (.+)$", text, re.M))
    return {"corner": match.group(1), "mode": match.group(2), "periods": periods, "runs": runs, "text": text}


def instance_of(name):
    """The slice instance that holds a pin, or None for the top."""
    head = name.split("/", 1)[0]
    return head if head in INSTANCES and "/" in name else None


def read_arrivals(path):
    """Clock arrival (mean of early and late, ps) of each register clock pin, and each slice's clock root."""
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    registers, roots = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "register" and len(words) == 5:
                registers[words[1]] = (words[2], (float(words[3]) + float(words[4])) / 2)
            elif words[0] == "root" and len(words) == 5:
                roots.setdefault(words[1], []).append((float(words[3]) + float(words[4])) / 2)
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ParseError(f"{path}:{number}: cannot parse '{line}'")
    if not registers:
        raise ParseError(f"{path} lists no registers")
    return registers, roots


def sink_means(registers):
    """Mean clock arrival at the registers of each slice instance and of the top, with their counts."""
    groups = {}
    for pin, (cell, time) in registers.items():
        if NOT_SINKS.match(cell):
            continue
        groups.setdefault(instance_of(pin) or "top", []).append(time)
    for group in INSTANCES + ["top"]:
        if group not in groups:
            raise ParseError(f"no registers of {group} in the clock arrivals")
    means = {group: sum(times) / len(times) for group, times in groups.items()}
    return means, {group: len(times) for group, times in groups.items()}


def read_boundary(path):
    """{pin: {"direction", "leaves": [(leaf, arrivals, setup slacks)], "hold": least hold slack, "far": set}}."""
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "unconnected" and len(fields) == 2 and instance_of(fields[1]):
            pins.setdefault(fields[1], {"direction": None, "leaves": [], "far": set(), "hold": math.inf})
            continue
        if fields[0] not in ("input", "output") or len(fields) != 10 or not instance_of(fields[1]):
            raise ParseError(f"{where}: cannot parse '{line[:120]}'")
        try:
            values = [float(value) for value in fields[3:9]]
        except ValueError:
            raise ParseError(f"{where}: the arrivals and slacks '{' '.join(fields[3:9])}' are not numbers")
        entry = pins.setdefault(fields[1], {"direction": fields[0], "leaves": [], "far": set(), "hold": math.inf})
        entry["leaves"].append((fields[2], values[0:2], values[2:4]))
        entry["hold"] = min(entry["hold"], *values[4:6])
        entry["far"].update(fields[9].split())
    if not pins:
        raise ParseError(f"{path} lists no slice pins")
    return pins


def read_uncertainty(path):
    """Setup uncertainty of core_clk from the constraints as the session read them."""
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    match = re.search(r"^set_clock_uncertainty -setup ([\d.]+) \{?core_clk\}?$", path.read_text(), re.M)
    if not match:
        raise ParseError(f"{path} sets no setup uncertainty on core_clk")
    return float(match.group(1))


def inside_share(entry, instance, period, uncertainty, means):
    """The slice's part of the worst boundary path through a pin in ps, or None if no path is timed.

    An input counts from the first cell inside to the capture register, setup included, with
    the capture clock taken against the slice's mean arrival: the period less the uncertainty
    and the required time at that cell. An output counts from the slice's mean clock arrival
    to the output of the last cell inside."""
    shares = []
    for leaf, arrivals, slacks in entry["leaves"]:
        for arrival, slack in zip(arrivals, slacks):
            if math.isinf(slack) or math.isinf(arrival):
                continue
            if entry["direction"] == "input":
                shares.append((period - uncertainty + means[instance] - (arrival + slack), leaf))
            else:
                shares.append((arrival - means[instance], leaf))
    return max(shares) if shares else None
