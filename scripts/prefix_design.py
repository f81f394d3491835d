#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="Points a copied design description at its folder in the checkout.")
parser.add_argument("design", help="the design description of the copied tree")
parser.add_argument("prefix", help="the copied tree's folder, relative to the checkout")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.design) as source:
    design = json.load(source)

# The sign-off command reads every path from the checkout's root. The bench's data stay where they
# are, because the bench opens them by paths relative to that root, and the specification is the
# checkout's, which covers every release.
prefix = arguments.prefix.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]
design["model"] = prefix + design["model"]

with open(arguments.output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
