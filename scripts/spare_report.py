#!/usr/bin/env python3
# Spare cells and utilization of a placed layout

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Count the spare cells of a DEF and give the utilization with and without them.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--fill", default="sg13g2_fill_", help="master prefix of filler cells, left out of every count")
parser.add_argument("--used", help="spares that a metal-only change took, one name a line")
args = parser.parse_args()


def fail(message):
    print(f"spare_report: FAIL: {message}")
    sys.exit(1)


# Read the area of every LEF macro
areas = {}
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"] and name not in areas:
                areas[name] = float(words[1]) * float(words[3])

# Read the cells and the core from the DEF
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
if not rows:
    fail(f"no ROW in {args.def_file}")
heights = sorted({int(y) for _, y, _, _ in rows})
row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
core_left = min(int(x) for x, _, _, _ in rows) / units
core_right = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / units
core_area = (core_right - core_left) * (heights[-1] / units + row_height - heights[0] / units)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

cells = 0
cell_area = 0.0
macro_area = 0.0
spares = collections.Counter()
spare_area = 0.0
clusters = collections.defaultdict(list)
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith(args.fill):
        continue
    if master not in areas:
        fail(f"{name} has master {master}, which no LEF gives")
    if master.startswith("RM_"):
        macro_area += areas[master]
        continue
    cells += 1
    cell_area += areas[master]
    if name.startswith(args.prefix):
        spares[master] += 1
        spare_area += areas[master]
        clusters[name[len(args.prefix):].split("_")[0]].append((x / units, y / units))
if not spares:
    fail(f"no cell named {args.prefix}* in {args.def_file}")

# Read the spares that a change took: the third word of each gate,
# register and split line
taken = {}
if args.used:
    with open(args.used) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "moved":
                continue
            if len(words) < 3 or not words[2].startswith(args.prefix):
                fail(f"unread line in {args.used}: {line.strip()}")
            taken[words[2]] = words[1]
    if not taken:
        fail(f"no spare listed in {args.used}")
    placed = dict(re.findall(r"^\s*- (\S+) (\S+) ", components, re.M))
    for name, master in taken.items():
        if placed.get(name) != master:
            fail(f"{name} ({master}) of {args.used} is no spare of that master in {args.def_file}")

# Report
total = sum(spares.values())
print(f"spare_report: {cells} cells as placed (filler cells aside), {total} of them spares ({100.0 * total / cells:.2f}%)")
if taken:
    print(f"spare_report: {len(taken)} taken by the change, {total - len(taken)} left")
taken_by_master = collections.Counter(taken.values())
taken_by_cluster = collections.Counter(name[len(args.prefix):].split("_")[0] for name in taken)
for master, count in sorted(spares.items()):
    if taken:
        print(f"spare_report:   {master:22s} {count:4d}, {taken_by_master[master]:3d} taken, {count - taken_by_master[master]:3d} left")
    else:
        print(f"spare_report:   {master:22s} {count:4d}")
print(f"spare_report: {len(clusters)} clusters")
for cluster, places in sorted(clusters.items()):
    x = sum(p[0] for p in places) / len(places)
    y = sum(p[1] for p in places) / len(places)
    left = f", {taken_by_cluster[cluster]} taken, {len(places) - taken_by_cluster[cluster]} left" if taken else ""
    print(f"spare_report:   cluster {cluster} at ({x:7.1f}, {y:7.1f}) um, {len(places)} cells{left}")
used = cell_area + macro_area
print(f"spare_report: core {core_area:,.0f} um2, macros {macro_area:,.0f} um2, cells {cell_area:,.0f} um2, spares {spare_area:,.0f} um2")
print(f"spare_report: utilization {100.0 * used / core_area:.2f}% with spares, {100.0 * (used - spare_area) / core_area:.2f}% without")
