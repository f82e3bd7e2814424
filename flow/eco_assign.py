#!/usr/bin/env python3
# Spare cell assignment of a metal-only change

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import eco_def  # noqa: E402

HELD_LAYERS = ("Metal4", "Metal5", "TopMetal1", "TopMetal2")

# A branch taps its net's wire on these layers, 0.8 um from the wire's ends and vias,
# on the crossing tracks, and the tap is 1.2 um of that wire
TAP_LAYERS = ("Metal2", "Metal3")
TAP_CLEARANCE = 800
TAP_LENGTH = 600
TAP_GRID = (480, 420)
INPUT_PINS = ("A", "B", "C", "D", "A1", "A2", "B1", "B2", "S", "A0", "B_N", "A_N")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd)")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp|mux2)")


class AssignError(Exception):
    pass


def parse_patch(path):
    # Gates of the mapped patch: name, cell, and pin to net
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";") + 1:]
    gates = []
    for cell, name, pins in re.findall(r"(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);", body):
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        gates.append({"name": name, "cell": cell, "pins": {pin: net.strip() for pin, net in connections.items()}})
    if not gates:
        raise AssignError(f"{path}: no gates")
    return gates


def read_ports(path):
    rows = list(csv.DictReader(open(path)))
    ports = {}
    settings = collections.defaultdict(list)
    for row in rows:
        if row["kind"] in ("register", "flop_output", "flop_input", "old_d", "new_d"):
            ports[row["port"]] = (row["kind"], row["object"])
        else:
            settings[row["kind"]].append((row["port"], row["object"]))
    return ports, settings


