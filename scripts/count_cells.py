#!/usr/bin/env python3
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
BUFFERS = re.compile(r"^(BUF|HB\d|CKBUF)")
TIES = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^fake(ram|regfile)")

path = sys.argv[1]
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
kinds = collections.Counter()
for statement in text.split(";"):
    match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, re.S)
    if match and match[1] not in KEYWORDS:
        kinds[match[1]] += 1

groups = collections.Counter()
for cell, count in kinds.items():
    if MACROS.match(cell):
        groups["macros"] += count
    elif BUFFERS.match(cell):
        groups["buffers"] += count
    elif TIES.match(cell):
        groups["ties"] += count
    elif PHYSICAL.match(cell):
        groups["physical"] += count
    else:
        groups["logic"] += count
        if re.match(r"^(DFF|SDF|DHL|DLL)", cell):
            groups["flops"] += count
        if cell.startswith("ICG"):
            groups["clock gates"] += count

print(f"{path}: {groups['logic']} logic cells ({groups['flops']} flops, {groups['clock gates']} clock gates), "
      f"{groups['buffers']} buffers, {groups['ties']} ties, {groups['macros']} macros")
