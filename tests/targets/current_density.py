#!/usr/bin/env python3
# DC current density in the supply grid

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from targets import CELL_LEF, KIT, ROOT, SRAMS, TECH_LEF, Results, fail_unreadable, progress, require_run

TAG = "current"
LIMIT = 1.0
BUCKET_UM = 10.0
TOLERANCE_UM = 0.01
BAD_FACTOR = 100.0

# The grid solver puts a via's node on the upper layer's own node grid, which can lie
# a few microns from the via, so a via is looked for near either end of its segment
VIA_REACH_UM = 5.0

ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}
RECT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_technology(lef):
    """Routing and cut layers in order, with least width and DC limit, and the vias drawn in the LEF."""
    text = Path(lef).read_text()
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body, re.M)
        layers.append({"name": name, "kind": kind.group(1), "width": float(width.group(1)) if width else None,
                       "limit": float(limit.group(1)) if limit else None})
    cut_layers = {layer["name"] for layer in layers if layer["kind"] == "CUT"}
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M):
        layer = None
        cuts = []
        for line in body.splitlines():
            match = re.search(r"LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            match = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if match and layer in cut_layers:
                cuts.append((layer, [abs(float(value)) for value in match.groups()]))
        if cuts:
            vias[name] = {"cut": cuts[0][0], "count": len(cuts),
                          "half": (max(max(rect[0], rect[2]) for _, rect in cuts),
                                   max(max(rect[1], rect[3]) for _, rect in cuts))}
    return layers, vias


def read_masters(lefs):
    """Size, class and supply pin shapes of every master."""
    masters = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not kind or not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    match = re.search(r"LAYER\s+(\S+)", line)
                    if match:
                        layer = match.group(1)
                    match = re.search(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if match and layer:
                        shapes.append((layer, tuple(float(value) for value in match.groups())))
                pins[pin] = shapes
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1),
                             "pins": pins}
    return masters


