# ------------------------------------------------------------------
# fill_change.py   Base layers and fill against the start GDS
# ------------------------------------------------------------------

# Run in KLayout's batch mode with start_gds and final_gds. Base layers
# must be the same in every tile; fill of a metal may differ only in a
# tile whose drawn shapes of that metal, or of its vias, changed within
# the fill's reach.

import time

import pya

started = time.time()


def note(text):
    print(f"FILL CHANGE: {text} ({time.time() - started:.0f} s)", flush=True)


# GDS layer numbers of the kit: base layers, and each metal with the vias
# that land on it
base_layers = {"Activ": 1, "GatPoly": 5, "Cont": 6, "nSD": 7, "pSD": 14, "NWell": 31, "ThickGateOx": 44}
metals = {
    "Metal1": (8, [19]),
    "Metal2": (10, [19, 29]),
    "Metal3": (30, [29, 49]),
    "Metal4": (50, [49, 66]),
    "Metal5": (67, [66, 125]),
    "TopMetal1": (126, [125, 133]),
    "TopMetal2": (134, [133]),
}
drawing = 0
fill = 22

# The fill scripts' tile, and the largest reach of a fill square to the
# drawn shapes that it keeps clear of
tile_um = 200.0
reach_um = 5.0


def load(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FILL CHANGE FAIL: {path} has {len(tops)} top cells")
    return layout, tops[0]


start, start_top = load(start_gds)
final, final_top = load(final_gds)
if abs(start.dbu - final.dbu) > 1e-12 or start_top.bbox() != final_top.bbox():
    raise SystemExit("FILL CHANGE FAIL: the two layouts differ in database unit or extent")
dbu = start.dbu
die = start_top.bbox()
note(f"read both layouts, die {die.to_dtype(dbu)}")


def shapes(layout, top, number, datatype, box):
    region = pya.Region()
    index = layout.find_layer(number, datatype)
    if index is not None:
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region & pya.Region(box)


def changed(number, datatypes, box):
    for datatype in datatypes:
        a = shapes(start, start_top, number, datatype, box)
        b = shapes(final, final_top, number, datatype, box)
        if not (a ^ b).is_empty():
            return True
    return False


size = round(tile_um / dbu)
reach = round(reach_um / dbu)
tiles = [pya.Box(x, y, min(x + size, die.right), min(y + size, die.top))
         for x in range(die.left, die.right, size) for y in range(die.bottom, die.top, size)]

failures = []

# Base layers, drawn and fill, in every tile
for name, number in base_layers.items():
    differing = [tile for tile in tiles if changed(number, [drawing, fill], tile)]
    for tile in differing:
        failures.append(f"base layer {name} differs in tile {tile.to_dtype(dbu)}")
    note(f"{name:10s} {'same' if not differing else f'{len(differing)} tiles differ'}")

# Metal fill only beside a changed metal or via
for name, (number, vias) in metals.items():
    wired = 0
    filled = 0
    for tile in tiles:
        near = tile.enlarged(reach, reach)
        wire_change = changed(number, [drawing], near) or any(changed(via, [drawing], near) for via in vias)
        fill_change = changed(number, [fill], tile)
        wired += wire_change
        filled += fill_change
        if fill_change and not wire_change:
            failures.append(f"{name} fill differs in tile {tile.to_dtype(dbu)}, which holds no changed wire")
    note(f"{name:10s} wires changed in {wired} tiles, fill in {filled}")

for failure in failures:
    print(f"FILL CHANGE FAIL: {failure}")
if failures:
    raise SystemExit(1)
print(f"FILL CHANGE PASS: base layers the same in all {len(tiles)} tiles, metal fill changed only beside changed wires")
