#!/usr/bin/env python3
# Antenna bad case

import argparse
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIRE_LENGTH = 500.0
WIRE_WIDTH = 0.2
VIA_SIZE = 0.19


def pin_centre(cell, layout, pin_layer, label_layer, name):
    """Return the centre of the pin shape that carries the given label."""
    label = None
    for shape in cell.shapes(layout.layer(*label_layer)).each():
        if shape.is_text() and shape.text_string == name:
            label = shape.text.trans.disp
    if label is None:
        raise SystemExit(f"make_antenna_bad: no label {name} in {cell.name}")
    for shape in cell.shapes(layout.layer(*pin_layer)).each():
        if shape.is_text():
            continue
        box = shape.bbox()
        if box.contains(db.Point(label.x, label.y)):
            return box.center().to_dtype(layout.dbu)
    raise SystemExit(f"make_antenna_bad: no pin shape under {name} in {cell.name}")


def square(centre, size):
    half = size / 2
    return db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def wire(start_x, end_x, y):
    half = WIRE_WIDTH / 2
    return db.DBox(start_x - half, y - half, end_x + half, y + half)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    args = parser.parse_args()

    # Read the standard cells from the PDK
    library = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    if not os.path.isfile(library):
        print(f"make_antenna_bad: no standard cell GDS at {library}")
        return 1
    print(f"make_antenna_bad: reading {library}")
    layout = db.Layout()
    layout.read(library)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        print("make_antenna_bad: sg13g2_inv_1 or sg13g2_antennanp missing from the library")
        return 1
    pin_a = pin_centre(inverter, layout, METAL1, (8, 25), "A")
    diode_pin = pin_centre(diode, layout, METAL1, (8, 25), "A")

    # Build the top cell
    top = layout.create_cell("antenna_bad")
    shapes = {name: top.shapes(layout.layer(*number)) for name, number in
              (("m1", METAL1), ("v1", VIA1), ("m2", METAL2), ("v2", VIA2), ("m3", METAL3))}

    # Place an inverter whose input sees only a long Metal2 wire
    bare_y = 0.0
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, bare_y)))
    start = db.DPoint(pin_a.x, pin_a.y + bare_y)
    shapes["v1"].insert(square(start, VIA_SIZE))
    shapes["m2"].insert(wire(start.x, start.x + WIRE_LENGTH, start.y))
    print(f"make_antenna_bad: bare input, Metal2 {WIRE_LENGTH:.0f} x {WIRE_WIDTH} um")

    # Place a second inverter whose diode joins only through Metal3
    late_y = 20.0
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, late_y)))
    start = db.DPoint(pin_a.x, pin_a.y + late_y)
    end_x = start.x + WIRE_LENGTH
    diode_x = end_x + 10.0
    shapes["v1"].insert(square(start, VIA_SIZE))
    shapes["m2"].insert(wire(start.x, end_x, start.y))
    shapes["v2"].insert(square(db.DPoint(end_x, start.y), VIA_SIZE))
    shapes["m3"].insert(wire(end_x, diode_x, start.y))
    shapes["v2"].insert(square(db.DPoint(diode_x, start.y), VIA_SIZE))
    shapes["m2"].insert(wire(diode_x, diode_x, start.y))
    shapes["v1"].insert(square(db.DPoint(diode_x, start.y), VIA_SIZE))
    top.insert(db.DCellInstArray(diode.cell_index(),
                                 db.DTrans(diode_x - diode_pin.x, start.y - diode_pin.y)))
    print("make_antenna_bad: second input, same wire, sg13g2_antennanp joined through Metal3")

    # Drop the unused library cells and write
    for cell in layout.top_cells():
        if cell.name != "antenna_bad":
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(args.output)
    print(f"make_antenna_bad: wrote {args.output} (top antenna_bad)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
