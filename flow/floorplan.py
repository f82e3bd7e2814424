#!/usr/bin/env python3
# Floorplan sizes and macro places

import argparse
import math
import os
import re
import sys

import pads

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# A scan flop takes the place of each plain one after the floorplan
SCAN_SWAPS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    """Count the instances of each master in a flat netlist."""
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def cell_area(counts, sizes):
    """Standard-cell area after the scan swap, and the macros by master; pads lie in the ring."""
    cells = 0.0
    macros = {}
    for master, count in counts.items():
        if master.startswith("sg13g2_IOPad"):
            continue
        if master not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("sg13g2_"):
            width = sizes[SCAN_SWAPS[master]][0] if master in SCAN_SWAPS else width
            cells += count * width * height
        else:
            macros[master] = (count, width, height)
    return cells, macros


def cluster_area(args, sizes):
    """Area of one spare cluster, from the mix of masters and counts."""
    words = args.spare_mix.split()
    return sum(int(count) * sizes[master][0] * sizes[master][1] for master, count in zip(words[::2], words[1::2]))


def spread(start, end, pitch):
    """Centres of clusters along a line, at most pitch apart and half that from each end."""
    count = max(1, math.ceil((end - start) / pitch - 1e-9))
    step = (end - start) / count
    return [start + (index + 0.5) * step for index in range(count)]


def logic_targets(args):
    """Clusters over the logic: so many around each named unit, then the rest spread."""
    words = args.spare_units.split()
    targets = []
    for pattern, count in zip(words[::2], words[1::2]):
        targets += [("unit", pattern)] * int(count)
    targets += [("logic", "*")] * args.spare_logic
    return targets


def fec_floorplan(args, sizes, counts):
    cells, macros = cell_area(counts, sizes)
    macro_area = sum(count * width * height for count, width, height in macros.values())
    (sram_master, (_, sram_width, sram_height)), = macros.items()

    # The outline is frozen with release 2.0, so the core keeps its size and the spares
    # must fit inside it
    die_width, die_height = (float(value) for value in args.outline.split())
    margin_x = snap(args.margin, SITE_WIDTH)
    margin_y = snap(args.margin, ROW_HEIGHT)
    width = die_width - 2 * margin_x
    height = die_height - 2 * margin_y
    die = (0, 0, die_width, die_height)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)

    # SRAM on the south edge, mirrored so that its pins face north into the logic
    sram_x = margin_x + snap((width - sram_width) / 2, SITE_WIDTH)
    sram_y = margin_y + args.halo

    # Spares along the SRAM's pin edge, just clear of its halo, then over the logic
    pin_edge = sram_y + sram_height + args.halo + 2 * ROW_HEIGHT
    spares = []
    if args.spare_sram:
        spares = [("sram", "*", x, pin_edge) for x in spread(sram_x, sram_x + sram_width, sram_width / args.spare_sram)]
    spares += [(region, pattern, None, None) for region, pattern in logic_targets(args)]
    spare_area = len(spares) * cluster_area(args, sizes)

    used = (cells + spare_area + macro_area) / (width * height)
    print(f"floorplan.py: fmx_fec core {width:.2f} x {height:.2f} um, {used:.1%} used with the spares, "
          f"{(cells + macro_area) / (width * height):.1%} without")
    if used > args.max_utilization:
        sys.exit(f"floorplan.py: cells, spares and SRAM fill {used:.1%} of the frozen core, "
                 f"over the {args.max_utilization:.0%} allowed")
    return {
        "die_area": die,
        "core_area": core,
        "macros": [(sram_master, "*", sram_x, sram_y, "MX")],
        "cell_area": cells,
        "macro_area": macro_area,
        "spares": spares,
        "spare_area": spare_area,
    }


