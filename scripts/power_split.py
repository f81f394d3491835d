#!/usr/bin/env python3
"""Power of a sign-off run by part, and the duty of every macro port on its workload."""
import argparse
import bisect
import csv
import glob
import gzip
import json
import math
import os
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_fabric")
STATED_MW = {"fakeregfile_64x64": 1.5, "fakeram7_256x34": 2.0, "fakeram7_64x256": 4.0}
KINDS = (
    ("node banks", "u_node_bank"),
    ("accumulator banks", "u_acc_bank"),
    ("edge banks", "u_edge_bank"),
    ("weight memory", "u_weight_memory"),
)
TOLERANCE_MW = 0.1

# Register clock pin tables are read at this slew. It is the leaf slew of the
# tree at TT, and registers with only their clock toggling match the sign-off's
# instance power within a fraction of a percent there.
CLOCK_SLEW_PS = 20.0

PARTS = (
    "stated macro power",
    "macro clock pins",
    "other macro pins",
    "register clock pins (estimate)",
    "registers otherwise",
    "clock trees",
    "clock gates",
    "combinational logic",
    "leakage",
)

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
UNTERMINATED = re.compile(r"(:[^;{}\n]*?)[ \t]*(?=\n)")
CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
TEMPLATE = re.compile(r'(?:power_lut_template|lu_table_template)\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
UNIT = re.compile(r'\b(time_unit|voltage_unit)\s*:\s*"?\s*([\d.]+)\s*([a-zA-Z]+)\s*"?')
LOAD_UNIT = re.compile(r'\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)')
PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!()*&|+^'])")


class InputError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# SIGN-OFF TABLES

def read_instances(path):
    instances = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: expected the header {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(INSTANCE_HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: can't parse '{line.strip()}'")

            # The columns are single precision sums, so a cut number shows here.
            if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: total_w is not the sum of the other columns")
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    with open_text(path) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            # The loop that applies the values closes the file.
            if line.startswith("foreach "):
                break
            found = ACTIVITY.match(line)
            try:
                if not found:
                    raise ValueError
                rate, probability = float(found[2]), float(found[3])
                if not (rate >= 0 and 0 <= probability <= 1):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: can't parse '{line.strip()}'")
            activity[found[1].replace("\\", "")] = (rate, probability)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_figure(path, name):
    try:
        with open(path) as report:
            figures = json.load(report).get("figures", {})
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except (json.JSONDecodeError, AttributeError):
        raise InputError(f"{path}: can't parse the report")
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no figure {name}")
    return float(value)


# LIBERTY

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, at, group, where):
    while at < len(tokens):
        name = tokens[at]
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if name == "}":
            return at + 1
        if following == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            group.attributes[name] = " ".join(token.strip('"') for token in tokens[at + 2:end])
            at = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            try:
                end = tokens.index(")", at + 2)
            except ValueError:
                raise InputError(f"{where}: unclosed '(' after {name}")
            arguments = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                child = Group(name, arguments)
                at = parse_group(tokens, at + 1, child, where)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, arguments)
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
        else:
            raise InputError(f"{where}: can't parse Liberty near '{name} {following}'")
    raise InputError(f"{where}: group {group.kind} is not closed")


def numbers(texts):
    return [float(value) for text in texts for value in text.split(",") if value.strip()]


class Cell:
    def __init__(self, group, energy, time, templates, where):
        self.name = group.arguments[0]
        self.energy = energy
        self.time = time
        self.templates = templates
        self.where = where
        self.energies = {}
        self.pins = {}
        for pin in group.each("pin"):
            for name in pin.arguments:
                self.pins[name] = pin
        for bus in group.each("bus"):
            self.pins[bus.arguments[0]] = bus
        self.sequential = bool(group.each("ff") or group.each("latch") or group.each("ff_bank"))
        self.gate = "clock_gating_integrated_cell" in group.attributes

        direction = {name: pin.attributes.get("direction") for name, pin in self.pins.items()}
        self.inputs = [name for name in self.pins if direction[name] == "input"]
        self.outputs = [name for name in self.pins if direction[name] == "output"]
        self.clocks = [name for name in self.inputs if self.pins[name].attributes.get("clock") == "true"]
        self.enables = sorted(name for name in self.inputs
                              if name not in self.clocks and self.pins[name].kind == "pin")

        # Buffer or inverter: one input, one output that is it or its complement
        self.buffer = False
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not self.sequential and not self.gate:
            function = self.pins[self.outputs[0]].attributes.get("function", "")
            function = function.replace(" ", "").replace("(", "").replace(")", "")
            source = self.inputs[0]
            self.buffer = function in (source, "!" + source, source + "'")

    def table(self, group):
        values = numbers(group.attributes.get("values", []))
        if "index_2" in group.attributes:
            raise InputError(f"{self.where}: {self.name} has a two-dimensional clock pin table")
        index = numbers(group.attributes.get("index_1", []))
        if not index and len(values) > 1 and group.arguments:
            index = self.templates.get(group.arguments[0], [])
        if not values or (len(values) > 1 and len(index) != len(values)):
            raise InputError(f"{self.where}: {self.name} has a table that doesn't match its index")
        return index, values

    # Joules per transition of the pin, its when-states weighted by their probability
    def pin_energy(self, pin, slew_s, states):
        key = (pin, slew_s)
        if key not in self.energies:
            # Mean of rise and fall for each when-state; the rails' groups add up
            slew = slew_s / self.time
            average = {}
            for power in self.pins[pin].each("internal_power"):
                if "related_pin" in power.attributes:
                    continue
                edges = []
                for kind in ("rise_power", "fall_power"):
                    tables = power.each(kind)
                    edges.append(interpolate(self.table(tables[0]), slew) if tables else 0.0)
                when = power.attributes.get("when", "")
                average[when] = average.get(when, 0.0) + sum(edges) / 2
            self.energies[key] = [(compile_when(when) if when else None, value)
                                  for when, value in average.items()]
        energy = 0.0
        for duty, value in self.energies[key]:
            energy += value * (duty(states) if duty else 1.0)
        return energy * self.energy


def interpolate(table, x):
    index, values = table
    if len(values) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    y0, y1 = values[at - 1], values[at]
    if x1 == x0:
        return y0
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def scale(number, unit, base, where):
    prefix = unit[:-len(base)] if unit.lower().endswith(base.lower()) else None
    if prefix is None or prefix.lower() not in PREFIX:
        raise InputError(f"{where}: can't read the unit {number}{unit}")
    return float(number) * PREFIX[prefix.lower()]


def read_liberty(path, wanted, cells):
    with open_text(path) as library:
        text = LIBERTY_COMMENT.sub("", library.read())
    starts = list(CELL_START.finditer(text))
    header = text[:starts[0].start()] if starts else text

    # Units
    units = {found[1]: (found[2], found[3]) for found in UNIT.finditer(header)}
    load = LOAD_UNIT.search(header)
    if "voltage_unit" not in units or "time_unit" not in units or not load:
        raise InputError(f"{path}: no time, voltage or load unit")
    volt = scale(*units["voltage_unit"], "V", path)
    time = scale(*units["time_unit"], "s", path)
    farad = scale(load[1], load[2], "f", path)
    templates = {found[1]: numbers(re.findall(r'index_1\s*\(\s*"([^"]*)"', found[2]))
                 for found in TEMPLATE.finditer(header)}

    # Cells of the design only
    defined = set()
    for position, start in enumerate(starts):
        name = start[1]
        defined.add(name)
        if name not in wanted or name in cells:
            continue
        end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
        group = Group("cell", [name])
        # Some kit cells end a simple attribute at the line break, without ';'
        body = UNTERMINATED.sub(r"\1;", text[start.end():end])
        parse_group(LIBERTY_TOKEN.findall(body), 0, group, f"{path}: cell {name}")
        cells[name] = Cell(group, farad * volt * volt, time, templates, path)
    return defined


# WHEN CONDITIONS
# Pin states are taken as independent, as a power tool does from static probabilities.

WHEN_CACHE = {}


def parse_when(text):
    if text in WHEN_CACHE:
        return WHEN_CACHE[text]
    tokens = WHEN_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise InputError(f"can't parse the when condition '{text}'")
    at = 0

    def either():
        nonlocal at
        left = both()
        while at < len(tokens) and tokens[at] in ("+", "|", "^"):
            operator = "xor" if tokens[at] == "^" else "or"
            at += 1
            left = (operator, left, both())
        return left

    def both():
        nonlocal at
        left = single()
        while at < len(tokens) and tokens[at] not in ("+", "|", "^", ")"):
            if tokens[at] in ("*", "&"):
                at += 1
            left = ("and", left, single())
        return left

    def single():
        nonlocal at
        if at >= len(tokens):
            raise InputError(f"can't parse the when condition '{text}'")
        token = tokens[at]
        at += 1
        if token == "!":
            term = ("not", single())
        elif token == "(":
            term = either()
            if at >= len(tokens) or tokens[at] != ")":
                raise InputError(f"can't parse the when condition '{text}'")
            at += 1
        elif token in ("0", "1"):
            term = ("constant", float(token))
        elif re.match(r"[A-Za-z_]", token):
            term = ("pin", token)
        else:
            raise InputError(f"can't parse the when condition '{text}'")
        while at < len(tokens) and tokens[at] == "'":
            at += 1
            term = ("not", term)
        return term

    expression = either()
    if at != len(tokens):
        raise InputError(f"can't parse the when condition '{text}'")
    WHEN_CACHE[text] = expression
    return expression


def compile_when(text):
    def build(expression):
        operator = expression[0]
        if operator == "pin":
            name = expression[1]
            return lambda states: states.get(name, 0.5)
        if operator == "constant":
            value = expression[1]
            return lambda states: value
        if operator == "not":
            inner = build(expression[1])
            return lambda states: 1.0 - inner(states)
        left, right = build(expression[1]), build(expression[2])
        if operator == "and":
            return lambda states: left(states) * right(states)
        if operator == "or":
            return lambda states: 1.0 - (1.0 - left(states)) * (1.0 - right(states))
        return lambda states: left(states) + right(states) - 2 * left(states) * right(states)

    return build(parse_when(text))


# NETLIST

def read_netlist(path):
    with open_text(path) as netlist:
        tokens = VERILOG_TOKEN.findall(VERILOG_COMMENT.sub(" ", netlist.read()))

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expect(at, token):
        if at >= len(tokens) or tokens[at] != token:
            near = " ".join(tokens[max(at - 3, 0):at + 3])
            raise InputError(f"{path}: expected '{token}' near '{near}'")
        return at + 1

    def until(at, token):
        try:
            return tokens.index(token, at)
        except ValueError:
            raise InputError(f"{path}: no '{token}' after '{' '.join(tokens[at:at + 3])}'")

    instances = {}
    aliases = []
    modules = 0
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "module":
            modules += 1
            at = until(at, ";") + 1
        elif token in DECLARATIONS:
            at = until(at, ";") + 1
        elif token == "endmodule":
            at += 1
        elif token == "assign":
            end = until(at, ";")
            statement = tokens[at + 1:end]
            if "=" in statement:
                equal = statement.index("=")
                left, right = "".join(statement[:equal]), "".join(statement[equal + 1:])
                aliases.append((name(left), name(right)))
            at = end + 1
        else:
            cell = name(token)
            at += 1
            if at < len(tokens) and tokens[at] == "#":
                depth = 0
                at += 1
                while at < len(tokens):
                    depth += {"(": 1, ")": -1}.get(tokens[at], 0)
                    at += 1
                    if depth == 0:
                        break
            if at >= len(tokens):
                raise InputError(f"{path}: the netlist ends inside an instance of {cell}")
            instance = name(tokens[at])
            at = expect(at + 1, "(")
            pins = {}
            while at < len(tokens) and tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                at = expect(at, ".")
                pin = tokens[at]
                at = expect(at + 1, "(")
                start = at
                depth = 1
                while depth:
                    if at >= len(tokens):
                        raise InputError(f"{path}: the netlist ends inside {instance}")
                    depth += {"(": 1, ")": -1}.get(tokens[at], 0)
                    at += 1
                # A net or one bit of a bus; concatenations are not followed
                connection = tokens[start:at - 1]
                single = len(connection) == 1 or (len(connection) == 4 and connection[1::2] == ["[", "]"])
                pins[pin] = name(connection[0]) + "".join(connection[1:]) if single else None
            at = expect(expect(at, ")"), ";")
            if instance in instances:
                raise InputError(f"{path}: {instance} is declared twice")
            instances[instance] = (cell, pins)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules; the netlist must be flat")

    # Nets joined by assign
    if aliases:
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[root(left)] = root(right)
        for cell, pins in instances.values():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = root(net)
    return instances


def trace_clocks(instances, cells, ports):
    loads = {}
    for instance, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None or not (cell.buffer or cell.gate):
            continue
        for pin, net in pins.items():
            if net is not None and pin in cell.inputs:
                loads.setdefault(net, []).append((instance, pin))

    root = {port: port for port in ports}
    trees = set()
    pending = list(ports)
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, ()):
            cell_name, pins = instances[instance]
            cell = cells[cell_name]
            if cell.buffer:
                trees.add(instance)
            elif not (cell.gate and pin in cell.clocks):
                continue
            for output in cell.outputs:
                driven = pins.get(output)
                if driven is not None and driven not in root:
                    root[driven] = root[net]
                    pending.append(driven)
    return root, trees


