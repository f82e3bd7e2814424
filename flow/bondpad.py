# Bond pad cell from the PDK's PCell

import pya

size_um = float(size)
name = f"bondpad_{int(size_um)}x{int(size_um)}"

# The pad proper leaves room on its inner side, towards the I/O cell, for its metals
# to run on outside the pad opening. The kit recommends 7 um of such exit on every
# metal (Pad.fR), and the I/O cell's own metal at its outer edge is only 3 um deep
exit_um = 7.0
pad_um = size_um - exit_um

layout = pya.Layout()
layout.dbu = 0.001
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("bondpad")
variant = layout.add_pcell_variant(library, declaration.id(),
                                   {"diameter": f"{size_um}u", "shape": "square", "hwquota": pad_um / size_um})

# Shift the centred PCell so that the cell origin is its lower left corner, as in the
# LEF, with the pad at the outer side (the cell's bottom, as the ring orients it)
top = layout.create_cell(name)
pad = layout.convert_cell_to_static(variant)
layout.delete_cell(variant)
top.insert(pya.CellInstArray(pad, pya.Trans(pya.Vector(int(round(size_um * 500)), int(round(pad_um * 500))))))

# Run every metal of the pad's stack on to the cell's inner edge
exit_box = pya.Box(0, int(round(pad_um * 1000)), int(round(size_um * 1000)), int(round(size_um * 1000)))
for metal in (30, 50, 67, 126, 134):
    top.shapes(layout.layer(metal, 0)).insert(exit_box)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"bondpad.py: {name} written to {output}")
