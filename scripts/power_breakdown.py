#!/usr/bin/env python3
"""Breaks down the power that sign-off computed for one level by kind of cell,
by unit, by clock gate and by SRAM, for the run record.

usage: power_breakdown.py LEVEL SIGNOFF_DIR NETLIST --limits LIMITS.toml --out FILE.rst --json FILE.json
                          [--partition-run DIR ...]

Sign-off adds the limits' allowance for each SRAM to the Liberty power of its
instance row, and at the top it counts each hardened partition, whose own row
is empty, with the power of the partition's own run. The top's breakdown reads
that run too, for its SRAM count and its exact figure: the folder CELL.full
beside SIGNOFF_DIR unless --partition-run names it.
"""
import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from cell_mix import HOLD_NAME, PHYSICAL_ONLY

CLOCK_PORTS = ("clk", "ring_clk")
TOLERANCE = 0.005
FLOW_UNIT = "flow-inserted and top-level cells"

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
CLOCK_GATE = re.compile(r"ICG")
SEQUENTIAL = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB\d|INV)")
INDEX = re.compile(r"\[\d+\]")
SYNTHESIS_NAME = re.compile(r"_\d+_")
NUMERIC = re.compile(r"[-+]?[\d.]+%?")
GENERATE_SCOPE = re.compile(r"g_\w+(\[\d+\])?")
PARTITION_NOTE = re.compile(r"each (\S+) counts with the (\d+(?:\.(\d+))?) mW of its own run")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
TCL_ESCAPE = re.compile(r"\\(.)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?[bBoOdDhH][\w?]+")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)

KINDS = (
    "SRAM macros",
    "partitions",
    "clock tree buffers and inverters",
    "clock gates",
    "registers",
    "hold buffers",
    "other logic",
    "physical-only cells",
)
FIGURES = (
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
)
SRAM_PINS = ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out")


