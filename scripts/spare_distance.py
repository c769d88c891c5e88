#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_distance.py   Distance from every flip-flop to its nearest spare group
# ------------------------------------------------------------------

import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--limit", type=float, default=450.0, help="largest distance allowed, um")
arguments = parser.parse_args()


def fail(text):
    print(f"SPARE DISTANCE FAIL: {text}")
    sys.exit(1)


# ------------------------------------------------------------------
# Cell sizes and placed cells
# ------------------------------------------------------------------

sizes = {}
for lef in arguments.lef:
    master = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

with open(arguments.def_file) as source:
    text = source.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
start = text.find("\nCOMPONENTS")
end = text.find("END COMPONENTS")
if start < 0 or end < 0:
    fail(f"no COMPONENTS section in {arguments.def_file}")
placed = re.findall(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)",
                    text[start:end], re.M)


def center(master, x, y):
    width, height = sizes[master]
    return int(x) / units + width / 2, int(y) / units + height / 2


# ------------------------------------------------------------------
# Spare groups and flip-flops
# ------------------------------------------------------------------

flop = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
groups = {}
flops = []
for name, master, x, y in placed:
    name = name.replace("\\", "")
    if name.startswith(arguments.prefix):
        short = master.removeprefix("sg13g2_")
        tie = re.match(rf"^{re.escape(arguments.prefix)}(\w+?)_tie(low|high)_\d+$", name)
        cell = re.match(rf"^{re.escape(arguments.prefix)}(\w+?)_{re.escape(short)}_\d+$", name)
        match = tie or cell
        if not match:
            fail(f"spare cell {name} ({master}) has no group in its name")
        groups.setdefault(match[1], []).append(center(master, x, y))
    elif flop.match(master):
        flops.append((name, *center(master, x, y)))
if not groups:
    fail(f"no cell named {arguments.prefix}* in {arguments.def_file}")
if not flops:
    fail(f"no flip-flop in {arguments.def_file}")

centers = {}
for group, points in sorted(groups.items()):
    centers[group] = (statistics.mean(p[0] for p in points), statistics.mean(p[1] for p in points))
    reach = max(abs(p[0] - centers[group][0]) + abs(p[1] - centers[group][1]) for p in points)
    print(f"group {group:18s} {len(points):3d} cells at {centers[group][0]:7.1f} {centers[group][1]:7.1f}, "
          f"all within {reach:5.1f} um")

# ------------------------------------------------------------------
# Manhattan distance to the nearest group centre
# ------------------------------------------------------------------

distances = []
worst = None
for name, x, y in flops:
    distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centers.items())
    distances.append(distance)
    if worst is None or distance > worst[0]:
        worst = (distance, name, group)
distances.sort()
print(f"{len(flops)} flip-flops, {len(centers)} groups")
print(f"median {statistics.median(distances):.0f} um, 95% within {distances[int(0.95 * len(distances))]:.0f} um")
print(f"largest {worst[0]:.0f} um: {worst[1]} to group {worst[2]}")
if worst[0] > arguments.limit:
    fail(f"largest distance {worst[0]:.0f} um above {arguments.limit:.0f} um")
print("SPARE DISTANCE PASS")
