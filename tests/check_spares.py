#!/usr/bin/env python3
# Spare clusters of a placed level

import argparse
import csv
import os
import re
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402
import pads  # noqa: E402

# Share of the level's standard-cell area that the spares take. Below the lower bound
# whole regions have gone from the plan; above the upper one the spares alone would
# use the margin that the frozen outline leaves over the 1.0 netlist
SHARE_BOUNDS = {"fmx_fec": (0.015, 0.033), "fmx_chip": (0.015, 0.059)}
SPARE_NAME = re.compile(r"^spare_([a-z]+_\d+)_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_([a-z]+_\d+)_lo(?:_\d+)?$")

# Loads that one tie cell may drive, the kit's fanout limit, which the flow keeps for
# every tie
TIE_FANOUT = 8
OUTSIDE = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "sg13g2_fill", "sg13g2_decap", "bondpad")


def placements(path):
    """Placement status, place and orientation of every component, by name."""
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as text:
        for line in text:
            match = pattern.match(line.replace("\\", ""))
            if match:
                found[match.group(1)] = (match.group(2), match.group(3), int(match.group(4)), int(match.group(5)),
                                         match.group(6))
    return found


def planned_regions(folder):
    """Count of clusters in each region, as the floorplan planned them."""
    path = os.path.join(folder, "floorplan_figures.tcl")
    if not os.path.exists(path):
        return None
    with open(path) as figures:
        text = figures.read()
    block = re.search(r"set spare_clusters \{(.*?)\n\}", text, re.S)
    counts = {}
    for line in (block.group(1).splitlines() if block else []):
        words = line.split()
        if len(words) >= 2:
            counts[words[1].lstrip("{")] = counts.get(words[1].lstrip("{"), 0) + 1
    return counts


def connections(pins):
    """A net's pins, without the points of its routed wires."""
    return sorted((instance, pin) for instance, pin in pins if not re.match(r"^[-\d*]", instance))


