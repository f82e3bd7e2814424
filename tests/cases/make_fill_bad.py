#!/usr/bin/env python3
# Device fill too near an n-well: the kit's DRC case for kit_drc_report.py
#
# One NWell box, as a macro draws up to its outline, and one stack of device fill as
# flow/fill.py draws it (an Activ:filler bar under a GatPoly:filler bar that overhangs
# it by 0.2 um), with the GatPoly bar --space um above the well. At 1.0 um, the space
# that the fill once kept from a macro's outline, the kit's rule GFil.e (GatPoly:filler
# space to NWell, 1.1 um) must fire; at 1.2 um, the space that fill.py keeps now,
# nothing may.

import argparse

import klayout.db as db

NWELL = (31, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
BAR_WIDTH = 4.5
BAR_HEIGHT = 3.76
OVERHANG = 0.2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="fill_bad")
    parser.add_argument("--space", type=float, default=1.0, help="GatPoly:filler to NWell, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    top.shapes(layout.layer(*NWELL)).insert(db.DBox(0, 0, 20, 10))
    bottom = 10 + args.space + OVERHANG
    bar = db.DBox(5, bottom, 5 + BAR_WIDTH, bottom + BAR_HEIGHT)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(bar)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(bar.enlarged(OVERHANG, OVERHANG))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"make_fill_bad: GatPoly:filler {args.space} um above an NWell box, written to {args.output}")


if __name__ == "__main__":
    main()
