#!/usr/bin/env python3
import argparse
import glob
import os
import sys

from check_layout import box, read_def, read_lefs, read_settings

parser = argparse.ArgumentParser(description="Cell density of the floorplan's regions and of a grid of tiles "
                                 "in a placed layout: cell area over the area that macros and halos leave.")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"])
parser.add_argument("--tile", type=float, default=25.0, help="tile side in um")
parser.add_argument("--output", help="also write the report here")
arguments = parser.parse_args()

settings = read_settings(arguments.settings)
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in settings["macro_masters"].split()]
for path in [arguments.layout] + lefs:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")
masters, sites, _ = read_lefs(lefs)
layout = read_def(arguments.layout)
halo = float(settings["macro_halo"])
_, row_height = sites[settings["site_name"]]
rows = layout["rows"]
core = (min(row[1] for row in rows), min(row[2] for row in rows),
        max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + row_height)

macros, cells = [], []
for name, entry in layout["components"].items():
    if entry["where"] is None:
        sys.exit(f"FAIL: {name} is not placed")
    master = masters[entry["master"]]
    if master["class"] == "BLOCK":
        macros.append((entry["master"], box(entry, masters)))
    elif not entry["master"].startswith(("FILLER", "DECAP")):
        cells.append(box(entry, masters))
banks = [outline for master, outline in macros if master == settings["bank_master"]]
if len(banks) != 2 * int(settings["bank_count"]):
    sys.exit(f"FAIL: {len(banks)} macros of {settings['bank_master']}, not {2 * int(settings['bank_count'])}")
keepouts = [(outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo) for _, outline in macros]


def clipped(rect, region):
    width = min(rect[2], region[2]) - max(rect[0], region[0])
    height = min(rect[3], region[3]) - max(rect[1], region[1])
    return width * height if width > 0 and height > 0 else 0.0


def density(region):
    free = clipped(region, core) - sum(clipped(keepout, region) for keepout in keepouts)
    used = sum(clipped(cell, region) for cell in cells)
    return used, free


# REGIONS
# The south band ends below the lowest bank slice; the inside of the U lies between the arms' slices, up
# to the north row.
lowest = min(outline[1] for outline in banks)
highest = max(outline[1] for outline in banks)
arms = [outline for outline in banks if outline[1] == lowest]
north = [outline for outline in banks if outline[1] == highest]
band = (core[0], core[1], core[2], lowest - halo)
inside = (max(outline[2] for outline in arms if outline[0] < (core[0] + core[2]) / 2) + halo, lowest - halo,
          min(outline[0] for outline in arms if outline[0] > (core[0] + core[2]) / 2) - halo,
          min(outline[1] for outline in north) - halo)
lines = [f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(cells)} cells"]
used_all, free_all = density(core)
lines.append(f"{'region':22} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'cells um2':>10} {'free um2':>10} density")
for name, region in (("whole core", core), ("south band", band), ("inside the U", inside),
                     ("north of the band", (core[0], lowest - halo, core[2], core[3]))):
    used, free = density(region)
    lines.append(f"{name:22} {region[0]:7.1f} {region[1]:7.1f} {region[2]:7.1f} {region[3]:7.1f} "
                 f"{used:10.0f} {free:10.0f} {100 * used / free:6.1f}%")

# TILES
columns = max(1, round((core[2] - core[0]) / arguments.tile))
levels = max(1, round((core[3] - core[1]) / arguments.tile))
width = (core[2] - core[0]) / columns
height = (core[3] - core[1]) / levels
lines.append(f"tiles of {width:.1f} x {height:.1f} um, density of the free area in %, north at the top "
             "(-- where macros and halos leave under a tenth of a tile)")
for level in reversed(range(levels)):
    row = []
    for column in range(columns):
        tile = (core[0] + column * width, core[1] + level * height,
                core[0] + (column + 1) * width, core[1] + (level + 1) * height)
        used, free = density(tile)
        row.append(f"{100 * used / free:5.0f}" if free > 0.1 * width * height else "   --")
    lines.append(" ".join(row))
print("\n".join(lines))
if arguments.output:
    with open(arguments.output, "w") as report:
        report.write("\n".join(lines) + "\n")