# ANALYSIS

def kind_of(instance):
    for kind, marker in KINDS:
        if marker in instance:
            return kind
    return "other macros"


def split_power(instances, activity, cells, macros, stated_mw, trees, slew_s):
    # Per part: internal, switching, leakage and stated watts, and a count
    parts = {part: [0.0, 0.0, 0.0, 0.0, 0] for part in PARTS}

    def book(part, internal=0.0, switching=0.0, leakage=0.0, stated=0.0):
        entry = parts[part]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += stated
        entry[4] += 1

    defaulted = 0
    idle = [0, 0.0, 0.0]
    macro_leakage = 0.0
    registers = []
    for instance, (cell_name, internal, switching, leakage) in instances.items():
        book("leakage", leakage=leakage)
        cell = cells.get(cell_name)

        if cell_name in macros:
            if cell_name not in stated_mw:
                raise InputError(f"no stated power for the macro {cell_name}")
            clock = 0.0
            for pin in cell.clocks:
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise InputError(f"the macro clock pin {key} has no activity")
                clock += activity[key][0] * cell.pin_energy(pin, slew_s, {})
            macro_leakage += leakage
            book("stated macro power", stated=stated_mw[cell_name] * 1e-3)
            book("macro clock pins", internal=clock)
            book("other macro pins", internal=internal - clock, switching=switching)

        elif cell is not None and cell.sequential:
            states = {}
            for pin in cell.pins:
                key = f"{instance}.{pin}"
                if key in activity:
                    states[pin] = activity[key][1]
            defaulted += sum(1 for pin in cell.inputs + cell.outputs if pin not in states)
            clock = 0.0
            for pin in cell.clocks:
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise InputError(f"the register clock pin {key} has no activity")
                clock += activity[key][0] * cell.pin_energy(pin, slew_s, states)
            book("register clock pins (estimate)", internal=clock)
            book("registers otherwise", internal=internal - clock, switching=switching)
            clock_rate = max((activity.get(f"{instance}.{pin}", (0.0, 0.0))[0] for pin in cell.clocks), default=0.0)
            data_rate = activity.get(f"{instance}.D", (0.0, 0.0))[0]
            registers.append((instance, clock, internal + switching, clock_rate, data_rate))

            # Registers with only their clock toggling check the estimate
            others = [f"{instance}.{pin}" for pin in cell.inputs + cell.outputs if pin not in cell.clocks]
            if clock > 0 and all(activity.get(key, (0.0, 0.0))[0] == 0 for key in others):
                idle[0] += 1
                idle[1] += clock
                idle[2] += internal

        elif cell is not None and cell.gate:
            book("clock gates", internal=internal, switching=switching)
        elif instance in trees:
            book("clock trees", internal=internal, switching=switching)
        else:
            book("combinational logic", internal=internal, switching=switching)
    return parts, defaulted, idle, macro_leakage, registers


