#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+)$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--flavour", default="SL")
parser.add_argument("--max-pct", type=float, required=True)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"vt share: {error}")
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)

flavours = collections.Counter()
for statement in text.split(";"):
    match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, re.S)
    if not match or match[1] in KEYWORDS or PHYSICAL.match(match[1]):
        continue
    flavour = FLAVOUR.search(match[1])
    if flavour:
        flavours[flavour[1]] += 1

cells = sum(flavours.values())
if not cells:
    sys.exit(f"vt share: no standard cell in {args.netlist}")
share = 100.0 * flavours[args.flavour] / cells
for flavour, count in sorted(flavours.items()):
    print(f"{flavour:4} {count:8} {100.0 * count / cells:6.2f}%")
verdict = "within" if share <= args.max_pct else "over"
print(f"FIGURE vt_{args.flavour.lower()}_pct {share:.2f}")
print(f"vt share: {args.flavour} is {share:.2f}% of {cells} cells, {verdict} the limit of {args.max_pct}%")
sys.exit(0 if share <= args.max_pct else 1)