def pin_directions():
    """Direction of every signal pin of the standard cells, by master."""
    path = os.path.join(check_floorplan.KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    found = {}
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master = words[1]
                found[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
                found[master][pin] = None
            elif words[0] == "DIRECTION" and pin:
                found[master][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del found[master][pin]
                pin = None
            elif words[0] == "END" and words[1] == pin:
                pin = None
    return found


def spare_use(clusters, nets, directions):
    """Spares that a change put to use, each with its cluster and the pins that show it.
    A flop is used when its D has left the cluster's tie-low nets, a gate when an input
    has left them or its output drives a net, and a tie-low cell when its net reaches
    past the cluster. A used cell with an input on no net is a fault."""
    spare_pins = {}
    for net, pins in nets.items():
        for instance, pin in connections(pins):
            if instance.startswith("spare_"):
                spare_pins[(instance, pin)] = net
    ties = {}
    for net in nets:
        found = TIE_NET.match(net)
        if found:
            ties.setdefault(found.group(1), set()).add(net)
    used = {}
    faults = []
    for cluster, cells in clusters.items():
        tied = ties.get(cluster, set())
        for name, master, *_ in cells:
            pins = directions.get(master, {})
            if master.startswith("sg13g2_sdf"):
                net = spare_pins.get((name, "D"))
                if net not in tied:
                    used[name] = (cluster, f"D on {net or 'no net'}")
                if net is None:
                    faults.append(f"spare {name} is used with input D on no net")
                continue
            if master == "sg13g2_tielo":
                net = spare_pins.get((name, "L_LO"))
                outside = [instance for instance, _ in connections(nets.get(net, []))
                           if not instance.startswith(f"spare_{cluster}_")]
                if net not in tied:
                    used[name] = (cluster, f"L_LO on {net or 'no net'}")
                elif outside:
                    used[name] = (cluster, f"{net} reaches {len(outside)} pins outside the cluster")
                continue
            moved = [f"{pin} on {spare_pins[(name, pin)]}" for pin, direction in sorted(pins.items())
                     if direction == "INPUT" and spare_pins.get((name, pin), next(iter(tied), None)) not in tied]
            driven = [f"{pin} drives {spare_pins[(name, pin)]}" for pin, direction in sorted(pins.items())
                      if direction == "OUTPUT" and (name, pin) in spare_pins]
            if moved or driven:
                used[name] = (cluster, ", ".join(moved + driven))
                floating = [pin for pin, direction in sorted(pins.items())
                            if direction == "INPUT" and (name, pin) not in spare_pins]
                if floating and not master.startswith("sg13g2_antenna"):
                    faults.append(f"spare {name} is used with input {', '.join(floating)} on no net")
    return used, faults


def tie_loads(design, directions):
    """Every tie cell of the layout with the count of input pins on its net."""
    components = design["components"]
    found = {}
    for net, pins in design["nets"].items():
        pins = connections(pins)
        drivers = [(instance, pin) for instance, pin in pins
                   if components.get(instance, ("",))[0] in ("sg13g2_tielo", "sg13g2_tiehi")
                   and directions.get(components[instance][0], {}).get(pin) == "OUTPUT"]
        for instance, pin in drivers:
            loads = [(other, name) for other, name in pins if (other, name) != (instance, pin)]
            found[instance] = (net, len(loads))
    return found


def mix(config):
    words = config.get("SPARE_MIX", "").replace("\\", " ").split()
    return sorted(master for master, count in zip(words[::2], words[1::2]) for _ in range(int(count)))


def settings(level):
    """The flow's settings, with continued lines joined."""
    values = {}
    for path in ("flow/config.mk", f"flow/{level}/config.mk"):
        with open(os.path.join(ROOT, path)) as config:
            text = re.sub(r"\\\n\s*", " ", config.read())
        for line in text.splitlines():
            found = re.match(r"^(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def check(level, path, design=None, fault=None, plan_path=None, area_bound=None, used_list=None):
    faults = []
    if fault is None:
        def fault(text):
            faults.append(text)
            print(f"check_spares: FAIL {text}")
    config = settings(level)
    sizes = check_floorplan.lef_sizes()
    design = design or check_floorplan.read_def(path)
    unit = design.get("units", 1000.0)
    placed = placements(path)
    plan_path = plan_path or os.path.join(os.path.dirname(path), "spares_plan.csv")
    if not os.path.exists(plan_path):
        fault(f"no plan of spare clusters at {plan_path}")
        return faults
    with open(plan_path) as table:
        plan = list(csv.DictReader(table))
    print(f"check_spares: {len(plan)} clusters planned in {plan_path}")

    # The flow's plan against the floorplan's count by region
    regions = planned_regions(os.path.dirname(plan_path))
    listed = {}
    for row in plan:
        listed[row["region"]] = listed.get(row["region"], 0) + 1
    if regions is None:
        fault("no floorplan figures beside the plan")
    elif regions != listed:
        fault(f"the floorplan planned {regions} clusters by region, the flow placed {listed}")

    # Each planned cluster whole, fixed, unmoved and of the planned cells
    clusters = {}
    for name, (master, status, x, y, orient) in placed.items():
        found = SPARE_NAME.match(name)
        if found:
            clusters.setdefault(found.group(1), []).append((name, master, status, x / unit, y / unit))
        elif name.startswith("spare_"):
            fault(f"{name} is a spare that no cluster names")
    spares = {cluster: list(cells) for cluster, cells in clusters.items()}
    wanted = mix(config)
    centres = []
    for row in plan:
        cells = clusters.pop(row["cluster"], [])
        if not cells:
            fault(f"cluster {row['cluster']} ({row['region']}) is missing")
            continue
        masters = sorted(master for _, master, *_ in cells)
        if masters != wanted:
            fault(f"cluster {row['cluster']} holds {len(cells)} cells of other masters than the mix")
        loose = [name for name, _, status, *_ in cells if status != "FIXED"]
        if loose:
            fault(f"cluster {row['cluster']} has {len(loose)} cells not fixed, such as {loose[0]}")
        left = min(x for *_, x, y in cells)
        bottom = min(y for *_, x, y in cells)
        right = max(x + sizes[master][0] for _, master, _, x, y in cells)
        top = max(y + sizes[master][1] for _, master, _, x, y in cells)
        x, y, width, height = (float(row[key]) for key in ("x", "y", "width", "height"))
        if max(abs(left - x), abs(bottom - y), abs(right - x - width), abs(top - y - height)) > 0.005:
            fault(f"cluster {row['cluster']} lies at ({left:.2f}, {bottom:.2f}), planned at ({x:.2f}, {y:.2f})")
        centres.append((row["region"], (left + right) / 2, (bottom + top) / 2))
    for name in clusters:
        fault(f"cluster {name} is not in the plan")

    # Used and free cells of each cluster, against the list of the change that used them
    directions = pin_directions()
    used, problems = spare_use(spares, design["nets"], directions)
    for problem in problems:
        fault(problem)
    for cluster, cells in sorted(spares.items()):
        names = sorted(name for name, *_ in cells if name in used)
        print(f"check_spares: cluster {cluster}: {len(names)} used, {len(cells) - len(names)} free"
              + "".join(f"\n    {name}: {used[name][1]}" for name in names))
    total = sum(len(cells) for cells in spares.values())
    print(f"check_spares: {len(used)} used and {total - len(used)} free spare cells in {len(spares)} clusters")

    # No tie cell drives more than the fanout limit, in a cluster or elsewhere
    loads = tie_loads(design, directions)
    over = {name: value for name, value in loads.items() if value[1] > TIE_FANOUT}
    for name, (net, count) in sorted(over.items()):
        fault(f"tie cell {name} drives {count} inputs on {net}, over the limit of {TIE_FANOUT}")
    spare_ties = {name: value for name, value in loads.items() if name.startswith("spare_")}
    counts = sorted({count for _, count in spare_ties.values()})
    print(f"check_spares: {len(loads)} tie cells, {len(over)} over {TIE_FANOUT} loads; the {len(spare_ties)} "
          f"tie cells of the clusters drive {', '.join(str(count) for count in counts) or 'no'} inputs each")
    listed = set()
    if used_list:
        with open(used_list) as text:
            listed = {line.strip() for line in text if line.strip() and not line.startswith("#")}
    for name in sorted(set(used) - listed):
        fault(f"{name} is used ({used[name][1]}) but not listed{' in ' + used_list if used_list else ''}")
    for name in sorted(listed - set(used)):
        fault(f"{name} is listed in {used_list} but is {'free' if name in placed else 'no spare of the layout'}")
    if used_list and listed == set(used):
        print(f"check_spares: the {len(used)} used cells are those listed in {used_list}")

    # Every spare net as the flow made it: no buffer, no new load, no pin taken off. A
    # used cell's inputs may leave the tie-low net, and its output may take new loads
    components = design["components"]
    baseline_path = os.path.join(os.path.dirname(plan_path), "globalplace.def")
    if not os.path.exists(baseline_path):
        fault(f"no layout at {baseline_path} to compare the spare nets with")
    else:
        baseline = check_floorplan.read_def(baseline_path)["nets"] if baseline_path != path else design["nets"]
        made = {net: connections(pins) for net, pins in baseline.items() if net.startswith("spare_")}
        now = {net: connections(pins) for net, pins in design["nets"].items() if net.startswith("spare_")}
        changed = 0
        for net in sorted(set(made) | set(now)):
            if net not in now:
                fault(f"spare net {net} is gone")
                continue
            if net not in made:
                fault(f"spare net {net} was added after the spares were placed")
                continue
            if now[net] == made[net]:
                continue
            drivers = [(instance, pin) for instance, pin in made[net]
                       if directions.get(components.get(instance, ("",))[0], {}).get(pin) == "OUTPUT"]
            taken = [(instance, pin) for instance, pin in made[net] if (instance, pin) not in now[net]]
            added = [(instance, pin) for instance, pin in now[net] if (instance, pin) not in made[net]]
            cluster = TIE_NET.match(net).group(1) if TIE_NET.match(net) else None
            wrong = [f"{instance}/{pin} taken off" for instance, pin in taken
                     if not (instance in used and used[instance][0] == cluster and
                             directions[components[instance][0]].get(pin) == "INPUT")]
            if not any(instance in used for instance, _ in drivers):
                wrong += [f"{instance}/{pin} added" for instance, pin in added]
            if wrong:
                fault(f"spare net {net} has changed pins, such as {wrong[0]}")
            else:
                changed += 1
        print(f"check_spares: {len(now)} spare nets against {len(made)} in {baseline_path}, "
              f"{changed} of them changed by used cells alone")

        # Every spare cell where the flow put it, of the same master
        first = {name: place for name, place in placements(baseline_path).items() if name.startswith("spare_")}
        for name, place in sorted(first.items()):
            if name in placed and placed[name] != place:
                fault(f"spare {name} is now {placed[name][0]} at ({placed[name][2] / unit:.2f}, {placed[name][3] / unit:.2f}), "
                      f"placed as {place[0]} at ({place[2] / unit:.2f}, {place[3] / unit:.2f})")

    # Share of the standard-cell area
    spare_area = 0.0
    cell_area = 0.0
    points = []
    for name, (master, x, y, _) in components.items():
        if not master.startswith("sg13g2_") or master.startswith(OUTSIDE) or x is None:
            continue
        width, height = sizes[master]
        cell_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
        else:
            points.append((x / unit + width / 2, y / unit + height / 2))
    share = spare_area / cell_area if cell_area else 0.0
    low, high = SHARE_BOUNDS[level]
    print(f"check_spares: spares {spare_area:.0f} um2, {share:.2%} of {cell_area:.0f} um2 of standard cells "
          f"(bounds {low:.1%} to {high:.1%})")
    if not low <= share <= high:
        fault(f"the spares take {share:.2%} of the standard-cell area, outside {low:.1%} to {high:.1%}")

    # Placed cells and macros against the frozen die's bound on A
    if area_bound:
        macro_area = sum(sizes[master][0] * sizes[master][1] for master, x, y, _ in components.values()
                         if not master.startswith(("sg13g2_", "bondpad")) and x is not None)
        placed = cell_area + macro_area
        print(f"check_spares: A is {placed:.0f} um2 placed ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of "
              f"macros), against {area_bound:.0f} um2 for the frozen die")
        if placed > area_bound:
            fault(f"A of {placed:.0f} um2 passes the frozen die's {area_bound:.0f} um2")

    # Reach: from every standard cell to its nearest cluster, by region
    if centres and points:
        report_reach(level, config, design, sizes, unit, numpy.array(points),
                     numpy.array([(x, y) for _, x, y in centres]))
    return faults


def report_reach(level, config, design, sizes, unit, points, centres):
    rows = design["rows"]
    lx = min(row[0] for row in rows) / unit
    ly = min(row[1] for row in rows) / unit
    ux = max(row[0] + row[2] * row[4] for row in rows) / unit
    uy = max(row[1] for row in rows) / unit + floorplan.ROW_HEIGHT
    boxes = {}
    for name, (master, x, y, _) in design["components"].items():
        if not master.startswith(("sg13g2_", "bondpad")) and master in sizes:
            width, height = sizes[master]
            boxes[name] = (x / unit, y / unit, x / unit + width, y / unit + height)

    distance = numpy.sqrt(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    region = numpy.full(len(points), "logic", dtype=object)
    if level == "fmx_chip":
        band = float(config.get("BAND", 100))
        halo = float(config.get("MACRO_HALO", 10))
        for box, _ in floorplan.channels(boxes, float(config.get("CHANNEL", 80)), halo):
            inside = ((points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) &
                      (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
            region[inside] = "channel"
        edge = numpy.minimum.reduce([points[:, 0] - lx, points[:, 1] - ly, ux - points[:, 0], uy - points[:, 1]])
        region[edge <= band] = "band"
    else:
        sram = next(iter(boxes.values()))
        above = ((points[:, 0] >= sram[0]) & (points[:, 0] <= sram[2]) &
                 (points[:, 1] >= sram[3]) & (points[:, 1] <= sram[3] + 60))
        region[above] = "sram"
    names = ["band", "channel", "logic"] if level == "fmx_chip" else ["sram", "logic"]
    names.append("all")
    for name in names:
        chosen = distance if name == "all" else distance[region == name]
        if len(chosen) == 0:
            continue
        print(f"check_spares: reach {level} {name}: {len(chosen)} cells, worst {chosen.max():.0f} um, "
              f"95% within {numpy.percentile(chosen, 95):.0f} um, median {numpy.median(chosen):.0f} um")


def drop_cluster(path, cluster, out):
    """A copy of a layout with one cluster's cells taken out."""
    prefix = f"- spare_{cluster}_"
    dropped = 0
    section = None
    with open(path) as source, open(out, "w") as copy:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "END"):
                section = words[0]
            if section == "COMPONENTS" and line.lstrip().startswith(prefix):
                dropped += 1
                continue
            copy.write(line)
    return dropped


def overload_tie(path, cluster, out):
    """A copy of a layout in which one input of the cluster moves from its second tie-low
    net to its first, so that the first tie cell drives one input more."""
    first = f"spare_{cluster}_lo"
    second = f"spare_{cluster}_lo_1"
    with open(path) as source:
        text = source.read()
    blocks = {}
    for name in (first, second):
        found = re.search(r"(?m)^\s*- " + re.escape(name) + r" (.*?);", text, re.S)
        if not found:
            sys.exit(f"check_spares: no net {name} in {path}")
        blocks[name] = found
    moved = re.search(r"\( (spare_\S+) (?!L_LO )(\w+) \)", blocks[second].group(1))
    if not moved:
        sys.exit(f"check_spares: net {second} has no spare input to move")
    pin = moved.group(0)
    changed = {second: blocks[second].group(0).replace(pin + " ", "", 1),
               first: blocks[first].group(0).replace(f"- {first} ", f"- {first} {pin} ", 1)}
    for name, block in changed.items():
        text = text.replace(blocks[name].group(0), block, 1)
    with open(out, "w") as copy:
        copy.write(text)
    return pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--plan", help="planned clusters (default: spares_plan.csv beside the layout)")
    parser.add_argument("--drop", metavar="CLUSTER", help="check a copy of the layout without this cluster")
    parser.add_argument("--fault", metavar="CLUSTER",
                        help="check a copy of the layout in which the cluster's first tie-low cell takes one more input")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the layout breaks a rule")
    parser.add_argument("--used", metavar="LIST",
                        help="the spares that a change used, one a line (default: none may be used)")
    parser.add_argument("--frozen-die", action="store_true",
                        help="bound A, the placed cells and macros, by the frozen die at the core utilization")
    args = parser.parse_args()

    path = args.path
    plan = args.plan or os.path.join(os.path.dirname(path), "spares_plan.csv")
    if args.drop:
        path = os.path.join(os.path.dirname(args.path), f"spares_without_{args.drop}.def")
        dropped = drop_cluster(args.path, args.drop, path)
        print(f"check_spares: {path} has cluster {args.drop} taken out ({dropped} cells)")
    if args.fault:
        path = os.path.join(os.path.dirname(args.path), f"spares_overloaded_{args.fault}.def")
        pin = overload_tie(args.path, args.fault, path)
        print(f"check_spares: {path} has {pin} moved onto spare_{args.fault}_lo")
    print(f"check_spares: {args.level} from {path}")
    area_bound = None
    if args.frozen_die:
        config = settings(args.level)
        side = float(config["DIE_SIDE"]) - 2 * (pads.RING_DEPTH + float(config["CORE_MARGIN"]))
        area_bound = side * side * float(config["CORE_UTILIZATION"])
    if args.used and not os.path.exists(args.used):
        print(f"check_spares: FAIL no list of used spares at {args.used}")
        return 1
    faults = check(args.level, path, plan_path=plan, area_bound=area_bound, used_list=args.used)
    if args.expect_fail:
        if args.fault and not any(f"on spare_{args.fault}_lo, over the limit" in text for text in faults):
            print(f"check_spares: FAIL the overloaded tie cell of cluster {args.fault} was not caught")
            return 1
        if faults:
            print(f"check_spares: the bad layout was caught ({len(faults)} faults)")
            return 0
        print("check_spares: FAIL the bad layout passed")
        return 1
    print(f"check_spares: {'FAIL' if faults else 'PASS'} with {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
