#!/usr/bin/env python3
# Report of a run of the kit's KLayout DRC runner (run_drc.py), main and extra rules.
#
# A run can be judged only when it finished, every table that it started completed,
# the extra rules (sg13g2_maximal) and, unless left out on purpose, the density rules
# ran, and its results are the runner's one merged database. The layout passes when it
# has no marker. A marker is the kit's own when the same runner, run on a kit cell's
# layout alone as the kit delivers it (--kit-cell NAME=RUN_DIR), gives a marker of the
# same rule at the same place, moved by an instance of that cell in the top cell. Those
# are listed apart and not counted; every other marker fails. With --expect RULE the
# run must instead hold markers of RULE, as a bad case does. Runs in a Python that has
# the klayout module.

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

EXAMPLES = 5


def run_problems(run_dir, density):
    """What keeps a run from being judged, as a list of sentences."""
    problems = []
    run_logs = sorted(run_dir.glob("drc_run_*.log"))
    if len(run_logs) != 1:
        return [f"{len(run_logs)} runner logs in {run_dir}, expected 1"], 0
    run_log = run_logs[0].read_text(errors="replace")
    if "Total DRC Run time" not in run_log:
        problems.append(f"the runner did not finish ({run_logs[0].name})")
    for line in run_log.splitlines():
        if "generated an exception" in line or "Traceback" in line:
            problems.append(f"runner: {line.strip()}")
    table_logs = sorted(path for path in run_dir.glob("*.log") if not path.name.startswith("drc_run_"))
    if not table_logs:
        problems.append("no table logs")
    for path in table_logs:
        text = path.read_text(errors="replace")
        if not re.search(r"KLayout DRC run for .* completed in", text):
            problems.append(f"{path.name} did not complete")
        if re.search(r"^ERROR|RuntimeError|Exception", text, re.MULTILINE):
            problems.append(f"{path.name} reports an error")
    names = [path.name for path in table_logs]
    if not any(name.endswith("_sg13g2_maximal.log") for name in names):
        problems.append("the extra rules (sg13g2_maximal) did not run")
    if density and not any(name.endswith("_density.log") for name in names):
        problems.append("the density rules did not run")
    if len(list(run_dir.glob("*.lyrdb"))) != 1:
        problems.append(f"{len(list(run_dir.glob('*.lyrdb')))} result databases, expected the runner's merged one")
    return problems, len(table_logs)


def markers(run_dir):
    """Each marker of a run as (rule, box in the top cell's um), one for each place of its cell."""
    found = []
    for path in sorted(run_dir.glob("*.lyrdb")):
        results = rdb.ReportDatabase("")
        results.load(str(path))
        for item in results.each_item():
            rule = results.category_by_id(item.category_id()).name()
            cell = results.cell_by_id(item.cell_id())
            transforms = [reference.trans for reference in cell.each_reference()] or [db.DCplxTrans()]
            for value in item.each_value():
                if value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_box():
                    box = value.box()
                elif value.is_edge():
                    box = value.edge().bbox()
                else:
                    continue
                for transform in transforms:
                    found.append((rule, box.transformed(transform)))
                break
            else:
                found.append((rule, None))
    return found


