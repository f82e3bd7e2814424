#!/usr/bin/env python3
# Scratch layout for routing a metal-only change, and the splice of its wires

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import eco_def  # noqa: E402

# Where a branch taps its net's wire, the held wire gives way to the tap's pin in the
# scratch layout only; the spliced net keeps all its wires
TAP_SLIVER = 1000


def read_changes(path):
    rows = list(csv.DictReader(open(path)))
    if not rows:
        raise eco_def.DefError(f"{path}: no nets")
    return rows


def read_taps(path):
    taps = {}
    for line in open(path):
        words = line.split()
        if words:
            taps[words[0]] = (words[1], (int(words[2]), int(words[3])), tuple(int(value) for value in words[4:8]))
    return taps


def escaped(layout, plain):
    for name in layout.blocks:
        if eco_def.unescape(name) == plain:
            return name
    raise eco_def.DefError(f"net {plain} is not in {layout.path}")


def head_properties(head):
    use = re.search(r"\+ USE (\S+)", head)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    return (use.group(1) if use else "SIGNAL"), (rule.group(1) if rule else None)


def scratch(arguments):
    lef = eco_def.Lef(arguments.lef)
    released = eco_def.Def(arguments.released)
    connected = eco_def.Def(arguments.connected)
    lef.via_layers.update(released.via_layers)
    rows = read_changes(arguments.nets)
    taps = read_taps(arguments.taps)
    modes = {escaped(connected, row["net"]): row["route"] for row in rows}
    gained = {escaped(connected, row["net"]): [item.split()[1].split("/") for item in row["change"].split("; ")
                                                if item.startswith("gains")] for row in rows}

    regular = []
    special = []
    pins = []
    held = 0
    for name in connected.order:
        connections = connected.connections(name)
        head, _ = eco_def.split_block(connected.blocks[name])
        use, rule = head_properties(head)
        mode = modes.get(name)
        if mode == "route":
            regular.append(head + " ;")
            continue
        widths = released.ndr.get(rule) if rule else None
        shapes = eco_def.wire_shapes(released.routing(name), lef, widths, released.dbu) if name in released.blocks else []
        if mode == "branch":
            layer, point, window = taps[name]
            kept = []
            for shape in shapes:
                if shape[0] == "wire" and shape[1] == layer:
                    parts = eco_def.subtract(shape[2], window)
                    # Drop slivers, which the router would take for rule breaks of their own
                    kept += [("wire", layer, part) for part in parts
                             if part == shape[2] or max(part[2] - part[0], part[3] - part[1]) >= TAP_SLIVER]
                else:
                    kept.append(shape)
            special.append(eco_def.special_block(name, connections, kept, use))
            branch = "eco2_branch_" + re.sub(r"\W", "_", eco_def.unescape(name))
            tap = "eco2_tap_" + re.sub(r"\W", "_", eco_def.unescape(name))
            x, y = point
            pins.append(f"    - {tap} + NET {branch} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                        f"        + LAYER {layer} ( {window[0] - x} {window[1] - y} ) ( {window[2] - x} {window[3] - y} )\n"
                        f"        + FIXED ( {x} {y} ) N ;")
            regular.append(f"    - {branch} ( PIN {tap} ) " + " ".join(f"( {i} {p} )" for i, p in gained[name])
                           + " + USE SIGNAL ;")
            continue
        special.append(eco_def.special_block(name, connections, shapes, use))
        held += 1

    text = connected.nets_head.replace(connected.nets_head[connected.nets_head.rindex("\nSPECIALNETS "):], "")

    # Each tap is a pin of its branch on the held wire, which gives way there
    count = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^PINS \d+ ;", f"PINS {count + len(pins)} ;", text, count=1, flags=re.M)
    text = text.replace("\nEND PINS\n", "\n" + "\n".join(pins) + "\nEND PINS\n") if pins else text
    specials = connected.nets_head[connected.nets_head.rindex("\nSPECIALNETS "):]
    first, _, body = specials.lstrip("\n").partition("\n")
    count = int(first.split()[1])
    body = body.replace("END SPECIALNETS\n", "")
    output = (text + f"\nSPECIALNETS {count + len(special)} ;\n" + body + "\n".join(special) + "\nEND SPECIALNETS\n"
              + f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\n" + connected.nets_tail)
    pathlib.Path(arguments.out).write_text(output)
    print(f"eco_route: {held} nets held as special wires, {len(regular)} nets to route, into {arguments.out}")


def splice(arguments):
    lef = eco_def.Lef(arguments.lef)
    released = eco_def.Def(arguments.released)
    lef.via_layers.update(released.via_layers)
    allowed = set(arguments.layers.split())
    new_shapes = []
    connected = eco_def.Def(arguments.connected)
    routed = eco_def.Def(arguments.routed)
    rows = read_changes(arguments.nets)
    blocks = dict(released.blocks)
    order = list(released.order)
    for row in rows:
        name = escaped(connected, row["net"])
        head, _ = eco_def.split_block(connected.blocks[name])
        if row["route"] == "route":
            wiring = routed.routing(name) if name in routed.blocks else ""
        else:
            branch = "eco2_branch_" + re.sub(r"\W", "_", row["net"])
            if branch not in routed.blocks:
                raise eco_def.DefError(f"no routed branch {branch}")
            extra = routed.routing(branch)
            if not extra:
                raise eco_def.DefError(f"branch {branch} has no wires")
            extra = re.sub(r"^\+ (ROUTED|FIXED|COVER) ", "NEW ", extra)
            wiring = released.routing(name) + "\n      " + extra
        new_wiring = extra if row["route"] == "branch" else wiring
        shapes = eco_def.wire_shapes(new_wiring.replace("NEW ", "+ ROUTED ", 1) if new_wiring.startswith("NEW ")
                                     else new_wiring, lef, None, released.dbu)
        layers = {shape[1] for shape in shapes} | {shape[2] for shape in shapes if shape[0] == "via"}
        outside = sorted(layer for layer in layers if layer not in allowed
                         and not any(layer.startswith(via) for via in allowed))
        if outside:
            raise eco_def.DefError(f"net {row['net']} is routed on {', '.join(outside)}")
        new_shapes += shapes
        count = len(re.findall(r"\( \S+ \S+ \)", head))
        if count > 1 and not wiring:
            raise eco_def.DefError(f"net {row['net']} has {count} pins and no wires")
        blocks[name] = head + ("\n      " + wiring if wiring else "") + " ;"
        if name not in released.blocks:
            order.append(name)
    nets = f"NETS {len(order)} ;\n" + "\n".join(blocks[name] for name in order) + "\n"
    pathlib.Path(arguments.out).write_text(released.nets_head + nets + released.nets_tail)

    # Write the area of the new wires, with room around it, for the rule check
    boxes = [shape[2] for shape in new_shapes if shape[0] == "wire"]
    margin = 20 * released.dbu
    box = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
           max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)
    pathlib.Path(arguments.out).with_name("route_box.txt").write_text(" ".join(str(value) for value in box) + "\n")
    print(f"eco_route: {len(rows)} nets spliced into {arguments.out}, {len(order)} nets in all")


def main():
    parser = argparse.ArgumentParser(description="Scratch layout and splice of a metal-only change")
    parser.add_argument("step", choices=["scratch", "splice"])
    parser.add_argument("--released", required=True)
    parser.add_argument("--connected", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--taps")
    parser.add_argument("--routed")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layers", default="Metal1 Via1 Metal2 Via2 Metal3", help="layers that new wires may use")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        scratch(arguments) if arguments.step == "scratch" else splice(arguments)
    except (eco_def.DefError, KeyError) as error:
        sys.exit(f"eco_route: {error}")


if __name__ == "__main__":
    main()
