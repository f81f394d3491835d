import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--max-ratio", type=float, default=0.85,
                    help="largest median FF/SS ratio of the clock-to-output arcs")
args = parser.parse_args()
views = Path(args.views)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def bus_bits(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# PORTS AND OUTLINE OF THE FINAL LAYOUT
def read_def(path):
    ports = set()
    die = None
    units = 1000
    in_pins = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                ports.add(bus_bits(line.split()[1]))
    return ports, die


def_ports, die = read_def(args.def_file)
if not def_ports or die is None:
    sys.exit(f"FAIL {args.def_file}: no pins or no die area read")
signal_ports = {port for port in def_ports if port not in ("VDD", "VSS")}


# LIBERTY
# A small reader of groups, simple attributes and complex attributes, enough for one cell.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            group["attributes"][name] = value
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"] = name
            child["names"] = values
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(name, []).append(values)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return group, position


def read_liberty(path):
    tokens = liberty_tokens(path.read_text())
    library, _ = parse_group(tokens, 0)
    return library["groups"][0]


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_maximum(group):
    values = group["attributes"].get("values")
    if not values:
        return None
    numbers = [float(number) for row in values[0] for number in row.split(",")]
    return max(numbers) if numbers else None


def all_pins(cell):
    pins = children(cell, "pin")
    for bus in children(cell, "bus"):
        pins += children(bus, "pin")
    return pins


def clock_to_output(cell):
    """Largest delay of each output arc launched by a clock edge, keyed by (output, clock, early or late)."""
    arcs = {}
    for pin in all_pins(cell):
        if pin["attributes"].get("direction") != "output":
            continue
        for timing in children(pin, "timing"):
            if timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            delays = [table_maximum(table) for table in timing["groups"]
                      if table["type"] in ("cell_rise", "cell_fall")]
            delays = [delay for delay in delays if delay is not None]
            # The view puts the early delays in the groups with an sdf_cond.
            kind = "early" if "sdf_cond" in timing["attributes"] else "late"
            if delays:
                arcs[(pin["names"][0], timing["attributes"].get("related_pin"), kind)] = max(delays)
    return arcs


def minimum_periods(cell):
    periods = {}
    for pin in children(cell, "pin"):
        for timing in children(pin, "timing"):
            if timing["attributes"].get("timing_type") == "minimum_period":
                values = [table_maximum(table) for table in timing["groups"]]
                periods[(pin["names"][0], "minimum period", "late")] = max(v for v in values if v is not None)
    return periods


def liberty_pins(cell):
    return {bus_bits(name) for pin in all_pins(cell) for name in pin["names"]}


timing_views = {}
for mode in MODES:
    for corner in CORNERS:
        path = views / f"{args.top}_{mode}_{corner}.lib"
        if not path.is_file():
            fail(f"{path.name}: missing")
            continue
        try:
            library = read_liberty(path)
        except (ValueError, IndexError) as error:
            fail(f"{path.name}: not read ({error})")
            continue
        cells = children(library, "cell")
        if len(cells) != 1 or cells[0]["names"] != [args.top]:
            fail(f"{path.name}: one cell named {args.top} expected, found {[c['names'] for c in cells]}")
            continue
        cell = cells[0]
        pins = liberty_pins(cell)
        if pins != signal_ports:
            fail(f"{path.name}: pins differ from the layout's ports "
                 f"(missing {sorted(signal_ports - pins)[:5]}, extra {sorted(pins - signal_ports)[:5]})")
        clocks = {pin["names"][0] for pin in children(cell, "pin") if pin["attributes"].get("clock") == "true"}
        if not {"clk_core", "clk_fabric"} <= clocks:
            fail(f"{path.name}: clk_core and clk_fabric are not both clock pins ({sorted(clocks)})")
        arcs = clock_to_output(cell)
        if not arcs:
            fail(f"{path.name}: no clock-to-output arc")
        periods = minimum_periods(cell)
        if len(periods) != 2:
            fail(f"{path.name}: a minimum period for both clocks expected, found {len(periods)}")
        print(f"{path.name}: {len(pins)} pins, {len(arcs)} clock-to-output arcs, "
              f"largest {max(arcs.values(), default=0):.1f}, minimum periods "
              + ", ".join(f"{key[0]} {value:.1f}" for key, value in sorted(periods.items())))
        arcs.update(periods)
        timing_views[(mode, corner)] = arcs

# The fast view must carry the fast corner's delays, since a slow clock-to-output there hides hold
# misses at the top level. A view written with both corners loaded showed it in its minimum periods.
for mode in MODES:
    slow = timing_views.get((mode, "SS"))
    fast = timing_views.get((mode, "FF"))
    if not slow or not fast:
        continue
    common = sorted(set(slow) & set(fast))
    if len(common) != len(slow) or len(common) != len(fast):
        fail(f"{mode}: the SS and FF views have different clock-to-output arcs")
    ratios = [fast[arc] / slow[arc] for arc in common if slow[arc] > 0]
    slower = [arc for arc in common if fast[arc] >= 0.95 * slow[arc]]
    median = statistics.median(ratios) if ratios else 1.0
    print(f"{mode}: FF/SS ratio from {min(ratios, default=1):.2f} to {max(ratios, default=1):.2f}")
    print(f"{mode}: FF/SS median ratio {median:.2f} over {len(ratios)} arcs and periods")
    if slower:
        fail(f"{mode}: {len(slower)} FF arcs are not 5% faster than SS, first {slower[0]}")
    if median > args.max_ratio:
        fail(f"{mode}: FF/SS median ratio {median:.2f} above {args.max_ratio}")


# LEF ABSTRACT
lef = views / f"{args.top}.lef"
if not lef.is_file():
    fail(f"{lef.name}: missing")
else:
    text = lef.read_text()
    size = re.search(rf"MACRO {re.escape(args.top)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        fail(f"{lef.name}: no MACRO {args.top} with a SIZE")
    elif abs(float(size.group(1)) - die[0]) > 0.01 or abs(float(size.group(2)) - die[1]) > 0.01:
        fail(f"{lef.name}: size {size.group(1)} x {size.group(2)} differs from the die {die[0]} x {die[1]}")
    lef_pins = {bus_bits(name) for name in re.findall(r"^\s*PIN\s+(\S+)", text, re.M)}
    if lef_pins != def_ports:
        fail(f"{lef.name}: pins differ from the layout's ports "
             f"(missing {sorted(def_ports - lef_pins)[:5]}, extra {sorted(lef_pins - def_ports)[:5]})")
    print(f"{lef.name}: {len(lef_pins)} pins, size {die[0]} x {die[1]}")


# NETLIST, PARASITICS, CONSTRAINTS, GDS AND PIN ORDER
netlist = views / f"{args.top}.v"
if not netlist.is_file() or not re.search(rf"^module {re.escape(args.top)}\b", netlist.read_text(), re.M):
    fail(f"{netlist.name}: missing or without module {args.top}")

spef = views / f"{args.top}.spef"
if not spef.is_file():
    fail(f"{spef.name}: missing")
else:
    nets = 0
    design = None
    with open(spef) as text:
        for line in text:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    if design != args.top or nets == 0:
        fail(f"{spef.name}: design {design}, {nets} nets")
    print(f"{spef.name}: {nets} nets")

for mode in MODES:
    sdc = views / f"{args.top}_{mode}.sdc"
    if not sdc.is_file():
        fail(f"{sdc.name}: missing")
        continue
    text = sdc.read_text()
    for clock in ("clk_core", "clk_fabric"):
        if not re.search(rf"create_clock -name {clock}\b", text):
            fail(f"{sdc.name}: no clock {clock}")

gds = views / f"{args.top}.gds"
if not gds.is_file() or gds.read_bytes()[:4] != b"\x00\x06\x00\x02":
    fail(f"{gds.name}: missing or not a GDS stream")

order = views / "pin_order.txt"
if not order.is_file():
    fail(f"{order.name}: missing")
else:
    ordered = {line.split()[2] for line in order.read_text().splitlines() if len(line.split()) == 3}
    if ordered != signal_ports:
        fail(f"{order.name}: names differ from the layout's ports")

if failures:
    sys.exit(f"views: {len(failures)} failed")
print("views: every hand-off view read and consistent")