def channels(boxes, channel, halo):
    """Gaps of about a channel's width between two macros that face each other, each
    as its rectangle and its direction along the gap."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            across_x = max(a[0], b[0]), min(a[2], b[2])
            across_y = max(a[1], b[1]), min(a[3], b[3])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap_x = max(b[0] - a[2], a[0] - b[2])
            if across_x[1] - across_x[0] > channel and 0 < gap_y <= channel + 2 * halo:
                bottom = a[3] if b[1] >= a[3] else b[3]
                found.append(((across_x[0], bottom, across_x[1], bottom + gap_y), "x"))
            elif across_y[1] - across_y[0] > channel and 0 < gap_x <= channel + 2 * halo:
                left = a[2] if b[0] >= a[2] else b[2]
                found.append(((left, across_y[0], left + gap_x, across_y[1]), "y"))
    return found


def chip_floorplan(args, sizes, counts):
    cells, macros = cell_area(counts, sizes)
    macro_area = sum(count * width * height for count, width, height in macros.values())

    inset = pads.RING_DEPTH + args.margin
    die = args.die_side
    lx = snap(inset, SITE_WIDTH)
    ly = snap(inset, ROW_HEIGHT)
    ux = lx + math.floor((die - 2 * lx) / SITE_WIDTH) * SITE_WIDTH
    uy = ly + math.floor((die - 2 * ly) / ROW_HEIGHT) * ROW_HEIGHT
    band = args.band
    channel = args.channel

    def size(master):
        return sizes[master]

    ram512 = "RM_IHPSG13_2P_512x32_c2_bm_bist"
    ram256 = "RM_IHPSG13_2P_256x32_c2_bm_bist"
    width512, height512 = size(ram512)
    width256, height256 = size(ram256)
    fec_width, fec_height = size("fmx_fec")

    # Each place is rounded away from the band and the channel it keeps: down from the
    # top edge and left from the right edge
    places = []
    # Video ingress and egress buffers in a column along the west band, pins south
    x = snap(lx + band, SITE_WIDTH)
    top = uy - band
    for name in ("u_vid_ram", "u_egress_ram0", "u_egress_ram1"):
        y = snap_down(top - height512, ROW_HEIGHT)
        places.append((ram512, f"u_core?{name}?u_sram", x, y, "R0"))
        top = y - channel

    # Audio alignment RAM along the north band, east of the column, pins south
    audio_x = snap(x + width512 + channel, SITE_WIDTH)
    audio_y = snap_down(uy - band - height256, ROW_HEIGHT)
    places.append((ram256, "u_core?u_aud_ram?u_sram", audio_x, audio_y, "R0"))

    # Codec partition in the southeast corner, the interleaver RAM above it with its pins
    # facing south into the channel between them
    fec_x = snap_down(ux - band - fec_width, SITE_WIDTH)
    fec_y = snap(ly + band, ROW_HEIGHT)
    places.append(("fmx_fec", "u_core?u_fec", fec_x, fec_y, "R0"))
    ilv_x = snap_down(ux - band - width512, SITE_WIDTH)
    ilv_y = snap(fec_y + fec_height + channel, ROW_HEIGHT)
    places.append((ram512, "u_core?u_ilv_ram?u_sram", ilv_x, ilv_y, "R0"))

    # Mouths of the channels: the open ends of the gaps between macros
    mouth = 40
    boxes = {pattern: (px, py, px + sizes[master][0], py + sizes[master][1])
             for master, pattern, px, py, _ in places}
    column = [boxes[f"u_core?{name}?u_sram"] for name in ("u_vid_ram", "u_egress_ram0", "u_egress_ram1")]
    mouths = []
    for upper, lower in zip(column, column[1:]):
        mouths.append((upper[2] - mouth, lower[3], upper[2], upper[1]))
    audio = boxes["u_core?u_aud_ram?u_sram"]
    mouths.append((column[0][2], audio[1], audio[0], audio[1] + mouth))
    codec = boxes["u_core?u_fec"]
    interleaver = boxes["u_core?u_ilv_ram?u_sram"]
    left = max(codec[0], interleaver[0])
    mouths.append((left, codec[3], left + mouth, interleaver[1]))

    # Spares in each channel, one for each pitch of its length and at most the set count,
    # clear of the mouth at its open end
    spares = []
    for box, along in channels(boxes, channel, args.halo):
        start, end = (box[0], box[2]) if along == "x" else (box[1], box[3])
        middle = (box[1] + box[3]) / 2 if along == "x" else (box[0] + box[2]) / 2
        count = min(args.spare_channel, math.ceil((end - start - mouth) / args.spare_pitch))
        for place in spread(start + mouth, end - mouth, (end - start - 2 * mouth) / count):
            spares.append(("channel", "*", place, middle) if along == "x" else ("channel", "*", middle, place))

    # Spares on the centre line of each port band, at most a pitch apart around the ring
    centre = band / 2
    west, south, east, north = lx + centre, ly + centre, ux - centre, uy - centre
    for x in spread(west, east, args.spare_pitch):
        spares += [("band", "*", x, south), ("band", "*", west + east - x, north)]
    for y in spread(south, north, args.spare_pitch):
        spares += [("band", "*", east, y), ("band", "*", west, south + north - y)]
    spares += [(region, pattern, None, None) for region, pattern in logic_targets(args)]
    spare_area = len(spares) * cluster_area(args, sizes)

    # The die is the larger of the pad-limited side and a core at the target utilization,
    # spares counted
    bound = (die - 2 * inset) ** 2 * args.utilization
    core_limited = 2 * inset + math.sqrt((cells + macro_area + spare_area) / args.utilization)
    print(f"floorplan.py: A is {cells + macro_area:.0f} um2 without spares and {cells + macro_area + spare_area:.0f} um2 "
          f"with {len(spares)} clusters of spares ({spare_area:.0f} um2), against {bound:.0f} um2 for the frozen die")
    print(f"floorplan.py: core-limited side {core_limited:.1f} um with spares, "
          f"{2 * inset + math.sqrt((cells + macro_area) / args.utilization):.1f} um without, die {die:.0f} um")
    if core_limited > die:
        sys.exit(f"floorplan.py: the spares overrun the frozen die's area by {cells + macro_area + spare_area - bound:.0f} um2; "
                 f"a core at {args.utilization:.0%} needs a die of {core_limited:.1f} um, over the frozen {die:.0f} um")
    return {
        "die_area": (0, 0, die, die),
        "core_area": (lx, ly, ux, uy),
        "macros": places,
        "cell_area": cells,
        "macro_area": macro_area,
        "core_limited": core_limited,
        "mouths": mouths,
        "spares": spares,
        "spare_area": spare_area,
    }


def write_tcl(path, plan):
    with open(path, "w") as out:
        out.write("# Floorplan figures from the synthesized netlist\n")
        out.write("set die_area {%s}\n" % " ".join(f"{value:.2f}" for value in plan["die_area"]))
        out.write("set core_area {%s}\n" % " ".join(f"{value:.2f}" for value in plan["core_area"]))
        out.write("set macro_places {\n")
        for master, pattern, x, y, orientation in plan["macros"]:
            out.write(f"    {{{master} {pattern} {x:.2f} {y:.2f} {orientation}}}\n")
        out.write("}\n")
        out.write("set channel_mouths {\n")
        for box in plan.get("mouths", []):
            out.write("    {%s}\n" % " ".join(f"{value:.2f}" for value in box))
        out.write("}\n")
        out.write("set spare_clusters {\n")
        counts = {}
        for region, pattern, x, y in plan["spares"]:
            name = f"{region}_{counts.setdefault(region, 0)}"
            counts[region] += 1
            where = f"{x:.2f} {y:.2f}" if x is not None else "{} {}"
            out.write(f"    {{{name} {region} {pattern} {where}}}\n")
        out.write("}\n")
        out.write(f"set spare_cluster_area {plan['spare_area'] / max(1, len(plan['spares'])):.4f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("build")
    parser.add_argument("--utilization", type=float, default=float(os.environ.get("CORE_UTILIZATION") or 0.54))
    parser.add_argument("--aspect", type=float, default=float(os.environ.get("CORE_ASPECT") or 1.0))
    parser.add_argument("--margin", type=float, default=float(os.environ.get("CORE_MARGIN") or 10))
    parser.add_argument("--halo", type=float, default=float(os.environ.get("MACRO_HALO") or 10))
    parser.add_argument("--die-side", type=float, default=float(os.environ.get("DIE_SIDE") or 0))
    parser.add_argument("--band", type=float, default=float(os.environ.get("BAND") or 100))
    parser.add_argument("--channel", type=float, default=float(os.environ.get("CHANNEL") or 80))
    parser.add_argument("--outline", default=os.environ.get("OUTLINE", ""))
    parser.add_argument("--max-utilization", type=float, default=float(os.environ.get("CORE_MAX_UTILIZATION") or 0.55))
    parser.add_argument("--spare-mix", default=os.environ.get("SPARE_MIX", ""))
    parser.add_argument("--spare-pitch", type=float, default=float(os.environ.get("SPARE_PITCH") or 300))
    parser.add_argument("--spare-channel", type=int, default=int(os.environ.get("SPARE_CHANNEL") or 0))
    parser.add_argument("--spare-sram", type=int, default=int(os.environ.get("SPARE_SRAM") or 0))
    parser.add_argument("--spare-units", default=os.environ.get("SPARE_UNITS", ""))
    parser.add_argument("--spare-logic", type=int, default=int(os.environ.get("SPARE_LOGIC") or 0))
    args = parser.parse_args()

    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", f"{name}.lef") for name in
             ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    lefs += os.environ.get("EXTRA_LEFS", "").split()
    sizes = lef_sizes([path for path in lefs if os.path.exists(path)])
    counts = netlist_masters(os.path.join(args.build, "synth.v"))

    if args.level == "fmx_fec":
        plan = fec_floorplan(args, sizes, counts)
    elif args.level == "fmx_chip":
        plan = chip_floorplan(args, sizes, counts)
    else:
        sys.exit(f"floorplan.py: no floorplan for {args.level}")

    write_tcl(os.path.join(args.build, "floorplan_figures.tcl"), plan)
    if args.level == "fmx_chip":
        pads.write_csv(os.path.join(args.build, "pads.csv"), int(args.die_side))
    die = plan["die_area"]
    print(f"floorplan.py: {args.level} cells {plan['cell_area']:.0f} um2, macros {plan['macro_area']:.0f} um2, "
          f"{len(plan['spares'])} spare clusters {plan['spare_area']:.0f} um2, die {die[2]:.2f} x {die[3]:.2f} um")


if __name__ == "__main__":
    main()
