#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import re
import sys
from pathlib import Path

from targets import (JUDGED_CORNERS, LEVELS, ROOT, Results, fail_unreadable, level_inputs, missing, progress,
                     require_run, run_sessions, signoff_modes, write_session)

TAG = "flat"
BAD_NETS = 100


def read_figures(path):
    figures = {"unannotated": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "unannotated":
            figures["unannotated"][words[1]] = int(words[2])
        else:
            figures[words[0]] = float(words[1]) if re.match(r"^-?[\d.]+(e-?\d+)?$", words[1]) else None
    return figures


def cut_spef(source, target, nets):
    """The SPEF's header and name map with only its first nets, as a half-written file would be."""
    kept = []
    count = 0
    with open(source) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                count += 1
                if count > nets:
                    break
            kept.append(line)
    Path(target).write_text("".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="fmx_fec")
    parser.add_argument("--run", type=Path, help="sign-off run of the level (default build/signoff/LEVEL)")
    parser.add_argument("--netlist", type=Path, help="the level's own netlist, instead of the run's")
    parser.add_argument("--unrouted", action="store_true",
                        help="the level has no parasitics yet: link it and annotate its blocks only")
    parser.add_argument("--out", type=Path, help="report folder (default build/targets/LEVEL)")
    args = parser.parse_args()
    run = (args.run or ROOT / "build" / "signoff" / args.level).resolve()
    out = (args.out or ROOT / "build" / "targets" / args.level).resolve()
    level = LEVELS[args.level]
    results = Results(TAG)
    if not (args.netlist and args.unrouted):
        require_run(results, run)

    # Name a session for every mode at the slow and fast corners
    sessions = []
    outputs = {}
    modes = signoff_modes(args.level)
    for mode, sdcs in modes:
        for corner in JUDGED_CORNERS:
            netlists, spefs = level_inputs(args.level, run, corner)
            if args.netlist:
                netlists[0] = args.netlist.resolve()
            if args.unrouted:
                spefs = spefs[1:]
            fail_unreadable(results, f"{mode} {corner} inputs", netlists + [spef for spef, _ in spefs])
            output = out / "flat" / f"{mode}_{corner}"
            command = write_session(output.with_suffix(".tcl"), level["top"], corner, netlists, spefs, sdcs, output,
                                    "flat_timing.tcl")
            sessions.append((f"{mode} {corner}", command, output.with_suffix(".log")))
            outputs[(mode, corner)] = output
    if not sessions:
        results.record("modes", False, f"signoff/{args.level}.toml names no mode")
        return results.finish()

    # Add a session whose last SPEF stops after a few nets
    mode, sdcs = modes[0]
    netlists, spefs = level_inputs(args.level, run, "slow")
    if args.netlist:
        netlists[0] = args.netlist.resolve()
    if args.unrouted:
        spefs = spefs[1:]
    bad_output = out / "flat" / "bad_input"
    bad_spef = out / "flat" / "cut.spef"
    if spefs:
        bad_spef.parent.mkdir(parents=True, exist_ok=True)
        cut_spef(spefs[-1][0], bad_spef, BAD_NETS)
        spefs[-1] = (bad_spef, spefs[-1][1])
        command = write_session(bad_output.with_suffix(".tcl"), level["top"], "slow", netlists, spefs, sdcs,
                                bad_output, "flat_timing.tcl")
        sessions.append(("bad input", command, bad_output.with_suffix(".log")))

    # Run every session
    codes = run_sessions(TAG, sessions)

    # Judge each mode and corner
    lines = []
    for (mode, corner), output in outputs.items():
        name = f"{args.level} {mode} {corner}"
        if codes[f"{mode} {corner}"] or missing([f"{output}.figures"]):
            results.record(f"{name} session", False, f"no figures, see {output}.log")
            continue
        figures = read_figures(f"{output}.figures")
        counts = figures["unannotated"]
        judged = {level_name: count for level_name, count in counts.items()
                  if level_name != "boundary" and not (args.unrouted and level_name == "top")}
        summary = ", ".join(f"{level_name} {count}" for level_name, count in counts.items())
        results.record(f"{name} parasitics", all(count == 0 for count in judged.values()),
                       f"nets without parasitics: {summary}")
        setup, hold = figures.get("setup_ns"), figures.get("hold_ns")
        lines.append(f"{mode:8} {corner:5} {setup:9.3f} {hold:9.3f} {figures.get('tns_ns', 0.0):9.3f}  {summary}")
        if args.unrouted:
            results.record(f"{name} timing", False,
                           f"not judged, the level has no parasitics (setup {setup:.3f} ns, hold {hold:.3f} ns)")
            continue
        results.record(f"{name} setup", setup is not None and setup >= 0.0, f"worst slack {setup:.3f} ns")
        results.record(f"{name} hold", hold is not None and hold >= 0.0, f"worst slack {hold:.3f} ns")

    # Write the table
    out.mkdir(parents=True, exist_ok=True)
    header = f"{'mode':8} {'corner':5} {'setup ns':>9} {'hold ns':>9} {'tns ns':>9}  nets without parasitics"
    (out / "flat_timing.txt").write_text("\n".join([header] + lines) + "\n")
    print("\n".join([header] + lines))
    progress(TAG, f"worst paths in {out / 'flat'}")

    # The cut SPEF must leave nets without parasitics
    if not spefs:
        results.record("bad input rejected", False, "the level has no SPEF to cut")
    elif codes["bad input"] or missing([f"{bad_output}.figures"]):
        results.record("bad input rejected", False, f"the case did not run, see {bad_output}.log")
    else:
        counts = read_figures(f"{bad_output}.figures")["unannotated"]
        level_name = spefs[-1][1] or "top"
        results.record("bad input rejected", counts.get(level_name, 0) > 0,
                       f"{bad_spef.name} with {BAD_NETS} nets: {counts.get(level_name, 0)} nets of {level_name} "
                       f"without parasitics")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
