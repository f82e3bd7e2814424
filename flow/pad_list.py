#!/usr/bin/env python3
# Pad list of the placed ring

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pads  # noqa: E402

# Package: the 100-pin LQFP, 25 pins a side, the last of each side not bonded
PINS_PER_SIDE = 25
# Pin 1 is at the north end of the west side and pins count anticlockwise seen
# from above, so each side runs in this direction
PACKAGE_SIDES = ["west", "south", "east", "north"]
SIDE_DIRECTION = {"west": "north to south", "south": "west to east", "east": "south to north",
                  "north": "east to west"}

# Supply nets and their domains
SUPPLIES = {"VDD": "core", "VSS": "core", "IOVDD": "I/O", "IOVSS": "I/O"}

# Direction of each port in transmit, receive and test mode, from doc/interface.rst.
# A bidirectional pad is an input until the register named drives it
INPUT = ("input", "input", "input")
DIRECTIONS = {
    "core_clk": ("input", "input", "input (scan clock)"),
    "line_ref_clk": INPUT,
    "vcxo_clk": INPUT,
    "rst_n": INPUT,
    "test_mode": INPUT,
    "scan_en": INPUT,
    "pix_data": ("input", "output if OE.pix", "input"),
    "pix_hs": ("input", "output if OE.pix", "input"),
    "pix_vs": ("input", "output if OE.pix", "input"),
    "pix_de": ("input", "output if OE.pix", "input"),
    "pix_clk": ("input", "output if OE.pix and CTRL.pix_src", "input"),
    "vcxo_ctrl": ("output", "output", "output"),
    "i2s_sck": ("input", "output if OE.i2s", "input"),
    "i2s_ws": ("input", "output if OE.i2s", "input"),
    "i2s_sd": ("input", "output if OE.i2s", "input"),
    "usb_dp": ("output while usb_oe_n is low", "output while usb_oe_n is low", "input"),
    "usb_dm": ("output while usb_oe_n is low", "output while usb_oe_n is low", "input"),
    "usb_oe_n": ("output", "output", "output (high)"),
    "usb_rcv": INPUT,
    "gpio": ("output if GPIO_DIR", "output if GPIO_DIR", "input"),
    "fiber_data": ("output if OE.fiber", "input", "input"),
    "fiber_clk": ("output if OE.fiber", "input", "input"),
    "ret_data": ("input", "output if OE.ret", "input"),
    "ret_clk": ("input", "output if OE.ret", "input"),
    "spi_sclk": INPUT,
    "spi_cs_n": INPUT,
    "spi_mosi": INPUT,
    "spi_miso": ("output", "output", "output"),
}

COLUMNS = ["pin", "side", "order", "bonded", "bond_x_um", "bond_y_um", "cell_x_um", "cell_y_um", "instance",
           "cell", "signal", "tx", "rx", "test", "domain"]


def fail(text):
    sys.exit(f"pad_list.py: {text}")


