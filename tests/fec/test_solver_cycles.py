#!/usr/bin/env python3
# Solver cycle test

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "fec" / "solver_cycles"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SIZES = (4, 17)
SLOT = 85

SOURCES = [
    "tests/fec/solver_cycles_tb.sv",
    "tests/fec/sg13g2_slgcp_1.sv",
    "rtl/fmx_fec.sv",
    "rtl/fmx_rsenc.sv",
    "rtl/fmx_rsdec.sv",
    "rtl/fmx_rs_syndrome.sv",
    "rtl/fmx_rs_solver.sv",
    "rtl/fmx_rs_chien.sv",
    "rtl/fmx_rs_forney.sv",
    "rtl/fmx_rs_correct.sv",
    "rtl/fmx_gf_mul.sv",
    "rtl/fmx_gf_cmul.sv",
    "rtl/fmx_gf_inv.sv",
    "rtl/fmx_clk_gate.sv",
    "rtl/fmx_ram_256x32.sv",
]


def build(size):
    folder = BUILD / f"gf{size}"
    folder.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", f"-GGF_MULTS={size}",
        "--top", "solver_cycles_tb", "-Mdir", str(folder),
        *(str(ROOT / source) for source in SOURCES),
        str(SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        str(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ]
    log = folder / "build.log"
    with log.open("w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(f"  build failed, see {log}")
        return None
    return folder / "Vsolver_cycles_tb"


def check(size):
    print(f"GF_MULTS {size}: building", flush=True)
    binary = build(size)
    if binary is None:
        return False

    print(f"GF_MULTS {size}: running", flush=True)
    done = subprocess.run([str(binary)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    (binary.parent / "run.log").write_text(done.stdout + done.stderr)
    for line in done.stdout.splitlines():
        if line.startswith("solver_cycles_tb:"):
            print("  " + line.split(":", 1)[1].strip())

    # Judge the run by its own verdict and by the cycle count it reports
    result = re.search(r"RESULT (PASS|FAIL) GF_MULTS (\d+) solver_cycles (\d+)", done.stdout)
    if result is None:
        print("  no result line")
        return False
    cycles = int(result.group(3))
    passed = result.group(1) == "PASS" and int(result.group(2)) == size and 0 < cycles <= SLOT
    print(f"GF_MULTS {size}: solver {cycles} cycles, margin {SLOT - cycles} to the {SLOT}-cycle slot, "
          f"{'passed' if passed else 'failed'}", flush=True)
    return passed


def main():
    outcomes = [check(size) for size in SIZES]
    passed = sum(outcomes)
    failed = len(outcomes) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