def key(rule, box):
    """A marker rounded to 1 nm, to compare places."""
    return (rule,) + tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True, help="the runner's --run_dir")
    parser.add_argument("--layout", required=True, help="the layout that was checked")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--no-density", action="store_true", help="the run left the density rules out")
    parser.add_argument("--kit-cell", action="append", default=[], metavar="NAME=RUN_DIR",
                        help="a run on a kit cell's own layout, without density rules")
    parser.add_argument("--expect", help="a rule that must have markers (a bad case)")
    args = parser.parse_args()

    run_dir = pathlib.Path(args.run_dir)
    problems, tables = run_problems(run_dir, not args.no_density)
    found = markers(run_dir)

    # The kit cells' own markers, at each top-level instance of the cell
    kit_keys = {}
    kit_rows = []
    if args.kit_cell:
        layout = db.Layout()
        layout.read(args.layout)
        top = layout.top_cell()
        for entry in args.kit_cell:
            name, _, cell_run = entry.partition("=")
            cell_problems, _ = run_problems(pathlib.Path(cell_run), False)
            problems += [f"{name} alone: {problem}" for problem in cell_problems]
            own = markers(pathlib.Path(cell_run))
            places = [inst.dcplx_trans for inst in top.each_inst() if inst.cell.name == name]
            if not places:
                problems.append(f"{name} has no instance in the top cell")
            for rule, box in own:
                if box is None:
                    continue
                for transform in places:
                    kit_keys[key(rule, box.transformed(transform))] = name
            for rule, count in sorted(collections.Counter(rule for rule, _ in own).items()):
                kit_rows.append((name, rule, count, len(places)))
            if not own:
                kit_rows.append((name, "none", 0, len(places)))

    counted = collections.Counter()
    kits = collections.Counter()
    examples = collections.defaultdict(list)
    for rule, box in found:
        if box is not None and key(rule, box) in kit_keys:
            kits[(kit_keys[key(rule, box)], rule)] += 1
            continue
        counted[rule] += 1
        if box is not None and len(examples[rule]) < EXAMPLES:
            examples[rule].append(f"({box.center().x:.3f}, {box.center().y:.3f})")

    title = f"Kit DRC of {args.layout}"
    lines = [title, "=" * len(title), "",
             f"The kit's DRC runner on the whole layout, main and extra rules"
             f"{', density rules left out' if args.no_density else ', density rules'}. "
             f"{tables} rule tables ran; results in {run_dir}.", ""]
    for problem in problems:
        lines.append(f"- Could not judge: {problem}")
    if problems:
        lines.append("")
    rule_line = "=" * 16 + "  " + "=" * 8 + "  " + "=" * 60
    if counted:
        lines += [rule_line, f"{'Rule':16s}  {'Markers':8s}  First places (um)", rule_line]
        for rule in sorted(counted):
            lines.append(f"{rule:16s}  {counted[rule]:<8d}  {' '.join(examples[rule])}")
        lines += [rule_line, ""]
    else:
        lines += [f"No marker{' outside the kit' + chr(39) + 's own cells' if args.kit_cell else ''}.", ""]
    if kit_rows:
        lines += ["The kit's own cells, each run alone from the kit's layout with the same runner (no density "
                  "rules). Markers that the layout shows at the same place in an instance of the cell are the "
                  "cell's own, as delivered, and are not counted:", ""]
        kit_line = "=" * 32 + "  " + "=" * 20 + "  " + "=" * 10 + "  " + "=" * 9 + "  " + "=" * 16
        lines += [kit_line, f"{'Cell':32s}  {'Rule':20s}  {'Cell alone':10s}  {'Instances':9s}  In the layout",
                  kit_line]
        for name, rule, count, instances in kit_rows:
            lines.append(f"{name:32s}  {rule:20s}  {count:<10d}  {instances:<9d}  {kits[(name, rule)]}")
        lines += [kit_line, ""]
    pathlib.Path(args.report).write_text("\n".join(lines))
    print("\n".join(lines))

    if problems:
        print(f"kit_drc_report: the run can't be judged: {len(problems)} problems")
        sys.exit(1)
    if args.expect:
        if counted[args.expect]:
            print(f"kit_drc_report: the bad case fails as it must: {counted[args.expect]} markers of {args.expect}")
            return
        print(f"kit_drc_report: the bad case has no marker of {args.expect}")
        sys.exit(1)
    if counted:
        print(f"kit_drc_report: {sum(counted.values())} markers of {len(counted)} rules")
        sys.exit(1)
    if args.kit_cell:
        print(f"kit_drc_report: no marker outside the kit's own cells, which hold {sum(kits.values())}")
    else:
        print("kit_drc_report: no marker")


if __name__ == "__main__":
    main()
