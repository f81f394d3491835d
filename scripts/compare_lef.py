#!/usr/bin/env python3
"""Holds a block's LEF abstract to a reference one: the same outline and the same pins, each with the
same direction, use, layers and shapes. Obstructions may differ; the layers that differ are listed."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="the LEF whose outline and pins must be kept")
parser.add_argument("lef", help="the LEF under check")
arguments = parser.parse_args()


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef compare: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"lef compare: no MACRO in {path}")
    body = macro.group(2)
    header = []
    pins = {}
    obstructions = set()
    lines = iter(body.splitlines())
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            name = stripped.split()[1]
            shape = []
            for inner in lines:
                if inner.strip() == f"END {name}":
                    break
                shape.append(" ".join(inner.split()))
            else:
                sys.exit(f"lef compare: pin {name} of {path} has no end")
            pins[name] = shape
        elif stripped == "OBS":
            for inner in lines:
                if inner.strip() == "END":
                    break
                layer = re.match(r"\s*LAYER (\S+)", inner)
                if layer:
                    obstructions.add(layer.group(1))
        elif stripped:
            header.append(" ".join(stripped.split()))
    if not pins:
        sys.exit(f"lef compare: no PIN in {path}")
    return macro.group(1), header, pins, obstructions


ref_name, ref_header, ref_pins, ref_obs = read(arguments.reference)
name, header, pins, obs = read(arguments.lef)
faults = []
if name != ref_name:
    faults.append(f"macro {name}, reference {ref_name}")
if header != ref_header:
    faults.append(f"outline or class differ: {header} against {ref_header}")
for pin in sorted(set(ref_pins) | set(pins)):
    if pin not in pins:
        faults.append(f"pin {pin} missing")
    elif pin not in ref_pins:
        faults.append(f"pin {pin} is new")
    elif pins[pin] != ref_pins[pin]:
        faults.append(f"pin {pin} differs")
print(f"lef compare: {len(pins)} pins, outline {' '.join(h for h in header if h.startswith('SIZE'))}")
if obs != ref_obs:
    print(f"lef compare: obstruction layers added {sorted(obs - ref_obs)}, removed {sorted(ref_obs - obs)}")
else:
    print("lef compare: the same obstruction layers")
for fault in faults[:20]:
    print(f"lef compare: FAIL {fault}")
if faults:
    sys.exit(1)
print("lef compare: outline and pins equal the reference")