def place(rect, origin, orient, size):
    """A master's rectangle at its instance's origin and orientation."""
    move = ORIENTATIONS[orient]
    points = [move(x, y, *size) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def buckets_of(rect):
    for column in range(int(rect[0] // BUCKET_UM), int(rect[2] // BUCKET_UM) + 1):
        for row in range(int(rect[1] // BUCKET_UM), int(rect[3] // BUCKET_UM) + 1):
            yield (column, row)


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def bucket(point):
    return (int(point[0] // BUCKET_UM), int(point[1] // BUCKET_UM))


class Layout:
    """Supply shapes, vias, pins and pads of a DEF in um, indexed by net and layer."""

    def __init__(self, def_file, layers, tech_vias, masters):
        self.cut_layers = {layer["name"] for layer in layers if layer["kind"] == "CUT"}
        self.shapes = defaultdict(list)
        self.vias = defaultdict(list)
        self.pads = []
        self.pins = defaultdict(list)
        text = Path(def_file).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ValueError(f"{def_file} gives no distance units")
        self.unit = float(units.group(1))
        self.via_types = dict(tech_vias)
        self.read_vias(self.section(text, "VIAS"))
        components = self.read_components(self.section(text, "COMPONENTS"))
        self.read_special_nets(self.section(text, "SPECIALNETS"), components, masters)
        self.read_pins(self.section(text, "PINS"))

        # Index the shapes and vias by where they lie
        self.shape_index = {}
        for key, shapes in self.shapes.items():
            index = defaultdict(list)
            for number, (rect, _) in enumerate(shapes):
                for place_key in buckets_of(rect):
                    index[place_key].append(number)
            self.shape_index[key] = index
        self.via_index = {}
        for key, vias in self.vias.items():
            index = defaultdict(list)
            for via in vias:
                index[bucket(via)].append(via)
            self.via_index[key] = index

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def um(self, value):
        return float(value) / self.unit

    def read_vias(self, section):
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.S | re.M):
            if "VIARULE" in body:
                cut_layer = re.search(r"LAYERS\s+\S+\s+(\S+)\s+\S+", body).group(1)
                cut = [self.um(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", body).groups()]
                gap = [self.um(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", body).groups()]
                match = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
                rows, columns = (int(match.group(1)), int(match.group(2))) if match else (1, 1)
                self.via_types[name] = {"cut": cut_layer, "count": rows * columns,
                                        "half": ((columns * cut[0] + (columns - 1) * gap[0]) / 2,
                                                 (rows * cut[1] + (rows - 1) * gap[1]) / 2)}
                continue
            cuts = [(layer, [abs(self.um(value)) for value in values])
                    for layer, *values in re.findall(r"RECT\s+(\S+)\s+" + RECT, body) if layer in self.cut_layers]
            if cuts:
                self.via_types[name] = {"cut": cuts[0][0], "count": len(cuts),
                                        "half": (max(max(rect[0], rect[2]) for _, rect in cuts),
                                                 max(max(rect[1], rect[3]) for _, rect in cuts))}

    def read_components(self, section):
        components = {}
        pattern = r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
        for name, master, x, y, orient in re.findall(pattern, section, re.M):
            components[name.replace("\\", "")] = (master, (self.um(x), self.um(y)), orient)
        return components

    def read_special_nets(self, section, components, masters):
        for statement in section.split(";"):
            header = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not header:
                continue
            net, body = header.group(1), header.group(2)
            self.read_routes(net, body)

            # Add the supply pins of the instances that the net connects
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
                if instance == "PIN":
                    continue
                chosen = components.items() if instance == "*" else [(instance, components.get(instance))]
                for name, component in chosen:
                    if not component or component[0] not in masters:
                        continue
                    master = masters[component[0]]
                    shapes = master["pins"].get(pin, [])
                    for layer, rect in shapes:
                        kind = "cell pin" if master["class"] == "CORE" else f"{component[0]} pin"
                        self.shapes[(net, layer)].append((place(rect, component[1], component[2], master["size"]),
                                                          kind))
                    if master["class"] == "PAD" and shapes:
                        self.pads.append((net, place((0, 0, *master["size"]), component[1], component[2],
                                                     master["size"])))

    def read_routes(self, net, body):
        tokens = re.findall(r"\(|\)|[^\s()]+", body)
        position = 0
        layer = None
        width = 0.0
        point = None
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                layer, width, point = tokens[position + 1], self.um(tokens[position + 2]), None
                position += 3
            elif token == "RECT":
                values = [self.um(value) for value in tokens[position + 2:position + 10] if value not in "()"]
                self.shapes[(net, tokens[position + 1])].append(
                    ((min(values[0], values[2]), min(values[1], values[3]),
                      max(values[0], values[2]), max(values[1], values[3])), "strap"))
                position += 10
            elif token == "(" and layer:
                x = point[0] if tokens[position + 1] == "*" else self.um(tokens[position + 1])
                y = point[1] if tokens[position + 2] == "*" else self.um(tokens[position + 2])
                if point is not None and width > 0:
                    half = width / 2
                    self.shapes[(net, layer)].append(((min(point[0], x) - half, min(point[1], y) - half,
                                                       max(point[0], x) + half, max(point[1], y) + half), "strap"))
                point = (x, y)
                position += tokens.index(")", position) - position + 1
            elif token in self.via_types and point is not None:
                via = self.via_types[token]
                self.vias[(net, via["cut"])].append((point[0], point[1], via["count"], via["half"]))
                position += 1
            else:
                position += 1

    def read_pins(self, section):
        for statement in section.split(";\n"):
            header = re.search(r"\+\s+NET\s+(\S+)", statement)
            if not header or "SPECIAL" not in statement:
                continue
            net = header.group(1)
            for port in re.split(r"\+\s+PORT", statement):
                placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not placed:
                    continue
                origin = (self.um(placed.group(1)), self.um(placed.group(2)))
                for layer, *values in re.findall(r"LAYER\s+(\S+)\s+" + RECT, port):
                    x0, y0, x1, y1 = (self.um(value) for value in values)
                    rect = (origin[0] + min(x0, x1), origin[1] + min(y0, y1),
                            origin[0] + max(x0, x1), origin[1] + max(y0, y1))
                    self.shapes[(net, layer)].append((rect, "pin"))
                    self.pins[net].append((layer, rect))

    def width(self, net, layer, start, end):
        """Width across the segment of the widest shape that holds it, and the shape's kind. A segment
        that joins two overlapping shapes gets the narrower of the widest shapes at its two ends."""
        shapes = self.shapes.get((net, layer), [])
        dx, dy = abs(start[0] - end[0]), abs(start[1] - end[1])

        def across(rect):
            if abs(dx - dy) <= TOLERANCE_UM:
                return min(rect[2] - rect[0], rect[3] - rect[1])
            return rect[3] - rect[1] if dx > dy else rect[2] - rect[0]

        def holding(points):
            best = None
            for number in self.shape_index.get((net, layer), {}).get(bucket(points[0]), []):
                rect, kind = shapes[number]
                if all(inside(rect, x, y, TOLERANCE_UM) for x, y in points):
                    if best is None or across(rect) > best[0]:
                        best = (across(rect), kind)
            return best

        whole = holding((start, end))
        if whole is not None:
            return whole
        ends = [holding((start,)), holding((end,))]
        return None if None in ends else min(ends)

    def cuts(self, net, cut, start, end):
        """Cut count of the via nearest to either end of the segment."""
        best = None
        for point in (start, end):
            column, row = bucket(point)
            index = self.via_index.get((net, cut), {})
            for other in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                for x, y, count, half in index.get(other, []):
                    if abs(point[0] - x) <= half[0] + VIA_REACH_UM and abs(point[1] - y) <= half[1] + VIA_REACH_UM:
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, count)
        return None if best is None else best[1]

    def category(self, net, upper, points):
        """A pad connection touches a supply pad, a pin connection the level's own pin."""
        if any(pad_net == net and inside(box, x, y) for pad_net, box in self.pads for x, y in points):
            return "pad"
        if any(layer == upper and inside(rect, x, y) for layer, rect in self.pins.get(net, []) for x, y in points):
            return "pin"
        return "grid"


def check_net(net, current_file, layout, layers):
    """Worst ratio per layer and kind of connection, and the count of segments without a shape or via."""
    order = [layer["name"] for layer in layers]
    by_name = {layer["name"]: layer for layer in layers}
    worst = {}
    unmatched = defaultdict(int)
    segments = 0
    with open(current_file) as handle:
        reader = csv.reader(handle)
        header = next(reader, [])
        if len(header) != 7 or "Current" not in header[6]:
            raise ValueError(f"{current_file.name} is not a table of segment currents")
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, amperes = row
            start, end = (float(x0), float(y0)), (float(x1), float(y1))
            milliamps = abs(float(amperes)) * 1000.0
            segments += 1

            # Wires are judged per um of width, vias per cut
            if layer0 == layer1:
                layer = by_name[layer0]
                found = layout.width(net, layer0, start, end)
                if found is None:
                    unmatched[layer0] += 1
                    found = (layer["width"], "least width")
                ratio = milliamps / (found[0] * (layer["limit"] or math.inf))
                detail = f"{milliamps:.4f} mA in {found[0]:.2f} um ({found[1]})"
                upper = layer0
            else:
                low, high = sorted((order.index(layer0), order.index(layer1)))
                if high != low + 2:
                    raise ValueError(f"a segment from {layer0} to {layer1} skips a layer")
                layer = by_name[order[low + 1]]
                count = layout.cuts(net, layer["name"], start, end)
                if count is None:
                    unmatched[layer["name"]] += 1
                    count = 1
                ratio = milliamps / (count * (layer["limit"] or math.inf))
                detail = f"{milliamps:.4f} mA over {count} cuts"
                upper = order[high]
            if layer["limit"] is None:
                raise ValueError(f"{layer['name']} carries current and has no DC limit in the technology LEF")
            key = (layer["name"], layout.category(net, upper, (start, end)))
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, f"{detail} at ({start[0]:.2f}, {start[1]:.2f})")
    return worst, unmatched, segments


def read_drop(voltage_file):
    with open(voltage_file) as handle:
        volts = [float(row["Voltage"]) for row in csv.DictReader(handle)]
    if not volts:
        raise ValueError(f"{voltage_file.name} holds no pin")
    return (max(volts) - min(volts)) * 1000.0, len(volts)


def write_bad_table(source, path):
    """The net's own table with every current multiplied, as for a grid far too thin."""
    with open(source) as handle, open(path, "w", newline="") as out:
        reader = csv.reader(handle)
        writer = csv.writer(out)
        writer.writerow(next(reader))
        for row in reader:
            writer.writerow(row[:6] + [f"{float(row[6]) * BAD_FACTOR:.4e}"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="fmx_fec")
    parser.add_argument("--run", type=Path, help="sign-off run of the level (default build/signoff/LEVEL)")
    parser.add_argument("--out", type=Path, help="report folder (default build/targets/LEVEL)")
    args = parser.parse_args()
    run = (args.run or ROOT / "build" / "signoff" / args.level).resolve()
    out = (args.out or ROOT / "build" / "targets" / args.level).resolve()
    results = Results(TAG)
    require_run(results, run)

    # Find the solved nets and the layout they were solved on
    def_file = run / "layout" / "final.def"
    current_files = sorted((run / "ir").glob("*.current.csv"))
    if not current_files:
        results.record("inputs", False, f"cannot read {run / 'ir'}: no current table")
        return results.finish()
    nets = [path.name.split(".")[0] for path in current_files]
    voltage_files = [run / "ir" / f"{net}.voltage.csv" for net in nets]
    lefs = [CELL_LEF, KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef"]
    lefs += [KIT / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS]
    lefs += sorted((ROOT / "build").glob("*/views/*.lef")) + sorted((ROOT / "build" / "kit").glob("*.lef"))
    fail_unreadable(results, "inputs", [TECH_LEF, def_file] + current_files + voltage_files + lefs)

    # Read the limits and the layout
    layers, tech_vias = read_technology(TECH_LEF)
    progress(TAG, "limits in mA per um or per cut: " + ", ".join(f"{layer['name']} {layer['limit']:g}"
                                                                  for layer in layers if layer["limit"]))
    layout = Layout(def_file, layers, tech_vias, read_masters(lefs))
    progress(TAG, f"{def_file}: {sum(len(shapes) for shapes in layout.shapes.values())} supply shapes, "
                  f"{sum(len(vias) for vias in layout.vias.values())} vias, {len(layout.pads)} supply pads")

    # Compare every segment of every net with its limit
    lines = []
    for net, current_file, voltage_file in zip(nets, current_files, voltage_files):
        progress(TAG, f"reading {current_file.name}")
        try:
            worst, unmatched, segments = check_net(net, current_file, layout, layers)
            drop, pins = read_drop(voltage_file)
        except (OSError, ValueError, KeyError) as error:
            results.record(f"{net} tables", False, str(error))
            continue
        progress(TAG, f"{net}: {segments} segments, {pins} pins, pin voltages within {drop:.3f} mV")
        if unmatched:
            progress(TAG, f"{net}: judged at the least width or at one cut, for want of a shape or via: "
                          + ", ".join(f"{layer} {count}" for layer, count in sorted(unmatched.items())))
        for (layer, category), (ratio, detail) in sorted(worst.items(), key=lambda item: -item[1][0]):
            lines.append(f"{net:6} {layer:10} {category:5} {ratio:8.4f}  {detail}")
            results.record(f"{net} {layer} {category}", ratio <= LIMIT, f"worst ratio {ratio:.4f}, {detail}")

    # Write the table
    out.mkdir(parents=True, exist_ok=True)
    header = f"{'net':6} {'layer':10} {'kind':5} {'ratio':>8}  worst segment"
    (out / "current_density.txt").write_text("\n".join([header] + lines) + "\n")
    print("\n".join([header] + lines))

    # A grid that carries far more current than its own must fail
    bad = out / f"{nets[0]}.bad.current.csv"
    write_bad_table(current_files[0], bad)
    worst, _, _ = check_net(nets[0], bad, layout, layers)
    peak = max(ratio for ratio, _ in worst.values())
    results.record("bad input rejected", peak > LIMIT,
                   f"{bad.name}, currents times {BAD_FACTOR:g}: worst ratio {peak:.2f}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
