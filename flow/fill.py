# Device and metal fill

import collections
import time

import pya

# Layer map datatypes
PIN = 2
FILL = 22
NOFILL = 23
BOUNDARY = (189, 4)

# Margins and tiles in um
EDGE = 1.0
SEAL_SPACE = 5.0
ROW_HEIGHT = 3.78
TILE = 400.0
THREADS = 4

# Activ and GatPoly fill stays off every cell that holds Activ, GatPoly, Cont, nSD,
# Passiv, pSD, TRANS, SalBlock, NWell, nBuLay, dfpad, ThickGateOx or PWell, and off
# every macro, with 1.2 um to spare, which covers AFil.c, AFil.d, GFil.d and GFil.e
# (1.1 um). The SRAMs draw NWell up to their outline, so the 1.0 um that keeps metal
# fill off a macro is too little for GatPoly fill
DEVICE_LAYERS = {1, 5, 6, 7, 9, 14, 26, 28, 31, 32, 41, 44, 46}
EDGE_SEAL = 39

# Every other column of Activ squares is cut to bars under GatPoly bars, which
# overhang them by the end cap of GFil.j and keep the 0.8 um space of GFil.c
ACTIV = 1
GATPOLY = 5
DEVICE_SPACE = 1.2
ACTIV_PASSES = [(4.5, 5.0), (2.0, 2.5)]
STACK_HEIGHT = 3.76
GATPOLY_OVERHANG = 0.2
STACK_CLEARANCE = 0.45

# Name, layer, space to drawn metal and to other fill, and passes of width, height,
# x pitch, y pitch and row alignment, each pass filling what the one before left.
# Between the rails of a row Metal1 has only 2.34 um, so its second pass places bars
# centred in the rows
METALS = [
    ("Metal1", 8, 0.5, [(4.5, 4.5, 5.0, 5.0, False), (3.0, 2.2, 5.0, ROW_HEIGHT, True)]),
    ("Metal2", 10, 0.5, [(4.5, 4.5, 5.0, 5.0, False), (2.0, 2.0, 2.5, 2.5, False),
                         (1.0, 1.0, 1.5, 1.5, False)]),
    ("Metal3", 30, 0.6, [(3.8, 3.8, 5.0, 5.0, False), (1.2, 1.2, 1.8, 1.8, False)]),
    ("Metal4", 50, 0.6, [(3.8, 3.8, 5.0, 5.0, False), (1.2, 1.2, 1.8, 1.8, False)]),
    ("Metal5", 67, 0.6, [(3.8, 3.8, 5.0, 5.0, False), (1.2, 1.2, 1.8, 1.8, False)]),
    ("TopMetal1", 126, 3.05, [(5.0, 5.0, 8.05, 8.05, False)]),
]

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# Fill inside the die edge or the seal ring
die = top.bbox()
area = pya.Region(die.enlarged(-um(EDGE), -um(EDGE)))
seal = shapes(EDGE_SEAL, 0)
if not seal.is_empty():
    area &= seal.merged().holes().sized(-um(SEAL_SPACE))

if "keep_in" in globals() and keep_in:
    left, bottom, right, top_edge = (um(float(value)) for value in keep_in.split())
    area &= pya.Region(pya.Box(left, bottom, right, top_edge))

# Sort the cells and find the row grid
device_layers = [index for index in layout.layer_indexes()
                 if layout.get_info(index).layer in DEVICE_LAYERS]
seal_layers = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == EDGE_SEAL]
boundary_layer = layout.find_layer(*BOUNDARY)
devices = set()
rows = {}
for cell in layout.each_cell():
    if any(not cell.bbox_per_layer(index).empty() for index in seal_layers):
        continue
    if any(not cell.bbox_per_layer(index).empty() for index in device_layers):
        devices.add(cell.cell_index())
    if boundary_layer is not None and cell.bbox_per_layer(boundary_layer).height() == um(ROW_HEIGHT):
        rows[cell.cell_index()] = cell.bbox_per_layer(boundary_layer)

macros = pya.Region()
device_cells = pya.Region()
row_bottoms = collections.Counter()
for inst in top.each_inst():
    if inst.cell.name in macro_names.split():
        macros.insert(inst.bbox())
    elif inst.cell_index in devices:
        device_cells.insert(inst.bbox())
    if inst.cell_index in rows:
        row_bottoms[rows[inst.cell_index].transformed(inst.cell_inst.trans).bottom % um(ROW_HEIGHT)] += 1
