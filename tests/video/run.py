#!/usr/bin/env python3
# Video and audio smoke tests

import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "video"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

UNITS = ["fmx_vid_in", "fmx_vid_pack", "fmx_vid_unpack", "fmx_vid_out", "fmx_pixclk_loop", "fmx_i2s"]
KIT_MODELS = [
    SRAM / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCHES = {
    "link_tb": ["round_trip", "loop", "stress", "resets", "core_resets", "overload", "saturate", "glitch", "latency",
                "range", "range_720p", "egress_stop", "ingress_stop"],
    "i2s_tb": ["tx", "tx_full", "rx"],
}

results = []


def record(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{'  ' + detail if detail else ''}", flush=True)


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def lint(unit):
    command = ["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "tests/video/lint.vlt", "--top-module", unit,
               "rtl/fmx_sync.sv", "rtl/fmx_ram_512x32.sv", "rtl/fmx_ram_256x32.sv", f"rtl/{unit}.sv",
               str(CELLS / "sg13g2_udp.v"), str(CELLS / "sg13g2_stdcell.v")] + [str(path) for path in KIT_MODELS]
    log = BUILD / f"lint_{unit}.log"
    code = run(command, log)
    record(f"lint {unit}", code == 0, "" if code == 0 else f"see {log.relative_to(ROOT)}")


def build(bench):
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "--assert",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD",
               "+define+FUNCTIONAL", "--top-module", bench, "-Mdir", str(BUILD / bench),
               "-f", "tests/video/sources.f"] + [str(path) for path in KIT_MODELS] + [f"tests/video/{bench}.sv"]
    log = BUILD / f"build_{bench}.log"
    start = time.time()
    code = run(command, log)
    record(f"build {bench}", code == 0, f"{time.time() - start:.0f} s")
    return code == 0


def simulate(bench, test):
    log = BUILD / f"{bench}_{test}.log"
    start = time.time()
    run([str(BUILD / bench / f"V{bench}"), f"+test={test}"], log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("  ") or line.startswith("ERROR"):
            print(f"    {line.strip()}", flush=True)
    ok = f"TEST {test} PASS" in lines and not any(line.startswith("ERROR") for line in lines)
    record(f"{bench} {test}", ok, f"{time.time() - start:.1f} s")


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    only = sys.argv[1:]

    # Lint every unit with the kit's models
    for unit in UNITS:
        lint(unit)

    # Build each bench and run its scenarios
    for bench, tests in BENCHES.items():
        if not build(bench):
            results.extend([False] * len(tests))
            continue
        for test in tests:
            if not only or test in only:
                simulate(bench, test)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
