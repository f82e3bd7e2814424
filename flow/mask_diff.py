# Masks that differ between two layouts

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import pya

# Masks that a metal-only change may touch. Every other layer is a base layer
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The top metals carry only the power grid on this chip
SUPPLY_MASKS = "TopVia1 TopMetal1 TopVia2 TopMetal2"

start = time.time()


def progress(text):
    print(f"mask_diff.py: {text} ({time.time() - start:.0f} s)", flush=True)


def write_report(lines):
    if "report" in globals() and report:
        with open(report, "w") as file:
            file.write("\n".join(lines) + "\n")
        progress(f"report written to {report}")


def fail(text):
    print(f"mask_diff.py: FAIL: {text}")
    write_report(["Mask comparison", "===============", "", f"The comparison failed: {text}."])
    sys.exit(1)


# Name the masks after the kit's layer properties, whose entries read Metal1.drawing
# and 8/0. The technology is known when KLAYOUT_PATH points into the kit
properties = ""
if pya.Technology.has_technology("sg13g2"):
    properties = pya.Technology.technology_by_name("sg13g2").eff_layer_properties_file()
if not properties or not os.path.isfile(properties):
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    tree = xml.etree.ElementTree.parse(properties)
except (OSError, xml.etree.ElementTree.ParseError) as error:
    fail(f"no layer properties in {properties}: {error}")
mask_names = {}
for entry in tree.getroot().iter("properties"):
    match = re.match(r"\s*(\d+)/\d+", entry.findtext("source") or "")
    if match and entry.findtext("name"):
        mask_names.setdefault(int(match.group(1)), entry.findtext("name").split(".")[0].strip())
known = set(mask_names.values())
progress(f"{len(mask_names)} masks named in {properties}")

# Read the lists of masks
supply_masks = (supply if "supply" in globals() else SUPPLY_MASKS).split()
allowed_masks = allowed.split() if "allowed" in globals() and allowed else None
for name in METAL_MASKS + supply_masks + (allowed_masks or []):
    if name not in known:
        fail(f"{name} is no mask of {properties}")

# Read both layouts
layouts = {}
for side in ("released", "changed"):
    path = globals().get(side)
    if not path:
        fail(f"no {side} layout given (-rd {side}=FILE)")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} can't be read: {error}")
    if not layout.top_cells():
        fail(f"{path} holds no cell")
    layouts[side] = layout
    progress(f"read {path}, top cell {', '.join(cell.name for cell in layout.top_cells())}")
if abs(layouts["released"].dbu - layouts["changed"].dbu) > 1e-9:
    fail(f"the database units differ: {layouts['released'].dbu} and {layouts['changed'].dbu} um")

# Compare cells of the same name shape by shape, and their instance lists. Boxes and
# paths are compared as polygons, so that only the geometry counts
added = collections.Counter()
removed = collections.Counter()
instances = collections.Counter()
only = {"released": [], "changed": []}
state = {}

diff = pya.LayoutDiff()


def begin_cell(cell_a, cell_b):
    state["cell"] = (cell_a or cell_b).name


def begin_layer(info, index_a, index_b):
    state["layer"] = (info.layer, info.datatype)


def shape_in_released(*args):
    removed[state["layer"]] += 1


def shape_in_changed(*args):
    added[state["layer"]] += 1


def instance_in_released(array, property_id):
    instances["released", state["cell"], array.cell_index] += 1


def instance_in_changed(array, property_id):
    instances["changed", state["cell"], array.cell_index] += 1


diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
    setattr(diff, f"on_{kind}_in_a_only", shape_in_released)
    setattr(diff, f"on_{kind}_in_b_only", shape_in_changed)
diff.on_instance_in_a_only = instance_in_released
diff.on_instance_in_b_only = instance_in_changed
diff.on_cell_in_a_only = lambda cell: only["released"].append(cell.cell_index())
diff.on_cell_in_b_only = lambda cell: only["changed"].append(cell.cell_index())

# Shape events come in verbose mode only
flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons
         | pya.LayoutDiff.NoProperties | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.FlattenArrayInsts
         | pya.LayoutDiff.DontSummarizeMissingLayers)
