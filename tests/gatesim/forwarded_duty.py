#!/usr/bin/env python3
# Duty cycle of the forwarded clocks at the pins, from the hand-off views

import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sdf_sim_chip as chip  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().parent / "forwarded_duty.tcl"

# Source pin, forwarded pin and period of each forwarded clock, by mode
PAIRS = {
    "tx": "line_ref_clk fiber_clk 10.0",
    "rx": "line_ref_clk ret_clk 10.0 vcxo_clk pix_clk 13.468",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, nargs="?", default=ROOT / "build" / "handoff")
    parser.add_argument("--pairs", help="replace every mode's pairs, for a check of the script itself")
    arguments = parser.parse_args()

    failed = 0
    for corner in ("slow", "typ", "fast"):
        names = chip.CORNERS[corner]
        libraries = [chip.PLATFORM_LIB / f"sg13g2_stdcell_{names['cells']}.lib",
                     chip.KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names['pads']}.lib"]
        libraries += [chip.KIT / "sg13g2_sram" / "lib" / f"{sram}_{names['sram']}.lib" for sram in chip.SRAMS]
        for mode, pairs in PAIRS.items():
            views = arguments.views
            environment = dict(os.environ,
                               SDF_LIBS=" ".join(str(path) for path in libraries),
                               SDF_NETLIST=str(views / "fmx_chip" / "fmx_chip.v"),
                               SDF_SPEF=str(views / "fmx_chip" / f"fmx_chip_{corner}.spef"),
                               SDF_BLOCK_NETLIST=str(views / chip.BLOCK / f"{chip.BLOCK}.v"),
                               SDF_BLOCK_SPEF=str(views / chip.BLOCK / f"{chip.BLOCK}_{corner}.spef"),
                               SDF_BLOCK_INSTANCE=chip.BLOCK_INSTANCE,
                               SDF_SDC=str(views / "fmx_chip" / f"fmx_chip_{mode}.sdc"),
                               DUTY_PAIRS=arguments.pairs or pairs)
            print(f"forwarded-duty: {corner} {mode}", flush=True)
            done = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", str(SCRIPT)], cwd=ROOT,
                                  env=environment, capture_output=True, text=True, timeout=600)
            lines = [line for line in done.stdout.splitlines() if line.startswith("duty:")]
            expected = len((arguments.pairs or pairs).split()) // 3
            if done.returncode != 0 or len(lines) != expected or any("no " in line for line in lines):
                failed += 1
                print("\n".join(lines or done.stdout.splitlines()[-5:]))
                print(f"forwarded-duty: FAIL {corner} {mode} (exit {done.returncode})")
                continue
            for line in lines:
                print(f"  {corner} {line[len('duty: '):]}")
    print(f"forwarded-duty: {6 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
