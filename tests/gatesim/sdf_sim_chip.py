#!/usr/bin/env python3
# Back-annotated simulation of the chip

import argparse
import json
import math
import os
import queue
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sdf_sim import KIT, PLATFORM_LIB, TIMING_CHECKS, sdf_cells  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
BLOCK = "fmx_fec"
BLOCK_INSTANCE = "u_core.u_fec"

# Corners as sign-off names them, with the delays that the slow corner takes for setup and
# the fast corner for hold
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "pads": "slow_1p08V_3p0V_125C", "sram": "slow_1p08V_125C",
             "delays": "MAXIMUM"},
    "typ": {"cells": "typ_1p20V_25C", "pads": "typ_1p2V_3p3V_25C", "sram": "typ_1p20V_25C", "delays": "TYPICAL"},
    "fast": {"cells": "fast_1p32V_m40C", "pads": "fast_1p32V_3p6V_m40C", "sram": "fast_1p32V_m55C",
             "delays": "MINIMUM"},
}
DEFAULT_CORNERS = ["slow", "fast"]

MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
] + [KIT / "sg13g2_sram" / "verilog" / f"{sram}.v" for sram in SRAMS]
WRAPPER = ROOT / "tests" / "gatesim" / "fmx_chip_sdf_tb.sv"
TOP = "fmx_chip_sdf_tb"
STA_SCRIPT = ROOT / "tests" / "gatesim" / "write_sdf_chip.tcl"

# Each bench run with the mode of its role: the encoder's path in transmit, the decoder's
# with corrections in receive
RUNS = {"transmit": "tx", "workload": "rx"}

STA_LIMIT_SECONDS = 600
RUN_LIMIT_SECONDS = 1800

# The SPEFs name cells of the physical netlists alone (antenna diodes, bond pads), and the
# hand-off SDC limits the pad enables, which the timer takes for no endpoint. Any other
# warning fails.
ACCEPTED_WARNINGS = [
    re.compile(r"^Warning \d+: \S+\.spef line \d+, (instance|net) "
               r"(block_diode_\d+|input_diode_\d+|ANTENNA_\d+|IO_BOND_\S+?)(:\w+)? not found\.$"),
    re.compile(r"^Warning 1551: \S+\.sdc line \d+, 'u_pad_[\w.]+/c2p_en' is not a valid endpoint\.$"),
    # The multicycle on the USB pairs' XOR pins still acts on their data checks, and an SDF holds no exception
    re.compile(r"^Warning 1551: \S+\.sdc line \d+, 'u_core\.u_usb\.u_tx\.u_pair_d[pm]\.u_xor/[AB]' "
               r"is not a valid endpoint\.$"),
]

# First stages of the synchronizers (fmx_sync, fmx_rst_sync, fmx_far_up), by their register's name
FIRST_STAGE = re.compile(r"^\\?(\S*\.stage1_q(\[\d+\])?\$_\w+)")

# In the transmit role the wide receiver samples the chip's own line outputs back through the
# bidirectional pads, and its search is held, so its capture flops are counted apart there
OWN_LINE = re.compile(r"u_core\.u_wide_rx\.captured\[\d+\]\$_\w+$")

# Scan data pins see the chain's neighbours, often of another domain, while scan_en is 0
SCAN_PINS = ("SCD", "SCE")
WATCHED_PINS = ("D",) + SCAN_PINS