def macro_duty(instances, activity, netlist, cells, macros, root):
    rows = []
    for instance in sorted(instances):
        cell_name = instances[instance][0]
        if cell_name not in macros:
            continue
        cell = cells[cell_name]
        pins = netlist[instance][1] if instance in netlist else {}
        duty = {}
        for pin in cell.enables:
            key = f"{instance}.{pin}"
            if key not in activity:
                raise InputError(f"the macro enable pin {key} has no activity")
            duty[pin] = activity[key][1]
        for pin in cell.clocks:
            net = pins.get(pin)
            if net not in root:
                raise InputError(f"the macro clock pin {instance}.{pin} is not reached from a clock port")
            duty[pin] = activity[f"{instance}.{pin}"][0] / activity[root[net]][0]

        # One clock per enable: the union of the enables is known only within bounds
        if len(cell.enables) == 2 and len(cell.clocks) == 2:
            first, second = (duty[pin] for pin in cell.enables)
            duty["either enable low"] = max(first, second)
            duty["either enable high"] = min(1.0, first + second)
        rows.append((kind_of(instance), instance, cell.enables + cell.clocks, duty))
    order = [kind for kind, _ in KINDS] + ["other macros"]
    return sorted(rows, key=lambda row: (order.index(row[0]), row[1]))


