# Metal fill in tiles

import pya

# Layer, drawn datatype, fill square and pitch, a smaller square and pitch for the
# gaps that the large one leaves, and the space kept to drawn metal and to other
# fill, in um. The kit asks for 0.42 um on Metal1 to Metal5 and 3 um on TopMetal1
FILL_DATATYPE = 22
LAYERS = [
    ("Metal1", 8, 3.8, 5.0, 1.2, 1.8, 0.6),
    ("Metal2", 10, 3.8, 5.0, 1.2, 1.8, 0.6),
    ("Metal3", 30, 3.8, 5.0, 1.2, 1.8, 0.6),
    ("Metal4", 50, 3.8, 5.0, 1.2, 1.8, 0.6),
    ("Metal5", 67, 3.8, 5.0, 1.2, 1.8, 0.6),
    ("TopMetal1", 126, 5.0, 8.05, None, None, 3.05),
]
PIN_DATATYPE = 2
TILE = 200.0
EDGE = 1.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Keep fill off the macros, whose layouts hold their own metal and rules
die = top.bbox()
macros = pya.Region()
for inst in top.each_inst():
    if inst.cell.name in macro_names.split():
        macros.insert(inst.bbox())
macros.size(um(EDGE))
area = pya.Region(die.enlarged(-um(EDGE), -um(EDGE))) - macros

# A chip keeps its fill inside the pad ring, clear of the bond pads and the seal ring
if "keep_in" in globals() and keep_in:
    left, bottom, right, top_edge = (um(float(value)) for value in keep_in.split())
    area &= pya.Region(pya.Box(left, bottom, right, top_edge))

# Place the squares in a cell of their own, flattened at the end
holder = layout.create_cell("fill_squares")

for name, layer, size, pitch, small, small_pitch, space in LAYERS:
    print(f"fill.py: {name}")
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
    drawn += pya.Region(top.begin_shapes_rec(layout.layer(layer, PIN_DATATYPE)))
    drawn.merge()
    free = area - drawn.sized(um(space))

    # One cell a square size; the squares are flattened into the top cell at the end
    fill_layer = layout.layer(layer, FILL_DATATYPE)
    squares = []
    for side, step in ((size, pitch), (small, small_pitch)):
        if side is None:
            continue
        cell = layout.create_cell(f"fill_{name}_{side}")
        cell.shapes(fill_layer).insert(pya.Box(0, 0, um(side), um(side)))
        squares.append((cell, step))

    # Fill tile by tile on one grid from the die origin, large squares first
    placed = 0
    for x in range(die.left, die.right, um(TILE)):
        for y in range(die.bottom, die.top, um(TILE)):
            tile = pya.Region(pya.Box(x, y, min(x + um(TILE), die.right), min(y + um(TILE), die.top)))
            left = free & tile
            for cell, step in squares:
                if left.is_empty():
                    break
                rest = pya.Region()
                before = holder.child_instances()
                holder.fill_region(left, cell.cell_index(), cell.bbox(), pya.Vector(um(step), 0),
                                pya.Vector(0, um(step)), die.p1, rest, pya.Vector(um(space), um(space)), None)
                placed += holder.child_instances() - before
                left = rest
    print(f"fill.py: {name} {placed} arrays of squares")

# Move the squares into the top cell as plain shapes, which sign-off allows
holder.flatten(True)
for name, layer, *rest in LAYERS:
    fill_layer = layout.layer(layer, FILL_DATATYPE)
    top.shapes(fill_layer).insert(holder.shapes(fill_layer))
layout.delete_cell(holder.cell_index())
layout.cleanup()

# Write no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"fill.py: {top.name} written to {output}")
