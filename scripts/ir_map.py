#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py   Static IR drop picture for each supply rail
# ------------------------------------------------------------------

import argparse
import csv
import pathlib
import sys

from png_picture import colour, write_png

parser = argparse.ArgumentParser()
parser.add_argument("voltages", nargs="+", type=pathlib.Path, help="NET.voltage.csv files of the drop analysis")
parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/ir"))
parser.add_argument("--supply", type=float, default=1.2, help="supply of the power rails in volts")
parser.add_argument("--limit-pct", type=float, default=1.6, help="drop at the top of the colour scale, in percent of the supply")
parser.add_argument("--pixel-um", type=float, default=5.0)
arguments = parser.parse_args()


arguments.out.mkdir(parents=True, exist_ok=True)
for path in arguments.voltages:
    net = path.name.split(".")[0]
    points = []
    try:
        with open(path, newline="") as stream:
            for number, row in enumerate(csv.DictReader(stream), start=2):
                try:
                    points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]),
                                   row["Instance"]))
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"IR FAIL {path}:{number}: unparsed row {row}")
    except OSError as error:
        sys.exit(f"IR FAIL {error}")
    if not points:
        sys.exit(f"IR FAIL {path}: no voltages")

    # A rail that sits near 0 V is a ground, which rises instead of drops
    nominal = 0.0 if max(v for _, _, v, _ in points) < arguments.supply / 2 else arguments.supply
    drops = [(x, y, abs(v - nominal), name) for x, y, v, name in points]
    limit = arguments.limit_pct / 100 * arguments.supply
    x0, x1 = min(p[0] for p in drops), max(p[0] for p in drops)
    y0, y1 = min(p[1] for p in drops), max(p[1] for p in drops)
    width = int((x1 - x0) / arguments.pixel_um) + 1
    height = int((y1 - y0) / arguments.pixel_um) + 1

    # Worst drop in each pixel, north up, and a colour bar below
    grid = {}
    for x, y, drop, _ in drops:
        key = (int((x - x0) / arguments.pixel_um), height - 1 - int((y - y0) / arguments.pixel_um))
        grid[key] = max(grid.get(key, 0.0), drop)
    # Pixels between cells take their neighbours' worst drop
    for _ in range(3):
        grown = dict(grid)
        for (column, line), drop in grid.items():
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    key = (column + dx, line + dy)
                    if key not in grid and 0 <= key[0] < width and 0 <= key[1] < height:
                        grown[key] = max(grown.get(key, 0.0), drop)
        grid = grown
    bar = 12
    pixels = [(235, 235, 235)] * (width * (height + bar))
    for (column, line), drop in grid.items():
        pixels[line * width + column] = colour(drop / limit)
    for line in range(height + 2, height + bar):
        for column in range(width):
            pixels[line * width + column] = colour(column / max(width - 1, 1))
    picture = arguments.out / f"{net}.png"
    write_png(picture, width, height + bar, pixels)

    worst = max(drops, key=lambda p: p[2])
    share = 100 * worst[2] / arguments.supply
    print(f"IR {net}: worst {1e3 * worst[2]:.2f} mV ({share:.2f}% of {arguments.supply} V) at "
          f"({worst[0]:.1f}, {worst[1]:.1f}) um on {worst[3]}, {len(drops)} points; colour scale 0 to {1e3 * limit:.1f} mV; {picture}")