def by_kind(rows):
    kinds = []
    for kind in dict.fromkeys(row[0] for row in rows):
        members = [row for row in rows if row[0] == kind]
        mean = {key: sum(row[3][key] for row in members) / len(members) for key in members[0][3]}
        kinds.append((kind, members, mean))
    return kinds


# REPORT

def print_split(parts, figure_mw, power_path):
    total_mw = sum(sum(entry[:4]) for entry in parts.values()) * 1e3
    print(f"Power by part on the workload at TT, mW ({power_path})")
    columns = ("instances", "internal", "switching", "leakage", "total", "share")
    print(f"{'part':32}" + "".join(f"{column:>11}" for column in columns))
    for part in PARTS:
        internal, switching, leakage, stated, count = parts[part]
        part_mw = (internal + switching + leakage + stated) * 1e3
        line = f"{part:32}{count:11d}"
        if part == "stated macro power":
            line += f"{'':33}"
        else:
            line += "".join(f"{watts * 1e3:11.3f}" for watts in (internal, switching, leakage))
        print(line + f"{part_mw:11.3f}{part_mw / total_mw:11.1%}")
    print(f"{'total':32}{'':44}{total_mw:11.3f}")
    print(f"{'sign-off power_mw':32}{'':44}{figure_mw:11.3f}   off by {abs(total_mw - figure_mw):.4f}")
    return total_mw


