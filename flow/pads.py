#!/usr/bin/env python3
# Pad list and ring geometry

import argparse
import csv
import sys

# Ring geometry in um
SEAL_OFFSET = 70
BOND_PAD = 70
IO_DEPTH = 180
PAD_WIDTH = 80
FILLER_GAP = 10
PADS_PER_SIDE = 24
RING_DEPTH = SEAL_OFFSET + BOND_PAD + IO_DEPTH

MASTERS = {
    "io16": "sg13g2_IOPadInOut16mA",
    "io30": "sg13g2_IOPadInOut30mA",
    "in": "sg13g2_IOPadIn",
    "out": "sg13g2_IOPadOut16mA",
    "vdd": "sg13g2_IOPadVdd",
    "vss": "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}

ROWS = {"south": "IO_SOUTH", "east": "IO_EAST", "north": "IO_NORTH", "west": "IO_WEST"}


def bus(name, bits, kind):
    return [(f"{name}[{bit}]", kind) for bit in bits]


# Each side is listed in row order, west to east or south to north, which is
# also the left-to-right order of the pad cells as the ring orients them.
SIDES = {
    "south": (
        bus("gpio", [2, 1], "io16")
        + [("u_pad_iovss_s0", "iovss")]
        + [("scan_en", "in"), ("test_mode", "in"), ("rst_n", "in")]
        + [("u_pad_iovdd_s0", "iovdd")]
        + [("spi_miso", "out"), ("spi_mosi", "in"), ("spi_cs_n", "in"), ("spi_sclk", "in")]
        + [("u_pad_vss_s", "vss"), ("u_pad_vdd_s", "vdd")]
        + [("ret_clk", "io30")]
        + bus("ret_data", [1, 0], "io30")
        + [("u_pad_iovss_s1", "iovss"), ("line_ref_clk", "in"), ("u_pad_iovdd_s1", "iovdd")]
        + [("fiber_clk", "io30"), ("fiber_data[23]", "io30"), ("u_pad_iovss_s2", "iovss")]
        + bus("fiber_data", [22, 21], "io30")
    ),
    "east": (
        bus("fiber_data", range(20, 9, -1), "io30")
        + [("u_pad_vss_e", "vss"), ("u_pad_vdd_e", "vdd")]
        + bus("fiber_data", range(9, 4, -1), "io30")
        + [("u_pad_iovdd_e", "iovdd")]
        + bus("fiber_data", range(4, -1, -1), "io30")
    ),
    "north": (
        [("core_clk", "in")]
        + bus("pix_data", [21, 22, 23], "io16")
        + [("pix_hs", "io16"), ("pix_vs", "io16"), ("pix_de", "io16"), ("pix_clk", "io16")]
        + [("u_pad_iovss_n", "iovss"), ("vcxo_clk", "in"), ("vcxo_ctrl", "out")]
        + [("u_pad_vdd_n", "vdd"), ("u_pad_vss_n", "vss")]
        + [("i2s_sck", "io16"), ("i2s_ws", "io16")]
        + bus("i2s_sd", [0, 1, 2, 3], "io16")
        + [("usb_dp", "io16"), ("usb_dm", "io16"), ("usb_oe_n", "out"), ("usb_rcv", "in")]
        + [("gpio[0]", "io16")]
    ),
    "west": (
        bus("pix_data", range(0, 5), "io16")
        + [("u_pad_iovdd_w", "iovdd")]
        + bus("pix_data", range(5, 10), "io16")
        + [("u_pad_vdd_w", "vdd"), ("u_pad_vss_w", "vss")]
        + bus("pix_data", range(10, 21), "io16")
    ),
}

SUPPLY = {"vdd", "vss", "iovdd", "iovss"}


def needs_filler(left, right):
    """True where two abutting pads in row order break the kit's rules."""
    if left == "iovdd":
        return right in SUPPLY or right == "in"
    if left == "vdd":
        return right in ("vdd", "iovdd")
    return False


def instance(name):
    if name.startswith("u_pad_"):
        return name
    return "u_pad_" + name.replace("[", "_").replace("]", "")


def gaps(side):
    kinds = [kind for _, kind in SIDES[side]]
    return [needs_filler(a, b) for a, b in zip(kinds, kinds[1:])]


def pad_limited_side():
    longest = max(PADS_PER_SIDE * PAD_WIDTH + FILLER_GAP * sum(gaps(side)) for side in SIDES)
    return 2 * RING_DEPTH + longest


def check():
    names = [name for side in SIDES.values() for name, _ in side]
    assert len(names) == len(set(names)), "pad listed twice"
    for side, pads in SIDES.items():
        assert len(pads) == PADS_PER_SIDE, f"{side} has {len(pads)} pads"
    supplies = [name for side in SIDES.values() for name, kind in side if kind in SUPPLY]
    assert len(supplies) == 16, "supply pad count"


def placements(die):
    """(side, row, location along the row, instance, master) in row order."""
    span = die - 2 * RING_DEPTH
    rows = []
    for side, pads in SIDES.items():
        needed = gaps(side)
        slack = span - PADS_PER_SIDE * PAD_WIDTH - FILLER_GAP * sum(needed)
        if slack < 0:
            sys.exit(f"pads.py: {side} needs {-slack} um more than a die of {die} um gives")
        # Spread spare room evenly in whole microns, remainder at the ends
        spacing = slack // (PADS_PER_SIDE + 1)
        position = RING_DEPTH + (slack - spacing * (PADS_PER_SIDE - 1)) // 2
        offsets = []
        for index in range(PADS_PER_SIDE):
            offsets.append(position)
            position += PAD_WIDTH + spacing
            if index < len(needed) and needed[index]:
                position += FILLER_GAP
        for (name, kind), offset in zip(pads, offsets):
            rows.append((side, ROWS[side], offset, instance(name), MASTERS[kind]))
    return rows


def write_csv(path, die):
    with open(path, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["side", "row", "location_um", "instance", "master"])
        for row in placements(die):
            table.writerow(row)


def write_verilog(path, top):
    with open(path, "w") as out:
        out.write(f"module {top} ();\n")
        for pads in SIDES.values():
            for name, kind in pads:
                out.write(f"  {MASTERS[kind]} {instance(name)} ();\n")
        out.write("endmodule\n")


def write_bondpad_lef(path, name):
    size = f"{BOND_PAD:.3f}"
    lines = [
        "VERSION 5.8 ;",
        "BUSBITCHARS \"[]\" ;",
        "DIVIDERCHAR \"/\" ;",
        f"MACRO {name}",
        "  CLASS COVER ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {name} 0 0 ;",
        f"  SIZE {size} BY {size} ;",
        "  SYMMETRY X Y R90 ;",
        "  PIN pad",
        "    DIRECTION INOUT ;",
        "    USE SIGNAL ;",
        "    PORT",
        "      LAYER TopMetal2 ;",
        f"        RECT 0 0 {size} {size} ;",
        "    END",
        "  END pad",
        "  OBS",
    ]
    for layer in ("Metal3", "Metal4", "Metal5", "TopMetal1"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {size} {size} ;"]
    lines += ["  END", f"END {name}", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["side", "csv", "verilog", "lef"])
    parser.add_argument("output", nargs="?")
    parser.add_argument("--die", type=int, help="die side in um; default the pad-limited side")
    parser.add_argument("--top", default="fmx_ring_trial")
    parser.add_argument("--bondpad", default="bondpad_70x70")
    args = parser.parse_args()

    check()
    die = args.die or pad_limited_side()
    if args.command == "side":
        for side in SIDES:
            print(f"{side:6s} fillers {sum(gaps(side))}")
        print(f"pad-limited side {pad_limited_side()} um")
    elif args.command == "csv":
        write_csv(args.output, die)
        print(f"pads.py: {4 * PADS_PER_SIDE} pads on a die of {die} um written to {args.output}")
    elif args.command == "verilog":
        write_verilog(args.output, args.top)
    elif args.command == "lef":
        write_bondpad_lef(args.output, args.bondpad)


if __name__ == "__main__":
    main()
