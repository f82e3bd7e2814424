#!/usr/bin/env python3
# Floorplan and scan rules of a placed level

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import pads  # noqa: E402
import check_spares  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UNROTATED = {"N", "FS"}
PLACED_UTILIZATION = 0.70

# Edges of the codec partition's pins, as its neighbours at the top need them
FEC_PIN_SIDES = {
    "left": ["clk", "rst_n", "test_mode", "scan_en", "enc_enable", "dec_enable", "dec_flush",
             "scan_in", "enc_in_", "dec_out_"],
    "top": ["enc_out_", "dec_in_"],
    "right": ["scan_out"],
}


def settings(level):
    values = {}
    for path in ("flow/config.mk", f"flow/{level}/config.mk"):
        with open(os.path.join(ROOT, path)) as config:
            for line in config:
                found = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
                if found:
                    values[found.group(1)] = found.group(2)
    return values


def lef_sizes():
    paths = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(KIT, "sg13g2_io", "lef", "sg13g2_io.lef")]
    sram = os.path.join(KIT, "sg13g2_sram", "lef")
    paths += [os.path.join(sram, name) for name in os.listdir(sram)]
    paths += [os.path.join(ROOT, "build", "fmx_fec", "views", "fmx_fec.lef"),
              os.path.join(ROOT, "build", "kit", "bondpad_70x70.lef")]
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    with open(path) as text:
        content = text.read().replace("\\", "")
    content = re.sub(r"(?m)^\s*#.*$", "", content)
    # Section ends carry no semicolon of their own
    content = re.sub(r"(?m)^(\s*END\s+\w+)\s*$", r"\1 ;", content)
    for statement in content.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[-1])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            design["die"] = numbers
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = words.index("(") if "(" in words else None
            x, y = (float(words[place + 1]), float(words[place + 2])) if place else (None, None)
            design["components"][words[1]] = (words[2], x, y, words[place + 4] if place else None)
        elif section == "PINS" and words[0] == "-":
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            where = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
            x, y = (float(words[where[0] + 2]), float(words[where[0] + 3])) if where else (None, None)
            design["pins"][words[1]] = (layers, x, y, "USE" in words and words[words.index("USE") + 1])
        elif section == "NETS" and words[0] == "-":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][words[1]] = pins
    return design


