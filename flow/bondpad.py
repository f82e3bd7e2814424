# Bond pad cell from the PDK's PCell

import pya

size_um = float(size)
name = f"bondpad_{int(size_um)}x{int(size_um)}"

layout = pya.Layout()
layout.dbu = 0.001
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("bondpad")
variant = layout.add_pcell_variant(library, declaration.id(), {"diameter": f"{size_um}u", "shape": "square"})

# Shift the centred PCell so that the cell origin is its lower left corner, as in the LEF
top = layout.create_cell(name)
offset = int(round(size_um * 500))
top.insert(pya.CellInstArray(variant, pya.Trans(pya.Vector(offset, offset))))
layout.convert_cell_to_static(variant)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"bondpad.py: {name} written to {output}")
