#!/usr/bin/env python3
# Back-annotated simulation of the codec block

import argparse
import os
import queue
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# Standard cells from the open flow's copy of the kit's Liberty, which the flow and sign-off read
# (STDCELL_LIB_DIR in flow/config.mk), the SRAM from the kit
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# Of the least and greatest delay that the SDF gives a cell whose arcs differ by condition, the
# slow corner takes the greatest, for setup, and the fast corner the least, for hold
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "delays": "MAXIMUM"},
    "typ": {"cells": "typ_1p20V_25C", "sram": "typ_1p20V_25C", "delays": "TYPICAL"},
    "fast": {"cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "delays": "MINIMUM"},
}

MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
]
BENCH = [ROOT / "tb" / "fmx_fec_tb.sv", ROOT / "tests" / "gatesim" / "fmx_fec_sdf_tb.sv"]
TOP = "fmx_fec_sdf_tb"
STA_SCRIPT = ROOT / "tests" / "gatesim" / "write_sdf.tcl"
CASES = [ROOT / "tests" / "cases" / f"fec_{name}.hex"
         for name in ("dec_in", "dec_out", "dec_status", "enc_in", "enc_out", "enc_status")]

# The bench's run "reset" is left out: it checks the outputs 1.06 ns after it asserts rst_n
# in mid-traffic, sooner than any real reset tree can clear them
RUNS = ["workload", "encoder", "gaps", "framing"]

# The bench drives on the falling edge and samples a quarter period later
PERIOD_NS = 8.474
SAMPLE_NS = 0.75 * PERIOD_NS

SRAM_INSTANCE = "u_delay_ram/u_sram"
STA_LIMIT_SECONDS = 600
RUN_LIMIT_SECONDS = 900

# Antenna diodes that the router added stand only in the physical netlist, so their
# pins in the SPEF are not found in the logical one; any other warning fails
DIODE_WARNING = re.compile(r"^Warning \d+: .*\binput_diode_\d+(:\w+)? not found\.$")

TIMING_CHECKS = ("SETUPHOLD", "SETUP", "HOLD", "RECREM", "RECOVERY", "REMOVAL", "WIDTH", "PERIOD", "SKEW",
                 "NOCHANGE")


def progress(text):
    print(f"sdf-sim: {text}", flush=True)


def sdf_cells(text):
    """Each CELL block of an SDF as (instance, celltype, text)."""
    cells = []
    for block in re.split(r"\n \(CELL\b", text)[1:]:
        kind = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        cells.append((instance.group(1).strip() if instance else "", kind.group(1) if kind else "", block))
    return cells


def count_entries(text):
    """Entries of an SDF: IOPATH, INTERCONNECT and timing checks, and what the SRAM's model can't take."""
    counts = {"IOPATH": len(re.findall(r"\(IOPATH\b", text)),
              "INTERCONNECT": len(re.findall(r"\(INTERCONNECT\b", text)),
              "checks": sum(len(re.findall(rf"\({check}\s", text)) for check in TIMING_CHECKS)}
    counts["all"] = counts["IOPATH"] + counts["INTERCONNECT"] + counts["checks"]

    # The SDF times the SRAM's inputs bit by bit with the access condition on the data edge, and
    # the kit's model states each check for the whole bus with the condition on the clock alone.
    # Those entries find no check to take them, and the model keeps its own limits for them.
    counts["sram_conditional"] = 0
    limits = {"SETUP": 0.0, "HOLD": 0.0}
    for instance, kind, block in sdf_cells(text):
        if kind != SRAM:
            continue
        counts["sram_conditional"] += len(re.findall(r"\((SETUP|HOLD) \(COND\b", block))
        for check in limits:
            for value in re.findall(rf"\({check} .*\(([-0-9.]+):[-0-9.]*:[-0-9.]*\)\)", block):
                limits[check] = max(limits[check], float(value))
    return counts, limits


