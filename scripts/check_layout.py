#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict, deque

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOPS = re.compile(r"^(DFF|SDF)")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set (\w+) (.+)$", line.rstrip())
            if match:
                settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def read_lefs(paths):
    masters, sites, layers = {}, {}, []
    for path in paths:
        block = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if pin:
                if words[0] in ("DIRECTION", "USE"):
                    masters[block[1]]["pins"][pin][words[0].lower()] = words[1]
                elif words == ["END", pin]:
                    pin = None
            elif block is None:
                if words[0] in ("MACRO", "SITE", "LAYER") and len(words) == 2:
                    block = (words[0], words[1])
                if words[0] == "MACRO" and len(words) == 2:
                    masters[words[1]] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                if words[0] == "LAYER" and len(words) == 2 and re.match(r"^M\d+$", words[1]):
                    layers.append(words[1])
            elif words == ["END", block[1]]:
                block = None
            elif block[0] == "SITE" and words[0] == "SIZE":
                sites[block[1]] = (float(words[1]), float(words[3]))
            elif block[0] == "MACRO" and words[0] == "CLASS":
                masters[block[1]]["class"] = words[1]
            elif block[0] == "MACRO" and words[0] == "SIZE":
                masters[block[1]]["size"] = (float(words[1]), float(words[3]))
            elif block[0] == "MACRO" and words[0] == "PIN":
                pin = words[1]
                masters[block[1]]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
    return masters, sites, layers


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    body = match.group(1) if match else ""
    return [part.split() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count) * int(step) / units))
    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        where = None
        if status:
            at = words.index(status)
            where = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        components[name] = {"master": master, "status": status, "where": where}
    pins = defaultdict(list)
    for words in statements(text, "PINS"):
        name = words[1]
        entry = {"net": words[words.index("NET") + 1], "layers": [], "where": None, "use": "SIGNAL",
                 "direction": "INPUT"}
        for key in ("USE", "DIRECTION"):
            if key in words:
                entry[key.lower()] = words[words.index(key) + 1]
        for at, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[at + 1])
            if word in ("PLACED", "FIXED"):
                entry["where"] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
        pins[name].append(entry)
    nets = {}
    for words in statements(text, "NETS"):
        ends = []
        at = 2
        while at < len(words) and words[at] == "(":
            ends.append((words[at + 1], words[at + 2]))
            at += 4
        nets[words[1]] = ends
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.ends = defaultdict(list)
        self.ports = defaultdict(list)
        self.port_net = {}
        for net, ends in layout["nets"].items():
            for component, pin in ends:
                if component == "PIN":
                    self.ports[net].append(pin)
                    self.port_net[pin] = net
                else:
                    self.net_of[(component, pin)] = net
                    self.ends[net].append((component, pin))

    def master(self, component):
        return self.layout["components"][component]["master"]

    def direction(self, component, pin):
        return self.masters[self.master(component)]["pins"][pin]["direction"]

    def driver(self, net):
        for component, pin in self.ends[net]:
            if self.direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def forward(self, net):
        loads, ports, queue, seen = [], [], deque([net]), {net}
        while queue:
            net = queue.popleft()
            ports += self.ports[net]
            for component, pin in self.ends[net]:
                if self.direction(component, pin) == "OUTPUT":
                    continue
                if BUFFERS.match(self.master(component)) and pin == "A":
                    following = self.net_of.get((component, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                else:
                    loads.append((component, pin))
        return loads, ports

    def source(self, component, pin, through_gates=False):
        net = self.net_of.get((component, pin))
        for _ in range(200):
            if net is None:
                return None
            inputs = [port for port in self.ports[net] if self.layout["pins"][port][0]["direction"] == "INPUT"]
            if inputs:
                return ("port", inputs[0])
            driving = self.driver(net)
            if driving is None:
                return None
            master = self.master(driving[0])
            if BUFFERS.match(master):
                net = self.net_of.get((driving[0], "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.net_of.get((driving[0], "CLK"))
            else:
                return ("cell", driving[0])
        return None

    def domain(self, flop):
        found = self.source(flop, "CLK", through_gates=True)
        return found[1] if found and found[0] == "port" else None


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, summary):
        print(f"{'PASS' if not problems else 'FAIL'} {name}: {summary}")
        for problem in problems[:12]:
            print(f"    {problem}")
        if len(problems) > 12:
            print(f"    ... {len(problems) - 12} more")
        if problems:
            self.failed.append(name)


def box(component, masters):
    x, y, orient = component["where"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def synchroniser_instances(root, module):
    design = json.load(open(os.path.join(root, "design.json")))
    pattern = re.compile(r"\b%s\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % module, re.S)
    names = set()
    for path in design["files"]:
        text = re.sub(r"//.*", "", open(os.path.join(root, path)).read())
        names.update(pattern.findall(text))
    return names


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    results = os.environ.get("RESULTS", os.path.join(root, "build", "pnr"))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", default=os.path.join(results, "4_place.def"))
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", os.path.join(root, "build", "synth", "nashik_gnn.v")))
    parser.add_argument("--settings", nargs="+", default=[os.path.join(root, "flow", "settings.tcl")],
                        help="the flow's settings, then a grade's or derivative's, which replace them")
    parser.add_argument("--pin-order", default=os.path.join(root, "flow", "pin_order.txt"))
    parser.add_argument("--utilization", type=float, nargs=2, default=(52.0, 60.0), metavar=("LOW", "HIGH"))
    parser.add_argument("--spares", help="the spare list after an ECO, with the spares that it used marked 'used'")
    arguments = parser.parse_args()

    for path in (arguments.layout, arguments.netlist, *arguments.settings, arguments.pin_order) + \
            ((arguments.spares,) if arguments.spares else ()):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")
    settings = read_settings(arguments.settings)
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in settings["macro_masters"].split()]
    masters, sites, layers = read_lefs(lefs)
    layout = read_def(arguments.layout)
    design = Design(layout, masters)
    components = layout["components"]
    report = Report()

    macros = {name: entry for name, entry in components.items() if masters[entry["master"]]["class"] == "BLOCK"}
    cells = {name: entry for name, entry in components.items() if name not in macros}
    rows = layout["rows"]
    site_width, row_height = sites[settings["site_name"]]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["macro_halo"])

    # UTILIZATION
    def area(master):
        width, height = masters[master]["size"]
        return width * height

    macro_area = sum(area(entry["master"]) for entry in macros.values())
    # Fill and decap cells of a routed layout are left out, as in sign-off's utilization.
    cell_area = sum(area(entry["master"]) for entry in cells.values()
                    if not entry["master"].startswith(("FILLER", "DECAP")))
    placed = 100 * (cell_area + macro_area) / core_area
    band = [float(value) for value in settings["utilization_band"].split()]
    synthesized = 0.0
    for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\(", open(arguments.netlist).read(), re.M):
        if match.group(1) in masters and masters[match.group(1)]["class"] != "BLOCK":
            synthesized += area(match.group(1))
    fixed_core = [float(value) for value in settings["core_area"].split()]
    fixed_die = [float(value) for value in settings["die_area"].split()]
    starting = 100 * (synthesized + macro_area) / ((fixed_core[2] - fixed_core[0]) * (fixed_core[3] - fixed_core[1]))
    problems = []
    if any(abs(found - fixed) > 1e-3 for found, fixed in zip(layout["die"], fixed_die)):
        problems.append(f"the die {' '.join(f'{value:.3f}' for value in layout['die'])} is not the fixed "
                        f"{settings['die_area']}")
    if core[0] < fixed_core[0] - 1e-3 or core[1] < fixed_core[1] - 1e-3 or \
            core[2] > fixed_core[2] + 1e-3 or core[3] > fixed_core[3] + 1e-3:
        problems.append(f"the rows span {' '.join(f'{value:.3f}' for value in core)}, "
                        f"outside the fixed core {settings['core_area']}")
    if not band[0] <= starting <= band[1]:
        problems.append(f"synthesized cells and macros fill {starting:.1f}% of the fixed core, "
                        f"outside the band of {band[0]:.0f} to {band[1]:.0f}%")
    report.item("utilization", problems, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                f"starting {starting:.1f}%, placed {placed:.1f}%")

    # KEEP-OUTS AND MACRO GRID
    problems = []
    outlines = {name: box(entry, masters) for name, entry in macros.items() if entry["where"]}
    for name, entry in macros.items():
        if entry["status"] not in ("FIXED", "COVER") or name not in outlines:
            problems.append(f"{plain(name)} is {entry['status'] or 'unplaced'}")
            continue
        outline = outlines[name]
        if outline[0] < core[0] or outline[1] < core[1] or outline[2] > core[2] or outline[3] > core[3]:
            problems.append(f"{plain(name)} leaves the core")
        if abs(round((outline[0] - core[0]) / site_width) * site_width - (outline[0] - core[0])) > 1e-6 or \
                abs(round((outline[1] - core[1]) / row_height) * row_height - (outline[1] - core[1])) > 1e-6:
            problems.append(f"{plain(name)} at ({outline[0]:.3f}, {outline[1]:.3f}) is off the placement grid")
    names = sorted(outlines)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlap(grow(outlines[names[first]], halo), outlines[names[second]]):
                problems.append(f"{plain(names[first])} and {plain(names[second])} stand within {halo} um")
    for name, entry in cells.items():
        if entry["where"] is None:
            problems.append(f"{plain(name)} is unplaced")
            continue
        outline = box(entry, masters)
        for macro, macro_outline in outlines.items():
            if overlap(outline, grow(macro_outline, halo)):
                problems.append(f"{plain(name)} stands in the halo of {plain(macro)}")
    for site, x, y, width in rows:
        row = (x, y, x + width, y + row_height)
        for macro, macro_outline in outlines.items():
            if overlap(row, grow(macro_outline, halo)):
                problems.append(f"a row at ({x:.3f}, {y:.3f}) enters the halo of {plain(macro)}")
    report.item("keep-outs", problems, f"{len(macros)} macros fixed on the grid with {halo} um halos, "
                f"{len(cells)} cells outside them")

    # PINS
    order = [line.split() for line in open(arguments.pin_order) if line.strip()]
    problems = []
    signal_pins = {name: entries[0] for name, entries in layout["pins"].items() if entries[0]["use"] == "SIGNAL"}
    listed = [port for _, _, port in order]
    for port in sorted(set(signal_pins) - set(listed)):
        problems.append(f"{port} is not in the pin order")
    for port in sorted(set(listed) - set(signal_pins)):
        problems.append(f"{port} of the pin order is not a pin of the layout")
    if len(listed) != len(set(listed)):
        problems.append("the pin order names a port twice")
    die = layout["die"]
    for edge, axis, border in (("south", 1, die[1]), ("west", 0, die[0])):
        positions = []
        for side, _, port in order:
            if side != edge or port not in signal_pins or signal_pins[port]["where"] is None:
                continue
            where = signal_pins[port]["where"]
            if abs(where[axis] - border) > 1.0:
                problems.append(f"{port} at ({where[0]:.3f}, {where[1]:.3f}) is not on the {edge} edge")
            positions.append((where[1 - axis], port))
        for (before, first), (after, second) in zip(positions, positions[1:]):
            if after <= before:
                problems.append(f"{second} comes before {first} on the {edge} edge")
    clock = signal_pins.get(settings["core_clock"], {}).get("where")
    middle = (die[1] + die[3]) / 2
    if clock is None or abs(clock[1] - middle) > 0.02 * (die[3] - die[1]):
        problems.append(f"{settings['core_clock']} is not at mid-height ({middle:.2f} um)")
    edges = sorted(set(side for side, _, _ in order))
    report.item("pins", problems, f"{len(signal_pins)} signal pins on the {' and '.join(edges)} edges "
                f"in the order of {os.path.basename(arguments.pin_order)}")

    # MACRO ORIENTATION
    problems = []
    banks = int(settings["bank_count"])
    expected = [(settings["node_bank_pattern"], settings["node_bank_orient"], settings["bank_master"]),
                (settings["acc_bank_pattern"], settings["acc_bank_orient"], settings["bank_master"])]
    counts = []
    for pattern, orient, master in expected:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name, entry in macros.items() if entry["master"] == master and regex.match(plain(name))]
        counts.append(len(found))
        if len(found) != banks:
            problems.append(f"{len(found)} macros of {master} match {pattern}, not {banks}")
        for name in found:
            where = macros[name]["where"]
            if where and ORIENTS[where[2]] != orient:
                problems.append(f"{plain(name)} is {ORIENTS[where[2]]}, not {orient}")
    report.item("orientation", problems, f"{counts[0]} node banks {settings['node_bank_orient']}, "
                f"{counts[1]} accumulator banks {settings['acc_bank_orient']}")

    # SCAN CHAINS
    problems = []
    chains = int(settings["scan_chains"])
    fabric_chain = int(settings["fabric_chain"])
    scan_flops = {name for name, entry in cells.items() if entry["master"].startswith("SDF")}
    spare_prefix = settings["spare_prefix"] + "_"
    plain_flops = {name for name, entry in cells.items()
                   if entry["master"].startswith("DFF") and not plain(name).startswith(spare_prefix)}
    synchronisers = synchroniser_instances(root, settings["synchroniser_module"])

    def synchroniser(flop):
        parts = plain(flop).split(".")
        for at, part in enumerate(parts[:-1]):
            if part in synchronisers:
                return ".".join(parts[:at + 1])
        return None

    def first_stage(flop):
        group = synchroniser(flop)
        found = design.source(flop, "D")
        if group:
            return not (found and found[0] == "cell" and synchroniser(found[1]) == group)
        if found and found[0] == "cell" and FLOPS.match(design.master(found[1])):
            return design.domain(found[1]) != design.domain(flop)
        return False

    members = {}
    sizes = []
    for chain in range(chains):
        flops = []
        net = design.port_net.get(f"scan_in[{chain}]")
        while net is not None:
            loads, ports = design.forward(net)
            shifts = [component for component, pin in loads if pin == "SI" and component in scan_flops]
            if f"scan_out[{chain}]" in ports and not shifts:
                break
            if len(shifts) != 1 or shifts[0] in members:
                problems.append(f"chain {chain} breaks after {len(flops)} flops")
                flops = None
                break
            members[shifts[0]] = chain
            flops.append(shifts[0])
            net = design.net_of.get((shifts[0], "QN"))
        if flops is None:
            continue
        if net is None:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        sizes.append(len(flops))
        clock = settings["fabric_clock"] if chain == fabric_chain else settings["core_clock"]
        strangers = [flop for flop in flops if design.domain(flop) != clock]
        if strangers:
            problems.append(f"chain {chain} holds {len(strangers)} flops not on {clock}, "
                            f"such as {plain(strangers[0])}")
        if flops and first_stage(flops[-1]):
            problems.append(f"chain {chain} ends on the synchroniser's first stage {plain(flops[-1])}")
    core_sizes = [size for chain, size in enumerate(sizes) if chain != fabric_chain]
    if len(sizes) == chains and max(core_sizes) - min(core_sizes) > 1:
        problems.append(f"core chains hold {min(core_sizes)} to {max(core_sizes)} flops")
    if set(members) != scan_flops:
        problems.append(f"{len(scan_flops - set(members))} scan flops are in no chain")
    unscanned = sorted(set(design.master(flop) for flop in plain_flops))
    if any(not master.startswith("DFFASR") for master in unscanned):
        problems.append(f"flops left without scan: {', '.join(unscanned)}")
    enables = [name for name, entry in cells.items()
               if entry["master"].startswith(("SDF", "ICG")) and design.source(name, "SE") != ("port", "scan_en")]
    if enables:
        problems.append(f"{len(enables)} scan flops or clock gates take SE from elsewhere than scan_en, "
                        f"such as {plain(enables[0])}")
    report.item("scan", problems, f"{len(sizes)} chains of {', '.join(str(size) for size in sizes)} flops, "
                f"{len(plain_flops)} reset synchroniser flops outside them")

    # SPARE CELLS
    # The regions are cut from the fixed core as the spare step cuts them; each whose rows keep
    # spare_least_free of its area outside the macro halos must hold a whole group, counted by where
    # the cells stand, with every input on its group's tie cell and no output connected.
    problems = []
    side = float(settings["spare_region"])
    least_free = float(settings["spare_least_free"])
    group = settings["spare_group"].split()
    wanted = {f"{group[at]}_ASAP7_75t_L": int(group[at + 1]) for at in range(0, len(group), 2)}
    tie_master = settings["spare_tie"]
    width, height = fixed_core[2] - fixed_core[0], fixed_core[3] - fixed_core[1]
    columns, rows_count = max(1, round(width / side)), max(1, round(height / side))
    halos = [grow(outline, halo) for outline in outlines.values()]
    spares = {name: entry for name, entry in cells.items() if plain(name).startswith(spare_prefix)}
    # After an ECO the list marks the spares that it used. Those must drive logic and leave their tie,
    # and each region then needs a whole group less the cells that it gave.
    used = set()
    if arguments.spares:
        listed = {}
        with open(arguments.spares) as spare_list:
            for line in spare_list:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) not in (5, 6) or (len(words) == 6 and words[5] != "used"):
                    problems.append(f"the spare list line '{line.strip()}' cannot be read")
                    continue
                listed[words[0]] = words
                if len(words) == 6:
                    used.add(words[0])
        by_plain = {plain(name): name for name in spares}
        for name, words in listed.items():
            if name not in by_plain:
                problems.append(f"the listed spare {name} is not in the layout")
            elif spares[by_plain[name]]["master"] != words[1]:
                problems.append(f"the listed spare {name} is a {spares[by_plain[name]]['master']}, not a {words[1]}")
        problems += [f"the spare {name} is not in the spare list" for name in sorted(set(by_plain) - set(listed))]
    held = defaultdict(lambda: defaultdict(int))
    given = defaultdict(lambda: defaultdict(int))
    for name, entry in spares.items():
        if entry["where"] is None:
            problems.append(f"{plain(name)} is unplaced")
            continue
        outline = box(entry, masters)
        x, y = (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2
        column = min(columns - 1, max(0, int((x - fixed_core[0]) * columns / width)))
        row = min(rows_count - 1, max(0, int((y - fixed_core[1]) * rows_count / height)))
        if plain(name) in used:
            given[(column, row)][entry["master"]] += 1
            for pin, port in masters[entry["master"]]["pins"].items():
                if port["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = design.net_of.get((name, pin))
                if net is None:
                    problems.append(f"the used spare's pin {plain(name)}/{pin} is open")
                elif port["direction"] == "OUTPUT":
                    if not any(end != (name, pin) for end in design.ends[net]) + len(design.ports[net]):
                        problems.append(f"the used spare's output {plain(name)}/{pin} drives nothing")
                else:
                    found = design.driver(net)
                    if found is None or design.master(found[0]) == tie_master:
                        problems.append(f"the used spare's input {plain(name)}/{pin} is still tied")
            continue
        held[(column, row)][entry["master"]] += 1
        for pin, port in masters[entry["master"]]["pins"].items():
            if port["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = design.net_of.get((name, pin))
            if port["direction"] == "OUTPUT":
                if entry["master"] != tie_master and net is not None and \
                        any(end != (name, pin) for end in design.ends[net]) + len(design.ports[net]):
                    problems.append(f"the output {plain(name)}/{pin} drives {plain(net)}")
            else:
                found = design.driver(net) if net is not None else None
                if found is None or design.master(found[0]) != tie_master or \
                        not plain(found[0]).startswith(spare_prefix):
                    problems.append(f"the input {plain(name)}/{pin} is not on a spare tie cell")
    needing = 0
    counts = []
    for row in range(rows_count):
        for column in range(columns):
            left = fixed_core[0] + column * width / columns
            right = fixed_core[0] + (column + 1) * width / columns
            bottom = fixed_core[1] + row * height / rows_count
            top = fixed_core[1] + (row + 1) * height / rows_count
            samples = free = 0
            y = bottom + 0.5
            while y < top:
                x = left + 0.5
                while x < right:
                    samples += 1
                    if not any(h[0] < x < h[2] and h[1] < y < h[3] for h in halos):
                        free += 1
                    x += 1.0
                y += 1.0
            if free < least_free * samples:
                continue
            needing += 1
            here = held[(column, row)]
            counts.append(sum(here.values()))
            gave = given[(column, row)]
            missing = [f"{count - gave[master] - here[master]} {master}" for master, count in wanted.items()
                       if here[master] < count - gave[master]]
            if here[tie_master] < 1:
                missing.append(f"1 {tie_master}")
            if missing:
                problems.append(f"the region {column},{row} at ({left:.1f}, {bottom:.1f}) lacks {', '.join(missing)}")
    report.item("spares", problems, f"{len(spares)} spare cells, {len(used)} of them used in "
                f"{sum(1 for region in given.values() if sum(region.values()))} regions, {needing} regions of {columns} x {rows_count} "
                f"need a group and hold {min(counts, default=0)} to {max(counts, default=0)} unused spares each")

    # ROUTING LAYERS
    problems = []
    lowest, highest = settings["signal_layers"].split("-")
    if layers.index(lowest) < layers.index("M1") or layers.index(highest) > layers.index("M7") or highest != "M7":
        problems.append(f"signals route on {settings['signal_layers']}, not within M1 to M7 up to M7")
    for name, pin in signal_pins.items():
        if any(layers.index(layer) > layers.index(highest) for layer in pin["layers"]):
            problems.append(f"{name} is on {', '.join(pin['layers'])}")
    supply = {name: entries for name, entries in layout["pins"].items() if entries[0]["use"] in ("POWER", "GROUND")}
    if sorted(supply) != ["VDD", "VSS"]:
        problems.append(f"supply pins are {', '.join(sorted(supply)) or 'missing'}")
    for name, entries in supply.items():
        found = sorted(set(layer for entry in entries for layer in entry["layers"]))
        if found != [settings["supply_pin_layer"]]:
            problems.append(f"{name} pins are on {', '.join(found)}, not {settings['supply_pin_layer']}")
    report.item("layers", problems, f"signals on {settings['signal_layers']}, "
                f"supply pins on {settings['supply_pin_layer']}")

    if report.failed:
        print(f"check_layout: FAIL ({', '.join(report.failed)})")
        sys.exit(1)
    print("check_layout: PASS")


if __name__ == "__main__":
    main()
