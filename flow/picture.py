# Layout picture of a level

import os
import re
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
def_file = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE"]
kit_lefs = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit + "/sg13g2_io/lef/sg13g2_io.lef"]
memory_lefs = [kit + f"/sg13g2_sram/lef/{name}.lef"
               for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
extra_lefs = [os.path.abspath(lef) for lef in os.environ.get("EXTRA_LEFS", "").split()]

# Image width in pixels, density bin and least trunk span in um, label height as a
# fraction of the die side
WIDTH = 640
BIN = 20.0
TRUNK_SPAN = 300.0
TEXT_HEIGHT = 1 / 28
DENSITY_STEPS = [0.05, 0.15, 0.3, 0.45, 0.55, 0.65, 0.75, 0.85]

# Colours
BACKGROUND = "#000000"
DENSITY = ["#0d1b2e", "#12305a", "#1a4a85", "#2366ad", "#2f86cf", "#4ea6e6", "#7fc4f2", "#bfe3ff"]
DIE = "#606060"
IO = ("#6e6e6e", "#9a9a9a")
BONDPAD = ("#c8c8c8", "#e0e0e0")
MEMORY = ("#2e9e5b", "#7be0a0")
BLOCK = ("#8e44ad", "#d7a6f0")
TRUNK = "#ffd21f"
LABEL = "#ffffff"
HIGHLIGHT = "#ff3030"

# Cells to mark, such as an ECO's, named one a line in PICTURE_HIGHLIGHT, each drawn
# as a square of 12 um so that it shows at this scale
highlight_names = set()
if os.environ.get("PICTURE_HIGHLIGHT"):
    with open(os.environ["PICTURE_HIGHLIGHT"]) as lines:
        highlight_names = {line.strip() for line in lines if line.strip()}
HIGHLIGHT_SIZE = 12.0

# Read the class and size of every macro
classes = {}
sizes = {}
memories = set()
for lef in kit_lefs + memory_lefs + extra_lefs:
    macro = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                if lef in memory_lefs:
                    memories.add(macro)
            elif macro and words and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Find the clock nets
clock_nets = set()
with open(def_file) as lines:
    in_nets = False
    net = None
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            if "USE CLOCK" in line:
                clock_nets.add(net)
print(f"picture: {def_file}, {len(clock_nets)} clock nets")

# Read the layout without the special nets, which hold the supply grid
config = pya.LEFDEFReaderConfiguration()
config.lef_files = kit_lefs + memory_lefs + extra_lefs
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_net_names = True
config.instance_property_name = "instance"
options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
side = max(die.width(), die.height())

picture_layout = pya.Layout()
picture_layout.dbu = dbu
picture_top = picture_layout.create_cell("picture")
names = ["die", "io", "bondpad", "memory", "block", "trunk", "label", "highlight"]
names += [f"density{k}" for k in range(len(DENSITY))]
layers = {name: picture_layout.layer(number, 0) for number, name in enumerate(names)}

def insert(name, shape):
    picture_top.shapes(layers[name]).insert(shape)

# Sort the instances, and add up the cell area in each bin
step = round(BIN / dbu)
columns = die.width() // step + 1
rows = die.height() // step + 1
cell_area = [[0] * columns for _ in range(rows)]
macros = []
for instance in top.each_inst():
    master = instance.cell.name
    kind = classes.get(master)
    if kind is None:
        continue
    width, height = sizes[master]
    box = pya.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(instance.trans)
    if highlight_names and instance.property("instance") in highlight_names:
        half = round(HIGHLIGHT_SIZE / 2 / dbu)
        insert("highlight", pya.Box(box.center().x - half, box.center().y - half,
                                    box.center().x + half, box.center().y + half))
    if kind.startswith("CORE"):
        if "SPACER" in kind:
            continue
        for row in range(box.bottom // step, (box.top - 1) // step + 1):
            for column in range(box.left // step, (box.right - 1) // step + 1):
                bin_box = pya.Box(column * step, row * step, (column + 1) * step, (row + 1) * step)
                cell_area[row][column] += (bin_box & box).area()
    elif kind.startswith("PAD"):
        insert("io", box)
    elif kind.startswith("COVER"):
        insert("bondpad", box)
    elif kind.startswith("BLOCK"):
        insert("memory" if master in memories else "block", box)
        macros.append((instance.property("instance"), master, box))
insert("die", die)

# Colour each bin by its cell density
for row in range(rows):
    for column in range(columns):
        density = cell_area[row][column] / (step * step)
        level = sum(1 for threshold in DENSITY_STEPS if density >= threshold) - 1
        if level >= 0:
            insert(f"density{level}", pya.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))

# Draw the clock nets that span 300 um or more, which are the trunks and the first
# branches of each tree. The leaf nets would cover the cells
clock_shapes = {}
for layer in layout.layer_indexes():
    if not re.fullmatch(r"(Metal|TopMetal)\d", layout.get_info(layer).name):
        continue
    for shape in top.shapes(layer).each():
        net = shape.property(config.net_property_name)
        if net in clock_nets:
            clock_shapes.setdefault(net, []).append(shape.polygon)
trunks = 0
for net, polygons in clock_shapes.items():
    box = pya.Box()
    for polygon in polygons:
        box += polygon.bbox()
    if max(box.width(), box.height()) * dbu >= TRUNK_SPAN:
        trunks += 1
        for polygon in polygons:
            insert("trunk", polygon)
print(f"picture: {len(macros)} macros, {trunks} clock trunk nets")

# Label memories by their instance and blocks by their master
font = pya.TextGenerator.default_generator()
for instance, master, box in macros:
    if master in memories:
        label = [part for part in instance.split(".") if part != "u_sram"][-1].removeprefix("u_")
    else:
        label = master
    text = font.text(label, dbu, 1.0)
    scale = min(side * TEXT_HEIGHT / text.bbox().height(), 0.85 * box.width() / text.bbox().width())
    text = font.text(label, dbu, scale)
    text.move(box.center() - text.bbox().center())
    insert("label", text)

# Render
view = pya.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()

def show(name, fill, frame, width=1, pattern=0):
    node = pya.LayerPropertiesNode()
    info = picture_layout.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

for level, colour in enumerate(DENSITY):
    show(f"density{level}", colour, colour)
show("die", BACKGROUND, DIE, pattern=1)
show("io", *IO)
show("bondpad", *BONDPAD)
show("memory", *MEMORY)
show("block", *BLOCK)
show("trunk", TRUNK, TRUNK, width=4)
show("label", LABEL, LABEL)
show("highlight", HIGHLIGHT, HIGHLIGHT)
view.max_hier()
margin = step
if os.path.exists(picture):
    os.remove(picture)
view.save_image_with_options(picture, WIDTH, round(WIDTH * die.height() / die.width()), 0, 1, 0,
                             die.enlarged(margin, margin).to_dtype(dbu), False)
if not os.path.exists(picture):
    # KLayout ends a script that raises SystemExit with status 0, so exit with 1 instead
    print(f"picture: {picture} was not written", file=sys.stderr)
    sys.exit(1)
print(f"picture: wrote {picture}")
