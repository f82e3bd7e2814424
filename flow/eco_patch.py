#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import hashlib
import json
import random
import re
import sys
import threading
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.*?);", re.M)
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIB_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{")
LIB_DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
LIB_SEQUENTIAL = re.compile(r"\b(ff|latch|statetable)\s*\(")
LIB_FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_liberty(paths):
    """Pin directions and output functions by cell, and which cells hold state"""
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = directions.setdefault(cell, {})
            pin_starts = [(match.end(), match.group(1)) for match in LIB_PIN.finditer(body)]
            for number, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[number + 1][0] if number + 1 < len(pin_starts) else len(body)
                direction = LIB_DIRECTION.search(body, pin_start, pin_end)
                if direction and pin not in pins:
                    pins[pin] = direction.group(1)
                function = LIB_FUNCTION.search(body, pin_start, pin_end)
                if function and direction and direction.group(1) == "output":
                    functions.setdefault(cell, {})[pin] = function.group(1)
            if LIB_SEQUENTIAL.search(body):
                sequential.add(cell)
    return directions, functions, sequential


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = text[text.index(");", text.index("module")) + 2:]
        self.ports = {}
        for match in DECLARATION.finditer(module):
            for name in match.group(3).split(","):
                self.ports[normal(name)] = match.group(1)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(module):
            cell, name = match.group(1), normal(match.group(2))
            if cell in ("module", "wire", "input", "output", "inout", "assign"):
                continue
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                value = connection.group(2).strip()
                if value.startswith("{"):
                    bits = [normal(bit) for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{connection.group(1)}[{index}]"] = bit
                elif value:
                    pins[connection.group(1)] = normal(value)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                direction = directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    sys.exit(f"eco_patch: no direction for {cell}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    self.driver.setdefault(net, (name, pin))
                    self.loads[net].append((name, pin))


class Simulation:
    """Values of each net over random patterns, from registers, macros, pads and ports"""

    def __init__(self, netlist, boundary, functions):
        self.netlist = netlist
        self.boundary = boundary
        self.functions = functions
        self.memo = {}

    @staticmethod
    def leaf(name):
        # Draw each leaf from its own name, with a bias that changes over the patterns, so that wide
        # AND and OR terms see both values
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
        generator = random.Random(seed)
        value = 0
        chunk = PATTERNS // 4
        for index, bias in enumerate((0.5, 0.9, 0.1, 0.5)):
            bits = 0
            for bit in range(chunk):
                if generator.random() < bias:
                    bits |= 1 << bit
            value |= bits << (index * chunk)
        return value

    def evaluate(self, cell, pin, inputs):
        function = self.functions[cell][pin]
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        for name in sorted(inputs, key=len, reverse=True):
            expression = re.sub(rf"\b{name}\b", f"inputs['{name}']", expression)
        return eval(expression, {"inputs": inputs}) & MASK

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        if re.fullmatch(r"\d+'[bh]0+", net):
            value = 0
        elif re.fullmatch(r"\d+'[bh]1", net):
            value = MASK
        elif net not in self.netlist.driver:
            value = self.leaf("port:" + net)
        else:
            name, pin = self.netlist.driver[net]
            cell, pins = self.netlist.cells[name]
            if cell in self.boundary:
                value = self.leaf(f"out:{name}/{pin}")
            else:
                inputs = {}
                for input_pin, input_net in pins.items():
                    if (name, input_pin) in self.netlist.loads.get(input_net, []):
                        inputs[input_pin] = self.of(input_net)
                        if inputs[input_pin] is None:
                            sys.exit(f"eco_patch: combinational loop at {net}")
                value = self.evaluate(cell, pin, inputs)
        self.memo[net] = value
        return value


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(reference):
    kind, = [key for key in ("drivers", "port", "const", "new") if key in reference]
    if kind == "drivers":
        return "{driver {" + " ".join(f"{tcl_word(name)} {pin}" for name, pin in reference["drivers"]) + "}}"
    return f"{{{kind} {tcl_word(reference[kind])}}}"


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the two synthesized netlists\n")
        for key, name in (("new_registers", "eco_registers"), ("new_gates", "eco_gates")):
            out.write(f"set {name} {{\n")
            for cell in patch[key]:
                pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(cell["pins"].items()))
                out.write(f"  {{{tcl_word(cell['name'])} {cell['cell']} {{{pins}}}}}\n")
            out.write("}\n")
        out.write("set eco_rewired {\n")
        for item in patch["rewired"]:
            out.write(f"  {{{tcl_word(item['instance'])} {item['pin']} {tcl_reference(item['net'])}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--layout", required=True, help="netlist of the layout, whose cells the patch may read")
    parser.add_argument("--out", required=True, help="patch as Tcl lists for the layout")
    parser.add_argument("--report", help="patch as JSON, for the record")
    args = parser.parse_args()

    directions, functions, sequential = read_liberty(args.lib)
    print("eco_patch: reading netlists")
    old = Netlist(args.old, directions)
    layout_cells = set(normal(match.group(2)) for match in INSTANCE.finditer(open(args.layout).read()))

    new = Netlist(args.new, directions)
    boundary = set(sequential)
    for netlist in (old, new):
        for cell, _ in netlist.cells.values():
            if cell not in functions or cell.startswith("sg13g2_IOPad") or not cell.startswith("sg13g2_"):
                boundary.add(cell)

    # Nets of equal values are taken as equal; sign-off's equivalence check proves the result
    old_signatures = Simulation(old, boundary, functions)
    new_signatures = Simulation(new, boundary, functions)
    known = defaultdict(list)
    for net in sorted(old.driver):
        value = old_signatures.of(net)
        if value not in (0, MASK) or re.fullmatch(r"\d+'[bh][01]+", net):
            driver = old.driver[net][0]
            buffer = bool(re.fullmatch(r"sg13g2_buf_\d+", old.cells[driver][0]))
            known[value].append((buffer, net))
    known = {value: [net for _, net in sorted(nets)] for value, nets in known.items()}

    # Compare every endpoint: inputs of registers, macros and pads, and output ports
    endpoints = []
    for name, (cell, pins) in new.cells.items():
        if cell not in boundary:
            continue
        for pin, net in pins.items():
            if (name, pin) in new.loads.get(net, []):
                endpoints.append((name, pin, net))
    changed = []
    added = []
    for name, pin, net in endpoints:
        if name not in old.cells:
            added.append(name)
            continue
        old_net = old.cells[name][1].get(pin)
        old_signature = old_signatures.of(old_net) if old_net else None
        if new_signatures.of(net) != old_signature:
            changed.append((name, pin, net))
    added = sorted(set(added))
    for port, direction in new.ports.items():
        if direction != "input" and port in new.driver and new.driver[port][0] not in old.cells:
            sys.exit(f"eco_patch: port {port} is driven by a new cell")
    print(f"eco_patch: {len(endpoints)} endpoints, {len(changed)} changed, {len(added)} new boundary cells")

    # Walk each changed or new cone back to logic that the old netlist already has
    copies = {}
    references = {}

    def reference(net):
        signature = new_signatures.of(net)
        if re.fullmatch(r"\d+'[bh][01]+", net):
            return {"const": net}
        if net not in new.driver:
            return {"port": net}
        if signature in known:
            # Cones are copied whole, back to registers, macros, pads and ports, so that the new
            # logic is placed together and no released gate takes more loads. Clocks and resets
            # are shared, since the new registers join their trees
            clock_or_reset = any(pin in ("CLK", "RESET_B") for _, pin in new.loads.get(net, []))
            shared = [list(old.driver[old_net]) for old_net in known[signature]
                      if old_net in old.driver and old.driver[old_net][0] in layout_cells
                      and (clock_or_reset or old.cells[old.driver[old_net][0]][0] in boundary)]
            if shared:
                return {"drivers": shared[:8]}
        if new.cells[new.driver[net][0]][0] in boundary:
            return {"drivers": [list(new.driver[net])]}
        return {"new": net}

    def walk(net):
        if net in references:
            return
        references[net] = reference(net)
        if "new" not in references[net]:
            return
        name, _ = new.driver[net]
        cell, pins = new.cells[name]
        copies[name] = cell
        for pin, input_net in pins.items():
            if (name, pin) in new.loads.get(input_net, []):
                walk(input_net)

    for name, pin, net in changed:
        walk(net)
    for name in added:
        for pin, net in new.cells[name][1].items():
            if (name, pin) in new.loads.get(net, []):
                walk(net)

    patch = {
        "new_registers": [
            {"name": name, "cell": new.cells[name][0],
             "pins": {pin: references.get(net, {"new": net}) for pin, net in new.cells[name][1].items()}}
            for name in added],
        "new_gates": [
            {"name": name, "cell": cell,
             "pins": {pin: references.get(net, {"new": net}) for pin, net in new.cells[name][1].items()}}
            for name, cell in sorted(copies.items())],
        "rewired": [
            {"instance": name, "pin": pin, "net": references[net]} for name, pin, net in changed],
    }
    for gate in patch["new_gates"]:
        for pin, ref in gate["pins"].items():
            if "new" in ref and (gate["name"], pin) in new.loads.get(ref["new"], []) and ref["new"] not in references:
                sys.exit(f"eco_patch: unresolved input {gate['name']}/{pin}")
    if args.report:
        json.dump(patch, open(args.report, "w"), indent=1, sort_keys=True)
    write_tcl(patch, args.out)
    print(f"eco_patch: {len(changed)} changed endpoints, {len(added)} new registers, {len(copies)} gates to copy")
    for name, pin, net in changed[:int(__import__("os").environ.get("ECO_SHOW", "40"))]:
        print(f"eco_patch: changed {name}/{pin}")


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)
