#!/usr/bin/env python3
# Broken register files against the lock_lost checks

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FAULTS = ROOT / "tests" / "cases" / "lock_lost_faults"
BUILD = ROOT / "build" / "lock_lost_faults"
DESIGN = ROOT / "designs" / "fmx_chip.json"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# A hung run ends here and counts as a run that could not judge
RUN_LIMIT_SECONDS = 600

# Unit benches, run as unit:TOP. The simulator finds the modules below the design under test in the copy's rtl/
UNIT_BENCHES = {
    "fmx_regs_tb": ["rtl/fmx_regs.sv", "tb/fmx_regs_tb.sv"],
}

# Runs of the unbroken copy that no fault needs to name
CLEAN_RUNS = ["unit:fmx_regs_tb"]


def progress(text):
    # Write each line at once, since the runs report from several threads
    print(f"lock-lost-faults: {text}\n", end="", flush=True)


class Fault:
    def __init__(self, path):
        self.path = path
        self.name = path.stem
        lines = path.read_text().splitlines()
        self.what = ""
        self.runs = []
        self.expect = None
        self.problem = None
        if not lines or not lines[0].startswith("# Deliberate fault for a test:"):
            self.problem = "the first line does not say that it is a deliberate fault"
            return
        self.what = lines[0].split(":", 1)[1].strip()
        for line in lines[1:]:
            if not line.startswith("#"):
                break
            key, _, value = line[1:].partition(":")
            if key.strip() == "run":
                self.runs = value.split()
            elif key.strip() == "expect":
                self.expect = value.strip()
        if not self.runs or not self.expect:
            self.problem = "no '# run:' or '# expect:' line in its header"
        for run in self.runs:
            if run.startswith("unit:") and run[len("unit:"):] not in UNIT_BENCHES:
                self.problem = f"no unit bench {run[len('unit:'):]}"


def bench_files(design, copy):
    """The design's and the bench's files, with rtl/ and tb/ taken from the copy."""
    files = []
    for name in design["files"] + design["bench"]["files"]:
        folder, _, rest = name.partition("/")
        if folder not in ("rtl", "tb"):
            raise ValueError(f"{name} is neither in rtl/ nor in tb/")
        files.append(copy / folder / rest)
    return files


def simulate(simulator, design, copy, run, folder):
    """One bench run from the project's root; return the log's text, the exit code and the seconds."""
    name = run.replace(":", "_")
    period = design["clocks"][0]["period_ns"]
    lines = [f"-v {model}" for model in MODELS]
    if run.startswith("unit:"):
        top = run[len("unit:"):]
        lines += [f"-y {copy / 'rtl'}", "+libext+.sv"]
        lines += [str(copy / path) for path in UNIT_BENCHES[top]]
        plusargs = [f"+period_ns={period}"]
    else:
        top = design["bench"]["top"]
        lines += [str(path) for path in bench_files(design, copy)]
        plusargs = [f"+test={run}", f"+period_ns={period}"]
    listing = folder / f"{name}.f"
    listing.write_text("\n".join(lines) + "\n")
    command = simulator + ["-f", str(listing), "--top", top, "--timescale", design["bench"]["timescale"]] + plusargs
    log = folder / f"{name}.log"
    started = time.time()
    try:
        with log.open("w") as output:
            done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT_SECONDS)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.time() - started
    return log.read_text(errors="replace"), code, seconds


def verdict_of(text):
    """PASS or FAIL from the bench's own closing lines, None if it gave neither."""
    lines = text.splitlines()
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL"
    if any(line.startswith("BENCH PASS") for line in lines):
        return "PASS"
    return None


def prepare(source, build, name, fault=None):
    """A fresh copy of rtl/ and tb/ with the fault applied; return the folder, the copy or None, and the problem."""
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    copy = folder / "src"
    copy.mkdir(parents=True)
    for part in ("rtl", "tb"):
        shutil.copytree(source / part, copy / part)
    if fault is not None:
        done = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(copy), "-i", str(fault.path)],
                              capture_output=True, text=True)
        (folder / "patch.log").write_text(done.stdout + done.stderr)
        if done.returncode != 0:
            return folder, None, f"the patch does not apply: {(done.stdout + done.stderr).strip().splitlines()[-1]}"
    return folder, copy, None