def directions(port):
    """The port's directions; in test mode the chains enter on pix_data[15:0] and leave on fiber_data[15:0]."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
    base, bit = match.group(1), match.group(2)
    if base not in DIRECTIONS:
        fail(f"no direction for port {port}")
    tx, rx, test = DIRECTIONS[base]
    if bit is not None and int(bit) < 16 and base == "pix_data":
        test = f"input (scan in of chain {bit})"
    if bit is not None and int(bit) < 16 and base == "fiber_data":
        test = f"output (scan out of chain {bit})"
    return tx, rx, test


def read_sizes(lefs):
    """{macro: (width, height)} in um."""
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines, start):
    """Each statement of a DEF section, joined into one line."""
    inside = False
    current = []
    for line in lines:
        if line.startswith(start + " "):
            inside = True
            continue
        if inside and line.startswith("END " + start):
            return
        if not inside:
            continue
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = die = None
    for line in lines[:200]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[2:4]
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    components = {}
    for text in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    # Ports reach the bond pads by their nets; the supply pads' bond pads are on special nets
    bond_nets = {}
    ports = {}
    for section in ("SPECIALNETS", "NETS"):
        for text in statements(lines, section):
            head = text.split(" + ")[0]
            net = head.split()[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance == "PIN":
                    ports[net] = pin
                elif instance.startswith("IO_BOND_"):
                    bond_nets[instance] = net
    directions_of = {}
    for text in statements(lines, "PINS"):
        match = re.match(r"- (\S+) .*\+ DIRECTION (\w+)", text)
        if match:
            directions_of[match.group(1)] = match.group(2)
    return die[0] / units, die[1] / units, components, bond_nets, ports, directions_of


def centre(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def side_of(x, y, die_x, die_y):
    distances = {"west": x, "east": die_x - x, "south": y, "north": die_y - y}
    return min(distances, key=distances.get)


def collect(def_path, lefs):
    die_x, die_y, components, bond_nets, ports, port_directions = read_def(def_path)
    sizes = read_sizes(lefs)
    rows = []
    for name, (master, x, y, orient) in components.items():
        if not name.startswith("IO_BOND_"):
            continue
        cell_name = name[len("IO_BOND_"):]
        if cell_name not in components:
            fail(f"bond pad {name} has no pad cell {cell_name}")
        cell, cell_x, cell_y, cell_orient = components[cell_name]
        for macro in (master, cell):
            if macro not in sizes:
                fail(f"no LEF gives the size of {macro}")
        bond = centre(x, y, orient, sizes[master])
        body = centre(cell_x, cell_y, cell_orient, sizes[cell])
        net = bond_nets.get(name)
        if net is None:
            fail(f"bond pad {name} is on no net")
        signal = ports.get(net, net)
        if signal not in port_directions:
            fail(f"bond pad {name} is on net {net}, which reaches no port")
        rows.append({"side": side_of(*bond, die_x, die_y), "bond": bond, "cell_centre": body,
                     "instance": cell_name.split(".")[0], "full_instance": cell_name, "cell": cell,
                     "signal": signal, "port_direction": port_directions[signal]})
    if len(rows) != 4 * pads.PADS_PER_SIDE:
        fail(f"{len(rows)} bond pads in {def_path}, expected {4 * pads.PADS_PER_SIDE}")
    return rows


def check_ring(rows):
    """The placed ring must be the pad table of flow/pads.py, side by side and in row order."""
    for side, expected in pads.SIDES.items():
        placed = sorted((row for row in rows if row["side"] == side),
                        key=lambda row: row["bond"][0] if side in ("south", "north") else row["bond"][1])
        names = [row["instance"] for row in placed]
        wanted = [pads.instance(name) for name, _ in expected]
        if names != wanted:
            fail(f"the {side} side is placed as {names}, and flow/pads.py lists {wanted}")
        for row, (_, kind) in zip(placed, expected):
            if row["cell"] != pads.MASTERS[kind]:
                fail(f"{row['full_instance']} is a {row['cell']}, and flow/pads.py lists {pads.MASTERS[kind]}")


def number(rows):
    """Package pins in the project's order, each side's unbonded last pin included."""
    table = []
    for index, side in enumerate(PACKAGE_SIDES):
        placed = [row for row in rows if row["side"] == side]
        axis = 0 if side in ("south", "north") else 1
        descending = side in ("west", "north")
        placed.sort(key=lambda row: row["bond"][axis], reverse=descending)
        for order in range(1, PINS_PER_SIDE + 1):
            pin = index * PINS_PER_SIDE + order
            line = {"pin": pin, "side": side, "order": order}
            if order > len(placed):
                line.update({"bonded": "no", "signal": "not connected"})
                table.append(line)
                continue
            row = placed[order - 1]
            signal = row["signal"]
            if signal in SUPPLIES:
                tx = rx = test = "supply"
                domain = SUPPLIES[signal]
                if row["port_direction"] != "INPUT" or row["cell"] not in pads.MASTERS.values():
                    fail(f"supply pad {row['full_instance']} on {signal} is not a supply port")
            else:
                tx, rx, test = directions(signal)
                domain = "I/O"
                modes = {tx, rx, test}
                if row["port_direction"] == "INPUT" and not all(mode.startswith("input") for mode in modes):
                    fail(f"{signal} is an input port, and its directions are {sorted(modes)}")
                if row["port_direction"] == "OUTPUT" and not all(mode.startswith("output") for mode in modes):
                    fail(f"{signal} is an output port, and its directions are {sorted(modes)}")
            line.update({
                "bonded": "yes",
                "bond_x_um": f"{row['bond'][0]:.1f}", "bond_y_um": f"{row['bond'][1]:.1f}",
                "cell_x_um": f"{row['cell_centre'][0]:.1f}", "cell_y_um": f"{row['cell_centre'][1]:.1f}",
                "instance": row["full_instance"], "cell": row["cell"], "signal": signal,
                "tx": tx, "rx": rx, "test": test, "domain": domain,
            })
            table.append(line)
    return table


def write_csv(path, table):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, restval="")
        writer.writeheader()
        writer.writerows(table)


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return out + [rule]


def write_rst(path, table, def_path):
    header = ["Pin", "Side", "Order", "Bond pad (um)", "Pad cell (um)", "Cell", "Signal", "Transmit",
              "Receive", "Test mode", "Domain"]
    lines = []
    for line in table:
        if line["bonded"] == "no":
            lines.append([line["pin"], line["side"], line["order"], "-", "-", "-", "not connected", "-", "-", "-",
                          "-"])
            continue
        lines.append([line["pin"], line["side"], line["order"], f"{line['bond_x_um']}, {line['bond_y_um']}",
                      f"{line['cell_x_um']}, {line['cell_y_um']}", f"``{line['cell']}``", f"``{line['signal']}``",
                      line["tx"], line["rx"], line["test"], line["domain"]])
    sides = ", ".join(f"{side} pins {index * PINS_PER_SIDE + 1} to {(index + 1) * PINS_PER_SIDE} "
                      f"{SIDE_DIRECTION[side]}" for index, side in enumerate(PACKAGE_SIDES))
    text = [
        f".. Generated by flow/pad_list.py (make handoff) from {def_path}. Do not edit.",
        "",
        "Pad list",
        "========",
        "",
        f"Issoudun-FMX is packaged in the 100-pin LQFP of the previous part, with {4 * pads.PADS_PER_SIDE} "
        f"pads bonded, {pads.PADS_PER_SIDE} a side.",
        "The project numbers the package pins as follows. Pin 1 is at the north end of the west side, and the "
        f"pins count anticlockwise seen from above: {sides}. On each side the pads are bonded in die order "
        f"to the first {pads.PADS_PER_SIDE} pins, and the last pin of the side (25, 50, 75 and 100) is not "
        "bonded. The order column counts the pins of a side in the same direction.",
        "",
        "The table is read from the placed ring. Coordinates are the centres of the bond pad and of the pad "
        "cell in um from the lower-left corner of the die. The directions are those of :doc:`interface`. "
        "A bidirectional pad is an input until the register bit named drives it, and in test mode every "
        "bidirectional pad is an input except ``fiber_data[15:0]``, which carry the scan outputs. Signal pads "
        "switch on the I/O supply (``IOVDD``, ``IOVSS``), and the core supply (``VDD``, ``VSS``) feeds the "
        "logic inside the ring.",
        "",
    ]
    text += rst_table(header, lines)
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the placed chip")
    parser.add_argument("--lef", action="append", required=True, help="abstracts of the pad cells and bond pads")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    print(f"pad_list.py: reading {args.def_file}", flush=True)
    rows = collect(args.def_file, args.lef)
    check_ring(rows)
    table = number(rows)
    write_csv(args.csv, table)
    write_rst(args.rst, table, args.def_file)
    bonded = sum(1 for line in table if line["bonded"] == "yes")
    print(f"pad_list.py: {len(table)} package pins, {bonded} bonded, written to {args.csv} and {args.rst}")


if __name__ == "__main__":
    main()
