# Copy of a layout with one rectangle added

import sys

import pya

# Activ unless told otherwise, in um
LAYER = "1/0"
SIZE = 2.0
STEP = 50.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

layer_text = layer if "layer" in globals() and layer else LAYER
layer_number, datatype = (int(value) for value in layer_text.split("/"))
index = layout.layer(layer_number, datatype)
side = int(round(SIZE / dbu))
step = int(round(STEP / dbu))

# Find a free place on that layer, every datatype included, searching from the
# middle of the die outwards
checked = [other for other in layout.layer_indexes() if layout.get_info(other).layer == layer_number]
die = top.bbox()
centre = die.center()
places = sorted(((x, y) for x in range(die.left + step, die.right - step, step)
                 for y in range(die.bottom + step, die.top - step, step)),
                key=lambda place: (place[0] - centre.x) ** 2 + (place[1] - centre.y) ** 2)
for x, y in places:
    box = pya.Box(x, y, x + side, y + side)
    search = box.enlarged(side, side)
    if all(top.begin_shapes_rec_touching(other, search).at_end() for other in checked):
        break
else:
    print("add_shape.py: no free place found")
    sys.exit(1)

top.shapes(index).insert(box)
print(f"add_shape.py: {layer_text} rectangle {box.to_dtype(dbu)} added to {top.name}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"add_shape.py: written to {output}")