class Design:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.pins_of = {}
        for name in layout.order:
            connections = layout.connections(name)
            self.pins_of[name] = connections
            for connection in connections:
                self.net_of[connection] = name
        self.by_plain = {eco_def.unescape(name): name for name in layout.components}

    def master(self, instance):
        return self.layout.components[instance][0]

    def centre(self, instance):
        master, x, y, _ = self.layout.components[instance]
        width, height = self.lef.sizes.get(master, (0, 0))
        return (x + width * self.layout.dbu / 2, y + height * self.layout.dbu / 2)

    def pin_box(self, instance, pin):
        master, x, y, orient = self.layout.components[instance]
        boxes = [box for box in self.lef.pins[master].get(pin, []) if box[0] == "Metal1"]
        if not boxes:
            raise AssignError(f"{instance}/{pin}: no Metal1 pin shape in {master}")
        placed = [eco_def.transform(box[1:], (x, y), orient, self.lef.sizes[master], self.layout.dbu) for box in boxes]
        return (min(box[0] for box in placed), min(box[1] for box in placed),
                max(box[2] for box in placed), max(box[3] for box in placed))

    def register(self, plain):
        # A register by its RTL name: the flop whose instance name starts with it
        found = [name for plain_name, name in self.by_plain.items() if plain_name.startswith(plain + "$")]
        if len(found) != 1:
            raise AssignError(f"register {plain}: {len(found)} flops match")
        return found[0]

    def driver(self, net):
        for instance, pin in self.pins_of[net]:
            if instance == "PIN":
                return ("PIN", pin)
            if self.lef.directions.get(self.master(instance), {}).get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def root(self, instance, pin, cells):
        # Follow a pin's net back through the given cells to where it starts
        net = self.net_of.get((instance, pin))
        seen = []
        while net is not None:
            seen.append(net)
            source = self.driver(net)
            if source is None or source[0] == "PIN" or not cells.match(self.master(source[0])):
                return net, seen
            inputs = [p for p in ("A", "CLK", "GATE", "A0") if (source[0], p) in self.net_of]
            if not inputs:
                return net, seen
            net = self.net_of[(source[0], inputs[0])]
        return None, seen

    def layers(self, net):
        return set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\S+)", self.layout.routing(net)))


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="Assign a mapped patch to free spare cells")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from the patch's centre")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"eco_assign: reading {arguments.layout}")
    lef = eco_def.Lef(arguments.lef)
    layout = eco_def.Def(arguments.layout)
    lef.via_layers.update(layout.via_layers)
    design = Design(layout, lef)
    dbu = layout.dbu
    gates = parse_patch(arguments.patch)
    ports, settings = read_ports(arguments.ports)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Find the patch's inputs and outputs in the released netlist
    port_nets = {}
    port_places = {}
    reference = None
    for port, (kind, plain) in ports.items():
        if kind == "register":
            flop = design.register(plain)
            port_nets[port] = design.net_of[(flop, "Q")]
            port_places[port] = design.centre(flop)
        elif kind in ("old_d", "new_d"):
            reference = design.register(plain)
            port_places[port] = design.centre(reference)
            if kind == "old_d":
                port_nets[port] = design.net_of[(reference, "D")]
    if reference is None:
        raise AssignError("no register takes the patch's new D net")
    for port, net in port_nets.items():
        print(f"eco_assign: port {port} is net {net}")
    anchor = tuple(sum(place[i] for place in port_places.values()) / len(port_places) for i in (0, 1))

    # Free spares: inputs on their cluster's tie-low cell, output open
    clusters = collections.defaultdict(list)
    for instance in layout.components:
        found = re.match(r"^spare_([a-z]+_\d+)_(\d+)_", instance)
        if found:
            clusters[found.group(1)].append(instance)
    free = collections.defaultdict(list)
    for cluster, cells in clusters.items():
        # A cluster has a tie-low net for each 8 inputs: spare_<cluster>_lo, then _lo_1 on
        tie = re.compile(rf"^spare_{cluster}_lo(_\d+)?$")
        for instance in cells:
            master = design.master(instance)
            directions = lef.directions[master]
            inputs = [pin for pin, direction in directions.items() if direction == "INPUT"
                      and pin not in ("SCD", "SCE", "CLK", "RESET_B")]
            outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
            if not inputs or master in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            if any(not tie.match(design.net_of.get((instance, pin)) or "") for pin in inputs):
                continue
            if master.startswith("sg13g2_sdf"):
                free[(master, cluster)].append(instance)
            elif all(len(design.pins_of.get(design.net_of.get((instance, pin)), [])) <= 1 for pin in outputs):
                free[(master, cluster)].append(instance)
    cluster_places = {cluster: tuple(sum(design.centre(cell)[i] for cell in cells) / len(cells) for i in (0, 1))
                      for cluster, cells in clusters.items()}
    near = sorted((distance(place, anchor) / dbu, cluster) for cluster, place in cluster_places.items()
                  if distance(place, anchor) / dbu <= arguments.reach)
    print(f"eco_assign: {len(clusters)} clusters, {len(near)} within {arguments.reach:.0f} um of the patch at "
          f"({anchor[0] / dbu:.1f}, {anchor[1] / dbu:.1f})")

    # Count each type against the free spares of the near clusters
    needed = collections.Counter(gate["cell"] for gate in gates)
    flop_master = settings["flop"][0][1] if settings.get("flop") else "sg13g2_sdfrbp_1"
    needed[flop_master] += 1
    short = []
    counts = []
    for master, count in sorted(needed.items()):
        available = sum(len(free[(master, cluster)]) for _, cluster in near)
        counts.append((master, count, available))
        print(f"eco_assign: {master}: {count} needed, {available} free in the near clusters")
        if available < count:
            short.append(master)
    if short:
        raise AssignError(f"too few free spares within {arguments.reach:.0f} um: {', '.join(short)}")
    pool = {key: list(cells) for key, cells in free.items() if key[1] in {cluster for _, cluster in near}}

    def take(master, place, accept=None):
        choices = [(distance(design.centre(cell), place), cell, key) for key, cells in pool.items()
                   if key[0] == master for cell in cells if accept is None or accept(cell)]
        if not choices:
            raise AssignError(f"no free {master} left near ({place[0] / dbu:.1f}, {place[1] / dbu:.1f})")
        best = min(choices)
        pool[best[2]].remove(best[1])
        return best[1], best[0] / dbu

    # Take a core-domain flop on the reference register's clock tree
    clock_root, _ = design.root(reference, "CLK", CLOCK_CELLS)
    reset_root, _ = design.root(reference, "RESET_B", BUFFERS)

    def same_clock(cell):
        return design.root(cell, "CLK", CLOCK_CELLS)[0] == clock_root

    flop, flop_distance = take(flop_master, anchor, same_clock)
    print(f"eco_assign: flop {flop}, {flop_distance:.1f} um from the patch, clock from {clock_root}")
    port_nets["__flop_q"] = design.net_of.get((flop, "Q"))
    flop_cluster = re.match(r"^spare_([a-z]+_\d+)_\d+_", flop).group(1)

    # Assign the gates in order from the inputs, each to the free spare nearest its neighbours
    output_pin = {gate["name"]: next(pin for pin in gate["pins"] if lef.directions[gate["cell"]][pin] == "OUTPUT")
                  for gate in gates}
    places = dict(port_places)
    places["lock_lost"] = design.centre(flop)
    places["lock_lost_d"] = design.centre(flop)
    assigned = {}
    for gate in gates:
        neighbours = [places[net] for net in gate["pins"].values() if net in places]
        for other in gates:
            if other["name"] in assigned and set(other["pins"].values()) & set(gate["pins"].values()):
                neighbours.append(design.centre(assigned[other["name"]][0]))
        target = tuple(sum(place[i] for place in neighbours) / len(neighbours) for i in (0, 1)) if neighbours else anchor
        assigned[gate["name"]] = take(gate["cell"], target)

    # Then swap gates between spares of their type while the patch's wire length falls.
    # A gate on a net of the released layout counts the way to that net's nearest pin
    pins_at = {port: [design.centre(instance) for instance, _ in design.pins_of[net] if instance != "PIN"]
               for port, net in port_nets.items() if net is not None and port != "__flop_q"}
    pins_at["lock_lost"] = [design.centre(flop)] + [design.centre(instance) for instance, _ in
                                                     design.pins_of.get(port_nets["__flop_q"], []) if instance != flop]
    fixed = {"lock_lost_d": [design.centre(flop)], "read_d_2_new": [design.centre(reference)]}
    patch_nets = sorted({net for gate in gates for net in gate["pins"].values()})

    def length(cells):
        total = 0.0
        for net in patch_nets:
            members = [design.centre(cells[gate["name"]]) for gate in gates if net in gate["pins"].values()]
            if net in pins_at:
                total += sum(min(abs(m[0] - p[0]) + abs(m[1] - p[1]) for p in pins_at[net]) for m in members)
                continue
            points = members + fixed.get(net, [])
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    cells = {name: cell for name, (cell, _) in assigned.items()}
    best = length(cells)
    improved = True
    while improved:
        improved = False
        for gate in gates:
            name = gate["name"]
            spare_pool = [cell for key, free_cells in pool.items() if key[0] == gate["cell"] for cell in free_cells]
            partners = [other["name"] for other in gates if other["cell"] == gate["cell"] and other["name"] != name]
            for option in spare_pool + partners:
                trial = dict(cells)
                if option in cells:
                    trial[name], trial[option] = cells[option], cells[name]
                else:
                    trial[name] = option
                cost = length(trial)
                if cost < best - 1:
                    if option not in cells:
                        key = (gate["cell"], re.match(r"^spare_([a-z]+_\d+)_\d+_", option).group(1))
                        pool[key].remove(option)
                        old_key = (gate["cell"], re.match(r"^spare_([a-z]+_\d+)_\d+_", cells[name]).group(1))
                        pool[old_key].append(cells[name])
                    cells, best, improved = trial, cost, True
    print(f"eco_assign: patch wire length estimate {best / dbu:.1f} um")

    # Distance of each gate from the centre of what it connects to
    def neighbour_distance(gate):
        points = []
        for net in gate["pins"].values():
            points += pins_at.get(net, []) + fixed.get(net, [])
            points += [design.centre(cells[other["name"]]) for other in gates
                       if other is not gate and net in other["pins"].values()]
        centre = tuple(sum(point[i] for point in points) / len(points) for i in (0, 1))
        return distance(design.centre(cells[gate["name"]]), centre) / dbu

    assigned = {gate["name"]: (cells[gate["name"]], neighbour_distance(gate)) for gate in gates}

    # Connections: new nets, taken off the tie cells, and the moved D and reset pins
    edits = []
    changes = collections.OrderedDict()

    def change(net, what):
        changes.setdefault(net, []).append(what)

    new_net = {}
    for gate in gates:
        net = gate["pins"][output_pin[gate["name"]]]
        if net in ("lock_lost_d", "read_d_2_new"):
            new_net[net] = f"eco2_{net}"
        elif net not in ports:
            new_net[net] = f"eco2_{gate['name'].strip('_')}"

    def net_for(port_net):
        if port_net in new_net:
            return new_net[port_net]
        if port_net == "lock_lost":
            return port_nets["__flop_q"]
        if port_net in port_nets:
            return port_nets[port_net]
        raise AssignError(f"patch net {port_net} has no driver")

    for net in sorted(set(new_net.values())):
        edits.append(("create_net", net))
        change(net, "new")
    for gate in gates:
        cell = assigned[gate["name"]][0]
        for pin, net in gate["pins"].items():
            old = design.net_of.get((cell, pin))
            target = net_for(net)
            if old is not None:
                edits.append(("disconnect", cell, pin))
                change(old, f"loses {cell}/{pin}")
            edits.append(("connect", cell, pin, target))
            if not target.startswith("eco2_"):
                change(target, f"gains {cell}/{pin}")
    tie_flop = design.net_of[(flop, "D")]
    edits.append(("disconnect", flop, "D"))
    edits.append(("connect", flop, "D", new_net["lock_lost_d"]))
    change(tie_flop, f"loses {flop}/D")
    old_d = design.net_of[(reference, "D")]
    edits.append(("disconnect", reference, "D"))
    edits.append(("connect", reference, "D", new_net["read_d_2_new"]))
    change(old_d, f"loses {reference}/D")

    # Put the flop on the register file's reset unless it is there already
    flop_reset = design.net_of[(flop, "RESET_B")]
    flop_reset_root, flop_reset_path = design.root(flop, "RESET_B", BUFFERS)
    if flop_reset_root == reset_root:
        reset_note = f"already on the register file's reset: {flop_reset} from {reset_root}"
    else:
        candidates = [(distance(design.centre(flop), design.centre(instance)), design.net_of[(instance, "RESET_B")])
                      for (instance, pin), net in design.net_of.items()
                      if pin == "RESET_B" and instance != flop and not instance.startswith("spare_")
                      and design.root(instance, "RESET_B", BUFFERS)[0] == reset_root]
        if not candidates:
            raise AssignError("no reset net of the register file found")
        target = min(candidates)[1]
        edits.append(("disconnect", flop, "RESET_B"))
        edits.append(("connect", flop, "RESET_B", target))
        change(flop_reset, f"loses {flop}/RESET_B")
        change(target, f"gains {flop}/RESET_B")
        reset_note = f"moved from {flop_reset} (from {flop_reset_root}) to {target} (from {reset_root})"
    print(f"eco_assign: flop reset {reset_note}")

    # Swap the revision bits between the two tie cells of their pair
    for bit, module in settings.get("revision", []):
        for number in bit.split():
            high = design.by_plain[f"{module}.g_bit[{number}].u_tie_hi"]
            low = design.by_plain[f"{module}.g_bit[{number}].u_tie_lo"]
            high_net = design.net_of[(high, "L_HI")]
            low_net = design.net_of[(low, "L_LO")]
            edits += [("disconnect", high, "L_HI"), ("disconnect", low, "L_LO"),
                      ("connect", high, "L_HI", low_net), ("connect", low, "L_LO", high_net)]
            change(high_net, f"revision bit {number}: driver {high}/L_HI to {low}/L_LO")
            change(low_net, f"revision bit {number}: driver {low}/L_LO to {high}/L_HI")

    # Route each changed net anew, or keep its wires and add a branch where it
    # reaches above Metal3, so that the layers from Via3 up stay as they are
    modes = {}
    for net, what in changes.items():
        if net.startswith("eco2_"):
            modes[net] = ("route", "")
            continue
        high = sorted(design.layers(net) & set(HELD_LAYERS))
        if not high:
            modes[net] = ("route", "")
        elif all(item.startswith("gains") for item in what):
            modes[net] = ("branch", " ".join(high))
        else:
            raise AssignError(f"net {net} reaches {', '.join(high)} and loses a pin: {'; '.join(what)}")

    # Tap each branch on the net's own Metal2 or Metal3 wire, at the point nearest to its
    # new loads on a track crossing, clear of the net's vias on that layer
    taps = {}
    for net, (mode, _) in modes.items():
        if mode != "branch":
            continue
        loads = [item.split()[1].split("/") for item in changes[net]]
        centre = tuple(sum(design.centre(instance)[i] for instance, _ in loads) / len(loads) for i in (0, 1))
        shapes = eco_def.wire_shapes(layout.routing(net), lef, None, dbu)
        vias = [(shape[3], lef.via_layers.get(shape[2], [])) for shape in shapes if shape[0] == "via"]
        options = []
        for shape in shapes:
            if shape[0] != "wire" or shape[1] not in TAP_LAYERS:
                continue
            layer, (x1, y1, x2, y2) = shape[1], shape[2]
            upright = (y2 - y1) > (x2 - x1)
            start, end = (y1, y2) if upright else (x1, x2)
            grid = TAP_GRID[1] if upright else TAP_GRID[0]
            target = centre[1] if upright else centre[0]
            low = start + TAP_CLEARANCE
            high = end - TAP_CLEARANCE
            if high < low:
                continue
            place = min(max(target, low), high)
            place = int(round(place / grid)) * grid
            if place < low:
                place += grid
            if place > high:
                continue
            point = ((x1 + x2) // 2, place) if upright else (place, (y1 + y2) // 2)
            if any(layer in layers and abs(point[0] - via[0]) < TAP_CLEARANCE and abs(point[1] - via[1]) < TAP_CLEARANCE
                   for via, layers in vias):
                continue
            half = (x2 - x1) // 2 if upright else (y2 - y1) // 2
            window = ((point[0] - half, point[1] - TAP_LENGTH, point[0] + half, point[1] + TAP_LENGTH) if upright
                      else (point[0] - TAP_LENGTH, point[1] - half, point[0] + TAP_LENGTH, point[1] + half))
            options.append((distance(point, centre), layer, point, window))
        if not options:
            raise AssignError(f"net {net}: no Metal2 or Metal3 wire to tap")
        _, layer, point, window = min(options)
        taps[net] = (layer, point, window)
        print(f"eco_assign: {eco_def.unescape(net)} tapped on {layer} at ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}), "
              f"{distance(point, centre) / dbu:.1f} um from its new loads")

    # Write the assignment table, the net list, the edits and the taps
    with open(out / "assign.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["patch_gate", "type", "spare", "distance_um"])
        writer.writerow(["lock_lost (register)", flop_master, flop, f"{flop_distance:.1f}"])
        for gate in gates:
            cell, far = assigned[gate["name"]]
            writer.writerow([gate["name"], gate["cell"], cell, f"{far:.1f}"])
    with open(out / "nets.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "route", "layers_held", "change"])
        for net, what in changes.items():
            mode, high = modes[net]
            writer.writerow([eco_def.unescape(net), mode, high, "; ".join(what)])
    with open(out / "edits.txt", "w") as stream:
        for edit in edits:
            stream.write(" ".join(edit) + "\n")
    with open(out / "taps.txt", "w") as stream:
        for net, (layer, point, window) in taps.items():
            stream.write(f"{net} {layer} {point[0]} {point[1]} {' '.join(str(value) for value in window)}\n")
    with open(out / "timing_pins.txt", "w") as stream:
        stream.write(f"{flop} D\n{flop} Q\n{reference} D\n")
        for gate in gates:
            stream.write(f"{assigned[gate['name']][0]} {output_pin[gate['name']]}\n")
    with open(out / "used.txt", "w") as stream:
        for cell in sorted([flop] + [cell for cell, _ in assigned.values()]):
            stream.write(cell + "\n")
    with open(out / "counts.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["type", "needed", "free_near"])
        writer.writerows(counts)
    used = collections.Counter(re.match(r"^spare_([a-z]+_\d+)_\d+_", cell).group(1) for cell, _ in assigned.values())
    used[flop_cluster] += 1
    print(f"eco_assign: {len(gates)} gates and a flop on {len(used)} clusters: "
          + ", ".join(f"{cluster} {count}" for cluster, count in sorted(used.items())))
    print(f"eco_assign: {len(changes)} nets change their pins, {sum(1 for mode, _ in modes.values() if mode == 'branch')} "
          f"keep their wires and get a branch")
    print(f"eco_assign: farthest gate {max(far for _, far in assigned.values()):.1f} um from its neighbours")


if __name__ == "__main__":
    try:
        main()
    except (AssignError, eco_def.DefError) as error:
        sys.exit(f"eco_assign: {error}")
