# DEF and LEF reading for metal-only changes

import re

ORIENT_SWAPS = {"N": False, "S": False, "FN": False, "FS": False, "W": True, "E": True, "FW": True, "FE": True}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF: layer widths, via layers, macro sizes and pin boxes
class Lef:
    def __init__(self, paths):
        self.widths = {}
        self.routing = []
        self.via_layers = {}
        self.sizes = {}
        self.pins = {}
        self.directions = {}
        self.dbu = 1000
        for path in paths:
            self.read(path)

    def read(self, path):
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and not lines[index - 1].startswith(" "):
                index = self.read_layer(lines, index, words[1])
            elif words[0].upper() == "VIA" and len(words) >= 2 and not lines[index - 1].startswith(" "):
                index = self.read_via(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) == 2 and not lines[index - 1].startswith(" "):
                index = self.read_macro(lines, index, words[1])

    def read_layer(self, lines, index, name):
        kind = None
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"]:
                kind = words[1]
            elif words[:1] == ["WIDTH"] and name not in self.widths:
                self.widths[name] = float(words[1])
        if kind == "ROUTING":
            self.routing.append(name)
        return index

    def read_via(self, lines, index, name):
        layers = []
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] and words[0].upper() == "LAYER":
                layers.append(words[1])
        self.via_layers[name] = [layer for layer in layers if layer in self.widths or layer.startswith(("Metal", "TopMetal"))]
        return index

    def read_macro(self, lines, index, name):
        pin = None
        layer = None
        pins = {}
        directions = {}
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                self.sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words[:1] == ["DIRECTION"]:
                directions[pin] = words[1]
            elif pin is not None and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin is not None and words[:1] in (["RECT"], ["POLYGON"]):
                values = [float(value) for value in words[1:] if re.match(r"^-?[0-9.]+$", value)]
                xs, ys = values[0::2], values[1::2]
                pins.setdefault(pin, []).append((layer, min(xs), min(ys), max(xs), max(ys)))
        self.pins[name] = pins
        self.directions[name] = directions
        return index


def transform(box, origin, orient, size, dbu):
    # Place a box of a cell at its origin with its orientation, all in database units
    width, height = size
    x1, y1, x2, y2 = box
    if orient in ("N",):
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise DefError(f"orientation {orient} is not handled")
    xs = [int(round(x * dbu)) + origin[0] for x, _ in points]
    ys = [int(round(y * dbu)) + origin[1] for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# DEF: sections as text, components, nets as blocks
class Def:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.components = {}
        for found in re.finditer(r"^    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                 self.text, re.M):
            self.components[found.group(1)] = (found.group(2), int(found.group(4)), int(found.group(5)), found.group(6))
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        self.nets_head = self.text[:start + 1]
        self.nets_tail = self.text[end + 1:]
        body = self.text[start + 1:end + 1]
        first, _, rest = body.partition("\n")
        self.nets_count = int(first.split()[1])
        self.blocks = {}
        self.order = []
        for block in ("\n" + rest).split("\n    - ")[1:]:
            block = "    - " + block.rstrip("\n")
            name = block.split()[1]
            self.blocks[name] = block
            self.order.append(name)
        if len(self.blocks) != self.nets_count:
            raise DefError(f"{path}: NETS says {self.nets_count}, read {len(self.blocks)}")
        self.via_layers = {}
        for found in re.finditer(r"^    - (\S+) (.*);$", self.text[self.text.find("\nVIAS "):self.text.find("\nEND VIAS")], re.M):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", found.group(2))
            if layers:
                self.via_layers[found.group(1)] = [layers.group(1), layers.group(2)]
        self.ndr = {}
        for found in re.finditer(r"^    - (\S+)\n((?:      \+ LAYER .*\n)+)", self.text, re.M):
            self.ndr[found.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", found.group(2))}

    def connections(self, name):
        head = split_block(self.blocks[name])[0]
        return re.findall(r"\( (\S+) (\S+) \)", head)

    def routing(self, name):
        return split_block(self.blocks[name])[1]


def split_block(block):
    # Split a net's block into its head (name, connections, properties) and its wiring
    found = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", block)
    if not found:
        return block.rstrip().rstrip(";").rstrip(), ""
    return block[:found.start()].rstrip(), block[found.start():].rstrip().rstrip(";").rstrip()


def wire_shapes(routing, lef, ndr_widths, dbu):
    # Shapes of a net's regular wiring: ('wire', layer, box) and ('via', layer, name, point)
    shapes = []
    statements = re.split(r"\+ (?:ROUTED|FIXED|COVER) |\n\s*NEW ", " " + routing)
    for statement in statements:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        taper = False
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if words[index] == "TAPER":
                taper = True
                index += 1
            else:
                index += 2
        width = ndr_widths.get(layer) if (ndr_widths and not taper) else None
        if width is None:
            width = int(round(lef.widths[layer] * dbu))
        last = None
        last_ext = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                point = (x, y)
                if last is not None:
                    shapes.append(("wire", layer, segment_box(last, point, width, last_ext, ext)))
                last, last_ext = point, ext
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                shapes.append(("wire", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                last = (int(values[0]), int(values[1]))
                last_ext = width // 2
                index = close + 1
            elif word in ("MASK",):
                index += 2
            elif word in lef.via_layers:
                shapes.append(("via", layer, word, last))
                others = [name for name in lef.via_layers[word] if name != layer]
                if others:
                    layer = others[0]
                    width = ndr_widths.get(layer) if (ndr_widths and not taper) else None
                    if width is None:
                        width = int(round(lef.widths[layer] * dbu))
                index += 1
            elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            else:
                raise DefError(f"unparsed wiring word {word!r} in: {statement.strip()[:120]}")
    return shapes


def segment_box(first, second, width, first_ext, second_ext):
    (x1, y1), (x2, y2) = first, second
    half = width // 2
    if y1 == y2:
        if x1 <= x2:
            return (x1 - first_ext, y1 - half, x2 + second_ext, y1 + half)
        return (x2 - second_ext, y1 - half, x1 + first_ext, y1 + half)
    if x1 == x2:
        if y1 <= y2:
            return (x1 - half, y1 - first_ext, x1 + half, y2 + second_ext)
        return (x1 - half, y2 - second_ext, x1 + half, y1 + first_ext)
    raise DefError(f"diagonal wire from {first} to {second}")


def subtract(box, hole):
    # The parts of a box outside a hole, as up to four boxes
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    parts = []
    if hy1 > y1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    middle_y1, middle_y2 = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        parts.append((x1, middle_y1, hx1, middle_y2))
    if hx2 < x2:
        parts.append((hx2, middle_y1, x2, middle_y2))
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def special_block(name, connections, shapes, use="SIGNAL"):
    # A held net as a special net: its wires as rectangles and its vias in place
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    lines = [f"    - {name} {pins}".rstrip()]
    first = True
    for shape in shapes:
        if shape[0] == "via":
            _, layer, via, (x, y) = shape
            lines.append(f"      {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
            first = False
    for shape in shapes:
        if shape[0] == "wire":
            _, layer, (x1, y1, x2, y2) = shape
            # A special rectangle needs one even side, so an odd one is written as two
            # that overlap and cover it exactly
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                parts = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
            else:
                parts = [(x1, y1, x2, y2)]
            for px1, py1, px2, py2 in parts:
                lines.append(f"      + RECT {layer} ( {px1} {py1} ) ( {px2} {py2} )")
    lines.append(f"      + USE {use} ;")
    return "\n".join(lines)