def progress(text):
    print(f"sdf-sim-chip: {text}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def count_entries(text, delays):
    """Entries of the SDF, those that the kit's models can't take, and each instance's check limits."""
    counts = {"IOPATH": len(re.findall(r"\(IOPATH\b", text)),
              "INTERCONNECT": len(re.findall(r"\(INTERCONNECT\b", text)),
              "checks": sum(len(re.findall(rf"\({check}\s", text)) for check in TIMING_CHECKS)}
    counts["all"] = counts["IOPATH"] + counts["INTERCONNECT"] + counts["checks"]

    # The SRAMs' conditional checks find no check in their model, as in the codec block's run,
    # and the pad models have no path from the enable to the pad
    counts["sram_conditional"] = 0
    counts["pad_enable"] = 0
    sram_limits = {"SETUP": 0.0, "HOLD": 0.0}
    pins = {}
    index = {"MINIMUM": 0, "TYPICAL": 1, "MAXIMUM": 2}[delays]
    for instance, kind, block in sdf_cells(text):
        if kind in SRAMS:
            counts["sram_conditional"] += len(re.findall(r"\((SETUP|HOLD) \(COND\b", block))
            for check in sram_limits:
                for value in re.findall(rf"\({check} .*\(([-0-9.]+):[-0-9.]*:[-0-9.]*\)\)", block):
                    sram_limits[check] = max(sram_limits[check], float(value))

            # Each bit's hold limit in ps, the larger of its two edges
            bits = {}
            for pin, values in re.findall(r"\(HOLD (?:\(COND \w+ )?\((?:posedge|negedge) (\w+(?:\[\d+\])?)\)\)? "
                                          r"(?:\(COND \w+ )?\(posedge \w+\)\)? \(([-0-9.:]+)\)", block):
                value = round(float(values.split(":")[index]) * 1000)
                bits[pin] = max(bits.get(pin, value), value)
            pins[unescape(instance)] = {"sram_hold": bits}
        elif kind.startswith("sg13g2_IOPad"):
            counts["pad_enable"] += len(re.findall(r"\(IOPATH c2p_en ", block))
        elif "TIMINGCHECK" in block:
            found = {}
            for check, pin, values in re.findall(r"\((SETUP|HOLD) \((?:posedge|negedge) (\w+)\) \(posedge CLK\) "
                                                 r"\(([-0-9.:]+)\)", block):
                value = round(float(values.split(":")[index]) * 1000)
                found.setdefault(check, []).append((value, pin))
            pins[unescape(instance)] = found
    counts["expected_unapplied"] = counts["sram_conditional"] + counts["pad_enable"]
    return counts, sram_limits, pins


def write_flop_watch(path, flops, pins):
    """Write the wrapper's watch of these flops, each with its setup and hold windows in ps."""
    lines = ["// Generated by tests/gatesim/sdf_sim_chip.py: flops whose data and scan pins share a limit in the SDF,",
             "// or whose rows were judged failures in the first run",
             "", "module fmx_chip_sdf_flop_watches;", ""]
    for index, name in enumerate(sorted(flops)):
        setup = max([value for value, _ in pins[name].get("SETUP", [])] + [0]) + 1
        hold = max([value for value, _ in pins[name].get("HOLD", [])] + [-1]) + 1
        reference = "fmx_chip_sdf_tb.bench.dut." + ".".join(f"\\{part} " for part in name.split("/"))
        lines.append(f'  fmx_chip_sdf_flop_watch #(.NAME("{name.replace("/", ".")}"), .SETUP({setup}), '
                     f'.HOLD({hold})) watch_{index} (')
        lines.append(f"    .clk({reference}.CLK), .d({reference}.D), .scd({reference}.SCD), "
                     f".sce({reference}.SCE), .reset_b({reference}.RESET_B));")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def first_stages(netlist):
    """Instance names of the synchronizers' first-stage flops in the chip and block netlists."""
    names = set()
    for path in netlist:
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0].startswith("sg13g2_") and "stage1_q" in words[1]:
                found = FIRST_STAGE.match(words[1])
                if found:
                    prefix = f"{BLOCK_INSTANCE}/" if path.name == f"{BLOCK}.v" else ""
                    names.add(prefix + found.group(1))
    return names


