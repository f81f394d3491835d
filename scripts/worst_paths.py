#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min"))

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"^\s*(?:\d+\s+)?(?:{NUMBER}\s+){{1,4}}{NUMBER}\s+[v^]\s+\S.*$")
STEP = re.compile(rf"^\s*(?:{NUMBER}\s+){{1,2}}(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                  r"|clock network delay \((?:propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism"
                  r"|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time"
                  r"|max_delay|min_delay|output external delay|input external delay"
                  r"|data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
POINT_HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
# Sign-off prints this many paths of each path group, so a group with fewer was cut off.
GROUP_PATHS = 5
CLOCKED = re.compile(r"clocked by (\S+?)\)$")
NOTE = re.compile(r"^\[(WARNING|INFO) ")


class ReportError(Exception):
    pass


def clock_of(description, where):
    if description is None:
        raise ReportError(f"{where}: no description of the start or end point")
    found = CLOCKED.search(description)
    if found:
        return found[1]
    if description in ("(input port)", "(output port)"):
        return "unclocked"
    raise ReportError(f"{where}: can't tell the clock from '{description}'")


def end_point(lines, at, word, path):
    line = lines[at]
    found = re.match(rf"^{word}: (\S+)(?: (\(.*\)))?$", line)
    if not found:
        raise ReportError(f"{path}:{at + 1}: expected '{word}:', found '{line}'")
    name, description = found[1], found[2]
    if description is None and at + 1 < len(lines) and re.match(r"^\s+\(.*\)$", lines[at + 1]):
        at += 1
        description = lines[at].strip()
    return name, clock_of(description, f"{path}:{at + 1}"), at + 1


def read_paths(path, path_type):
    try:
        with open(path) as report:
            lines = report.read().split("\n")
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    paths = []
    at = 0
    while at < len(lines):
        line = lines[at]
        if not line.strip() or NOTE.match(line):
            at += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ReportError(f"{path}:{at + 1}: can't parse '{line}'")
        first = at
        start, launch, at = end_point(lines, at, "Startpoint", path)
        if at >= len(lines):
            raise ReportError(f"{path}:{at}: the report ends inside a path")
        end, capture, at = end_point(lines, at, "Endpoint", path)
        found = re.match(r"^Path Group: (.+)$", lines[at]) if at < len(lines) else None
        if not found:
            raise ReportError(f"{path}:{at + 1}: expected 'Path Group:'")
        group = found[1]
        at += 1
        if at >= len(lines) or lines[at] != f"Path Type: {path_type}":
            raise ReportError(f"{path}:{at + 1}: expected 'Path Type: {path_type}'")
        at += 1
        slack = None
        steps = set()
        while at < len(lines):
            line = lines[at]
            at += 1
            found = SLACK.match(line)
            if found:
                slack = float(found[1]) * 1000.0
                break
            step = STEP.match(line)
            if step:
                steps.add(step[1])
            elif not (not line.strip() or POINT_HEADER.match(line) or re.match(r"^-+$", line) or POINT.match(line)):
                raise ReportError(f"{path}:{at}: can't parse '{line}'")
        if slack is None:
            raise ReportError(f"{path}:{first + 1}: the path from {start} has no slack line, so the report is cut short")
        for needed in ("data arrival time", "data required time"):
            if needed not in steps:
                raise ReportError(f"{path}:{first + 1}: the path from {start} has no '{needed}'")
        paths.append({"startpoint": start, "endpoint": end, "launch": launch, "capture": capture,
                      "group": group, "slack": slack})
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    return paths


def read_facts(path):
    worst = {}
    clocks = []
    try:
        with open(path) as facts:
            for line in facts:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst":
                    if len(fields) != 3 or fields[1] not in ("max", "min"):
                        raise ReportError(f"{path}: can't parse '{line.rstrip()}'")
                    worst[fields[1]] = float(fields[2]) * 1000.0
                elif fields[0] == "clock":
                    clocks.append(fields[1])
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except (ValueError, IndexError):
        raise ReportError(f"{path}: can't parse a clock or the worst slack")
    if not clocks:
        raise ReportError(f"{path}: names no clock")
    return worst, clocks


def worst_paths(folder):
    rows = []
    timing = os.path.join(folder, "timing")
    for mode in MODES:
        for corner in CORNERS:
            scene = os.path.join(timing, mode, corner)
            if not os.path.isdir(scene):
                raise ReportError(f"{scene}: no such folder")
            facts = os.path.join(scene, "sta.tsv")
            worst, clocks = read_facts(facts)
            for check, name, side in CHECKS:
                report = os.path.join(scene, name)
                paths = read_paths(report, side)
                groups = {}
                for one in paths:
                    groups[one["group"]] = groups.get(one["group"], 0) + 1
                for group in clocks:
                    if group not in groups:
                        raise ReportError(f"{report}: no path of the group {group}, so the report is cut short")
                for group, count in groups.items():
                    if count != GROUP_PATHS:
                        raise ReportError(f"{report}: the group {group} has {count} paths, not {GROUP_PATHS}, "
                                          f"so the report is cut short")
                path = min(paths, key=lambda one: one["slack"])
                if side not in worst:
                    raise ReportError(f"{facts}: no worst {side} slack")
                # The report gives 0.1 ps and the facts 0.001 ps; more than rounding apart, a path is missing.
                if abs(worst[side] - path["slack"]) > 0.051:
                    raise ReportError(f"{scene}/{name}: the worst path reads {path['slack']:+.1f} ps, but "
                                      f"sta.tsv's worst {side} slack is {worst[side]:+.3f} ps")
                rows.append(dict(path, mode=mode, corner=corner, check=check, slack=worst[side]))
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="sign-off output folders, such as build/signoff/nashik_gnn")
parser.add_argument("--csv", action="store_true")
args = parser.parse_args()

results = []
try:
    for folder in args.folders:
        results.append((os.path.basename(os.path.normpath(folder)), worst_paths(folder)))
except ReportError as error:
    sys.exit(f"worst paths: {error}")

COLUMNS = ("level", "mode", "corner", "check", "slack_ps", "launch", "capture", "group", "startpoint", "endpoint")
if args.csv:
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(COLUMNS)
    for level, rows in results:
        for row in rows:
            writer.writerow([level, row["mode"], row["corner"], row["check"], f"{row['slack']:.3f}", row["launch"],
                             row["capture"], row["group"], row["startpoint"], row["endpoint"]])
else:
    for level, rows in results:
        print(level)
        print(f"{'mode':6} {'corner':6} {'check':6} {'slack ps':>9}  {'launch':11} {'capture':11} {'group':11} "
              f"startpoint -> endpoint")
        for row in rows:
            print(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {row['slack']:+9.3f}  {row['launch']:11} "
                  f"{row['capture']:11} {row['group']:11} {row['startpoint']} -> {row['endpoint']}")
        print()
