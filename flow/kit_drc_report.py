#!/usr/bin/env python3
# Report of a run of the kit's KLayout DRC runner (run_drc.py), main and extra rules.
#
# The run passes only when it finished, every table that it started finished, the
# extra rules (sg13g2_maximal) and, unless left out on purpose, the density rules ran,
# and the merged results hold no marker. With --expect RULE the run must instead hold
# markers of RULE, as a bad case does. Runs in a Python that has the klayout module.

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

EXAMPLES = 5


def fail(message):
    print(f"kit_drc_report: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True, help="the runner's --run_dir")
    parser.add_argument("--layout", required=True, help="the layout that was checked")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--no-density", action="store_true", help="the run left the density rules out")
    parser.add_argument("--expect", help="a rule that must have markers (a bad case)")
    args = parser.parse_args()

    run_dir = pathlib.Path(args.run_dir)
    problems = []

    # The runner's own log: one, and finished
    run_logs = sorted(run_dir.glob("drc_run_*.log"))
    if len(run_logs) != 1:
        fail(f"{len(run_logs)} runner logs in {run_dir}, expected 1")
    run_log = run_logs[0].read_text(errors="replace")
    if "Total DRC Run time" not in run_log:
        problems.append(f"the runner did not finish ({run_logs[0].name})")
    for line in run_log.splitlines():
        if "generated an exception" in line or "Traceback" in line:
            problems.append(f"runner: {line.strip()}")

    # Every table's log says that its run completed
    table_logs = sorted(path for path in run_dir.glob("*.log") if not path.name.startswith("drc_run_"))
    if not table_logs:
        problems.append("no table logs")
    tables = []
    for path in table_logs:
        table = path.stem.split("_", 2)[-1] if path.stem.count("_") >= 2 else path.stem
        text = path.read_text(errors="replace")
        tables.append(path.name)
        if not re.search(r"KLayout DRC run for .* completed in", text):
            problems.append(f"{path.name} did not complete")
        if re.search(r"^ERROR|RuntimeError|Exception", text, re.MULTILINE):
            problems.append(f"{path.name} reports an error")
    if not any(name.endswith("_sg13g2_maximal.log") for name in tables):
        problems.append("the extra rules (sg13g2_maximal) did not run")
    if not args.no_density and not any(name.endswith("_density.log") for name in tables):
        problems.append("the density rules did not run")

    # The merged results
    databases = sorted(run_dir.glob("*.lyrdb"))
    if len(databases) != 1:
        problems.append(f"{len(databases)} result databases, expected the runner's merged one")
    counts = collections.Counter()
    descriptions = {}
    places = collections.defaultdict(list)
    for path in databases:
        results = rdb.ReportDatabase("")
        results.load(str(path))
        for item in results.each_item():
            category = results.category_by_id(item.category_id())
            rule = category.name()
            counts[rule] += 1
            descriptions[rule] = category.description
            if len(places[rule]) >= EXAMPLES:
                continue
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
                centre = box.transformed(transforms[0]).center()
                places[rule].append(f"({centre.x:.3f}, {centre.y:.3f})")
                break

    lines = [f"Kit DRC of {args.layout}", "=" * len(f"Kit DRC of {args.layout}"), "",
             f"The kit's DRC runner on the whole layout, main and extra rules"
             f"{', density rules left out' if args.no_density else ', density rules'}. "
             f"{len(tables)} rule tables ran; results in {run_dir}.", ""]
    for problem in problems:
        lines.append(f"- Could not judge: {problem}")
    if problems:
        lines.append("")
    if counts:
        lines += ["=" * 16 + "  " + "=" * 8 + "  " + "=" * 60, f"{'Rule':16s}  {'Markers':8s}  First places (um)",
                  "=" * 16 + "  " + "=" * 8 + "  " + "=" * 60]
        for rule in sorted(counts):
            lines.append(f"{rule:16s}  {counts[rule]:<8d}  {' '.join(places[rule])}")
        lines.append("=" * 16 + "  " + "=" * 8 + "  " + "=" * 60)
    else:
        lines.append("No marker.")
    lines.append("")
    pathlib.Path(args.report).write_text("\n".join(lines))
    print("\n".join(lines))

    if problems:
        fail(f"the run can't be judged: {len(problems)} problems")
    if args.expect:
        if counts[args.expect]:
            print(f"kit_drc_report: the bad case fails as it must: {counts[args.expect]} markers of {args.expect}")
            return
        fail(f"the bad case has no marker of {args.expect}")
    if counts:
        fail(f"{sum(counts.values())} markers of {len(counts)} rules")
    print("kit_drc_report: no marker")


if __name__ == "__main__":
    main()
