#!/usr/bin/env python3
# Forwarded outputs of two releases

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (\S+)")
ROW = re.compile(r"^(\S+) \(\w+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)")
MODES = {"tx": ("clk_fiber_fwd",), "rx": ("clk_pix_fwd", "clk_ret_fwd")}


def read_slacks(path, clocks):
    """Worst slack of each output in the groups of the forwarded clocks."""
    if not path.is_file():
        sys.exit(f"forwarded_table: FAIL {path} is missing")
    slacks = {}
    group = None
    for line in path.read_text().splitlines():
        found = GROUP.match(line)
        if found:
            group = found.group(3)
            continue
        found = ROW.match(line)
        if found and group in clocks:
            slacks[found.group(1)] = float(found.group(4))
    if not slacks:
        sys.exit(f"forwarded_table: FAIL {path} holds no output of {', '.join(clocks)}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Setup (slow) and hold (fast) slack of each forwarded output")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a release's flat timing folder (build/targets/LEVEL/flat), in column order")
    args = parser.parse_args()

    columns = []
    for argument in args.run:
        name, _, folder = argument.partition("=")
        folder = Path(folder)
        figures = {}
        for mode, clocks in MODES.items():
            setup = read_slacks(folder / f"{mode}_slow.outputs_setup.txt", clocks)
            hold = read_slacks(folder / f"{mode}_fast.outputs_hold.txt", clocks)
            for port in setup:
                figures[(mode, port)] = (setup[port], hold.get(port))
        columns.append((name, figures))

    # Print one row per output, ordered by mode and port
    def order(key):
        mode, port = key
        found = re.match(r"([^[]+)(?:\[(\d+)\])?", port)
        return (mode, found.group(1), int(found.group(2) or -1))

    ports = sorted(set().union(*(figures for _, figures in columns)), key=order)
    header = ["Mode", "Output"] + [f"{name} setup" for name, _ in columns] + [f"{name} hold" for name, _ in columns]
    rows = []
    for key in ports:
        values = [columns_figures.get(key, (None, None)) for _, columns_figures in columns]
        cells = [f"{value[0]:+.3f}" if value[0] is not None else "-" for value in values]
        cells += [f"{value[1]:+.3f}" if value[1] is not None else "-" for value in values]
        rows.append([key[0], f"``{key[1]}``"] + cells)
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    print(border)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(border)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(border)
    for name, figures in columns:
        worst_setup = min(value[0] for value in figures.values())
        worst_hold = min(value[1] for value in figures.values() if value[1] is not None)
        print(f"forwarded_table: {name}: {len(figures)} outputs, worst setup {worst_setup:+.3f} ns, "
              f"worst hold {worst_hold:+.3f} ns", file=sys.stderr)


if __name__ == "__main__":
    main()
