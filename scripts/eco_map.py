#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_map.py   Picture of the cells that an ECO added or used
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from png_picture import write_png

parser = argparse.ArgumentParser()
parser.add_argument("start", type=pathlib.Path, help="DEF of the layout before the ECO")
parser.add_argument("final", type=pathlib.Path, help="DEF of the layout after it")
parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="LEF files of every master")
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--pixel-um", type=float, default=2.0)
parser.add_argument("--cells", type=pathlib.Path,
                    help="lines 'spare NAME' and 'start NAME' of a metal-only change, marked instead of added cells")
arguments = parser.parse_args()

# Master sizes and classes
masters = {}
for path in arguments.lef:
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"ECO MAP FAIL {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+(\w+)", body)
        masters[name] = (float(size.group(1)) if size else 0.0, float(size.group(2)) if size else 0.0,
                         kind.group(1) if kind else "CORE")


def components(path):
    try:
        design = path.read_text()
    except OSError as error:
        sys.exit(f"ECO MAP FAIL {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", design)
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", design, re.S | re.M)
    if not (units and die and block):
        sys.exit(f"ECO MAP FAIL {path}: no units, die area or components")
    dbu = float(units.group(1))
    cells = {}
    for entry in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, float(x) / dbu, float(y) / dbu, orient)
    return cells, float(die.group(3)) / dbu, float(die.group(4)) / dbu


start, _, _ = components(arguments.start)
final, die_x, die_y = components(arguments.final)
added = [name for name in final if name not in start]
marked = {"spare": [], "start": []}
if arguments.cells:
    try:
        lines = arguments.cells.read_text().split("\n")
    except OSError as error:
        sys.exit(f"ECO MAP FAIL {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] in marked:
            name = fields[1] if fields[1] in final else fields[1].replace("[", "\\[").replace("]", "\\]")
            if name not in final:
                sys.exit(f"ECO MAP FAIL: no cell {fields[1]} in {arguments.final}")
            marked[fields[0]].append(name)
    if added:
        sys.exit(f"ECO MAP FAIL: {len(added)} cells added by a change named as metal-only")
    if not marked["spare"] and not marked["start"]:
        sys.exit(f"ECO MAP FAIL: no cell named in {arguments.cells}")
elif not added:
    sys.exit("ECO MAP FAIL: no cell was added")

# Start cells grey, macros and pads dark, new cells red, fillers left out
width = int(die_x / arguments.pixel_um) + 1
height = int(die_y / arguments.pixel_um) + 1
pixels = [(255, 255, 255)] * (width * height)


def paint(name, rgb):
    master, x, y, orient = final[name]
    if master not in masters:
        sys.exit(f"ECO MAP FAIL: no LEF for master {master}")
    size_x, size_y, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    for row in range(int(y / arguments.pixel_um), int((y + size_y) / arguments.pixel_um) + 1):
        for column in range(int(x / arguments.pixel_um), int((x + size_x) / arguments.pixel_um) + 1):
            if 0 <= row < height and 0 <= column < width:
                pixels[(height - 1 - row) * width + column] = rgb


for name, (master, _, _, _) in final.items():
    if name in start and not master.startswith("sg13g2_fill"):
        kind = masters.get(master, (0, 0, "CORE"))[2]
        paint(name, (200, 200, 200) if kind == "CORE" else (90, 90, 90))
for name in added:
    if not final[name][0].startswith("sg13g2_fill"):
        paint(name, (220, 0, 0))


# A square ring around a marked cell, since one cell is a few pixels
def ring(name, rgb, radius=12):
    _, x, y, _ = final[name]
    column = int(x / arguments.pixel_um)
    row = height - 1 - int(y / arguments.pixel_um)
    for step in range(-radius, radius + 1):
        for dx, dy in ((step, -radius), (step, radius), (-radius, step), (radius, step)):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                pixels[(row + dy) * width + column + dx] = rgb


for kind, rgb in (("start", (0, 60, 220)), ("spare", (220, 0, 0))):
    for name in marked[kind]:
        paint(name, rgb)
        ring(name, rgb)

write_png(arguments.out, width, height, pixels)
if arguments.cells:
    print(f"ECO MAP {len(marked['spare'])} spare cells and {len(marked['start'])} start cells marked, "
          f"written to {arguments.out}")
else:
    print(f"ECO MAP {len(added)} cells added, fillers included, written to {arguments.out}")
