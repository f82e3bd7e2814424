#!/usr/bin/env python3
# Chip bench runs of the mended faults

import argparse
import json
import os
import queue
import re
import shlex
import subprocess
import sys
import tarfile
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIGNOFF = ROOT / "signoff" / "fmx_chip.toml"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"

MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Each run reproduces one fault of release 3.0 at the pins
RUNS = {
    "ret_gpio_reset": "every return frame keeps the GPIO state through core datapath resets in receive",
    "count_once_ret_crc": "CNT_RET_CRC counts a dropped frame once across a core datapath reset",
    "count_once_marker_miss": "CNT_MARKER_MISS counts a missed marker once across a core datapath reset",
    "spi_reset_frame": "an SPI frame that rst_n cuts writes no register",
    "rx_shifted_codewords": "idle words before a superframe deliver no word of a shifted codeword",
    "fiber_stop_late": "a fiber_clk stop after word 334 to 339 of a block keeps lock",
    "fiber_stop_mid": "a fiber_clk stop after word 303 to 333 of a block keeps lock",
    "i2s_24bit_slots": "24-bit I2S slots carry every frame",
}

# Runs of the USB unit bench, built as tests/usb/run.sh builds its 64-byte bench
USB_RUNS = {
    "out_stall": "an OUT to an endpoint that the device has stalled is answered STALL",
    "setup_meets_in": "an IN result that meets a SETUP on its way ends the IN command",
    "out_stall_queue": "a command queued behind another one keeps a halted endpoint's STALL",
    "out_stall_other_setup": "a SETUP to another device keeps a halted endpoint's STALL",
    "out_stall_two": "two halted endpoints of one device are both answered STALL",
    "out_stall_fifth": "a fifth halted endpoint of one device leaves every halt answered STALL",
    "out_stall_two_devices": "five halted endpoints of two devices are answered STALL in every round",
}
USB_MODELS = ["usb_model_pkg.sv", "usb_line_model.sv", "usb_host_model.sv", "usb_device_model.sv"]

# The release whose RTL holds each run's fault: 3.0, 3.1 for the halted endpoints that other
# traffic made the port forget, and 3.2 for a fifth halted endpoint that took a note's place
RELEASES = {"3.0": "5535a89", "3.1": "b3a7f07", "3.2": "758879a"}
RUN_RELEASE = {"out_stall_queue": "3.1", "out_stall_other_setup": "3.1", "out_stall_two": "3.1",
               "out_stall_fifth": "3.2", "out_stall_two_devices": "3.2"}

COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")

# A run that hangs ends here and fails
RUN_LIMIT_SECONDS = 900


def progress(text):
    sys.stdout.write(f"fault-cases: {text}\n")
    sys.stdout.flush()


def extract_release(commit, folder):
    """rtl/ and designs/ of a commit, from git, into folder."""
    folder.mkdir(parents=True, exist_ok=True)
    archive = folder / "source.tar"
    with archive.open("wb") as handle:
        subprocess.run(["git", "archive", commit, "rtl", "designs"], cwd=ROOT, stdout=handle, check=True)
    with tarfile.open(archive) as tar:
        tar.extractall(folder, filter="data")
    archive.unlink()
    return folder


def listing(source, out):
    """A file list of the kit's models, the source's RTL as its design description names it, and the bench."""
    bench = tomllib.loads(SIGNOFF.read_text())["extra_bench"][0]
    design = json.loads((source / "designs" / "fmx_chip.json").read_text())
    files = [source / name for name in design["files"]] + [ROOT / name for name in bench["files"]]
    lacking = [path for path in MODELS + files if not path.exists()]
    path = out / "files.f"
    path.write_text("\n".join([f"-v {model}" for model in MODELS] + [str(name) for name in files]) + "\n")
    return path, bench["top"], bench["timescale"], design["clocks"][0]["period_ns"], lacking


def simulate(simulator, processors, files, top, timescale, period, run, out):
    """One run from the project's root: its verdict (pass, fail or a problem) and seconds."""
    processor = processors.get()
    command = ["taskset", "-c", str(processor)] + simulator + [
        "-f", str(files), "--top", top, "--timescale", timescale, f"+test={run}", f"+period_ns={period}"]
    log = out / f"{run}.log"
    progress(f"{run}: start on processor {processor}")
    started = time.time()
    try:
        with log.open("w") as output:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT_SECONDS).returncode
    except subprocess.TimeoutExpired:
        code = None
    finally:
        processors.put(processor)
    seconds = time.time() - started
    lines = log.read_text(errors="replace").splitlines()
    if code is None:
        return f"hung past {RUN_LIMIT_SECONDS} s", seconds, lines
    if "BENCH PASS" in lines and "BENCH FAIL" not in lines and code == 0:
        return "pass", seconds, lines
    if "BENCH FAIL" in lines:
        return "fail", seconds, lines
    return f"no verdict, exit {code}", seconds, lines


