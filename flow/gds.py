# ------------------------------------------------------------------
# gds.py   Final GDS with kit cells, seal ring and fill
# ------------------------------------------------------------------

import os
import re
import time

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
references = os.path.join(kit, "libs.ref")
technology = os.path.join(kit, "libs.tech", "klayout", "tech")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
started = time.time()


def note(text):
    print(f"GDS: {text} ({time.time() - started:.0f} s)", flush=True)


# ------------------------------------------------------------------
# Layout from the DEF, cells from the kit's GDS
# ------------------------------------------------------------------

# Macros by the names that the DEF places
with open(def_file) as source:
    design_text = source.read()
top_name = re.search(r"^DESIGN (\S+) ;", design_text, re.M)[1]
srams = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", design_text)))

lef_files = [
    os.path.join(references, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(references, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(references, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(references, "sg13g2_sram", "lef", f"{name}.lef") for name in srams]
gds_files = [
    os.path.join(references, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(references, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(references, "sg13g2_sram", "gds", f"{name}.gds") for name in srams]

options = pya.Technology.technology_by_name("sg13g2").load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(technology, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
# Every macro takes its layout from the GDS, never the LEF's abstract
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The SRAM views hold empty placeholders for a few edge and tap cells
empty_allowed = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
missing = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
unexpected = [name for name in missing if not re.match(empty_allowed, name)]
if unexpected:
    raise RuntimeError(f"cells without layout: {', '.join(unexpected)}")

die = top.bbox()
note(f"{top_name} read, {len(srams)} SRAM masters, die {die.to_dtype(layout.dbu)}")

# ------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------

# The kit's script draws its ring into a file of its own, which is then
# placed at the origin of the top cell. It lays its width along y.
seal_file = output.replace(".gds", "_seal.gds")
seal_script = os.path.join(technology, "scripts", "sealring.py")
with open(seal_script) as source:
    exec(compile(source.read(), seal_script, "exec"), {
        "__name__": "sealring",
        "width": die.height() * layout.dbu,
        "height": die.width() * layout.dbu,
        "output": seal_file,
    })
cells_before = {cell.cell_index() for cell in layout.each_cell()}
layout.read(seal_file)
seal = next(cell for cell in layout.top_cells() if cell.cell_index() not in cells_before)
if seal.bbox() != die:
    raise RuntimeError(f"seal ring {seal.dbbox()} does not match the die {die.to_dtype(layout.dbu)}")
top.insert(pya.CellInstArray(seal.cell_index(), pya.Trans()))
os.remove(seal_file)
note("seal ring placed")

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

def microns(value):
    return round(value / layout.dbu)


# The die in square tiles: each region below is built and filled tile by
# tile, which keeps the boolean work small on a die of this size
tile_size = microns(200.0)
tiles = [pya.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
         for x in range(die.left, die.right, tile_size) for y in range(die.bottom, die.top, tile_size)]


# Shapes of the given layers that reach into a box, by reach in microns
def shapes_near(box, layers, reach=0.0):
    region = pya.Region()
    area = box.enlarged(microns(reach), microns(reach))
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, area))
    return region.merged()


# One fill cell: its shapes in microns and the pitch of its footprint
def fill_cell(name, pitch, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box))
    return cell, pya.Box(0, 0, microns(pitch[0]), microns(pitch[1]))


# Fill cells go into a cell of their own, placed in the top cell once all
# is filled, so that the searches of the layout never walk through them
filler = layout.create_cell(f"{top_name}_fill")


# Places fill cells whose footprints lie inside the fillable region of a
# tile, on one grid from the die's corner, or on a grid of their own in
# each piece of the region. Returns the parts that no footprint covers.
def fill(cell, footprint, fillable, on_grid=True, into=None):
    left = pya.Region()
    origin = pya.Point(die.left, die.bottom) if on_grid else None
    (into or filler).fill_region(fillable, cell.cell_index(), footprint, origin, left)
    return left


# Moves every fill cell in a holder onto the 5 nm manufacturing grid. A
# fill on an origin of its own lies on the database grid of 1 nm only;
# the move is at most 2 nm, against margins of 30 nm or more.
manufacturing_grid = microns(0.005)
def snap_to_grid(holder):
    def snap(value):
        return int(round(value / manufacturing_grid)) * manufacturing_grid
    for instance in list(holder.each_inst()):
        trans = instance.trans
        instance.trans = pya.Trans(trans.rot, trans.is_mirror(), pya.Vector(snap(trans.disp.x), snap(trans.disp.y)))


# Share of the die that a layer's shapes of the given fill cells cover
def coverage(*cells, layer=None):
    area = 0
    for cell in cells:
        count = sum(instance.size() for holder in [filler] + [layout.cell(child) for child in filler.each_child_cell()]
                    for instance in holder.each_inst() if instance.cell_index == cell.cell_index())
        if layer is None:
            area += count * cell.bbox().area()
        else:
            area += count * pya.Region(cell.shapes(layout.layer(*layer))).area()
    return 100.0 * area / die.area()


# Fill stays inside the seal ring, off the nofill marks and clear of the
# transistor marks
inside = pya.Region()
inside.insert(top.begin_shapes_rec(layout.find_layer(39, 0)))
inside = inside.merged().holes()
no_fill_layers = [(160, 0)]

# Front end: Activ squares in the space that no cell covers. Cell
# outlines are the keep-out, which keeps the fill clear of every well,
# diffusion and gate inside them. The cells alone give too little
# GatPoly for the global density minimum of 15%, so where the space
# allows, a GatPoly square covers the Activ square with 0.3 um to spare
# on each side (end cap over Activ fill at least 0.18 um). Those cells
# keep 0.6 um more from the keep-out, so that their poly stands 1.1 um
# clear of the cells' diffusion, poly, implants and wells and of the
# seal ring; 1.0 um between poly squares (0.8 um minimum).
activ, activ_pitch = fill_cell("activ_fill", (5.0, 5.0), [((1, 22), (0.8, 0.8, 4.2, 4.2))])
gate, gate_pitch = fill_cell("activ_gatpoly_fill", (5.0, 5.0),
                             [((1, 22), (0.8, 0.8, 4.2, 4.2)), ((5, 22), (0.5, 0.5, 4.5, 4.5))])
poly_clearance = microns(0.6)
for tile in tiles:
    outlines = pya.Region()
    for instance in top.each_touching_inst(tile.enlarged(microns(2.0), microns(2.0))):
        if instance.cell_index != seal.cell_index():
            outlines.insert(instance.bbox())
    keep_out = outlines.merged().sized(microns(1.1)) + shapes_near(tile, [(26, 0)], 1.0).sized(microns(1.0))
    fillable = (inside & pya.Region(tile)) - keep_out - shapes_near(tile, no_fill_layers + [(1, 23)])
    poly_fillable = fillable.sized(-poly_clearance) - shapes_near(tile, [(5, 23)], 1.0).sized(microns(1.0))
    unused = fill(gate, gate_pitch, poly_fillable)
    fill(activ, activ_pitch, fillable - (poly_fillable - unused))
note(f"activ fill: {coverage(activ, gate):.1f}% of the die")
note(f"gatpoly fill: {coverage(gate, layer=(5, 22)):.1f}% of the die in GatPoly")

# Metal1 to Metal5: large squares in open space, then small ones in the
# gaps between the routes, each gap on a grid of its own. Fill keeps at
# least 0.6 um from fill and 0.45 um from metal. The squares on Metal4
# and Metal5 are smaller, because the grid and the long routes already
# bring these layers near the 60% limit of global density.
metals = {"metal1": (8, 3.0), "metal2": (10, 3.0), "metal3": (30, 3.0), "metal4": (50, 2.7), "metal5": (67, 2.7)}
for name, (number, square) in metals.items():
    edge = (3.7 - square) / 2
    large, large_pitch = fill_cell(f"{name}_fill", (3.7, 3.7), [((number, 22), (edge, edge, edge + square, edge + square))])
    small, small_pitch = fill_cell(f"{name}_fill_small", (1.6, 1.6), [((number, 22), (0.3, 0.3, 1.3, 1.3))])
    small_holder = layout.create_cell(f"{name}_fill_small_set")
    for tile in tiles:
        taken = shapes_near(tile, [(number, 0), (number, 2)], 0.5).sized(microns(0.15))
        taken += shapes_near(tile, [(26, 0)], 1.0).sized(microns(1.0))
        fillable = (inside & pya.Region(tile)) - taken - shapes_near(tile, no_fill_layers + [(number, 23), (number, 24)])
        left = fill(large, large_pitch, fillable)
        fill(small, small_pitch, left, on_grid=False, into=small_holder)
    snap_to_grid(small_holder)
    filler.insert(pya.CellInstArray(small_holder.cell_index(), pya.Trans()))
    note(f"{name} fill: {coverage(large, small):.1f}% of the die")

# Top metals: larger squares, 3 um from their metal and off the pad openings
for name, number in {"topmetal1": 126, "topmetal2": 134}.items():
    cell, pitch = fill_cell(f"{name}_fill", (8.0, 8.0), [((number, 22), (1.5, 1.5, 6.5, 6.5))])
    for tile in tiles:
        taken = shapes_near(tile, [(number, 0), (number, 2)], 2.0).sized(microns(1.5))
        taken += shapes_near(tile, [(9, 0)], 4.0).sized(microns(3.0))
        fillable = (inside & pya.Region(tile)) - taken - shapes_near(tile, no_fill_layers + [(number, 23), (number, 24)])
        fill(cell, pitch, fillable)
    note(f"{name} fill: {coverage(cell):.1f}% of the die")

top.insert(pya.CellInstArray(filler.cell_index(), pya.Trans()))
layout.write(output)
note(f"written {output}")
