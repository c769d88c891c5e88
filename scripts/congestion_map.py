#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py   Pin density and global-route overflow picture
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from png_picture import colour, write_png

parser = argparse.ArgumentParser()
parser.add_argument("def_file", type=pathlib.Path, help="placed or routed DEF")
parser.add_argument("report", type=pathlib.Path, help="congestion report of the global route")
parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="LEF files of every master")
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--pixel-um", type=float, default=3.6)
parser.add_argument("--bin-um", type=float, default=14.4, help="square over which pins are counted")
parser.add_argument("--scale", type=float, default=0.30, help="signal pins per um2 at the top of the colour scale")
arguments = parser.parse_args()

# Masters: size, class and signal pin count
masters = {}
for path in arguments.lef:
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"CONGESTION FAIL {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+(\w+)", body)
        pins = 0
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            if not re.search(r"\bUSE\s+(POWER|GROUND)", pin.group(2)):
                pins += 1
        masters[name] = (float(size.group(1)) if size else 0.0, float(size.group(2)) if size else 0.0,
                         kind.group(1) if kind else "CORE", pins)

try:
    design = arguments.def_file.read_text()
    report = arguments.report.read_text()
except OSError as error:
    sys.exit(f"CONGESTION FAIL {error}")
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design)
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", design)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", design, re.S | re.M)
if not (units and die and components):
    sys.exit(f"CONGESTION FAIL {arguments.def_file}: no units, die area or components")
dbu = float(units.group(1))
die_x, die_y = (float(value) / dbu for value in die.group(3, 4))

# Placed cells: signal pins spread over each core cell, macros kept apart
width = int(die_x / arguments.pixel_um) + 1
height = int(die_y / arguments.pixel_um) + 1
columns = int(die_x / arguments.bin_um) + 1
lines = int(die_y / arguments.bin_um) + 1
pins = [0.0] * (columns * lines)
blocks = []
placed = 0
for entry in components.group(1).split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
    if not match:
        if entry.strip():
            sys.exit(f"CONGESTION FAIL unparsed component: {entry.strip()[:80]}")
        continue
    _, master, x, y, orientation = match.groups()
    if master not in masters:
        sys.exit(f"CONGESTION FAIL master {master} is in no LEF")
    size_x, size_y, kind, count = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x0, y0 = float(x) / dbu, float(y) / dbu
    if kind == "BLOCK":
        blocks.append((x0, y0, x0 + size_x, y0 + size_y))
        continue
    if kind != "CORE" or count == 0:
        continue
    placed += 1
    column = min(int((x0 + size_x / 2) / arguments.bin_um), columns - 1)
    line = min(int((y0 + size_y / 2) / arguments.bin_um), lines - 1)
    pins[line * columns + column] += count

# Overflowing gcells of the global route
overflow = []
for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
    overflow.append(tuple(float(value) for value in match.groups()))

# Picture, north up, with a colour bar below
bar = 12
pixels = [(235, 235, 235)] * (width * (height + bar))
area = arguments.bin_um ** 2
for line in range(height):
    for column in range(width):
        x = column * arguments.pixel_um
        y = (height - 1 - line) * arguments.pixel_um
        density = pins[min(int(y / arguments.bin_um), lines - 1) * columns + min(int(x / arguments.bin_um), columns - 1)] / area
        if density > 0:
            pixels[line * width + column] = colour(density / arguments.scale)


def paint(box, rgb, fill, grow=0):
    x0, y0, x1, y1 = (int(value / arguments.pixel_um) for value in box)
    x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
    for y in range(max(y0, 0), min(y1, height - 1) + 1):
        for x in range(max(x0, 0), min(x1, width - 1) + 1):
            if fill or x in (x0, x1) or y in (y0, y1):
                pixels[(height - 1 - y) * width + x] = rgb


for box in blocks:
    paint(box, (120, 120, 120), False)
for box in overflow:
    paint(box, (0, 0, 0), False, grow=3)
    paint(box, (255, 255, 255), True)
for line in range(height + 2, height + bar):
    for column in range(width):
        pixels[line * width + column] = colour(column / max(width - 1, 1))
arguments.out.parent.mkdir(parents=True, exist_ok=True)
write_png(arguments.out, width, height + bar, pixels)

worst = max(range(len(pins)), key=lambda index: pins[index])
print(f"CONGESTION {placed} cells, {len(blocks)} macros, {len(overflow)} overflowing gcell edges; densest "
      f"{pins[worst] / area:.3f} signal pins per um2 at ({(worst % columns) * arguments.bin_um:.0f}, "
      f"{(worst // columns) * arguments.bin_um:.0f}) um; colour scale 0 to {arguments.scale} pins per um2; {arguments.out}")