def print_notes(defaulted, idle, macro_leakage, slew_s):
    print()
    print("Notes")
    print("- Each instance's internal and switching power go to its part. The sign-off books a net's")
    print("  switching power to its driver, so the clock trees and gates carry the wires and the clock")
    print("  pin capacitance they drive, registers their output nets, and macros their read data nets.")
    print("  Register and macro clock pins are the cells' own internal energy per clock edge.")
    print("- Macro clock pins: toggle rate times the energy per rise and fall of the macro view.")
    print("  The rest of the macro's internal and switching power is other macro pins.")
    print(f"- Register clock pins are an estimate: the TT Liberty's clock pin energy at {slew_s * 1e12:.0f} ps,")
    print("  its when-states weighted by the instance's pin probabilities, times the clock pin's toggle rate.")
    if idle[0]:
        print(f"  On {idle[0]} registers with only their clock toggling the estimate is"
              f" {idle[1] / idle[2]:.4f} of the sign-off's internal power.")
    if defaulted:
        print(f"  {defaulted} register pins have no activity; their state is taken as 0.5.")
    print("- Clock trees are the buffers and inverters reached from the clock ports through buffers,")
    print("  inverters and clock gates. Every integrated clock gate is a clock gate.")
    print(f"- Leakage is that of every instance; {macro_leakage * 1e3:.3f} mW of it is the macros' views.")


