# Stream a DEF to GDS with the cells' layouts

import os
import sys

import pya

technology = pya.Technology.technology_by_name("sg13g2")
options = technology.load_layout_options
lefdef = options.lefdef_config
# Paths count from the DEF's folder unless they are absolute
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(technology.default_base_path, lefdef.map_file)
# Take every macro from its GDS, not from the LEF abstract
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.top_cell()

# Place the seal ring at the die origin
if "seal" in globals() and seal:
    seal_layout = pya.Layout()
    seal_layout.read(seal)
    seal_top = seal_layout.top_cell()
    ring = layout.create_cell(seal_top.name)
    ring.copy_tree(seal_top)
    top_cell.insert(pya.CellInstArray(ring.cell_index(), pya.Trans()))

if "top" in globals() and top:
    top_cell.name = top

# Drop cells that nothing places
layout.cleanup()

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    # KLayout ends a script that raises SystemExit with status 0, so exit with 1 instead
    print(f"merge_gds.py: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
    sys.exit(1)

# Write no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"merge_gds.py: {top_cell.name} written to {output}")
