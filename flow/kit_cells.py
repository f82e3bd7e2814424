#!/usr/bin/env python3
# Write each kit cell that the top cell of a layout places, from the given libraries
# of the kit, to a GDS of its own, as the kit delivers it, for the kit's DRC runner to
# check alone (flow/kit_drc_report.py, --kit-cell). Prints the names written.

import argparse
import pathlib

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--library", action="append", required=True, help="a GDS library of the kit")
    parser.add_argument("--out", required=True, help="folder for one GDS a cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.layout)
    used = {inst.cell.name for inst in layout.top_cell().each_inst()}
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for library in args.library:
        kit = db.Layout()
        kit.read(library)
        for cell in kit.each_cell():
            if cell.name not in used:
                continue
            options = db.SaveLayoutOptions()
            options.add_cell(cell.cell_index())
            options.gds2_write_timestamps = False
            kit.write(str(out / f"{cell.name}.gds"), options)
            print(cell.name)


if __name__ == "__main__":
    main()
