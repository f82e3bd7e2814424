#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import math
import re
import sys
from collections import defaultdict

CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c",
                "A_DOUT", "B_DOUT"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "supply0", "supply1"}
CHIP_CHAINS = 16


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return token.replace(" ", "")


def expand(expression):
    """Bits of a pin expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Netlist:
    """A flat structural netlist: instances, their pins and the nets between them."""

    def __init__(self, path, block_ports=None):
        self.module = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        block_ports = block_ports or {}
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())

        # Split into statements, keeping escaped names whole
        for statement in re.split(r";(?=\s)", text):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("module"):
                self.module = statement.split()[1].split("(")[0]
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, high, low, names = declared.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(high), int(low) - step, -step):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if statement.split()[0] in KEYWORDS:
                continue
            found = STATEMENT.match(statement)
            if not found:
                continue
            cell, instance, body = found.groups()
            instance = net_name(instance)
            self.cells[instance] = cell
            pins = {}
            for pin, expression in PIN.findall(body):
                bits = expand(expression)
                if cell in block_ports:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        name = pin if width == 1 and pin in block_ports[cell] else f"{pin}[{width - 1 - index}]"
                        pins[name] = bit
                elif bits:
                    pins[pin] = bits[0]
            self.pins[instance] = pins
            for pin, net in pins.items():
                if cell in block_ports:
                    output = block_ports[cell].get(pin) == "output"
                else:
                    output = pin in CELL_OUTPUTS
                if output:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def trace_back(self, net, gates=False):
        """The net behind buffers and inverters (and clock gates, if asked), and whether it is inverted."""
        inverted = False
        while net in self.drivers:
            instance, _ = self.drivers[net]
            cell = self.cells[instance]
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                inverted ^= cell.startswith("sg13g2_inv_")
                net = self.pins[instance]["A"]
            elif gates and cell.startswith("sg13g2_slgcp"):
                net = self.pins[instance]["CLK"]
            else:
                break
        return net, inverted

    def clock_inverted(self, net):
        return self.trace_back(net, gates=True)[1]


class Tracer:
    """Follows each chain over SCD and Q, through buffers, inverters, lockup latches, test muxes and test-mode gates."""

    def __init__(self, netlist, test_mode_net=None):
        self.netlist = netlist
        self.test_mode_net = test_mode_net

    def is_test_mux(self, instance):
        if not self.netlist.cells[instance].startswith("sg13g2_mux2_") or self.test_mode_net is None:
            return False
        select, inverted = self.netlist.trace_back(self.netlist.pins[instance]["S"])
        return select == self.test_mode_net and not inverted

    def test_gate(self, instance, pin):
        """Whether a two-input gate passes its other input while test_mode is 1, and if so the inversion."""
        match = re.match(r"sg13g2_(n?and2|n?or2)_", self.netlist.cells[instance])
        if not match or self.test_mode_net is None or pin not in ("A", "B"):
            return None
        other = self.netlist.pins[instance].get("B" if pin == "A" else "A")
        source, inverted = self.netlist.trace_back(other)
        if source != self.test_mode_net:
            return None
        kind = match.group(1)
        needed = 1 if kind.endswith("and2") else 0
        if (0 if inverted else 1) != needed:
            return None
        return kind.startswith("n")

    def next_stops(self, net, inverted, stops):
        """Scan elements reachable from a net through buffers, inverters, test muxes and test-mode gates."""
        result = []
        seen = set()
        queue = [(net, inverted)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stops:
                result.append(("end", stops[net], None, inverted))
            for instance, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cells[instance]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    result.append(("flop", instance, "Q", inverted))
                elif cell.startswith("sg13g2_dll") and pin == "D":
                    result.append(("latch", instance, "Q", inverted))
                elif (instance, pin) in stops:
                    result.append(("end", stops[(instance, pin)], None, inverted))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", cell) and pin == "A":
                    out = self.netlist.pins[instance].get("X", self.netlist.pins[instance].get("Y"))
                    if out is not None:
                        queue.append((out, inverted ^ cell.startswith("sg13g2_inv_")))
                elif pin == "A1" and self.is_test_mux(instance):
                    queue.append((self.netlist.pins[instance]["X"], inverted))
                elif (gate := self.test_gate(instance, pin)) is not None:
                    out = self.netlist.pins[instance].get("X", self.netlist.pins[instance].get("Y"))
                    queue.append((out, inverted ^ gate))
        return result

    def trace(self, name, head, stops):
        """Walk one chain from its head net to the stop that ends it."""
        elements = []
        net, inverted = head, False
        while True:
            found = self.next_stops(net, inverted, stops)
            if len(found) != 1:
                where = elements[-1][1] if elements else "the head"
                described = ", ".join(f"{kind} {instance}" for kind, instance, _, _ in found) or "nothing"
                raise ValueError(f"{name}: after {where} the chain reaches {described}")
            kind, instance, pin, inverted = found[0]
            if kind == "end":
                return {"name": name, "end": instance, "inverted": inverted,
                        "flops": sum(1 for element in elements if element[0] == "flop"),
                        "latches": sum(1 for element in elements if element[0] == "latch"),
                        "elements": [element[1] for element in elements],
                        "phases": [element[2] for element in elements]}
            if len(elements) > 100000:
                raise ValueError(f"{name}: the chain loops")
            if kind == "flop":
                phase = "fall" if self.netlist.clock_inverted(self.netlist.pins[instance]["CLK"]) else "rise"
            else:
                phase = "high" if self.netlist.clock_inverted(self.netlist.pins[instance]["GATE_N"]) else "low"
            elements.append((kind, instance, phase))
            net = self.netlist.pins[instance][pin]


def shift_cycles(phases, drive=0.4):
    """Clock cycles from a chain's input to its output.

    Time counts in half cycles: tick 2n is the rising edge of cycle n, tick 2n + 1 the
    falling edge. The input changes at tick 2n + drive and the output is sampled just
    before the next rising edge. A flop on the falling edge between two rising-edge
    flops adds no cycle, and a lockup latch adds none either.
    """
    def next_edge(time, odd):
        step = math.floor(time) + 1
        return step if step % 2 == odd else step + 1

    ready = drive
    for phase in phases:
        if phase == "rise":
            ready = next_edge(ready, 0)
        elif phase == "fall":
            ready = next_edge(ready, 1)
        elif phase == "low" and math.floor(ready) % 2 == 0:
            ready = next_edge(ready, 1)
        elif phase == "high" and math.floor(ready) % 2 == 1:
            ready = next_edge(ready, 0)
    return math.floor(ready / 2)


def finish(chain):
    chain["falling"] = sum(1 for phase in chain["phases"] if phase == "fall")
    chain["cycles"] = shift_cycles(chain["phases"])
    return chain


def pad_instance(netlist, port):
    for instance, cell in netlist.cells.items():
        if instance.startswith(f"u_pad_{port}.") and cell.startswith("sg13g2_IOPad"):
            return instance
    raise ValueError(f"no pad for {port}")


def trace_fec(path):
    netlist = Netlist(path)
    tracer = Tracer(netlist)
    width = sum(1 for name in netlist.ports if name.startswith("scan_in["))
    stops = {f"scan_out[{index}]": index for index in range(width)}
    chains = []
    for index in range(width):
        chain = tracer.trace(f"scan_in[{index}]", f"scan_in[{index}]", stops)
        chain["scan_in"] = index
        chain["scan_out"] = chain.pop("end")
        chains.append(finish(chain))
    return netlist, chains


def block_ports(path):
    ports = {}
    with open(path) as source:
        text = source.read()
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M):
        ports[name] = direction
    return ports


def trace_chip(path, fec_path):
    _, fec_chains = trace_fec(fec_path)
    netlist = Netlist(path, {"fmx_fec": block_ports(fec_path)})
    test_mode = netlist.pins[pad_instance(netlist, "test_mode")]["p2c"]
    tracer = Tracer(netlist, test_mode)
    block = next(instance for instance, cell in netlist.cells.items() if cell == "fmx_fec")

    # Chains end at the fiber pads' c2p pins, or enter the block at its scan inputs
    stops = {}
    for index in range(CHIP_CHAINS):
        stops[(pad_instance(netlist, f"fiber_data_{index}"), "c2p")] = ("pad", index)
    for index in range(len(fec_chains)):
        stops[(block, f"scan_in[{index}]")] = ("block", index)

    chains = []
    for index in range(CHIP_CHAINS):
        head = netlist.pins[pad_instance(netlist, f"pix_data_{index}")]["p2c"]
        chain = tracer.trace(f"pix_data[{index}]", head, stops)
        chain["block_chain"] = None
        end_kind, end_index = chain["end"]
        if end_kind == "block":
            inside = next(item for item in fec_chains if item["scan_in"] == end_index)
            rest = tracer.trace(f"pix_data[{index}] after {block}",
                                netlist.pins[block][f"scan_out[{inside['scan_out']}]"],
                                {key: value for key, value in stops.items() if value[0] == "pad"})
            chain["block_chain"] = end_index
            chain["inverted"] ^= inside["inverted"] ^ rest["inverted"]
            chain["block_flops"] = inside["flops"]
            chain["block_latches"] = inside["latches"]
            chain["flops"] += inside["flops"] + rest["flops"]
            chain["latches"] += inside["latches"] + rest["latches"]
            chain["elements"] += [f"{block}/{element}" for element in inside["elements"]] + rest["elements"]
            flipped = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}
            block_inverted = netlist.clock_inverted(netlist.pins[block]["clk"])
            chain["phases"] += [flipped[phase] if block_inverted else phase for phase in inside["phases"]]
            chain["phases"] += rest["phases"]
            end_kind, end_index = rest["end"]
        chain["scan_in"] = index
        chain["scan_out"] = end_index
        del chain["end"]
        chains.append(finish(chain))
    return netlist, chains


def check_coverage(netlist, chains):
    """Every scan flop and lockup latch of the netlist on exactly one chain."""
    problems = []
    placed = defaultdict(int)
    for chain in chains:
        for element in chain["elements"]:
            if "/" not in element:
                placed[element] += 1
    scan_cells = [instance for instance, cell in netlist.cells.items()
                  if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_dll")]
    missing = [instance for instance in scan_cells if placed.get(instance, 0) == 0]
    repeated = [instance for instance, times in placed.items() if times > 1]
    if missing:
        problems.append(f"{len(missing)} scan cells on no chain, first {missing[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan cells on two chains, first {repeated[0]}")
    return len(scan_cells), problems


def stitch_report(log):
    """Chain lengths as the stitch stage printed them."""
    try:
        with open(log) as source:
            for line in source:
                found = re.search(r"scan_stitch: \d+ chains of ([\d, ]+) flops, (\d+) lockup", line)
                if found:
                    return [int(value) for value in found.group(1).split(",")], int(found.group(2))
    except OSError:
        pass
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist.")
    parser.add_argument("--level", choices=["fmx_fec", "fmx_chip"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="the codec block's netlist, for the chip")
    parser.add_argument("--json", help="write the chains here")
    arguments = parser.parse_args()

    if arguments.level == "fmx_fec":
        netlist, chains = trace_fec(arguments.netlist)
    else:
        netlist, chains = trace_chip(arguments.netlist, arguments.block_netlist)
    total, problems = check_coverage(netlist, chains)
    for chain in chains:
        print(f"{chain['name']} -> scan out {chain['scan_out']}: {chain['flops']} flops "
              f"({chain['falling']} on the falling edge), {chain['latches']} lockup latches, "
              f"{chain['cycles']} shift cycles{', inverted' if chain['inverted'] else ''}")
    print(f"{total} scan cells in the netlist")
    for problem in problems:
        print(problem)
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(chains, output, indent=1)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