def write_sdf(views, corner, mode, sdf, log, processors):
    """Write one corner's SDF of one mode with the timer; return a list of problems, the seconds and the slacks."""
    names = CORNERS[corner]
    libraries = [PLATFORM_LIB / f"sg13g2_stdcell_{names['cells']}.lib",
                 KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names['pads']}.lib"]
    libraries += [KIT / "sg13g2_sram" / "lib" / f"{sram}_{names['sram']}.lib" for sram in SRAMS]
    environment = dict(os.environ,
                       SDF_LIBS=" ".join(str(path) for path in libraries),
                       SDF_NETLIST=str(views / "fmx_chip" / "fmx_chip.v"),
                       SDF_SPEF=str(views / "fmx_chip" / f"fmx_chip_{corner}.spef"),
                       SDF_BLOCK_NETLIST=str(views / BLOCK / f"{BLOCK}.v"),
                       SDF_BLOCK_SPEF=str(views / BLOCK / f"{BLOCK}_{corner}.spef"),
                       SDF_BLOCK_INSTANCE=BLOCK_INSTANCE,
                       SDF_SDC=str(views / "fmx_chip" / f"fmx_chip_{mode}.sdc"),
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
    accepted = 0
    slacks = []
    for line in log.read_text(errors="replace").splitlines():
        if any(pattern.match(line) for pattern in ACCEPTED_WARNINGS):
            accepted += 1
        elif line.startswith(("Warning", "Error")):
            problems.append(line)
        elif line.startswith("worst slack"):
            slacks.append(line.split()[-1])
    progress(f"{corner} {mode}: worst slack {' and '.join(slacks) or 'not reported'} ns (setup, hold), "
             f"{accepted} accepted warnings")
    if len(slacks) != 2:
        problems.append("no worst slacks in the timer's log")
    if not sdf.exists() or sdf.stat().st_size == 0:
        problems.append(f"no SDF written to {sdf}")
    return problems, seconds


# A pad cell's entry: its type, instance and delays, which the pulse limit follows
PAD_CELL = re.compile(r'(  \(CELLTYPE "sg13g2_IOPad[^"]*"\)\n  \(INSTANCE [^\n]*\)\n  \(DELAY\n   \(ABSOLUTE\n'
                      r'(?:    [^\n]*\n)*?   \)\n  \)\n)')
PAD_TYPE = re.compile(r'\(CELLTYPE "sg13g2_IOPad')


def transport_pads(sdf):
    """Give every pad cell's paths a pulse limit of 0 in the SDF; return a list of problems.

    The simulator rejects a pulse that is shorter than its path's delay, as Verilog's path
    delays do. A forwarded clock's low phase at the slow corner (about 3.8 ns at the output
    pad's input, after the clock pad's late fall) is shorter than the output pad's delay
    (3.9 to 4.0 ns), so the clock never left the pin, while the timer, like the pad itself,
    passes the pulse with its edges delayed (a low phase of about 3.9 ns at the pin). A limit
    of 0 after the delays makes the pads' paths pass every pulse.
    """
    text = sdf.read_text(errors="replace")
    cells = len(PAD_TYPE.findall(text))
    text, done = PAD_CELL.subn(lambda match: match.group(1) + "  (DELAY\n   (PATHPULSEPERCENT (0) (0))\n  )\n", text)
    sdf.write_text(text)
    if cells == 0 or done != cells:
        return [f"pulse limits set on {done} of {cells} pad cells in {sdf}"]
    progress(f"{sdf.name}: pulse limit 0 on the paths of {done} pad cells")
    return []


def simulate(simulator, processors, listing, corner, sdf, run, out, window, name=None):
    """One bench run; return the log's text, the exit code (None after the limit), the seconds and the checks table."""
    name = name or run
    processor = processors.get()
    checks = out / f"{name}.checks.tsv"
    checks.unlink(missing_ok=True)
    command = ["taskset", "-c", str(processor)] + [word.replace("{checks}", str(checks)) for word in simulator] + [
        "-f", str(listing), "--top", TOP, "--timescale", "1ns/1ps",
        f"+test={run}", f"+sdf={sdf}", f"+sdf_mtm={CORNERS[corner]['delays']}", f"+sram_hold_window={window}"]
    log = out / f"{name}.log"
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


def judge(text, code, checks, counts, sram_limits, pins, stages, mode, unapplied_pattern):
    """Problems of one run, each with its kind, and the figures for its report line."""
    problems = []
    figures = {"simulated": None, "unapplied": 0, "rows": 0, "powerup": 0, "first_stage": 0, "own_line": 0,
               "scan": 0, "scan_named": 0, "in_reset": 0, "sram": 0, "sram_own": 0, "judged": 0, "shared": set(),
               "judged_flops": set()}
    if code is None:
        problems.append(("timeout", f"still running after {RUN_LIMIT_SECONDS} s"))
    elif code != 0:
        problems.append(("crash" if "BENCH" not in text else "bench", f"simulator exited with {code}"))

    # Bench verdict and the wrapper's lines
    lines = text.splitlines()
    if "BENCH PASS" not in lines:
        problems.append(("bench", "no BENCH PASS"))
    for line in lines:
        if re.search(r"\bERROR\b", line) or line.startswith("SDF FAIL"):
            problems.append(("bench", line.strip()))
        found = re.match(r"^(\d+) ps \w+: \d+ errors", line)
        if found:
            figures["simulated"] = int(found.group(1)) / 1e6
    if "SDF annotate" not in text:
        problems.append(("annotation", "the wrapper never annotated the SDF"))
    released = re.search(r"^SDF reset released at (\d+) ps$", text, re.M)
    if not released:
        problems.append(("bench", "no release of reset seen"))

    # SRAM input bits that the wrapper saw change within the hold window of their port's clock
    changed = {}
    for found in re.finditer(r"^SDF SRAM (\S+) (\w+(?:\[\d+\])?) at (\d+)$", text, re.M):
        changed.setdefault((found.group(1), int(found.group(3))), set()).add(found.group(2))

    # Pins of the watched flops that the wrapper saw change near their clock edge, and the
    # edges at which their reset held them
    flop_changes = {}
    for found in re.finditer(r"^SDF FLOP (\S+) (\w+) at (\d+)$", text, re.M):
        flop_changes.setdefault((found.group(1), int(found.group(3))), set()).add(found.group(2))
    held = {(instance, at) for (instance, at), names in flop_changes.items() if "RESET" in names}

    # Entries that found no place, against those that the models can't take
    for found in re.finditer(unapplied_pattern, text):
        figures["unapplied"] += int(found.group(1))
    if figures["unapplied"] > counts["expected_unapplied"]:
        problems.append(("annotation", f"{figures['unapplied']} SDF entries not applied, "
                                       f"{counts['expected_unapplied']} expected (SRAM conditional checks and "
                                       f"pad enables)"))

    # Timing checks: every row of the table, in ps
    if not checks.exists():
        problems.append(("timing", f"no table of timing checks in {checks}"))
        return problems, figures
    rows = checks.read_text(errors="replace").splitlines()
    header = rows[0].split("\t") if rows else []
    needed = ("instance", "check", "t_ref", "t_event", "limit")
    if any(name not in header for name in needed):
        problems.append(("timing", f"unreadable table of timing checks in {checks}"))
        return problems, figures
    column = {name: header.index(name) for name in needed}
    release = int(released.group(1)) if released else 0
    failures = {}
    for row in rows[1:]:
        fields = row.split("\t")
        figures["rows"] += 1
        try:
            at = max(int(fields[column["t_ref"]]), int(fields[column["t_event"]]))
            instance = fields[column["instance"]].split(".dut.", 1)[-1]
            check = fields[column["check"]]
            limit = int(fields[column["limit"]])
            margin = abs(int(fields[column["t_event"]]) - int(fields[column["t_ref"]])) / 1000.0
        except (IndexError, ValueError):
            problems.append(("timing", f"unreadable row in {checks}: {row}"))
            continue
        name = instance.replace(".u_fec.", ".u_fec/", 1) if instance.startswith(f"{BLOCK_INSTANCE}.") else instance

        # The SRAMs' models keep their own 1 ns limits, so their rows are judged against the
        # largest limit that the SDF gives an SRAM. A hold row below it is judged against the
        # own limits of the bits that changed at its time, the largest of them where several did
        if instance.endswith("u_sram") and check in ("$setup", "$hold"):
            if margin >= sram_limits["SETUP" if check == "$setup" else "HOLD"]:
                figures["sram"] += 1
                continue
            if check == "$hold":
                event = int(fields[column["t_event"]])
                bits = changed.get((instance, event), set())
                limits = pins.get(name, {}).get("sram_hold", {})
                if bits and all(bit in limits for bit in bits) and \
                        round(margin * 1000) >= max(limits[bit] for bit in bits):
                    figures["sram_own"] += 1
                    continue
            failures.setdefault((instance, check), []).append(at)
            continue

        # Pins whose limit in the SDF is the row's, within the rounding; a row is a scan pin's
        # when no other pin of the flop has that limit, or else when the wrapper watched the
        # flop and saw only scan pins change at the row's time
        entries = pins.get(name, {}).get("SETUP" if check == "$setup" else "HOLD", [])
        candidates = {pin for value, pin in entries if abs(value - limit) <= 1}
        shared = candidates & set(SCAN_PINS) and candidates <= set(WATCHED_PINS)
        named = flop_changes.get((instance, int(fields[column["t_event"]])), set())
        if at < release:
            figures["powerup"] += 1
        elif name in stages:
            figures["first_stage"] += 1
        elif mode == "tx" and OWN_LINE.search(instance):
            figures["own_line"] += 1
        elif candidates and candidates <= set(SCAN_PINS):
            figures["scan"] += 1
        elif shared and named and named <= set(SCAN_PINS):
            figures["scan_named"] += 1
        elif (instance, int(fields[column["t_ref"]])) in held:
            figures["in_reset"] += 1
        else:
            if shared:
                figures["shared"].add(name)
            if "cell" in header and fields[header.index("cell")].startswith("sg13g2_sdf"):
                figures["judged_flops"].add(name)
            failures.setdefault((instance, check), []).append(at)
    for (instance, check), times in sorted(failures.items(), key=lambda item: item[1][0]):
        figures["judged"] += len(times)
        problems.append(("timing", f"{check} of {instance} failed {len(times)} times, first at {times[0]} ps"))
    return problems, figures


def bench_files():
    """The chip bench's files as designs/fmx_chip.json names them, then the wrapper."""
    design = json.loads((ROOT / "designs" / "fmx_chip.json").read_text())
    return [ROOT / name for name in design["bench"]["files"]] + [WRAPPER]


def main():
    parser = argparse.ArgumentParser(description="Write SDF of the chip's hand-off views, with the codec block's "
                                     "inside, for each corner and role, and run chip bench runs on the routed "
                                     "netlist with the delays annotated.")
    parser.add_argument("views", type=Path, nargs="?", default=ROOT / "build" / "handoff",
                        help="folder that holds fmx_chip/ and fmx_fec/ of the hand-off views (default build/handoff)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sdf_chip",
                        help="output folder (default build/sdf_chip)")
    parser.add_argument("--corner", action="append", choices=list(CORNERS),
                        help=f"this corner only (repeatable, default {' and '.join(DEFAULT_CORNERS)})")
    parser.add_argument("--run", action="append", choices=list(RUNS), help="this bench run only (repeatable)")
    parser.add_argument("--sdf", type=Path, help="simulate this SDF rather than one written from the views "
                        "(one corner, runs of one role)")
    parser.add_argument("--expect-fail", metavar="KIND", choices=["bench", "annotation", "timing", "sta"],
                        help="every run must fail, with a problem of this kind")
    parser.add_argument("--jobs", type=int, default=4, help="processes at once, at most 4 (default 4)")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 4))
    corners = arguments.corner or DEFAULT_CORNERS
    runs = arguments.run or list(RUNS)
    modes = sorted({RUNS[run] for run in runs})
    views = Path(os.path.abspath(arguments.views))
    out = Path(os.path.abspath(arguments.out))
    if arguments.sdf and (len(corners) != 1 or len(modes) != 1):
        parser.error("--sdf needs exactly one --corner and runs of one role")

    # Simulator and its words from the environment, as make sets them
    simulator = shlex.split(os.environ.get("SDF_SIMULATE", ""))
    unapplied_pattern = os.environ.get("SDF_UNAPPLIED", "")
    if not simulator or not unapplied_pattern or not any("{checks}" in word for word in simulator):
        progress("SDF_SIMULATE (with {checks}) or SDF_UNAPPLIED is not set; run this through make sdf-sim-chip")
        print("0 passed, 1 failed")
        return 1

    # Inputs
    netlists = [views / "fmx_chip" / "fmx_chip.v", views / BLOCK / f"{BLOCK}.v"]
    inputs = MODELS + bench_files() + [STA_SCRIPT, ROOT / "designs" / "fmx_chip.json"] + netlists
    inputs += sorted((ROOT / "tests" / "cases").glob("chip_*.hex"))
    if arguments.sdf:
        inputs.append(Path(os.path.abspath(arguments.sdf)))
    else:
        for corner in corners:
            names = CORNERS[corner]
            inputs += [views / "fmx_chip" / f"fmx_chip_{corner}.spef", views / BLOCK / f"{BLOCK}_{corner}.spef",
                       PLATFORM_LIB / f"sg13g2_stdcell_{names['cells']}.lib",
                       KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names['pads']}.lib"]
            inputs += [KIT / "sg13g2_sram" / "lib" / f"{sram}_{names['sram']}.lib" for sram in SRAMS]
        inputs += [views / "fmx_chip" / f"fmx_chip_{mode}.sdc" for mode in modes]
    missing = [path for path in inputs if not path.exists()]
    for path in missing:
        progress(f"missing {path}")
    if missing or not (ROOT / "tests" / "cases" / "chip_workload.hex").exists():
        print(f"0 passed, {max(1, len(missing))} failed")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    files = [f"-v {model}" for model in MODELS] + [str(path) for path in netlists + bench_files()]
    listing = out / "files.f"
    write_flop_watch(out / "flop_watch.sv", [], {})
    listing.write_text("\n".join(files + [str(out / "flop_watch.sv")]) + "\n")
    stages = first_stages(netlists)
    progress(f"views {views}, corners {' '.join(corners)}, runs {' '.join(runs)}, {jobs} processes at once, "
             f"{len(stages)} first-stage flops of synchronizers in the netlists")
    if not stages:
        progress("no synchronizer flops found, so the timing checks can't be sorted")
        print("0 passed, 1 failed")
        return 1

    # Processors of this job, the last ones of the set
    pinned = sorted(os.sched_getaffinity(0))[-jobs:]
    processors = queue.Queue()
    for processor in pinned:
        processors.put(processor)

    # SDF of every corner and mode, one timer at a time on every processor
    sdfs = {}
    for corner in corners:
        for mode in modes:
            folder = out / corner
            folder.mkdir(parents=True, exist_ok=True)
            if arguments.sdf:
                sdf = Path(os.path.abspath(arguments.sdf))
                problems, seconds = [], 0.0
                progress(f"{corner} {mode}: SDF given, {sdf}")
            else:
                sdf = folder / f"fmx_chip_{mode}_{corner}.sdf"
                progress(f"{corner} {mode}: writing {sdf}")
                problems, seconds = write_sdf(views, corner, mode, sdf, folder / f"sta_{mode}.log", pinned)
                if sdf.exists():
                    problems += transport_pads(sdf)
                progress(f"{corner} {mode}: timer {seconds:.1f} s")
            for problem in problems[:10]:
                progress(f"  {corner} {mode}: {problem}")
            counts = sram_limits = pins = None
            if sdf.exists():
                counts, sram_limits, pins = count_entries(sdf.read_text(errors="replace"), CORNERS[corner]["delays"])
                progress(f"{corner} {mode}: {counts['all']} SDF entries ({counts['IOPATH']} IOPATH, "
                         f"{counts['INTERCONNECT']} INTERCONNECT, {counts['checks']} timing checks), "
                         f"{counts['sram_conditional']} SRAM conditional checks and {counts['pad_enable']} pad "
                         f"enable paths that the models can't take")

            sdfs[(corner, mode)] = (sdf, problems, seconds, counts, sram_limits, pins)

    # Bench runs side by side
    passed = 0
    failed = 0
    summary = []
    jobs_list = [(corner, run) for corner in corners for run in runs]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = {}
        for corner, run in jobs_list:
            sdf, sta_problems, _, counts, sram_limits, _ = sdfs[(corner, RUNS[run])]
            if counts is None:
                continue
            window = math.ceil(sram_limits["HOLD"] * 1000)
            results[(corner, run)] = pool.submit(simulate, simulator, processors, listing, corner, sdf, run,
                                                 out / corner, window)
        for corner, run in jobs_list:
            mode = RUNS[run]
            sdf, sta_problems, sta_seconds, counts, sram_limits, pins = sdfs[(corner, mode)]
            log = out / corner / f"{run}.log"
            if counts is None:
                problems, figures, seconds = [("sta", problem) for problem in sta_problems], None, 0.0
            else:
                text, code, seconds, checks = results[(corner, run)].result()
                problems, figures = judge(text, code, checks, counts, sram_limits, pins, stages, mode,
                                          unapplied_pattern)

                # Judged rows of flops, among them rows that a data pin and a scan pin of the flop
                # could both own, when they alone fail the run: run again with the wrapper watching
                # those flops, and take the second run's results
                if figures["judged_flops"] and not sta_problems and all(kind == "timing" for kind, _ in problems):
                    flops = sorted(figures["judged_flops"])
                    progress(f"{corner} {run}: judged rows on {', '.join(flops[:4])}"
                             f"{' ...' if len(flops) > 4 else ''} ({len(figures['shared'])} of them with a limit that "
                             f"D shares with a scan pin); running again with the wrapper watching these "
                             f"{len(flops)} flops")
                    watch = out / corner / f"{run}_watch.sv"
                    write_flop_watch(watch, flops, pins)
                    watch_listing = out / corner / f"{run}_watch.f"
                    watch_listing.write_text("\n".join(files + [str(watch)]) + "\n")
                    window = math.ceil(sram_limits["HOLD"] * 1000)
                    text, code, again, checks = simulate(simulator, processors, watch_listing, corner, sdf, run,
                                                         out / corner, window, f"{run}_watch")
                    seconds += again
                    log = out / corner / f"{run}_watch.log"
                    problems, figures = judge(text, code, checks, counts, sram_limits, pins, stages, mode,
                                              unapplied_pattern)
                problems = [("sta", problem) for problem in sta_problems] + problems
                applied = counts["all"] - figures["unapplied"]
                simulated = f"{figures['simulated']:.1f} us" if figures["simulated"] else "no end"
                progress(f"{corner} {run}: {seconds:.1f} s for {simulated}, {applied} of {counts['all']} entries "
                         f"applied, {figures['unapplied']} not, {figures['rows']} timing check rows: "
                         f"{figures['powerup']} before reset's release, {figures['first_stage']} on first "
                         f"stages, {figures['own_line']} on the own line's capture, {figures['scan']} on scan "
                         f"pins, {figures['scan_named']} on scan pins that the wrapper named, {figures['in_reset']} "
                         f"at edges in reset, {figures['sram']} "
                         f"SRAM rows within the SDF's limits, {figures['sram_own']} within their bits' own hold "
                         f"limits, {figures['judged']} judged failures")
            for kind, problem in problems[:12]:
                progress(f"  {corner} {run}: {kind}: {problem}")
            if len(problems) > 12:
                progress(f"  {corner} {run}: {len(problems) - 12} more problems in {log}")
            if arguments.expect_fail:
                good = any(kind == arguments.expect_fail for kind, _ in problems)
                verdict = "failed as it must" if good else f"did not fail on {arguments.expect_fail}"
            else:
                good = not problems
                verdict = "passed" if good else "FAILED"
            progress(f"{corner} {run}: {verdict}")
            summary.append(f"{corner:5} {run:9} {mode}  {seconds:7.1f} s (timer {sta_seconds:.1f} s)  {verdict}")
            passed += good
            failed += not good

    for line in summary:
        progress(line)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