class BreakdownError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def read_limits(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path} is not TOML: {error}")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        raise BreakdownError(f"{path} has no [power] macro_mw entries")
    for cell, value in allowance.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise BreakdownError(f"{path}: macro_mw.{cell} is not a number")
    return {cell: float(value) for cell, value in allowance.items()}


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise BreakdownError(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise BreakdownError(f"{path} has no power section under checks")
    figures = {}
    for name in FIGURES:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise BreakdownError(f"{path} has no figure {name} in its power section")
        figures[name] = float(value)
    notes = power.get("notes")
    if not isinstance(notes, list):
        raise BreakdownError(f"{path} has no notes in its power section")
    partitions = {}
    for note in notes:
        match = PARTITION_NOTE.search(note)
        if match:
            digits = len(match.group(3) or "")
            partitions[match.group(1)] = (match.group(2), 0.5 * 10 ** -digits)
    return report.get("top"), figures, partitions


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise BreakdownError(f"{path}:1: unexpected header {lines[0]!r}")
    if lines[-1] != "":
        raise BreakdownError(f"{path}:{len(lines)}: the file ends inside a line, so it was cut short")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
        if not all(math.isfinite(value) for value in values):
            raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
        internal, switching, leakage, total = values
        # the power run adds a row's parts in single precision, so they miss its total by up to about 1e-7
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            raise BreakdownError(f"{path}:{number}: {fields[0]} totals {total} W, not the sum of its parts")
        if fields[0] in rows:
            raise BreakdownError(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise BreakdownError(f"{path} lists no instances")
    return rows


def read_activity(path):
    lines = read_text(path).split("\n")
    if lines[-1] != "":
        raise BreakdownError(f"{path}:{len(lines)}: the file ends inside a line, so it was cut short")
    activity = {}
    block = []
    depth = 0
    for number, line in enumerate(lines, 1):
        if depth:
            block.append(line)
            depth += line.count("{") - line.count("}")
            if not depth and "::so::activity(" not in "".join(block):
                raise BreakdownError(f"{path}:{number}: a loop that does not apply the activity array")
            continue
        match = ACTIVITY_LINE.fullmatch(line)
        if match:
            name = TCL_ESCAPE.sub(r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
            if name in activity:
                raise BreakdownError(f"{path}:{number}: {name} is set twice")
            activity[name] = (rate, duty)
        elif line.startswith("foreach ") and line.endswith("{"):
            # the loop that hands the array to the power run
            block = [line]
            depth = line.count("{") - line.count("}")
        elif line.strip():
            raise BreakdownError(f"{path}:{number}: unparsed line {line!r}")
    if depth:
        raise BreakdownError(f"{path}: the closing loop has unbalanced braces, so the file was cut short")
    for port in CLOCK_PORTS:
        if port not in activity:
            raise BreakdownError(f"{path} has no activity for the clock port {port}")
    return activity


class Netlist:
    def __init__(self, path):
        self.path = path
        text = COMMENT.sub(" ", read_text(path))
        self.text = text
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.module()
        del self.tokens, self.text

    def error(self, message):
        offset = 0
        for _, match in zip(range(self.position), TOKEN.finditer(self.text)):
            offset = match.start()
        line = self.text.count("\n", 0, offset) + 1
        raise BreakdownError(f"{self.path}:{line}: {message}")

    def take(self):
        if self.position >= len(self.tokens):
            self.error("the netlist ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            self.error(f"expected {token!r}, found {found!r}")

    def name(self):
        token = self.take()
        if token[0] == "\\":
            return token[1:]
        if token[0].isalpha() or token[0] == "_":
            return token
        self.error(f"expected a name, found {token!r}")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found {token!r}")
        return int(token)

    def module(self):
        self.expect("module")
        self.top = self.name()
        self.expect("(")
        if self.peek() != ")":
            while True:
                self.name()
                if self.peek() != ",":
                    break
                self.take()
        self.expect(")")
        self.expect(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.error("assign statements are not expected in a flat netlist")
            else:
                self.instance(word)
        if self.peek() is not None:
            self.error("a second module follows; the netlist should be flat")

    def declaration(self, direction):
        span = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.expect(":")
            span = (high, self.number())
            self.expect("]")
        while True:
            name = self.name()
            if span:
                self.widths[name] = span
            if direction != "wire":
                self.ports[name] = direction
            word = self.take()
            if word == ";":
                return
            if word != ",":
                self.error(f"unparsed declaration at {word!r}")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    self.error(f"unparsed concatenation at {word!r}")
        constant = CONSTANT.fullmatch(token or "")
        if constant:
            self.take()
            return [None] * int(constant.group(1))
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = low = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.expect("]")
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def instance(self, cell):
        if not (cell[0].isalpha() or cell[0] in "_\\"):
            self.error(f"unparsed statement at {cell!r}")
        name = self.name()
        if name in self.cells:
            self.error(f"instance {name} appears twice")
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.take()
        else:
            while True:
                self.expect(".")
                pin = self.name()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                pins[pin] = bits
                word = self.take()
                if word == ")":
                    break
                if word != ",":
                    self.error(f"unparsed connection at {word!r}")
        self.expect(";")
        self.cells[name] = cell.lstrip("\\")
        self.pins[name] = pins
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if net is not None:
                    self.loads[net].append((name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"))

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            raise BreakdownError(f"{self.path}: {instance} ({self.cells[instance]}) has no single net on pin {pin}")
        return bits[0]


def trace_clocks(netlist, srams, partitions):
    """Follows each clock port through buffers, inverters and clock gates to the
    clock pins, keeping for each pin the port and the nearest gate before it."""
    network = {}
    gates = {}
    endpoints = {}
    strays = []
    for port in CLOCK_PORTS:
        if netlist.ports.get(port) != "input":
            raise BreakdownError(f"{netlist.path} has no input port {port}")
        queue = [(port, None, None)]
        seen = {port}
        while queue:
            net, driver, gate = queue.pop()
            for instance, pin in netlist.loads.get(net, ()):
                if instance == driver:
                    continue
                cell = netlist.cells[instance]
                follow = None
                if BUFFER.match(cell) and STANDARD_CELL.fullmatch(cell) and pin == "A":
                    network[instance] = (port, gate)
                    follow = (netlist.net(instance, "Y"), gate)
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    gates[instance] = (port, gate)
                    follow = (netlist.net(instance, "GCLK"), instance)
                elif (SEQUENTIAL.match(cell) and pin == "CLK") or (cell in srams and pin == "clk"):
                    endpoints[instance] = (port, gate)
                elif cell in partitions and pin in CLOCK_PORTS:
                    endpoints[f"{instance}.{pin}"] = (port, gate)
                else:
                    strays.append((instance, cell, pin, port))
                if follow and follow[0] not in seen:
                    seen.add(follow[0])
                    queue.append((follow[0], instance, follow[1]))
    return network, gates, endpoints, strays


def unit_of(name, cell, partitions):
    if cell in partitions:
        return f"{cell} partitions"
    parts = name.split(".")
    if len(parts) == 1:
        return FLOW_UNIT
    scope = []
    for part in parts[:-1]:
        scope.append(INDEX.sub("[*]", part))
        if not GENERATE_SCOPE.fullmatch(part):
            break
    return ".".join(scope)


def kind_of(name, cell, allowance, partitions, network):
    if PHYSICAL_ONLY.match(cell):
        return "physical-only cells"
    if cell in allowance:
        return "SRAM macros"
    if cell in partitions:
        return "partitions"
    if not STANDARD_CELL.fullmatch(cell):
        raise BreakdownError(f"{name} is a {cell}, which is no standard cell, no SRAM of the limits "
                             "and no partition of the notes")
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "registers"
    if name in network:
        return "clock tree buffers and inverters"
    if HOLD_NAME.fullmatch(name):
        return "hold buffers"
    return "other logic"


def partition_runs(signoff_dir, partitions, named_runs, allowance):
    runs = {}
    for path in named_runs:
        top = read_report(Path(path) / "report.json")[0]
        runs[top] = Path(path)
    result = {}
    for cell, (note, rounding) in partitions.items():
        run = runs.get(cell, Path(signoff_dir).resolve().parent / f"{cell}.full")
        top, figures, nested = read_report(run / "report.json")
        if top != cell:
            raise BreakdownError(f"{run} is the run of {top}, not of the partition {cell}")
        if nested:
            raise BreakdownError(f"{run} itself counts partitions, which this breakdown does not follow")
        if abs(figures["power_mw"] - float(note)) > rounding + 1e-9:
            raise BreakdownError(f"{run} has {figures['power_mw']:.4f} mW, but the note counts {cell} with {note} mW")
        srams = defaultdict(int)
        for row in read_instances(run / "power" / "instances.tsv").values():
            if row[0] in allowance:
                srams[row[0]] += 1
        result[cell] = {"run": str(run), "note_mw": note, "power_mw": figures["power_mw"], "srams": dict(srams)}
    return result


def activity_of(activity, name, what):
    if name not in activity:
        raise BreakdownError(f"activity.tcl has no activity for {what} {name}")
    return activity[name]


def mean(values):
    return sum(values) / len(values)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def match_rows(rows, netlist, partitions):
    missing = sorted(netlist.cells.keys() - rows.keys())
    extra = sorted(rows.keys() - netlist.cells.keys())
    if missing or extra:
        raise BreakdownError(f"instances.tsv and {netlist.path} disagree: {len(missing)} instances have no power row "
                             f"({', '.join(missing[:3])}), {len(extra)} rows no instance ({', '.join(extra[:3])})")
    for name, (cell, *power) in rows.items():
        if netlist.cells[name] != cell:
            raise BreakdownError(f"{name} is a {cell} in instances.tsv and a {netlist.cells[name]} in the netlist")
        if cell in partitions and any(power):
            raise BreakdownError(f"the partition {name} has a power row of its own, so it would count twice")


def sum_rows(rows, allowance, partitions, runs, network):
    kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    flow = defaultdict(lambda: [0, 0.0])
    unnamed = [0, 0.0]
    members = defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        kind = kind_of(name, cell, allowance, partitions, network)
        unit = unit_of(name, cell, partitions)
        values = [1, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3]
        if kind == "partitions":
            values[4] = runs[cell]["power_mw"]
        for sums in (kinds[kind], units[unit]):
            for position, value in enumerate(values):
                sums[position] += value
        if unit == FLOW_UNIT:
            flow[kind][0] += 1
            flow[kind][1] += values[4]
            if SYNTHESIS_NAME.fullmatch(name):
                unnamed[0] += 1
                unnamed[1] += values[4]
        members[kind].append(name)
    return kinds, units, flow, unnamed, members


def gate_table(rows, netlist, activity, gates, endpoints):
    clock_rates = {port: activity[port][0] for port in CLOCK_PORTS}
    behind = defaultdict(int)
    behind_macros = defaultdict(int)
    for instance, (port, gate) in endpoints.items():
        if gate and instance in netlist.cells and SEQUENTIAL.match(netlist.cells[instance]):
            behind[gate] += 1
        elif gate:
            behind_macros[gate] += 1

    result = []
    for name in sorted((name for name, row in rows.items() if CLOCK_GATE.match(row[0])), key=natural):
        if name not in gates:
            raise BreakdownError(f"the clock gate {name} hangs from no clock port, so its open rate has no reference")
        # a gate on ring_clk opens in a share of ring_clk's cycles, not of clk's
        port, parent = gates[name]
        if clock_rates[port] <= 0:
            raise BreakdownError(f"{port} does not toggle in activity.tcl")
        pin, net = f"{name}.GCLK", netlist.net(name, "GCLK")
        if pin not in activity and net not in activity:
            raise BreakdownError(f"activity.tcl has no activity for the clock gate output {pin} nor its net {net}")
        rate = activity[pin if pin in activity else net][0]
        enable = activity_of(activity, f"{name}.ENA", "the clock gate enable")[1]
        result.append({"gate": name, "clock": port, "parent": parent, "registers": behind[name],
                       "macro_pins": behind_macros[name], "open_pct": 100 * rate / clock_rates[port],
                       "gclk_per_s": rate, "ena_duty": enable})

    groups = defaultdict(list)
    for row in result:
        groups[(INDEX.sub("[*]", row["gate"]), row["clock"])].append(row)
    summary = []
    for (pattern, port), members in groups.items():
        rates = [member["open_pct"] for member in members]
        summary.append({"gates": pattern, "clock": port, "count": len(members),
                        "registers": sum(member["registers"] for member in members),
                        "macro_pins": sum(member["macro_pins"] for member in members),
                        "open_min_pct": min(rates), "open_mean_pct": mean(rates), "open_max_pct": max(rates),
                        "ena_duty_mean": mean([member["ena_duty"] for member in members])})
    summary.sort(key=lambda group: (-group["registers"], group["gates"]))
    return clock_rates, result, summary


def sram_table(rows, netlist, activity, allowance, names, endpoints):
    groups = defaultdict(list)
    for name in names:
        groups[(INDEX.sub("[*]", name), rows[name][0])].append(name)
    result = []
    for (pattern, cell), members in sorted(groups.items()):
        rates = defaultdict(list)
        duty = []
        for name in members:
            for pin in SRAM_PINS:
                bits = netlist.pins[name].get(pin)
                if not bits:
                    raise BreakdownError(f"the SRAM {name} has no connection on {pin}")
                for position in range(len(bits)):
                    full = f"{name}.{pin}" if len(bits) == 1 else f"{name}.{pin}[{len(bits) - 1 - position}]"
                    rates[pin].append(activity_of(activity, full, "the SRAM pin")[0])
            duty.append(activity_of(activity, f"{name}.ce_in", "the SRAM pin")[1])
        result.append({"srams": pattern, "cell": cell, "count": len(members),
                       "liberty_mw_mean": mean([rows[name][4] * 1e3 for name in members]),
                       "allowance_mw": allowance[cell],
                       "gated": sum(1 for name in members if endpoints.get(name, (None, None))[1]),
                       "unclocked": sum(1 for name in members if name not in endpoints),
                       "ce_in_duty": mean(duty),
                       "per_s": {pin: mean(values) for pin, values in rates.items()},
                       "widths": {pin: len(netlist.pins[members[0]][pin]) for pin in SRAM_PINS}})
    return result


def breakdown(level, signoff_dir, netlist_path, limits_path, named_runs):
    signoff_dir = Path(signoff_dir)
    allowance = read_limits(limits_path)
    top, figures, partitions = read_report(signoff_dir / "report.json")
    if top != level:
        raise BreakdownError(f"{signoff_dir / 'report.json'} is the run of {top}, not of {level}")
    rows = read_instances(signoff_dir / "power" / "instances.tsv")
    activity = read_activity(signoff_dir / "activity" / "activity.tcl")
    netlist = Netlist(netlist_path)
    if netlist.top != level:
        raise BreakdownError(f"{netlist_path} holds {netlist.top}, not {level}")
    runs = partition_runs(signoff_dir, partitions, named_runs, allowance)
    match_rows(rows, netlist, partitions)
    network, gates, endpoints, strays = trace_clocks(netlist, allowance, partitions)
    kinds, units, flow, unnamed, members = sum_rows(rows, allowance, partitions, runs, network)

    # allowance
    srams = members["SRAM macros"]
    own_allowance_mw = sum(allowance[rows[name][0]] for name in srams)
    partition_count = {cell: len([name for name in members["partitions"] if rows[name][0] == cell]) for cell in runs}
    all_srams = len(srams) + sum(sum(run["srams"].values()) * partition_count[cell] for cell, run in runs.items())
    all_allowance_mw = own_allowance_mw + sum(allowance[sram] * count * partition_count[cell]
                                              for cell, run in runs.items() for sram, count in run["srams"].items())

    # sums against sign-off
    instances_mw = sum(row[4] for row in rows.values()) * 1e3
    partitions_mw = kinds["partitions"][4]
    accounted_mw = instances_mw + partitions_mw + own_allowance_mw
    if not close(accounted_mw, figures["power_mw"]):
        raise BreakdownError(f"the instances' {instances_mw:.3f} mW, the partitions' {partitions_mw:.3f} mW and the "
                             f"SRAM allowance of {own_allowance_mw:.3f} mW add up to {accounted_mw:.3f} mW, not the "
                             f"{figures['power_mw']:.3f} mW of report.json")
    macro_mw = kinds["SRAM macros"][4] + own_allowance_mw + partitions_mw
    if not close(macro_mw, figures["macro_power_mw"]):
        raise BreakdownError(f"the SRAMs' Liberty {kinds['SRAM macros'][4]:.3f} mW, their allowance of "
                             f"{own_allowance_mw:.3f} mW and the partitions' {partitions_mw:.3f} mW add up to "
                             f"{macro_mw:.3f} mW, not the macro_power_mw of {figures['macro_power_mw']:.3f} mW")

    clock_rates, gate_rows, gate_groups = gate_table(rows, netlist, activity, gates, endpoints)
    registers = members["registers"]
    clocked = [name for name in registers if name in endpoints]
    gated = [name for name in clocked if endpoints[name][1]]
    unclocked = sorted(set(registers) - set(clocked), key=natural)

    unsplit = {"partitions"} | {f"{cell} partitions" for cell in partitions}

    def table(label, sums):
        split = [None] * 3 if label in unsplit else sums[1:4]
        return {"cells": sums[0], "internal_mw": split[0], "switching_mw": split[1], "leakage_mw": split[2],
                "total_mw": sums[4]}

    return {
        "level": level,
        "signoff_dir": str(signoff_dir),
        "netlist": str(netlist_path),
        "figures": figures,
        "allowance": {"per_sram_mw": allowance, "srams": all_srams, "own_srams": len(srams),
                      "mw": all_allowance_mw, "own_mw": own_allowance_mw},
        "power_outside_allowance_mw": figures["power_mw"] - all_allowance_mw,
        "partitions": {cell: dict(run, count=partition_count[cell]) for cell, run in runs.items()},
        "instances_mw": instances_mw,
        "accounted_mw": accounted_mw,
        "kinds": {kind: table(kind, sums) for kind, sums in kinds.items()},
        "units": {unit: table(unit, sums) for unit, sums in sorted(units.items(), key=lambda item: -item[1][4])},
        "flow_cells_by_kind": {kind: {"cells": flow[kind][0], "total_mw": flow[kind][1]}
                               for kind in KINDS if kind in flow},
        "flow_cells_named_by_synthesis": {"cells": unnamed[0], "total_mw": unnamed[1]},
        "clock_gating": {
            "registers": len(registers),
            "clocked_registers": len(clocked),
            "unclocked_registers": unclocked,
            "unclocked_by_name": dict(Counter(re.sub(r"\d+", "N", name) for name in unclocked)),
            "gated_registers": len(gated),
            "gated_share_pct": 100 * len(gated) / len(registers) if registers else None,
            "clock_per_s": clock_rates,
            "groups": gate_groups,
            "gates": gate_rows,
        },
        "clock_network": {
            "buffers_and_inverters": len(network),
            "gates": len(gates),
            "endpoints": len(endpoints),
            "strays": [{"instance": instance, "cell": cell, "pin": pin, "clock": port}
                       for instance, cell, pin, port in strays],
        },
        "srams": sram_table(rows, netlist, activity, allowance, srams, endpoints),
    }


def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.rjust(width) if column and (NUMERIC.fullmatch(value) or value == "-")
                               else value.ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def mw(value):
    return "-" if value is None else f"{value:.3f}"


def figure(value):
    return f"{value:.3g}" if abs(value) < 10 else f"{value:.1f}"


def per_second(value):
    return figure(value / 1e6)


def share(value, power_mw):
    return figure(100 * value / power_mw)


def power_rows(entries, power_mw):
    result = []
    for label, sums in entries:
        if not sums["cells"]:
            result.append([label, 0, "-", "-", "-", "-", "-"])
            continue
        split = [mw(sums[key]) for key in ("internal_mw", "switching_mw", "leakage_mw")]
        result.append([label, sums["cells"], *split, mw(sums["total_mw"]), share(sums["total_mw"], power_mw)])
    return result


def write_rst(result, path):
    figures = result["figures"]
    allowance = result["allowance"]
    power_mw = figures["power_mw"]
    kinds = result["kinds"]
    lines = [".. generated by scripts/power_breakdown.py from the sign-off run and netlist named below;",
             "   not edited by hand", ""]
    lines += heading(f"Power of {result['level']}", "=")
    lines += [f"From the sign-off run ``{result['signoff_dir']}`` (TT, workload run) and the netlist "
              f"``{result['netlist']}``. Power is in mW; shares are of power_mw.", ""]

    lines += heading("Figures", "-")
    lines += rst_table(["figure", "mW"], [[name, mw(figures[name])] for name in FIGURES])
    per_sram = ", ".join(f"{value} mW for each {cell}" for cell, value in allowance["per_sram_mw"].items())
    if allowance["own_srams"] == allowance["srams"]:
        placed = "all placed at this level"
    elif not allowance["own_srams"]:
        placed = "all inside the partitions"
    else:
        placed = f"{allowance['own_srams']} of them placed at this level"
    lines += [f"The limits allow {per_sram}. That covers {allowance['srams']} SRAMs, {placed}, with "
              f"{mw(allowance['mw'])} mW, which leaves {mw(result['power_outside_allowance_mw'])} mW outside the "
              "SRAMs' allowance.", ""]
    for cell, run in result["partitions"].items():
        lines += [f"Each of the {run['count']} {cell} partitions counts with {mw(run['power_mw'])} mW from its "
                  f"own run ``{run['run']}`` (the note gives {run['note_mw']} mW), which holds "
                  f"{sum(run['srams'].values())} SRAMs.", ""]

    lines += heading("By kind", "-")
    entries = [(kind, sums) for kind, sums in kinds.items() if kind != "partitions" or result["partitions"]]
    rows = power_rows(entries, power_mw)
    rows.append(["instances and partitions", sum(sums["cells"] for _, sums in entries), "", "", "",
                 mw(result["accounted_mw"] - allowance["own_mw"]),
                 share(result["accounted_mw"] - allowance["own_mw"], power_mw)])
    if allowance["own_srams"]:
        rows.append([f"SRAM allowance ({allowance['own_srams']} SRAMs)", "", "", "", "", mw(allowance["own_mw"]),
                     share(allowance["own_mw"], power_mw)])
    rows.append(["sum, against power_mw", "", "", "", "", mw(result["accounted_mw"]),
                 share(result["accounted_mw"], power_mw)])
    lines += rst_table(["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows)
    if result["partitions"]:
        lines += ["The partitions' row holds their SRAMs' allowance; their split by kind is in each partition's "
                  "own breakdown.", ""]
    compare = [
        ["clock_power_mw", mw(figures["clock_power_mw"]),
         mw(kinds["clock tree buffers and inverters"]["total_mw"] + kinds["clock gates"]["total_mw"]),
         "clock tree, clock gates"],
        ["sequential_power_mw", mw(figures["sequential_power_mw"]), mw(kinds["registers"]["total_mw"]), "registers"],
        ["combinational_power_mw", mw(figures["combinational_power_mw"]),
         mw(kinds["hold buffers"]["total_mw"] + kinds["other logic"]["total_mw"]), "hold buffers, other logic"],
        ["macro_power_mw", mw(figures["macro_power_mw"]),
         mw(kinds["SRAM macros"]["total_mw"] + kinds["partitions"]["total_mw"] + allowance["own_mw"]),
         "SRAM macros, allowance, partitions"],
    ]
    lines += ["Sign-off's own groups beside the kinds that make them up:", ""]
    lines += rst_table(["sign-off figure", "mW", "kinds mW", "kinds"], compare)

    lines += heading("By unit", "-")
    lines += rst_table(["unit", "cells", "internal", "switching", "leakage", "total", "%"],
                       power_rows(result["units"].items(), power_mw))
    flow = result["flow_cells_by_kind"]
    unnamed = result["flow_cells_named_by_synthesis"]
    if flow:
        lines += [f"The {FLOW_UNIT} by kind. {unnamed['cells']} of them, with {mw(unnamed['total_mw'])} mW, are "
                  "logic cells that synthesis named _N_ without their hierarchy, so the units above hold little "
                  "more than their registers, clock gates and SRAMs.", ""]
        lines += rst_table(["kind", "cells", "total"],
                           [[kind, values["cells"], mw(values["total_mw"])] for kind, values in flow.items()])

    gating = result["clock_gating"]
    lines += heading("Clock gating", "-")
    if gating["registers"]:
        unclocked = ", ".join(f"{count} {pattern}" for pattern, count in gating["unclocked_by_name"].items())
        lines += [f"{gating['gated_registers']} of {gating['registers']} registers "
                  f"({gating['gated_share_pct']:.1f}%) sit behind a clock gate. {gating['clocked_registers']} "
                  "hang from a clock port"
                  + (f", and the other {len(gating['unclocked_registers'])} ({unclocked}) from none." if unclocked
                     else "."), ""]
    else:
        lines += ["This level has no registers.", ""]
    lines += ["A gate's open share is the transitions of its GCLK pin over those of the clock port it hangs "
              f"from (clk {per_second(gating['clock_per_s']['clk'])}, ring_clk "
              f"{per_second(gating['clock_per_s']['ring_clk'])} million a second), so the share of that clock's "
              "cycles in which it passes an edge. Macro pins are SRAM and partition clock pins.", ""]
    if gating["groups"]:
        lines += rst_table(["gates", "clock", "count", "registers", "macro pins", "open min %", "open mean %",
                            "open max %", "ENA duty %"],
                           [[group["gates"], group["clock"], group["count"], group["registers"], group["macro_pins"],
                             figure(group["open_min_pct"]), figure(group["open_mean_pct"]),
                             figure(group["open_max_pct"]), figure(100 * group["ena_duty_mean"])]
                            for group in gating["groups"]])
        lines += heading("Each gate", "~")
        lines += rst_table(["gate", "clock", "registers", "macro pins", "open %", "ENA duty %"],
                           [[gate["gate"], gate["clock"], gate["registers"], gate["macro_pins"],
                             figure(gate["open_pct"]), figure(100 * gate["ena_duty"])] for gate in gating["gates"]])
    else:
        lines += ["This level has no clock gates.", ""]
    strays = result["clock_network"]["strays"]
    if strays:
        lines += [f"The clock ports also reach {len(strays)} pins that are no clock pins:", ""]
        lines += [f"- {stray['instance']} ({stray['cell']}) pin {stray['pin']}, from {stray['clock']}"
                  for stray in strays]
        lines += [""]

    lines += heading("SRAM pins", "-")
    if result["srams"]:
        lines += ["Transitions in millions a second, each bus as the mean over its bits and SRAMs; the power is "
                  "the mean Liberty power of an instance row, before the allowance.", ""]
        lines += rst_table(["SRAMs", "count", "mW", "allowance mW", "clock gated", "ce_in duty %", *SRAM_PINS],
                           [[row["srams"], row["count"], mw(row["liberty_mw_mean"]), mw(row["allowance_mw"]),
                             f"{row['gated']} of {row['count']}", figure(100 * row["ce_in_duty"]),
                             *[per_second(row["per_s"][pin]) for pin in SRAM_PINS]] for row in result["srams"]])
        for row in result["srams"]:
            if row["unclocked"]:
                lines += [f"{row['unclocked']} of the {row['srams']} SRAMs hang from no clock port.", ""]
    else:
        lines += ["No SRAM is placed at this level; the partitions' SRAMs are in their own breakdown.", ""]
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("signoff_dir")
    parser.add_argument("netlist")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--partition-run", action="append", default=[], help="a partition's own sign-off run folder")
    arguments = parser.parse_args()

    try:
        result = breakdown(arguments.level, arguments.signoff_dir, arguments.netlist, arguments.limits,
                           arguments.partition_run)
        write_rst(result, arguments.out)
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    except (BreakdownError, OSError) as error:
        print(f"power_breakdown: {error}")
        sys.exit(1)
    print(f"power_breakdown: {result['level']} {mw(result['figures']['power_mw'])} mW, "
          f"{mw(result['power_outside_allowance_mw'])} mW outside the SRAMs' allowance, written to {arguments.out}")


if __name__ == "__main__":
    main()
