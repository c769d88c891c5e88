# ------------------------------------------------------------------
# fill.py   Second metal fill where a window is short
# ------------------------------------------------------------------

import time

import pya

started = time.time()


def note(text):
    print(f"FILL: {text} ({time.time() - started:.0f} s)", flush=True)


# Metal2 can end below the kit's minimum coverage of 25% in one window
# of 800 um, where the first fill's squares do not fit between the
# routes: at the register file after the time base ECO of release 1.2,
# and at (2000, 800) um on the die of release 1.6
layers = {"metal2": 10}
window = 800.0
step = 200.0
minimum = 25.0
target = 26.0

# Squares of the kit's minimum fill width, 0.43 um apart against its
# minimum fill space of 0.42 um, a denser pattern than the first pass,
# clear of metal by 0.45 um and of the first pass's fill by 0.43 um
square = 1.0
space = 0.43
metal_clearance = 0.45

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()


def microns(value):
    return round(value / layout.dbu)


def shapes_near(box, keys, reach=0.0):
    region = pya.Region()
    area = box.enlarged(microns(reach), microns(reach))
    for number, datatype in keys:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, area))
    return region.merged()


inside = pya.Region()
inside.insert(top.begin_shapes_rec(layout.find_layer(39, 0)))
inside = inside.merged().holes()
die = top.bbox()

# Coverage by tile, then by window of the deck's size
size = microns(step)
columns = int((die.right - die.left) // size)
rows = int((die.top - die.bottom) // size)
span = int(window // step)
pitch = microns(square + space)
margin = (square + space - square) / 2
for name, number in layers.items():
    areas = {}
    for column in range(columns):
        for row in range(rows):
            tile = pya.Box(die.left + column * size, die.bottom + row * size,
                           die.left + (column + 1) * size, die.bottom + (row + 1) * size)
            covered = shapes_near(tile, [(number, 0), (number, 22)]) & pya.Region(tile)
            areas[column, row] = covered.area()
    window_area = float(microns(window)) ** 2

    def coverages():
        result = {}
        for column in range(columns - span + 1):
            for row in range(rows - span + 1):
                total = sum(areas[column + i, row + j] for i in range(span) for j in range(span))
                result[column, row] = 100.0 * total / window_area
        return result

    short = {key: value for key, value in coverages().items() if value < target}
    tiles = {(column + i, row + j) for (column, row) in short for i in range(span) for j in range(span)}
    note(f"{name}: {len(short)} windows under {target}%, lowest {min(coverages().values()):.3f}%; {len(tiles)} tiles")

    # Second pass of fill in every tile of a short window
    cell = layout.create_cell(f"{top.name}_{name}_fill_dense")
    cell.shapes(layout.layer(number, 22)).insert(pya.DBox(margin, margin, margin + square, margin + square))
    holder = layout.create_cell(f"{top.name}_{name}_fill_dense_set")
    for column, row in sorted(tiles):
        tile = pya.Box(die.left + column * size, die.bottom + row * size,
                       die.left + (column + 1) * size, die.bottom + (row + 1) * size)
        taken = shapes_near(tile, [(number, 0), (number, 2)], 1.0).sized(microns(metal_clearance))
        taken += shapes_near(tile, [(number, 22)], 1.0).sized(microns(space))
        taken += shapes_near(tile, [(26, 0)], 1.0).sized(microns(1.0))
        fillable = (inside & pya.Region(tile)) - taken - shapes_near(tile, [(160, 0), (number, 23), (number, 24)])
        before = sum(instance.size() for instance in holder.each_inst())
        holder.fill_region(fillable, cell.cell_index(), pya.Box(0, 0, pitch, pitch), None, pya.Region())
        added = sum(instance.size() for instance in holder.each_inst()) - before
        areas[column, row] += added * microns(square) ** 2

    # Each region's squares lie on a grid of their own, moved onto the 5 nm
    # manufacturing grid; the space of 0.43 um keeps 0.42 um after it
    grid = microns(0.005)
    for instance in list(holder.each_inst()):
        trans = instance.trans
        moved = pya.Vector(int(round(trans.disp.x / grid)) * grid, int(round(trans.disp.y / grid)) * grid)
        instance.trans = pya.Trans(trans.rot, trans.is_mirror(), moved)
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))

    lowest = min(coverages().values())
    note(f"{name}: {sum(i.size() for i in holder.each_inst())} squares added, lowest window now {lowest:.3f}%")
    if lowest < minimum:
        raise SystemExit(f"FILL FAIL {name}: a window keeps {lowest:.3f}%, under {minimum}%")

layout.write(output)
note(f"written {output}")