def write_sdf(views, corner, sdf, log, processors):
    """Write one corner's SDF with the timer; return a list of problems and the seconds."""
    names = CORNERS[corner]
    environment = dict(os.environ,
                       SDF_CELL_LIB=str(PLATFORM_LIB / f"sg13g2_stdcell_{names['cells']}.lib"),
                       SDF_SRAM_LIB=str(KIT / "sg13g2_sram" / "lib" / f"{SRAM}_{names['sram']}.lib"),
                       SDF_NETLIST=str(views / "fmx_fec.v"),
                       SDF_SPEF=str(views / f"fmx_fec_{corner}.spef"),
                       SDF_SDC=str(views / "fmx_fec_func.sdc"),
                       SDF_OUT=str(sdf))
    command = ["taskset", "-c", ",".join(str(p) for p in processors), "sta", "-no_splash",
               "-threads", str(len(processors)), "-exit", str(STA_SCRIPT)]
    started = time.time()
    problems = []
    sdf.unlink(missing_ok=True)
    try:
        with log.open("w") as output:
            done = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=STA_LIMIT_SECONDS)
        if done.returncode != 0:
            problems.append(f"timer exited with {done.returncode}, see {log}")
    except subprocess.TimeoutExpired:
        problems.append(f"timer still running after {STA_LIMIT_SECONDS} s")
    seconds = time.time() - started

    # Judge the timer's log
    diodes = 0
    for line in log.read_text(errors="replace").splitlines():
        if DIODE_WARNING.match(line):
            diodes += 1
        elif line.startswith(("Warning", "Error")):
            problems.append(line)
        elif line.startswith("worst slack"):
            progress(f"{corner}: {line}")
    if diodes:
        progress(f"{corner}: {diodes} SPEF lines name antenna diodes of the physical netlist alone")
    if not sdf.exists() or sdf.stat().st_size == 0:
        problems.append(f"no SDF written to {sdf}")
    return problems, seconds


def simulate(simulator, processors, listing, corner, sdf, run, out):
    """One bench run; return the log's text, the exit code (None after the limit), the seconds and the checks table."""
    processor = processors.get()
    checks = out / f"{run}.checks.tsv"
    checks.unlink(missing_ok=True)
    command = ["taskset", "-c", str(processor)] + [word.replace("{checks}", str(checks)) for word in simulator] + [
        "-f", str(listing), "--top", TOP, "--timescale", "1ns/1ps",
        f"+test={run}", f"+period_ns={PERIOD_NS}", f"+sdf={sdf}", f"+sdf_mtm={CORNERS[corner]['delays']}"]
    log = out / f"{run}.log"
    started = time.time()
    try:
        with log.open("w") as output:
            done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT_SECONDS)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = None
    finally:
        processors.put(processor)
    return log.read_text(errors="replace"), code, time.time() - started, checks