area -= macros.sized(um(EDGE))
row_origin = row_bottoms.most_common(1)[0][0] if row_bottoms else 0
print(f"fill.py: rows at {row_origin * dbu:.3f} um modulo {ROW_HEIGHT} um")

# Collect the fill in a cell of its own
holder = layout.create_cell("fill_shapes")


def fill(region, cell, footprint, step_x, step_y, origin, margin):
    parts = pya.Region()
    untouched = pya.Region()
    holder.fill_region(region, cell.cell_index(), footprint, pya.Vector(step_x, 0), pya.Vector(0, step_y),
                       origin, parts, pya.Vector(margin, margin), untouched)
    return parts + untouched, sum(parent.inst().size() for parent in cell.each_parent_inst())


def report(what, count, each):
    print(f"fill.py: {what}: {count} shapes, {count * each:.0f} um2 ({time.time() - start:.0f} s)", flush=True)


# Fill Activ and GatPoly
blocked = device_cells + macros
for index in device_layers:
    blocked += pya.Region(top.shapes(index))
free = area - blocked.merged().sized(um(DEVICE_SPACE))
free -= shapes(ACTIV, NOFILL) + shapes(GATPOLY, NOFILL)

activ_fill = layout.layer(ACTIV, FILL)
gatpoly_fill = layout.layer(GATPOLY, FILL)
side, step = ACTIV_PASSES[0]
bar = pya.Box(0, 0, um(side), um(STACK_HEIGHT))
stack = layout.create_cell("fill_activ_gatpoly")
stack.shapes(activ_fill).insert(bar)
stack.shapes(gatpoly_fill).insert(bar.enlarged(um(GATPOLY_OVERHANG), um(GATPOLY_OVERHANG)))
_, placed = fill(free.sized(-um(GATPOLY_OVERHANG)), stack, bar, 2 * um(step), um(step), die.p1, 0)
report("Activ under GatPoly", placed, side * STACK_HEIGHT)
stacked = pya.Region(holder.begin_shapes_rec(activ_fill))
left = free - stacked.sized(um(STACK_CLEARANCE))
for side, step in ACTIV_PASSES:
    square = layout.create_cell(f"fill_activ_{side}")
    square.shapes(activ_fill).insert(pya.Box(0, 0, um(side), um(side)))
    left, placed = fill(left, square, square.bbox(), um(step), um(step), die.p1, um(step - side))
    report(f"Activ {side} um", placed, side * side)

# Fill the metal layers. Cutting the space around drawn metal is most of the run
# time, so it is done in tiles on four threads
for name, layer, space, passes in METALS:
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = THREADS
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(space + EDGE, space + EDGE)
    tiles.input("area", area)
    for kind, datatype in (("drawn", 0), ("pin", PIN), ("nofill", NOFILL)):
        index = layout.find_layer(layer, datatype)
        tiles.input(kind, top.begin_shapes_rec(index) if index is not None else pya.Region())
    left = pya.Region()
    tiles.output("left", left)
    tiles.queue(f"_output(left, (area & _tile) - (drawn + pin + nofill).sized({um(space)}))")
    tiles.execute(f"fill.py: {name}")
    left.merge()

    fill_layer = layout.layer(layer, FILL)
    for width, height, step_x, step_y, in_rows in passes:
        bar = layout.create_cell(f"fill_{name}_{width}x{height}")
        bar.shapes(fill_layer).insert(pya.Box(0, 0, um(width), um(height)))
        origin = die.p1
        if in_rows:
            origin = pya.Point(die.left, row_origin + (um(ROW_HEIGHT) - um(height)) // 2)
        left, placed = fill(left, bar, bar.bbox(), um(step_x), um(step_y), origin, um(space))
        report(f"{name} {width} x {height} um", placed, width * height)

# Move the fill into the top cell as plain shapes
holder.flatten(True)
for index in (activ_fill, gatpoly_fill) + tuple(layout.layer(layer, FILL) for name, layer, *rest in METALS):
    top.shapes(index).insert(holder.shapes(index))
layout.delete_cell(holder.cell_index())
layout.cleanup()

# Write no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"fill.py: {top.name} written to {output}")
