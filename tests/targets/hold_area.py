#!/usr/bin/env python3
# Hold buffer share of the cell area

import argparse
import re
import sys
from pathlib import Path

from targets import CELL_LEF, KIT, LEVELS, ROOT, SRAMS, Results, fail_unreadable, progress, require_run

TAG = "hold"
LIMIT_PCT = 8.0
STAGES = ["final", "route", "grt", "cts", "place"]

# The repair names each buffer it inserts for hold holdN. Synthesis maps no logic to
# the delay cells, so a delay cell is a hold cell unless the RTL instances it by name
# (the USB output pairs' delay chains), which the synthesized netlist shows
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
NETLIST_DELAY = re.compile(r"^\s*(sg13g2_dlygate\S*)\s+\\?(\S+)\s*\(", re.M)


def read_masters(lefs):
    """{master: (class, area in um2)} from LEF files."""
    masters = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if kind and size:
                masters[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return masters


def read_components(def_file):
    """[(instance, master)] of a DEF's COMPONENTS section."""
    text = Path(def_file).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_file} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{def_file} declares {section.group(1)} components and lists {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def is_cell(kind):
    """Standard cells count, fill and decap cells do not."""
    return kind[0] == "CORE" and "SPACER" not in kind


def read_rtl_delays(netlist):
    """{instance: master} of the delay cells that a synthesized netlist already holds."""
    return {name: master for master, name in NETLIST_DELAY.findall(Path(netlist).read_text())}


def is_hold(name, master, rtl_delays):
    if name.startswith("spare_") or rtl_delays.get(name) == master:
        return False
    return bool(HOLD_NAME.match(name) or DELAY_CELL.match(master))


def measure(def_file, masters, rtl_delays):
    components = read_components(def_file)
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        raise ValueError(f"{def_file} places masters without a LEF: {', '.join(unknown[:5])}")
    cells = [(name, master) for name, master in components if is_cell(masters[master][0])]
    holds = [(name, master) for name, master in cells if is_hold(name, master, rtl_delays)]
    cell_area = sum(masters[master][1] for _, master in cells)
    hold_area = sum(masters[master][1] for _, master in holds)
    return {"cells": len(cells), "cell_area": cell_area, "holds": holds, "hold_area": hold_area,
            "delay_cells": sum(1 for _, master in holds if DELAY_CELL.match(master)),
            "rtl_delays": sum(1 for name, master in cells if rtl_delays.get(name) == master)}


def share(figures):
    return 100.0 * figures["hold_area"] / figures["cell_area"] if figures["cell_area"] else None


def latest_def(level):
    """The layout that sign-off judged, or else the level's latest stage."""
    judged = ROOT / "build" / "signoff" / level / "layout" / "final.def"
    if judged.is_file():
        return judged
    for stage in STAGES:
        candidate = ROOT / "build" / level / f"{stage}.def"
        if candidate.is_file():
            return candidate
    return ROOT / "build" / level / "final.def"


def judge(results, label, figures):
    percent = share(figures)
    results.record(f"{label} hold share", percent is not None and percent < LIMIT_PCT,
                   "no standard cells" if percent is None else
                   f"{len(figures['holds'])} hold cells ({figures['delay_cells']} delay cells; "
                   f"{figures['rtl_delays']} delay cells of the RTL not counted), "
                   f"{figures['hold_area']:.0f} of {figures['cell_area']:.0f} um2, {percent:.2f}%, "
                   f"limit under {LIMIT_PCT}%")


def write_bad_def(path):
    """A small placed block whose hold cells take a fifth of the area, one of them a delay
    cell named like one of the RTL's but not in its netlist."""
    rows = [f"    - hold{index} sg13g2_buf_1 + PLACED ( {index * 960} 0 ) N ;" for index in range(3)]
    rows += ["    - u_pair.u_delay_9 sg13g2_dlygate4sd3_1 + PLACED ( 2880 0 ) N ;"]
    rows += [f"    - _{index}_ sg13g2_nand2_1 + PLACED ( {index * 960} 3780 ) N ;" for index in range(20)]
    path.write_text("VERSION 5.8 ;\nDESIGN hold_heavy ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    f"COMPONENTS {len(rows)} ;\n" + "\n".join(rows) + "\nEND COMPONENTS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="fmx_fec")
    parser.add_argument("--run", type=Path, help="sign-off run of the level, whose layout is read")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="layout (default the sign-off run's, else the level's latest stage)")
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="a hardened block's final DEF, added to the level's total")
    parser.add_argument("--netlist", type=Path,
                        help="the level's synthesized netlist (default build/LEVEL/synth.v)")
    parser.add_argument("--out", type=Path, help="report folder (default build/targets/LEVEL)")
    args = parser.parse_args()
    out = (args.out or ROOT / "build" / "targets" / args.level).resolve()
    results = Results(TAG)
    if args.run:
        require_run(results, args.run)
    def_file = (args.def_file or (args.run / "layout" / "final.def" if args.run else latest_def(args.level))).resolve()

    # Read the abstracts of every cell the levels can place
    lefs = [CELL_LEF, KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef"]
    lefs += [KIT / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS]
    lefs += sorted((ROOT / "build").glob("*/views/*.lef")) + sorted((ROOT / "build" / "kit").glob("*.lef"))
    netlists = {args.level: (args.netlist or ROOT / "build" / args.level / "synth.v").resolve()}
    for block in args.block:
        label = block.resolve().parts[-3] if block.parent.name == "layout" else block.parent.name
        netlists[label] = ROOT / "build" / label / "synth.v"
    fail_unreadable(results, "inputs", lefs + [def_file] + args.block + list(netlists.values()))
    masters = read_masters(lefs)
    progress(TAG, f"{len(masters)} masters read")

    # Measure the level, then each block and the total
    totals = {"cells": 0, "cell_area": 0.0, "holds": [], "hold_area": 0.0, "delay_cells": 0, "rtl_delays": 0}
    lines = []
    blocks = [(block.resolve().parts[-3] if block.parent.name == "layout" else block.parent.name, block.resolve())
              for block in args.block]
    for label, layout in [(args.level, def_file)] + blocks:
        progress(TAG, f"reading {layout}")
        try:
            figures = measure(layout, masters, read_rtl_delays(netlists[label]))
        except (OSError, ValueError) as error:
            results.record(f"{label} layout", False, str(error))
            continue
        judge(results, f"{label} ({layout.stem})", figures)
        lines.append(f"{label:13} {layout.stem:6} {len(figures['holds']):6} {figures['hold_area']:10.0f} "
                     f"{figures['cell_area']:12.0f} {share(figures):7.2f}")
        for key in totals:
            totals[key] += figures[key]

        # Every counted cell must be new since global placement, before which nothing
        # is repaired, or have been resized into a delay cell since
        unrepaired = ROOT / "build" / LEVELS.get(label, {}).get("placed", label) / "globalplace.def"
        if unrepaired.is_file():
            before = dict(read_components(unrepaired))
            older = [name for name, master in figures["holds"] if before.get(name) == master]
            resized = sum(1 for name, master in figures["holds"] if name in before and before[name] != master)
            results.record(f"{label} hold cells made by repair", not older,
                           f"{len(figures['holds']) - len(older) - resized} added and {resized} resized "
                           f"since {unrepaired.name}, {len(older)} unchanged")
    if args.block and len(lines) == 1 + len(args.block):
        judge(results, f"{args.level} with its blocks", totals)
        lines.append(f"{'total':13} {'':6} {len(totals['holds']):6} {totals['hold_area']:10.0f} "
                     f"{totals['cell_area']:12.0f} {share(totals):7.2f}")

    # Write the table
    out.mkdir(parents=True, exist_ok=True)
    header = f"{'level':13} {'stage':6} {'holds':>6} {'hold um2':>10} {'cell um2':>12} {'share %':>7}"
    (out / "hold_area.txt").write_text("\n".join([header] + lines) + "\n")
    print("\n".join([header] + lines))

    # A layout made of hold buffers must fail
    bad = out / "hold_heavy.def"
    write_bad_def(bad)
    figures = measure(bad, masters, {"u_pair.u_delay_0": "sg13g2_dlygate4sd3_1"})
    percent = share(figures)
    results.record("bad input rejected", percent >= LIMIT_PCT and figures["delay_cells"] == 1,
                   f"{bad.name}: {percent:.2f}% of the cell area in hold cells, "
                   f"{figures['delay_cells']} delay cell absent from the netlist counted")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
