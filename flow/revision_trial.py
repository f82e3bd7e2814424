#!/usr/bin/env python3
# Revision swap on a copy of a final layout

import argparse
import difflib
import re
import sys

OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def progress(text):
    print(f"revision_trial: {text}", flush=True)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_taps(path):
    taps = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 14:
            sys.exit(f"revision_trial: {path}: can't read the line '{line.strip()}'")
        bit, net, used, other = (word.replace("\\", "") for word in words[:4])
        numbers = [int(word) for word in words[4:]]
        taps.append({"bit": int(bit), "net": net, "used": used, "other": other, "tap": tuple(numbers[0:2]),
                     "used_jumper": tuple(numbers[2:6]), "other_jumper": tuple(numbers[6:10])})
    if not taps:
        sys.exit(f"revision_trial: no revision bit in {path}")
    return taps


def jumper_text(tap, jumper):
    """The DEF path of a jumper as the router's writer puts it: the tap, the turn on
    the seam, then across to the output."""
    x, y = tap
    x1, y1, x2, y2 = jumper
    points = f"( {x} {y} )" + (f" ( * {y1} )" if y1 != y else "") + f" ( {x2} * )"
    return f"Metal1 {points}"


def net_block(text, name):
    found = re.search(r"(?m)^    - " + re.escape(escaped(name)) + r" .*?;\n", text, re.S)
    if not found:
        sys.exit(f"revision_trial: no net {name} in the layout")
    return found


def masters(text):
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return {name.replace("\\", ""): master for name, master in re.findall(r"(?m)^\s*- (\S+) (\S+)", section)}


def block_around(text, position):
    """The net statement that holds a position of the DEF's text."""
    start = text.rindex("\n    - ", 0, position) + 1
    end = text.index(";\n", position) + 2
    return text[start:end]


def swap(text, tap, cells, move_via):
    """Move one bit to its other tie cell: the jumper and the two output pins change,
    and with move_via the tap's via moves one track and Metal2 reaches it."""
    used, other = tap["used"], tap["other"]
    used_pin = f"( {escaped(used)} {OUTPUTS[cells[used]]} )"
    other_pin = f"( {escaped(other)} {OUTPUTS[cells[other]]} )"
    nets_start = text.index("\nNETS ")

    # The other cell's own net, if it has one
    position = text.find(other_pin, nets_start)
    other_block = block_around(text, position) if position >= 0 else None

    # The bit's net: its driver and its jumper
    old = net_block(text, tap["net"]).group(0)
    if used_pin not in old:
        sys.exit(f"revision_trial: bit {tap['bit']}: net {tap['net']} is not driven by {used}")
    if other_block == old:
        sys.exit(f"revision_trial: bit {tap['bit']}: both tie cells are on net {tap['net']}")
    jumper = jumper_text(tap["tap"], tap["used_jumper"])
    if old.count(jumper) != 1:
        sys.exit(f"revision_trial: bit {tap['bit']}: net {tap['net']} holds no jumper '{jumper}' from its tap")
    new = old.replace(used_pin, other_pin).replace(jumper, jumper_text(tap["tap"], tap["other_jumper"]))
    if move_via:
        x, y = tap["tap"]
        vias = re.findall(r"NEW Metal1 \( " + f"{x} {y}" + r" \) (Via1_\w+)", old)
        if not vias:
            sys.exit(f"revision_trial: bit {tap['bit']}: no Via1 at the tap ({x}, {y})")
        shifted = x + (480 if tap["other_jumper"][2] > x else -480)
        new = new.replace(f"NEW Metal1 ( {x} {y} ) {vias[0]}", f"NEW Metal1 ( {shifted} {y} ) {vias[0]}\n"
                          f"      NEW Metal2 ( {x} {y} ) ( {shifted} * )")
    text = text.replace(old, new, 1)

    # The other cell's net goes to the cell that was in use
    moved = None
    if other_block:
        text = text.replace(other_block, other_block.replace(other_pin, used_pin, 1), 1)
        moved = other_block.split()[1].replace("\\", "")
    progress(f"bit {tap['bit']}: {tap['net']} moves from {used} to {other}"
             + (f", {moved} the other way" if moved else ""))
    return text, moved


def split_nets(text):
    """The DEF before its nets, each net's statement by name, and the DEF after them."""
    head, rest = text.split("\nNETS ", 1)
    body, tail = rest.split("\nEND NETS", 1)
    nets = {}
    for found in re.finditer(r"(?m)^    - (\S+) .*?;\n", body, re.S):
        nets[found.group(1).replace("\\", "")] = found.group(0)
    return head, nets, tail


def main():
    parser = argparse.ArgumentParser(description="Swap every revision bit on a copy of a final layout")
    parser.add_argument("--def", dest="path", required=True, help="final DEF")
    parser.add_argument("--taps", required=True, help="the revision taps that the route stage wrote")
    parser.add_argument("--out", required=True, help="DEF of the swapped copy")
    parser.add_argument("--move-via", action="store_true",
                        help="bad input: also move each tap's via and its Metal2 by one track")
    arguments = parser.parse_args()

    taps = read_taps(arguments.taps)
    original = open(arguments.path).read()
    cells = masters(original)
    for tap in taps:
        for name in (tap["used"], tap["other"]):
            if cells.get(name) not in OUTPUTS:
                sys.exit(f"revision_trial: {name} is no tie cell of the layout")
    text = original
    swapped_nets = set()
    for tap in taps:
        text, net = swap(text, tap, cells, arguments.move_via)
        if net:
            swapped_nets.add(net)
    open(arguments.out, "w").write(text)

    # Compare the DEFs: outside the nets nothing may differ, and of the nets only the
    # bits' own and the nets of the cells that they leave
    before, after = split_nets(original), split_nets(text)
    if before[0] != after[0] or before[2] != after[2]:
        sys.exit("revision_trial: FAIL the DEFs differ outside their nets")
    expected = {tap["net"] for tap in taps} | swapped_nets
    differ = sorted(name for name in before[1] if before[1][name] != after[1].get(name))
    if set(after[1]) != set(before[1]) or not set(differ) <= expected:
        sys.exit(f"revision_trial: FAIL nets differ that no bit owns: {', '.join(sorted(set(differ) - expected))}")
    lines = 0
    for name in differ:
        for line in difflib.unified_diff(before[1][name].splitlines(), after[1][name].splitlines(), lineterm="", n=0):
            if line[:1] in "+-" and line[:3] not in ("+++", "---"):
                print(f"    {line}")
                lines += 1
    progress(f"{len(taps)} bits swapped; {len(differ)} nets differ in {lines} lines, every other line is the same")
    progress(f"{arguments.out} written")


if __name__ == "__main__":
    main()