def check_fault(simulator, design, source, build, fault):
    """The fault's runs must fail, and one of them with the expected message."""
    if fault.problem:
        return False, fault.problem, []
    folder, copy, problem = prepare(source, build, fault.name, fault)
    if problem:
        return False, problem, []
    pattern = re.compile(fault.expect)
    times = []
    found = None
    failed = []
    for run in fault.runs:
        progress(f"{fault.name}: run {run}")
        text, code, seconds = simulate(simulator, design, copy, run, folder)
        times.append((run, seconds))
        verdict = verdict_of(text)
        if code is None:
            return False, f"{run} hung past {RUN_LIMIT_SECONDS} s", times
        if verdict is None:
            log = os.path.relpath(folder / f"{run.replace(':', '_')}.log", ROOT)
            return False, f"{run} gave no verdict (exit {code}), see {log}", times
        if verdict == "FAIL":
            failed.append(run)
        for line in text.splitlines():
            if pattern.search(line):
                found = found or f"{run}: {line.strip()}"
    if not failed:
        return False, f"not caught, {' and '.join(fault.runs)} passed", times
    if found is None:
        return False, f"{', '.join(failed)} failed, but without the expected message /{fault.expect}/", times
    return True, f"caught, {found}", times


def check_unbroken(simulator, design, copy, run):
    """A run that a fault names must pass on the unbroken copy."""
    progress(f"unbroken: run {run}")
    text, code, seconds = simulate(simulator, design, copy, run, copy.parent)
    verdict = verdict_of(text)
    passed = code == 0 and verdict == "PASS"
    detail = "BENCH PASS" if passed else f"{verdict or 'no verdict'}, exit {code}"
    return passed, detail, seconds


def main():
    parser = argparse.ArgumentParser(description="Apply each fault patch to a copy of rtl/ and tb/ and require that "
                                     "its bench run fails with the message that its header gives, and that every "
                                     "run passes on the unbroken copy.")
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="folder whose rtl/ and tb/ are copied (default the project's root)")
    parser.add_argument("--out", type=Path, default=BUILD,
                        help="folder of the copies and logs (default build/lock_lost_faults)")
    parser.add_argument("--jobs", type=int, default=2, help="faults simulated at once, at most 4 (default 2)")
    parser.add_argument("--fault", action="append", help="this fault only, by file name without .patch (repeatable)")
    parser.add_argument("--faults", type=Path, default=FAULTS, help="folder of the fault patches")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 4))
    source = Path(os.path.abspath(arguments.source))
    build = Path(os.path.abspath(arguments.out))

    # Simulator from the environment, as make sets it
    simulator = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulator:
        progress("SIMULATE is not set; run this through make")
        print("0 passed, 1 failed")
        return 1
    design = json.loads(DESIGN.read_text())
    unit_files = {path for paths in UNIT_BENCHES.values() for path in paths}
    missing = [path for path in bench_files(design, source) + [source / path for path in unit_files]
               if not path.exists()]
    for path in missing:
        progress(f"missing {path}")
    if missing:
        print(f"0 passed, {len(missing)} failed")
        return 1

    faults = [Fault(path) for path in sorted(arguments.faults.resolve().glob("*.patch"))]
    if arguments.fault:
        faults = [fault for fault in faults if fault.name in arguments.fault]
    if not faults:
        progress(f"no faults in {arguments.faults}")
        print("0 passed, 1 failed")
        return 1
    runs = sorted({run for fault in faults if not fault.problem for run in fault.runs} | set(CLEAN_RUNS))
    progress(f"{len(faults)} faults, runs {', '.join(runs)}, {jobs} at once, rtl/ and tb/ of {source}, "
             f"simulator '{' '.join(simulator)}'")
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Unbroken copy first, then the faults
    _, unbroken_copy, _ = prepare(source, build, "unbroken")
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        unbroken = {run: pool.submit(check_unbroken, simulator, design, unbroken_copy, run) for run in runs}
        checks = {fault.name: pool.submit(check_fault, simulator, design, source, build, fault) for fault in faults}
        passed = 0
        failed = 0
        for run in runs:
            ok, detail, seconds = unbroken[run].result()
            passed += ok
            failed += not ok
            progress(f"{'pass' if ok else 'FAIL'} unbroken {run}: {detail} ({seconds:.1f} s)")
        for fault in faults:
            ok, detail, times = checks[fault.name].result()
            passed += ok
            failed += not ok
            spent = ", ".join(f"{run} {seconds:.1f} s" for run, seconds in times)
            progress(f"{'pass' if ok else 'FAIL'} {fault.name} ({fault.what}): {detail}"
                     f"{' (' + spent + ')' if spent else ''}")

    progress(f"done in {time.time() - started:.0f} s, logs in {build}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
