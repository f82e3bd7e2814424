# Shared parts of the target checks

import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SESSIONS = 4

# Read the standard cells from the open flow's copy of the kit's Liberty (revision
# 0.1.3), as sign-off and the flow's own stages do (STDCELL_LIB_DIR in
# flow/config.mk)
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"

# Corners of the sign-off run, with its names; the clock report covers all three
# and flat timing the slow and fast ones, at which the targets are judged
CORNERS = {
    "slow": {"run": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "pads": "slow_1p08V_3p0V_125C",
             "srams": "slow_1p08V_125C"},
    "typ": {"run": "typ_1p20V_25C", "cells": "typ_1p20V_25C", "pads": "typ_1p2V_3p3V_25C",
            "srams": "typ_1p20V_25C"},
    "fast": {"run": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "pads": "fast_1p32V_3p6V_m40C",
             "srams": "fast_1p32V_m55C"},
}

JUDGED_CORNERS = ("slow", "fast")

# Each level's top, the hardened blocks it holds, and the domain of each function clock
LEVELS = {
    "fmx_fec": {
        "top": "fmx_fec",
        "blocks": {},
        "reference_mode": "func",
        "domains": {"func": {"clk_core": "core"}},
    },
    "fmx_chip": {
        "top": "fmx_chip",
        "blocks": {"fmx_fec": "u_core.u_fec"},
        "reference_mode": "tx",
        "domains": {
            "tx": {"clk_core": "core", "clk_line": "wide", "clk_rxf": "ret", "clk_pix": "pix"},
            "rx": {"clk_core": "core", "clk_rxf": "wide", "clk_line": "ret", "clk_pix": "pix"},
        },
    },
}


class Results:
    def __init__(self, tag):
        self.tag = tag
        self.passed = 0
        self.failed = 0

    def record(self, name, passed, detail=""):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{self.tag}: {'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def progress(tag, text):
    print(f"{tag}: {text}", flush=True)


def liberty_files(corner):
    names = CORNERS[corner]
    files = [PLATFORM_LIB / f"sg13g2_stdcell_{names['cells']}.lib",
             KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names['pads']}.lib"]
    files += [KIT / "sg13g2_sram" / "lib" / f"{sram}_{names['srams']}.lib" for sram in SRAMS]
    return files


def signoff_modes(level, path=None):
    """Modes and their constraint files, as the level's sign-off configuration and the
    files that it includes name them."""
    with open(path or ROOT / "signoff" / f"{level}.toml", "rb") as handle:
        config = tomllib.load(handle)
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        modes += signoff_modes(level, ROOT / name)
    return modes


def level_inputs(level, run, corner):
    """Netlists and parasitics of a level and its blocks from their sign-off runs."""
    netlists = [run / "layout" / "final.v"]
    spefs = [(run / "parasitics" / f"{CORNERS[corner]['run']}.spef", "")]
    for block, instance in LEVELS[level]["blocks"].items():
        block_run = run.parent / block
        netlists.append(block_run / "layout" / "final.v")
        spefs.append((block_run / "parasitics" / f"{CORNERS[corner]['run']}.spef", instance))
    return netlists, spefs


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def write_session(path, top, corner, netlists, spefs, sdcs, output, script, layout=None):
    """A small Tcl file that names a session's inputs and sources the shared script. With a
    layout, given as (DEF, LEFs, Liberty files of its blocks), the session reads the placed
    DEF in openroad and estimates its wires instead."""
    liberty = liberty_files(corner) + (list(layout[2]) if layout else [])
    lines = [
        f"set target_top {top}",
        f"set target_corner {corner}",
        f"set target_liberty [list {tcl_list(liberty)}]",
        f"set target_netlists [list {tcl_list(netlists)}]",
        "set target_spefs [list " + " ".join(f"[list {{{spef}}} {{{instance}}}]" for spef, instance in spefs) + "]",
        f"set target_sdcs [list {tcl_list(sdcs)}]",
        f"set target_output {{{output}}}",
        f"set target_loader {'load_layout.tcl' if layout else 'load_level.tcl'}",
    ]
    if layout:
        lines += [f"set target_def {{{layout[0]}}}", f"set target_lefs [list {tcl_list(layout[1])}]"]
    lines.append(f"source {{{ROOT / 'tests' / 'targets' / script}}}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    program = ["openroad", "-no_splash", "-exit", "-threads", "1"] if layout else ["sta", "-no_splash", "-exit"]
    return program + [str(path)]


def layout_views(level):
    """Abstracts of everything a placed level holds, and the slow Liberty view of each block."""
    lefs = [TECH_LEF, CELL_LEF, KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef"]
    lefs += [KIT / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS]
    lefs += [ROOT / "build" / block / "views" / f"{block}.lef" for block in LEVELS[level]["blocks"]]
    lefs += sorted((ROOT / "build" / "kit").glob("*.lef"))
    return lefs


def run_sessions(tag, sessions):
    """Run sessions side by side from the project's root. Each is (name, command, log)."""
    def run(session):
        name, command, log = session
        progress(tag, f"{name} started")
        with open(log, "w") as handle:
            code = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        progress(tag, f"{name} finished ({'exit ' + str(code) if code else 'ok'})")
        return name, code

    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        return dict(pool.map(run, sessions))


def missing(paths):
    return [str(path) for path in paths if not Path(path).is_file()]


def require_run(results, run):
    if not Path(run).is_dir():
        results.record("sign-off run", False, f"no sign-off run at {run}")
        sys.exit(results.finish())


def fail_unreadable(results, name, paths):
    absent = missing(paths)
    if absent:
        results.record(name, False, "cannot read " + ", ".join(absent))
        sys.exit(results.finish())
