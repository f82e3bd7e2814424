#!/usr/bin/env python3
# Restart bounds of every session

import argparse
import csv
import json
import os
import queue
import re
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "designs" / "fmx_chip.json"
SIGNOFF = ROOT / "signoff" / "fmx_chip.toml"
CASE = ROOT / "tests" / "cases" / "chip_resets.hex"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

RUNS = ["restart_tx_line_ref", "restart_tx_ret", "restart_tx_pix",
        "restart_rx_fiber", "restart_rx_line_ref", "restart_rx_pix"]
ORDERS = "0123"

# A run that hangs ends here and fails
RUN_LIMIT_SECONDS = 900

FIGURE = re.compile(r"FIGURE (restart_\w+)_order(\d)_us (\S+)")
BOUND = re.compile(r": restart bound ([0-9.]+) us")
ORDER_ERROR = re.compile(r" ERROR \w+ order (\d)\b")


def progress(text):
    sys.stdout.write(f"restart-bounds: {text}\n")
    sys.stdout.flush()


def bench_files(source):
    """The extra bench's files of sign-off and the design's RTL, with rtl/ and tb/ taken from the source folder."""
    bench = tomllib.loads(SIGNOFF.read_text())["extra_bench"][0]
    design = json.loads(DESIGN.read_text())
    files = []
    for name in design["files"] + bench["files"]:
        folder, _, rest = name.partition("/")
        if folder not in ("rtl", "tb"):
            raise ValueError(f"{name} is neither in rtl/ nor in tb/")
        files.append(source / folder / rest)
    period = design["clocks"][0]["period_ns"]
    return files, bench["top"], bench["timescale"], period


def simulate(simulator, processors, listing, top, timescale, period, run, out):
    """One run from the project's root; return the log's text, the exit code (None after the limit) and the seconds."""
    processor = processors.get()
    command = ["taskset", "-c", str(processor)] + simulator + [
        "-f", str(listing), "--top", top, "--timescale", timescale,
        f"+test={run}", f"+orders={ORDERS}", f"+period_ns={period}"]
    log = out / f"{run}.log"
    progress(f"{run}: start on processor {processor}")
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
    seconds = time.time() - started
    return log.read_text(errors="replace"), code, seconds


def judge(run, text, code, log):
    """The table's rows of one run, and the run's own problems that no row shows."""
    lines = text.splitlines()
    bound = None
    figures = {}
    errors = {}
    for line in lines:
        found = BOUND.search(line)
        if found:
            bound = found.group(1)
        found = FIGURE.search(line)
        if found and found.group(1) == run:
            figures[found.group(2)] = found.group(3)
        found = ORDER_ERROR.search(line)
        if found:
            errors.setdefault(found.group(1), []).append(line.split(" ERROR ", 1)[1])

    rows = []
    for order in ORDERS:
        figure = figures.get(order, "")
        if figure in ("", "none") or bound is None:
            verdict = "missing"
        elif float(figure) > float(bound) + 0.005 or order in errors:
            verdict = "fail"
        else:
            verdict = "pass"
        rows.append({"run": run, "order": order, "figure": figure or "none", "bound": bound or "none",
                     "errors": str(len(errors.get(order, []))), "verdict": verdict,
                     "log": os.path.relpath(log, ROOT)})
        for error in errors.get(order, []):
            progress(f"  {run} order {order}: {error}")

    problems = []
    if code is None:
        problems.append(f"hung past {RUN_LIMIT_SECONDS} s")
    bench_pass = "BENCH PASS" in lines
    bench_fail = "BENCH FAIL" in lines
    if not bench_pass and not bench_fail:
        problems.append(f"no verdict, exit {code}")
    elif bench_pass and code != 0:
        problems.append(f"BENCH PASS but exit {code}")
    elif bench_fail and all(row["verdict"] == "pass" for row in rows):
        problems.append("BENCH FAIL outside the figures")
    other = [line.split(" ERROR ", 1)[1] for line in lines if " ERROR " in line and not ORDER_ERROR.search(line)]
    for error in other:
        progress(f"  {run}: {error}")
    return rows, problems


def write_tables(rows, out):
    columns = ["run", "order", "figure", "bound", "errors", "verdict", "log"]
    with (out / "restart_bounds.csv").open("w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(row[column].ljust(width) for column, width in zip(columns, widths)).rstrip())
    text.append(rule)
    (out / "restart_bounds.rst").write_text("\n".join(text) + "\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Run the six restart runs of the chip bench in all four orders and "
                                     "compare each session's figure with its bound.")
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="folder whose rtl/ and tb/ replace the project's (default the project's root)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "restart_bounds",
                        help="folder of the logs and tables (default build/restart_bounds)")
    parser.add_argument("--jobs", type=int, default=4, help="runs simulated at once, at most 4 (default 4)")
    parser.add_argument("--run", action="append", choices=RUNS, help="this run only (repeatable)")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 4))
    runs = arguments.run or RUNS
    source = Path(os.path.abspath(arguments.source))
    out = Path(os.path.abspath(arguments.out))

    # Simulator from the environment, as make sets it
    simulator = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulator:
        progress("SIMULATE is not set; run this through make restart-bounds")
        print("0 passed, 1 failed")
        return 1

    # Inputs
    files, top, timescale, period = bench_files(source)
    missing = [path for path in MODELS + files + [CASE] if not path.exists()]
    for path in missing:
        progress(f"missing {path}")
    if missing:
        print(f"0 passed, {len(missing)} failed")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "files.f"
    listing.write_text("\n".join([f"-v {model}" for model in MODELS] + [str(path) for path in files]) + "\n")
    progress(f"{len(runs)} runs in orders {ORDERS}, {jobs} at once, rtl/ and tb/ of {source}, "
             f"simulator '{' '.join(simulator)}'")
    started = time.time()

    # Runs, each pinned to a processor of its own, because the simulator otherwise starts a thread for every core
    processors = queue.Queue()
    for processor in sorted(os.sched_getaffinity(0))[-jobs:]:
        processors.put(processor)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = {run: pool.submit(simulate, simulator, processors, listing, top, timescale, period, run, out)
                   for run in runs}
        rows = []
        failed_runs = []
        for run in runs:
            text, code, seconds = results[run].result()
            run_rows, problems = judge(run, text, code, out / f"{run}.log")
            rows += run_rows
            figures = ", ".join(f"{row['figure']} ({row['verdict']})" for row in run_rows)
            progress(f"{run}: {seconds:.1f} s, bound {run_rows[0]['bound']} us, orders {ORDERS}: {figures}")
            for problem in problems:
                progress(f"  {run}: {problem}")
                failed_runs.append(run)

    # Table and count
    progress(f"done in {time.time() - started:.0f} s, table in {out / 'restart_bounds.rst'}")
    print(write_tables(rows, out))
    passed = sum(row["verdict"] == "pass" for row in rows)
    failed = len(rows) - passed + len(failed_runs)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