def build_usb(source, folder):
    """The USB unit bench on the source's RTL; the path of its program, or None."""
    program = folder / "usb64" / "Vusb_tb"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Mdir", str(folder / "usb64"), "--top-module", "usb_tb", "-GEP0_SIZE=64"]
    command += [str(ROOT / "tests" / "usb" / name) for name in USB_MODELS + ["usb_tb.sv"]]
    design = json.loads((source / "designs" / "fmx_chip.json").read_text())
    command += [str(source / name) for name in design["files"] if name.startswith("rtl/fmx_usb")]
    command += [str(source / "rtl" / "fmx_sync.sv")]
    command += ["-v", str(CELLS / "sg13g2_udp.v"), "-v", str(CELLS / "sg13g2_stdcell.v")]
    progress("build the USB unit bench")
    with (folder / "build_usb64.log").open("w") as output:
        code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    return program if code == 0 and program.exists() else None


def run_usb(program, processors, run, out):
    """One run of the USB unit bench: pass when it counts no failed check."""
    processor = processors.get()
    log = out / f"{run}.log"
    started = time.time()
    try:
        with log.open("w") as output:
            code = subprocess.run(["taskset", "-c", str(processor), str(program), f"+test={run}"], cwd=ROOT,
                                  stdout=output, stderr=subprocess.STDOUT, timeout=RUN_LIMIT_SECONDS).returncode
    except subprocess.TimeoutExpired:
        code = None
    finally:
        processors.put(processor)
    seconds = time.time() - started
    lines = log.read_text(errors="replace").splitlines()
    counts = [found for found in map(COUNT.match, lines) if found]
    if code is None:
        return f"hung past {RUN_LIMIT_SECONDS} s", seconds, lines
    if not counts:
        return f"no count, exit {code}", seconds, lines
    passed, failed = int(counts[-1].group(1)), int(counts[-1].group(2))
    if failed == 0 and passed > 0:
        return "pass", seconds, lines
    return "fail", seconds, [line for line in lines if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser(description="Run the fault runs on the project's RTL, where each must pass, "
                                     "and on the RTL of the release that held the fault, where each must fail.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "fault_cases",
                        help="folder of the logs (default build/fault_cases)")
    parser.add_argument("--jobs", type=int, default=4, help="runs simulated at once, at most 8 (default 4)")
    parser.add_argument("--run", action="append", choices=sorted(RUNS) + sorted(USB_RUNS),
                        help="this run only (repeatable)")
    parser.add_argument("--only", choices=["mended", "release"], help="one of the two RTL trees only")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 8))
    chosen = arguments.run or list(RUNS) + list(USB_RUNS)
    runs = [run for run in chosen if run in RUNS]
    usb_runs = [run for run in chosen if run in USB_RUNS]
    out = Path(os.path.abspath(arguments.out))

    # Simulator from the environment, as make sets it
    simulator = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulator:
        progress("SIMULATE is not set; run this through make fault-cases")
        print("0 passed, 1 failed")
        return 1
    if not runs and not usb_runs:
        progress("no runs listed")
        print("0 passed, 1 failed")
        return 1

    # The trees, the runs of each and the verdict each run must reach there
    trees = []
    if arguments.only != "release":
        trees.append(("mended", ROOT, "pass", runs, usb_runs))
    if arguments.only != "mended":
        for release, commit in RELEASES.items():
            held = [run for run in runs if RUN_RELEASE.get(run, "3.0") == release]
            held_usb = [run for run in usb_runs if RUN_RELEASE.get(run, "3.0") == release]
            if held or held_usb:
                folder = out / f"release_{release.replace('.', '_')}"
                trees.append((f"release {release}", extract_release(commit, folder), "fail", held, held_usb))

    processors = queue.Queue()
    for processor in sorted(os.sched_getaffinity(0))[-jobs:]:
        processors.put(processor)
    passed = 0
    failed = 0
    started = time.time()
    for tree, source, expected, runs, usb_runs in trees:
        folder = out / tree.replace(" ", "_").replace(".", "_")
        folder.mkdir(parents=True, exist_ok=True)
        files, top, timescale, period, lacking = listing(source, folder)
        for path in lacking:
            progress(f"missing {path}")
        usb = build_usb(source, folder) if usb_runs and not lacking else None
        if usb_runs and not lacking and usb is None:
            progress(f"the USB unit bench did not build, see {folder / 'build_usb64.log'}")
        if lacking:
            failed += len(runs) + len(usb_runs)
            continue
        progress(f"{len(runs) + len(usb_runs)} runs on the RTL of "
                 f"{'the project' if tree == 'mended' else tree}, each must {expected}, {jobs} at once")
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = {run: pool.submit(simulate, simulator, processors, files, top, timescale, period, run, folder)
                       for run in runs}
            if usb is not None:
                results.update({run: pool.submit(run_usb, usb, processors, run, folder) for run in usb_runs})
            for run in runs + usb_runs:
                if run not in results:
                    failed += 1
                    progress(f"{tree} {run}: not run, FAILED")
                    continue
                verdict, seconds, lines = results[run].result()
                good = verdict == expected
                passed += good
                failed += not good
                progress(f"{tree} {run}: {verdict} in {seconds:.1f} s, {'as it must' if good else 'FAILED'}"
                         f" ({RUNS.get(run) or USB_RUNS[run]})")
                if not good or expected == "fail":
                    for line in [line for line in lines if "ERROR" in line or line.startswith("FAIL")][:3]:
                        progress(f"  {line.strip()}")

    progress(f"done in {time.time() - started:.0f} s, logs in {out}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