def check(level, path):
    config = settings(level)
    sizes = lef_sizes()
    design = read_def(path)
    unit = design.get("units", 1000.0)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"check_floorplan: FAIL {text}")

    # Flow settings
    if float(config.get("CORE_UTILIZATION", 0)) > 0.54:
        fault(f"CORE_UTILIZATION {config.get('CORE_UTILIZATION')} is above the specification's 54%")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if config.get(key) not in LAYERS[:5]:
            fault(f"{key} {config.get(key)} lies outside Metal1 to Metal5")

    # Core from the rows, and utilization of the placed cells and macros
    rows = design["rows"]
    lx = min(row[0] for row in rows) / unit
    ly = min(row[1] for row in rows) / unit
    ux = max(row[0] + row[2] * row[4] for row in rows) / unit
    uy = max(row[1] for row in rows) / unit + 3.78
    core_area = (ux - lx) * (uy - ly)
    macros = {}
    cell_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            fault(f"no size for {master}")
            continue
        width, height = sizes[master]
        if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            continue
        if not master.startswith("sg13g2_"):
            macros[name] = (master, x / unit, y / unit, width, height, orient)
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += width * height
    utilization = cell_area / core_area
    print(f"check_floorplan: core {ux - lx:.1f} x {uy - ly:.1f} um, utilization {utilization:.1%}, {len(macros)} macros")
    if utilization > PLACED_UTILIZATION:
        fault(f"placed utilization {utilization:.1%} is above {PLACED_UTILIZATION:.0%}")

    # Macros unrotated, inside the core, clear of the band and of each other
    halo = float(config.get("MACRO_HALO", 10))
    band = float(config.get("BAND", 0))
    channel = float(config.get("CHANNEL", 0))
    boxes = {}
    for name, (master, x, y, width, height, orient) in macros.items():
        if orient not in UNROTATED:
            fault(f"macro {name} is turned ({orient}); only R0 and MX keep its supply pins across the Metal5 straps")
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
        box = (x, y, x + width, y + height)
        boxes[name] = box
        margin = min(box[0] - lx, box[1] - ly, ux - box[2], uy - box[3])
        if margin < band - 0.01 or margin < 0:
            fault(f"macro {name} lies {margin:.1f} um from the core edge, inside the {band:.0f} um band")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < channel - 0.01:
                fault(f"macros {first} and {second} leave a channel of {gap:.1f} um")

    # No standard cell within a macro's halo
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith("sg13g2_") or master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            continue
        width, height = sizes.get(master, (0, 0))
        cx, cy = x / unit, y / unit
        for box in boxes.values():
            if cx < box[2] + halo and cx + width > box[0] - halo and cy < box[3] + halo and cy + height > box[1] - halo:
                intruders += 1
                if intruders <= 5:
                    fault(f"cell {name} lies within {halo:.0f} um of a macro")
                break

    # Pins on their sides and layers
    die = [value / unit for value in design["die"]]
    for name, (layers, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            if level == "fmx_fec" and set(layers) != {"TopMetal1"}:
                fault(f"supply pin {name} is on {layers}, not TopMetal1")
            continue
        # A block's pins route on Metal2 to Metal5; the chip's ports are its bond pads
        allowed = LAYERS[:5] if level == "fmx_fec" else ["TopMetal2"]
        if any(layer not in allowed for layer in layers):
            fault(f"pin {name} is on {layers}, not on {allowed[0]} to {allowed[-1]}")
        if level != "fmx_fec" or x is None:
            continue
        x, y = x / unit, y / unit
        edges = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(edges, key=edges.get)
        wanted = [edge for edge, starts in FEC_PIN_SIDES.items() if any(name.startswith(start) for start in starts)]
        if wanted and side not in wanted:
            fault(f"pin {name} is on the {side} edge, not the {wanted[0]}")
    if level == "fmx_chip":
        check_pads(design, unit, die, fault)

    check_scan(level, config, design, fault)
    check_spares.check(level, path, design, fault)
    return faults


def check_pads(design, unit, die, fault):
    sides = {}
    for side, entries in pads.SIDES.items():
        for name, _ in entries:
            sides[pads.instance(name)] = side
    found = 0
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        prefix = name.split(".")[0]
        if prefix not in sides:
            fault(f"pad {name} is not in the pad list")
            continue
        found += 1
        x, y = x / unit, y / unit
        edges = {"west": x - die[0], "east": die[2] - x - 180, "south": y - die[1], "north": die[3] - y - 180}
        side = min(edges, key=edges.get)
        if side != sides[prefix]:
            fault(f"pad {name} is on the {side} side, not the {sides[prefix]}")
    if found != 4 * pads.PADS_PER_SIDE:
        fault(f"{found} pads placed, not {4 * pads.PADS_PER_SIDE}")


def check_scan(level, config, design, fault):
    components = design["components"]
    plain = [name for name, (master, *_) in components.items() if re.match(r"sg13g2_dfrbp", master)]
    if plain:
        fault(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    flops = {name for name, (master, *_) in components.items() if master.startswith("sg13g2_sdf")}

    # Nets, their readers and the nets that buffers repeat them on
    readers = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            readers.setdefault(net, []).append((instance, pin))
            if pin in ("Q", "X", "Y"):
                drivers[(instance, pin)] = net

    def reach(net):
        """Pins that a net reaches through buffers, delay cells and inverters, with the
        count of inversions on the way."""
        found, queue, visited = [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in readers.get(current, []):
                master = components.get(instance, ("",))[0]
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    queue.append((drivers.get((instance, "X")), inversions))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    queue.append((drivers.get((instance, "Y")), inversions + 1))
                else:
                    found.append((instance, pin, inversions))
        return found

    enable = config.get("SCAN_ENABLE", "scan_en")
    if "/" in enable:
        driver, pin = enable.rsplit("/", 1)
        enable = next((net for net, pins in design["nets"].items() if (driver, pin) in pins), enable)
    enabled = {instance for instance, pin, inversions in reach(enable) if pin == "SCE" and inversions % 2 == 0}
    if flops - enabled:
        fault(f"{len(flops - enabled)} scan flops have SCE off the {enable} net")

    chains = int(config.get("SCAN_CHAINS", 0))
    pads = {name.split(".")[0]: name for name, (master, *_) in components.items() if master.startswith("sg13g2_IOPad")}
    lengths = []
    seen = set()
    for index in range(chains):
        # The codec block's chains end on its ports; the chip's on a pad and a scan mux
        if level == "fmx_fec":
            net, tail = f"scan_in[{index}]", ("PIN", f"scan_out[{index}]")
        else:
            pad = pads.get(f"u_pad_pix_data_{index}")
            net = next((name for name, pins in design["nets"].items() if (pad, "p2c") in pins), None)
            tail = (f"scan_out_mux_{index}", "A1")
        length = 0
        last = ""
        while True:
            reached = reach(net)
            step = [instance for instance, pin, _ in reached if pin == "SCD" and instance in flops]
            latch = [instance for instance, pin, _ in reached
                     if pin == "D" and components.get(instance, ("",))[0] == "sg13g2_dllrq_1"]
            if latch:
                net = drivers.get((latch[0], "Q"))
                continue
            if not step:
                break
            flop = step[0]
            if flop in seen:
                fault(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            last = flop
            net = drivers.get((flop, "Q"))
        if length == 0:
            fault(f"chain {index} has no flops")
            continue
        if tail not in [(instance, pin) for instance, pin, _ in reached]:
            fault(f"chain {index} does not reach {tail[1] if tail[0] == 'PIN' else tail[0]}")
        if "stage1_q" in last:
            fault(f"chain {index} ends on a synchronizer's first stage, {last}")
        lengths.append(length)
    if len(seen) != len(flops):
        fault(f"{len(flops) - len(seen)} scan flops are on no chain")
    if lengths and max(lengths) > 1.1 * min(lengths) + 1:
        fault(f"chains are unbalanced: {lengths}")
    print(f"check_floorplan: {len(lengths)} chains of {lengths} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the layout breaks a rule")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.path}")
    faults = check(args.level, args.path)
    if args.expect_fail:
        if faults:
            print(f"check_floorplan: the bad layout was caught ({len(faults)} faults)")
            return 0
        print("check_floorplan: FAIL the bad layout passed")
        return 1
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} with {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