same = diff.compare(layouts["released"], layouts["changed"], flags)
progress(f"compared, {'no' if same else 'some'} differences")


# Count the shapes that a cell places, by layer and datatype
def flat_counts(layout, cell_index, memo):
    if cell_index not in memo:
        cell = layout.cell(cell_index)
        counts = collections.Counter()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                counts[info.layer, info.datatype] += cell.shapes(index).size()
        for inst in cell.each_inst():
            for key, count in flat_counts(layout, inst.cell_index, memo).items():
                counts[key] += count * inst.size()
        memo[cell_index] = counts
    return memo[cell_index]


memos = {"released": {}, "changed": {}}
totals = {}
for side, layout in layouts.items():
    totals[side] = collections.Counter()
    for cell in layout.top_cells():
        totals[side].update(flat_counts(layout, cell.cell_index(), memos[side]))

# Count an added or removed instance with every shape it places. A top cell that
# the other layout lacks counts as one instance
for side in ("released", "changed"):
    for cell_index in only[side]:
        if layouts[side].cell(cell_index).is_top():
            instances[side, "(top)", cell_index] += 1
for (side, parent, cell_index), count in instances.items():
    target = removed if side == "released" else added
    for key, shapes in flat_counts(layouts[side], cell_index, memos[side]).items():
        target[key] += count * shapes

# Judge every layer that differs
differing = sorted(set(added) | set(removed))
masks = collections.OrderedDict()
rows = []
for layer, datatype in differing:
    name = mask_names.get(layer, f"layer {layer}")
    if name not in METAL_MASKS:
        verdict = "fail, base layer"
    elif name in supply_masks:
        verdict = "fail, supply layer"
    elif allowed_masks is not None and name not in allowed_masks:
        verdict = "fail, not allowed"
    else:
        verdict = "differs"
    masks.setdefault(name, []).append(verdict)
    rows.append((name, f"{layer}/{datatype}", str(totals["released"][layer, datatype]),
                 str(totals["changed"][layer, datatype]), str(added[layer, datatype]),
                 str(removed[layer, datatype]), verdict))
failed = [name for name, verdicts in masks.items() if any(verdict.startswith("fail") for verdict in verdicts)]


def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return text + [rule]


# Write the report
lines = ["Mask comparison", "===============", "",
         f"Released layout ``{released}``, changed layout ``{changed}``. Supply masks: "
         f"{', '.join(supply_masks) or 'none'}. Allowed masks: "
         f"{', '.join(allowed_masks) if allowed_masks is not None else 'any of the metal stack'}.", ""]
if rows:
    lines += ["Shapes are counted as placed under the top cell. An added or removed instance adds or removes "
              "every shape that it places.", ""]
    lines += table(["Mask", "Layer", "Shapes in released", "Shapes in changed", "Added", "Removed", "Verdict"],
                   rows)
    lines.append("")
elif same:
    lines += ["No mask differs.", ""]
else:
    lines += ["No mask differs, although the layouts do in what places no shape (cell names or properties).", ""]
if instances:
    by_cell = collections.defaultdict(lambda: [0, 0])
    for (side, parent, cell_index), count in instances.items():
        by_cell[parent, layouts[side].cell(cell_index).name][side == "released"] += count
    lines += ["Instances that differ:", ""]
    lines += table(["Parent cell", "Cell", "Added", "Removed"],
                   [(parent, child, str(counts[0]), str(counts[1]))
                    for (parent, child), counts in sorted(by_cell.items())])
    lines.append("")
verdict = f"FAIL, {', '.join(failed)}" if failed else "PASS"
lines.append(f"Masks that differ: {', '.join(masks) or 'none'}. Verdict: {verdict}.")
for row in rows:
    progress(f"{row[0]} {row[1]}: {row[4]} added, {row[5]} removed, {row[6]}")
write_report(lines)
progress(f"masks that differ: {', '.join(masks) or 'none'}")
print(f"mask_diff.py: {verdict}")
if failed:
    sys.exit(1)