def judge(text, code, checks, counts, limits, unapplied_pattern):
    """Problems of one run, each with its kind, and the figures for its report line."""
    problems = []
    figures = {"cycles": 0, "unapplied": 0, "powerup": 0, "sram": 0, "rows": 0, "delay": None}
    if code is None:
        problems.append(("timeout", f"still running after {RUN_LIMIT_SECONDS} s"))
    elif code != 0:
        problems.append(("crash" if "BENCH" not in text else "bench", f"simulator exited with {code}"))

    # Bench verdict and the wrapper's lines
    if "BENCH PASS" not in text.splitlines():
        problems.append(("bench", "no BENCH PASS"))
    for line in text.splitlines():
        if line.startswith(("MISMATCH", "SDF FAIL")):
            problems.append(("bench", line))
        found = re.search(r"done at cycle (\d+)", line)
        if found:
            figures["cycles"] = int(found.group(1))
    if "SDF annotate" not in text:
        problems.append(("annotation", "the wrapper never annotated the SDF"))
    released = re.search(r"^SDF reset released at (\d+) ps$", text, re.M)
    if not released:
        problems.append(("bench", "no release of reset seen"))

    # Entries that found no place, against those that the SRAM's model can't take
    for found in re.finditer(unapplied_pattern, text):
        figures["unapplied"] += int(found.group(1))
    if figures["unapplied"] > counts["sram_conditional"]:
        problems.append(("annotation", f"{figures['unapplied']} SDF entries not applied, "
                                       f"{counts['sram_conditional']} expected (the SRAM's conditional checks)"))

    # Output timing against the bench's sampling point
    moved = re.search(r"^SDF outputs moved (\d+) times, ([-0-9.]+) to ([-0-9.]+) ns", text, re.M)
    if not moved or int(moved.group(1)) == 0:
        problems.append(("output-delay", "no output change measured"))
    else:
        figures["delay"] = (float(moved.group(2)), float(moved.group(3)))
        if figures["delay"][0] <= 0.0:
            problems.append(("output-delay", f"an output moved {figures['delay'][0]:.3f} ns after the clock edge, "
                                             "so the delays were not annotated"))
        if figures["delay"][1] >= SAMPLE_NS:
            problems.append(("output-delay", f"an output moved {figures['delay'][1]:.3f} ns after the clock edge, "
                                             f"at or after the bench samples ({SAMPLE_NS:.3f} ns)"))

    # Timing checks: every row of the table, in ps
    if not checks.exists():
        problems.append(("timing", f"no table of timing checks in {checks}"))
        return problems, figures
    rows = checks.read_text(errors="replace").splitlines()
    header = rows[0].split("\t") if rows else []
    needed = ("t", "instance", "check", "t_ref", "t_event")
    if any(name not in header for name in needed):
        problems.append(("timing", f"unreadable table of timing checks in {checks}"))
        return problems, figures
    column = {name: header.index(name) for name in needed}
    release = int(released.group(1)) if released else 0
    for row in rows[1:]:
        fields = row.split("\t")
        figures["rows"] += 1
        try:
            at = max(int(fields[column["t_ref"]]), int(fields[column["t_event"]]))
            instance = fields[column["instance"]]
            check = fields[column["check"]]
            margin = abs(int(fields[column["t_event"]]) - int(fields[column["t_ref"]])) / 1000.0
        except (IndexError, ValueError):
            problems.append(("timing", f"unreadable row in {checks}: {row}"))
            continue

        # The SRAM's model keeps its own 1 ns limits, so its rows are judged against the
        # largest limit that the SDF gives the SRAM
        if instance.replace(".", "/").endswith(SRAM_INSTANCE) and check in ("$setup", "$hold"):
            limit = limits["SETUP" if check == "$setup" else "HOLD"]
            if margin >= limit:
                figures["sram"] += 1
            else:
                problems.append(("timing", f"{check} of the SRAM at {at} ps: {margin:.3f} ns against "
                                           f"the SDF's {limit:.3f} ns"))
        elif at < release:
            figures["powerup"] += 1
        else:
            problems.append(("timing", f"{check} failed in {instance} at {at} ps"))
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description="Write SDF of the codec block's hand-off views at each corner and "
                                     "run the codec bench on the routed netlist with the delays annotated.")
    parser.add_argument("views", type=Path, nargs="?", default=ROOT / "build" / "handoff" / "fmx_fec",
                        help="folder of the hand-off views (default build/handoff/fmx_fec)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sdf_sim", help="output folder (default build/sdf_sim)")
    parser.add_argument("--corner", action="append", choices=list(CORNERS), help="this corner only (repeatable)")
    parser.add_argument("--run", action="append", choices=RUNS, help="this bench run only (repeatable)")
    parser.add_argument("--sdf", type=Path, help="simulate this SDF rather than one written from the views "
                        "(one corner)")
    parser.add_argument("--expect-fail", metavar="KIND",
                        choices=["bench", "annotation", "timing", "output-delay", "sta"],
                        help="every run must fail, with a problem of this kind")
    parser.add_argument("--jobs", type=int, default=4, help="processes at once, at most 4 (default 4)")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 4))
    corners = arguments.corner or list(CORNERS)
    runs = arguments.run or RUNS
    views = Path(os.path.abspath(arguments.views))
    out = Path(os.path.abspath(arguments.out))
    if arguments.sdf and len(corners) != 1:
        parser.error("--sdf needs exactly one --corner")

    # Simulator and its words from the environment, as make sets them
    simulator = shlex.split(os.environ.get("SDF_SIMULATE", ""))
    unapplied_pattern = os.environ.get("SDF_UNAPPLIED", "")
    if not simulator or not unapplied_pattern or not any("{checks}" in word for word in simulator):
        progress("SDF_SIMULATE (with {checks}) or SDF_UNAPPLIED is not set; run this through make sdf-sim")
        print("0 passed, 1 failed")
        return 1

    # Inputs
    inputs = MODELS + BENCH + CASES + [STA_SCRIPT]
    if arguments.sdf:
        inputs.append(Path(os.path.abspath(arguments.sdf)))
    else:
        inputs += [views / "fmx_fec.v", views / "fmx_fec_func.sdc"] + [views / f"fmx_fec_{c}.spef" for c in corners]
        inputs += [PLATFORM_LIB / f"sg13g2_stdcell_{CORNERS[c]['cells']}.lib" for c in corners]
        inputs += [KIT / "sg13g2_sram" / "lib" / f"{SRAM}_{CORNERS[c]['sram']}.lib" for c in corners]
    missing = [path for path in inputs if not path.exists()]
    for path in missing:
        progress(f"missing {path}")
    if missing:
        print(f"0 passed, {len(missing)} failed")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "files.f"
    listing.write_text("\n".join([f"-v {model}" for model in MODELS] + [str(views / "fmx_fec.v")]
                                 + [str(path) for path in BENCH]) + "\n")
    progress(f"views {views}, corners {' '.join(corners)}, runs {' '.join(runs)}, {jobs} processes at once")

    # Processors of this job, the last ones of the set
    pinned = sorted(os.sched_getaffinity(0))[-jobs:]
    processors = queue.Queue()
    for processor in pinned:
        processors.put(processor)

    passed = 0
    failed = 0
    summary = []
    for corner in corners:
        started = time.time()
        folder = out / corner
        folder.mkdir(parents=True, exist_ok=True)

        # SDF of the corner
        if arguments.sdf:
            sdf = Path(os.path.abspath(arguments.sdf))
            sta_problems, sta_seconds = [], 0.0
            progress(f"{corner}: SDF given, {sdf}")
        else:
            sdf = folder / f"fmx_fec_{corner}.sdf"
            progress(f"{corner}: writing {sdf}")
            sta_problems, sta_seconds = write_sdf(views, corner, sdf, folder / "sta.log", pinned)
            progress(f"{corner}: timer {sta_seconds:.1f} s")
        for problem in sta_problems:
            progress(f"  {corner}: {problem}")
        if sta_problems and not sdf.exists():
            outcome = arguments.expect_fail == "sta"
            passed += len(runs) if outcome else 0
            failed += 0 if outcome else len(runs)
            summary.append(f"{corner:5} timer failed, no simulation")
            continue
        counts, limits = count_entries(sdf.read_text(errors="replace"))
        progress(f"{corner}: {counts['all']} SDF entries ({counts['IOPATH']} IOPATH, {counts['INTERCONNECT']} "
                 f"INTERCONNECT, {counts['checks']} timing checks), {counts['sram_conditional']} of them the "
                 f"SRAM's conditional checks")

        # Bench runs of the corner side by side
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = {run: pool.submit(simulate, simulator, processors, listing, corner, sdf, run, folder)
                       for run in runs}
            corner_failed = 0
            applied = None
            for run in runs:
                text, code, seconds, checks = results[run].result()
                problems, figures = judge(text, code, checks, counts, limits, unapplied_pattern)
                problems = [("sta", problem) for problem in sta_problems] + problems
                applied = counts["all"] - figures["unapplied"]
                delay = figures["delay"]
                moved = f"outputs {delay[0]:.3f} to {delay[1]:.3f} ns" if delay else "outputs not measured"
                progress(f"{corner} {run}: {seconds:.1f} s, {figures['cycles']} cycles, {applied} entries applied, "
                         f"{figures['unapplied']} not, {moved}, {figures['rows']} timing check rows "
                         f"({figures['powerup']} in power-up reset, {figures['sram']} SRAM rows within the SDF's "
                         f"limits)")
                for kind, problem in problems[:10]:
                    progress(f"  {corner} {run}: {kind}: {problem}")
                if len(problems) > 10:
                    progress(f"  {corner} {run}: {len(problems) - 10} more problems in {folder / (run + '.log')}")
                if arguments.expect_fail:
                    good = any(kind == arguments.expect_fail for kind, _ in problems)
                    if good:
                        progress(f"{corner} {run}: failed as it must ({arguments.expect_fail})")
                    else:
                        progress(f"{corner} {run}: did not fail on {arguments.expect_fail}")
                else:
                    good = not problems
                passed += good
                failed += not good
                corner_failed += not good
        seconds = time.time() - started
        verdict = "passed" if corner_failed == 0 else f"{corner_failed} of {len(runs)} runs failed"
        summary.append(f"{corner:5} {seconds:6.1f} s (timer {sta_seconds:.1f} s), {applied} of {counts['all']} "
                       f"entries applied, {verdict}")

    for line in summary:
        progress(line)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
