#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="Writes a speed grade's design description from that of its function.")
parser.add_argument("design", help="the design description whose RTL, bench and model the grade takes")
parser.add_argument("--clock", required=True, help="the clock port whose period the grade changes")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.design) as source:
    design = json.load(source)

# The sign-off bench adds the first clock's period to every run, so the runs stay as they are and take
# the grade's period from here.
clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
if len(clocks) != 1:
    raise SystemExit(f"grade design: {arguments.design} has no clock {arguments.clock}")
clocks[0]["period_ns"] = arguments.period_ns
clocks[0]["target_ns"] = arguments.period_ns

with open(arguments.output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
