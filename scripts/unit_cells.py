#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
NOT_LOGIC = re.compile(r"^(BUF|HB\d|CKBUF|TIEHI|TIELO|TAPCELL|FILLER|DECAP|fake(ram|regfile))")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL)")

parser = argparse.ArgumentParser(description="Counts logic cells and flops of each unit of a netlist that keeps "
                                 "its modules, as the size check counts them (buffers, ties and macros aside).")
parser.add_argument("netlist")
parser.add_argument("--top", default="nashik_gnn")
parser.add_argument("--csv", help="also write the table here")
arguments = parser.parse_args()

text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(arguments.netlist).read(), flags=re.S)
modules = {}
for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
    instances = []
    for statement in match.group(2).split(";"):
        found = re.match(r"\s*(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\].]+)\s*\(", statement, re.S)
        if found and found.group(1) not in KEYWORDS:
            instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    modules[match.group(1).lstrip("\\")] = instances
if arguments.top not in modules:
    sys.exit(f"FAIL: no module {arguments.top} in {arguments.netlist}")


def count(module):
    totals = collections.Counter()
    for master, _ in modules[module]:
        if master in modules:
            totals += count(master)
        elif not NOT_LOGIC.match(master):
            totals["logic"] += 1
            totals["flops"] += bool(FLOPS.match(master))
    return totals


units = collections.defaultdict(collections.Counter)
copies = collections.Counter()
for master, name in modules[arguments.top]:
    if master in modules:
        unit = re.sub(r"^gen_\w+\[\d+\]\.", "", name)
        units[unit] += count(master)
        copies[unit] += 1
    elif not NOT_LOGIC.match(master):
        units["top level"]["logic"] += 1
        units["top level"]["flops"] += bool(FLOPS.match(master))
        copies["top level"] = 1

rows = sorted(units.items(), key=lambda item: -item[1]["logic"])
total = sum((counts for _, counts in rows), collections.Counter())
print(f"{'unit':28} {'copies':>6} {'logic cells':>12} {'flops':>8}")
for unit, counts in rows:
    print(f"{unit:28} {copies[unit]:6} {counts['logic']:12,} {counts['flops']:8,}")
print(f"{'total':28} {'':6} {total['logic']:12,} {total['flops']:8,}")
if arguments.csv:
    with open(arguments.csv, "w") as table:
        table.write("unit,copies,logic_cells,flops\n")
        for unit, counts in rows:
            table.write(f"{unit},{copies[unit]},{counts['logic']},{counts['flops']}\n")