def print_duty(rows):
    print()
    print("Duty of the macro ports on the workload")
    print("(enables: static probability, the fraction of cycles; clocks: toggle rate over the ungated clock's)")
    for kind, members, mean in by_kind(rows):
        columns = members[0][2]
        union = "either enable low" in mean
        width = max(len(row[1]) for row in members) + 2
        print()
        heading = f"{kind:{width}}" + "".join(f"{pin:>9}" for pin in columns)
        print(heading + ("  either enable (bounds)" if union else ""))
        for _, instance, _, duty in members + [(kind, "mean", columns, mean)]:
            line = f"{instance:{width}}" + "".join(f"{duty[pin]:9.4f}" for pin in columns)
            if union:
                line += f"  {duty['either enable low']:.4f}..{duty['either enable high']:.4f}"
            print(line)
    if any("either enable low" in row[3] for row in rows):
        print()
        print("Either enable: static probabilities alone don't give the union of a read and a write")
        print("enable, only its bounds max(r, w) and min(1, r + w).")


def register_name(instance):
    name = instance.split("$")[0]
    return re.sub(r"\\?\[\d+\\?\]", "", name)


def print_registers(registers, clock_hz, count):
    groups = {}
    for instance, clock, total, clock_rate, data_rate in registers:
        entry = groups.setdefault(register_name(instance), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += clock
        entry[2] += total
        entry[3] += clock_rate
        entry[4] += data_rate
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    print()
    print(f"Register groups by clock-pin power, the first {count}")
    print("(clock: edges at the clock pin over the clock's; data: D toggles per clock cycle)")
    print()
    print(f"{'register group':58s} {'flops':>6s} {'clock mW':>9s} {'all mW':>8s} {'clock':>7s} {'data':>7s}")
    for name, (flops, clock, total, clock_rate, data_rate) in ranked[:count]:
        print(f"{name:58s} {flops:6d} {clock * 1e3:9.3f} {total * 1e3:8.3f} "
              f"{clock_rate / flops / clock_hz:7.4f} {data_rate / flops / clock_hz * 2:7.4f}")
    ungated = [entry for entry in groups.values() if entry[3] / entry[0] >= 0.99 * clock_hz]
    print()
    print(f"ungated registers: {sum(entry[0] for entry in ungated)} in {len(ungated)} groups, "
          f"{sum(entry[1] for entry in ungated) * 1e3:.3f} mW of clock-pin power")


def write_csv(path, parts, total_mw, figure_mw, rows):
    try:
        with open(path, "w", newline="") as out:
            table = csv.writer(out)
            table.writerow(["table", "group", "instance", "pin", "value"])
            for part in PARTS:
                table.writerow(["power_mw", part, "", "", f"{sum(parts[part][:4]) * 1e3:.6f}"])
            table.writerow(["power_mw", "total", "", "", f"{total_mw:.6f}"])
            table.writerow(["power_mw", "sign-off power_mw", "", "", f"{figure_mw:.6f}"])
            for kind, members, mean in by_kind(rows):
                for _, instance, _, duty in members + [(kind, "mean", None, mean)]:
                    for key, value in duty.items():
                        table.writerow(["duty", kind, instance, key, f"{value:.6f}"])
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def stated_figures(overrides):
    stated = dict(STATED_MW)
    for override in overrides:
        cell, _, value = override.partition("=")
        try:
            stated[cell] = float(value)
        except ValueError:
            raise InputError(f"--macro-mw {override}: expected CELL=MW")
    return stated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (power/, activity/, report.json)")
    parser.add_argument("--netlist", required=True, help="the routed flat Verilog netlist")
    parser.add_argument("--liberty", action="append",
                        help="cell Liberty file, or folder of *_TT_* files (default the kit's NLDM folder)")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="stated power of a macro, CELL=MW (default the specification's)")
    parser.add_argument("--clock", action="append", help=f"clock port (default {' '.join(CLOCK_PORTS)})")
    parser.add_argument("--csv", help="write the tables here too")
    parser.add_argument("--registers", type=int, default=0,
                        help="list this many register groups by clock-pin power")
    arguments = parser.parse_args()

    try:
        power = os.path.join(arguments.run, "power")
        instances = read_instances(os.path.join(power, "instances.tsv"))
        activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
        figure_mw = read_figure(os.path.join(arguments.run, "report.json"), "power_mw")
        netlist = read_netlist(arguments.netlist)
        stated_mw = stated_figures(arguments.macro_mw)
        ports = arguments.clock or list(CLOCK_PORTS)
        slew_s = CLOCK_SLEW_PS * 1e-12

        # Every instance of the netlist must have its row
        missing = [instance for instance in netlist if instance not in instances]
        if missing:
            raise InputError(f"{len(missing)} netlist instances are not in instances.tsv, {missing[0]} first")

        # Liberty: the run's macro views, then the kit's TT cells
        wanted = {row[0] for row in instances.values()}
        cells = {}
        macro_views = sorted(glob.glob(os.path.join(power, "macro*.lib")))
        if not macro_views:
            raise InputError(f"{power}: no macro*.lib")
        macros = set()
        for path in macro_views:
            macros |= read_liberty(path, wanted, cells)
        macros &= wanted
        sources = arguments.liberty
        if not sources:
            if "FLOW_HOME" not in os.environ:
                raise InputError("FLOW_HOME is not set; give --liberty")
            sources = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")]
        for source in sources:
            if os.path.isdir(source):
                paths = sorted(glob.glob(os.path.join(source, "*_TT_*.lib*")))
                if not paths:
                    raise InputError(f"{source}: no *_TT_* Liberty files")
            elif os.path.isfile(source):
                paths = [source]
            else:
                raise InputError(f"{source}: no such file or folder")
            for path in paths:
                read_liberty(path, wanted, cells)
        powered = {row[0] for row in instances.values() if sum(row[1:]) > 0}
        unknown = sorted(powered - set(cells))
        if unknown:
            raise InputError(f"no Liberty for {', '.join(unknown)}")

        for port in ports:
            if port not in activity:
                raise InputError(f"the clock port {port} has no activity")
        root, trees = trace_clocks(netlist, cells, ports)
        for port in ports:
            if not any(value == port for net, value in root.items() if net != port):
                raise InputError(f"the clock port {port} reaches no buffer or clock gate in {arguments.netlist}")

        split = split_power(instances, activity, cells, macros, stated_mw, trees, slew_s)
        parts, defaulted, idle, macro_leakage, registers = split
        total_mw = print_split(parts, figure_mw, power)
        print_notes(defaulted, idle, macro_leakage, slew_s)
        rows = macro_duty(instances, activity, netlist, cells, macros, root)
        print_duty(rows)
        if arguments.registers:
            print_registers(registers, activity[ports[0]][0], arguments.registers)
        if arguments.csv:
            write_csv(arguments.csv, parts, total_mw, figure_mw, rows)

        if abs(total_mw - figure_mw) > TOLERANCE_MW:
            raise InputError(f"the parts add up to {total_mw:.3f} mW, not the sign-off's {figure_mw:.3f} mW")
    except InputError as error:
        sys.exit(f"power split: {error}")


if __name__ == "__main__":
    main()
