# Metal fill for a metal-only change

import sys
import time

import pya

# Layer map datatypes
PIN = 2
FILL = 22
NOFILL = 23

TILE = 400.0
THREADS = 4

# Name, layer and space to drawn metal. These must match the METALS table of fill.py
METALS = [
    ("Metal1", 8, 0.5),
    ("Metal2", 10, 0.5),
    ("Metal3", 30, 0.6),
    ("Metal4", 50, 0.6),
    ("Metal5", 67, 0.6),
    ("TopMetal1", 126, 3.05),
]
DEVICES = {1: "Activ", 5: "GatPoly"}

start = time.time()


def load(path):
    layout = pya.Layout()
    layout.read(path)
    print(f"eco_fill.py: read {path} ({time.time() - start:.0f} s)", flush=True)
    return layout


released_layout = load(released)
cells_layout = load(released_cells)
layout = load(input)
released_top = released_layout.top_cell()
cells_top = cells_layout.top_cell()
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def fail(message):
    print(f"eco_fill.py: {message}")
    sys.exit(1)


# Check that the three layouts belong together
if {released_layout.dbu, cells_layout.dbu} != {dbu}:
    fail("the layouts have different database units")
if {released_top.name, cells_top.name} != {top.name}:
    fail(f"top cells differ: {released_top.name}, {cells_top.name}, {top.name}")
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == FILL and not top.shapes(index).is_empty():
        fail(f"{input} already holds fill in {top.name} on {layout.get_info(index)}")

# Check that released_cells is the released layout without its fill, by the shape
# counts of the top cell
for index in released_layout.layer_indexes():
    info = released_layout.get_info(index)
    if info.datatype == FILL:
        continue
    other = cells_layout.find_layer(info)
    count = cells_top.shapes(other).size() if other is not None else 0
    if count != released_top.shapes(index).size():
        fail(f"{released_cells} is not {released} without fill: {info} holds {count} "
             f"shapes in {top.name}, not {released_top.shapes(index).size()}")

fill_layers = [index for index in released_layout.layer_indexes()
               if released_layout.get_info(index).datatype == FILL and not released_top.shapes(index).is_empty()]
spaces = {layer: (name, space) for name, layer, space in METALS}


def report(name, kept, removed):
    print(f"eco_fill.py: {name}: {kept} fill shapes kept, {removed} removed ({time.time() - start:.0f} s)",
          flush=True)


def source(target, target_top, layer, datatype):
    index = target.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return target_top.begin_shapes_rec(index)


# Copy the fill, cutting it on each metal around what is new there. Drawn, pin and
# no-fill shapes count, as fill.py keeps its fill off all three
kept_total = removed_total = 0
for index in fill_layers:
    info = released_layout.get_info(index)
    shapes = released_top.shapes(index)
    target = top.shapes(layout.layer(info.layer, FILL))
    if info.layer not in spaces:
        target.insert(shapes)
        kept_total += shapes.size()
        report(DEVICES.get(info.layer, f"layer {info.layer}"), shapes.size(), 0)
        continue
    name, space = spaces[info.layer]

    # Find the new shapes in tiles on four threads
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = THREADS
    tiles.tile_size(TILE, TILE)
    for datatype in (0, PIN, NOFILL):
        tiles.input(f"changed{datatype}", source(layout, top, info.layer, datatype))
        tiles.input(f"released{datatype}", source(cells_layout, cells_top, info.layer, datatype))
    new = pya.Region()
    tiles.output("new", new)
    tiles.queue("_output(new, ((changed0 + changed2 + changed23) - (released0 + released2 + released23)) & _tile)")
    tiles.execute(f"eco_fill.py: {name}")
    new.merge()

    # Drop the fill that reaches into the halo. It has square corners like the one
    # fill.py cuts, so a fill shape off a wire's corner can go although it is up to
    # 1.41 times the space away
    halo = new.sized(um(space))
    removed = set()
    for polygon in halo.each():
        zone = pya.Region(polygon)
        for shape in shapes.each_overlapping(polygon.bbox()):
            if not pya.Region(shape.polygon).overlapping(zone).is_empty():
                removed.add(shape.polygon)
    print(f"eco_fill.py: {name}: new metal in {new.count()} pieces, {new.area() * dbu * dbu:.1f} um2")
    if not removed:
        target.insert(shapes)
    else:
        for shape in shapes.each():
            if shape.polygon not in removed:
                target.insert(shape)
    kept_total += shapes.size() - len(removed)
    removed_total += len(removed)
    report(name, shapes.size() - len(removed), len(removed))

print(f"eco_fill.py: all layers: {kept_total} fill shapes kept, {removed_total} removed")

# Write no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"eco_fill.py: {top.name} written to {output} ({time.time() - start:.0f} s)")
