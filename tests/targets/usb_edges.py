#!/usr/bin/env python3
# USB edge timing at the pins

import argparse
import csv
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from targets import (CORNERS, ROOT, Results, fail_unreadable, liberty_files, missing, progress, require_run,
                     run_sessions, signoff_modes, tcl_list)

TAG = "usb"
LEVEL = "fmx_chip"
TOP = "fmx_chip"
PORTS = ("usb_dp", "usb_dm")
FUNCTION_MODES = ("tx", "rx")
BAD_NETLIST = ROOT / "tests" / "cases" / "usb_edges_late.v"
BAD_SDC = ROOT / "tests" / "cases" / "usb_edges_late.sdc"

# USB 2.0 full-speed source jitter, consecutive and paired transitions, which counts
# the bit rate's own error
CONSECUTIVE_LIMIT = 3.5
PAIRED_LIMIT = 4.0

# The board's core clock: 118 MHz within 100 ppm, high for 48 to 52% of the period
CORE_PERIOD = 1e3 / 118.0
FREQUENCY_TOLERANCE = 100e-6
DUTY_TOLERANCE = 0.02

# A bit lasts 59 sixths of a core cycle and each edge goes to the nearest half cycle.
# Bit stuffing allows at most seven bits between two transitions, and the edge
# pattern repeats every six bits
SIXTHS_PER_BIT = 59
LONGEST_RUN = 7
PATTERN_BITS = 6

# Corner names of the sign-off configuration's macro views
VIEW_CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}


def block_views(corner, path=None):
    """Liberty views of the hardened blocks, as the level's sign-off configuration names them."""
    with open(path or ROOT / "signoff" / f"{LEVEL}.toml", "rb") as handle:
        config = tomllib.load(handle)
    views = [ROOT / macro["lib"][VIEW_CORNERS[corner]] for macro in config.get("macro", [])
             if isinstance(macro.get("lib"), dict)]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        views += block_views(corner, ROOT / name)
    return views


def write_session(path, top, corner, netlists, spefs, sdcs, liberty, output):
    lines = [
        f"set target_top {top}",
        f"set target_corner {corner}",
        f"set target_liberty [list {tcl_list(liberty)}]",
        f"set target_netlists [list {tcl_list(netlists)}]",
        "set target_spefs [list " + " ".join(f"[list {{{spef}}} {{}}]" for spef in spefs) + "]",
        f"set target_sdcs [list {tcl_list(sdcs)}]",
        f"set target_output {{{output}}}",
        "set target_loader load_level.tcl",
        f"set target_ports [list {' '.join(PORTS)}]",
        f"source {{{ROOT / 'tests' / 'targets' / 'usb_edges.tcl'}}}",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return ["sta", "-no_splash", "-exit", str(path)]


def read_session(output):
    """Rows of the session as {port: {edge: {"clock": mid, "flop": name, pin edge: [mids]}}}, and
    the lines that could not be read."""
    launches = defaultdict(dict)
    unread = []
    with open(f"{output}.csv") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                clock = (float(row["clock_early_ns"]) + float(row["clock_late_ns"])) / 2
                pin = (float(row["pin_early_ns"]) + float(row["pin_late_ns"])) / 2
                if row["port"] not in PORTS or row["edge"] not in ("rise", "fall") or \
                        row["q"] not in ("rise", "fall") or row["pin"] not in ("rise", "fall"):
                    raise ValueError(row)
            except (KeyError, TypeError, ValueError):
                unread.append(f"line {number}")
                continue
            launch = launches[row["port"]].setdefault(row["edge"], {"flop": row["flop"], "clock": clock,
                                                                      "rise": [], "fall": []})
            if launch["flop"] != row["flop"]:
                unread.append(f"line {number}: a second {row['edge']} flop {row['flop']} on {row['port']}")
                continue
            launch[row["pin"]].append(pin)
    return launches, unread


def incomplete(launches):
    """What the rows lack: each line needs one flop on each clock edge, with both output
    transitions through both of its own."""
    lacking = []
    for port in PORTS:
        for edge in ("rise", "fall"):
            launch = launches.get(port, {}).get(edge)
            if launch is None:
                lacking.append(f"{port} has no {edge}-edge flop")
                continue
            for pin in ("rise", "fall"):
                if len(launch[pin]) != 2:
                    lacking.append(f"{port} {edge}-edge flop has {len(launch[pin])} of 2 paths to a {pin}")
    return lacking


def transition_windows(launches):
    """Earliest and latest crossing of the two lines for each launch edge and direction.
    J to K is usb_dp falling with usb_dm rising, K to J the reverse. The transceiver takes
    both lines alike, so the bus crosses midway between their times."""
    dp, dm = launches["usb_dp"], launches["usb_dm"]
    windows = {}
    for edge in ("rise", "fall"):
        for direction, (dp_pin, dm_pin) in {"JK": ("fall", "rise"), "KJ": ("rise", "fall")}.items():
            windows[(edge, direction)] = ((min(dp[edge][dp_pin]) + min(dm[edge][dm_pin])) / 2,
                                          (max(dp[edge][dp_pin]) + max(dm[edge][dm_pin])) / 2)
    return windows


def half_cycles(k):
    """Place of edge k on the grid of half core cycles, the nearest to 59k/6 cycles."""
    return (2 * SIXTHS_PER_BIT * k + 3) // 6


def interval_errors(windows, duty, frequency):
    """Worst error of consecutive and paired intervals over the edge pattern, each as
    (error, start edge, bits), and the errors of the grid alone."""
    worst = {"consecutive": (0.0, 0, 0), "paired": (0.0, 0, 0)}
    grid = {"consecutive": 0.0, "paired": 0.0}
    for start in range(PATTERN_BITS):
        for kind, bits_range, same in (("consecutive", range(1, LONGEST_RUN + 1), False),
                                       ("paired", range(2, 2 * LONGEST_RUN + 1), True)):
            for bits in bits_range:
                end = start + bits
                halves = half_cycles(end) - half_cycles(start)
                ideal = bits * SIXTHS_PER_BIT * CORE_PERIOD / 6
                grid[kind] = max(grid[kind], abs(halves * CORE_PERIOD / 2 - ideal))
                start_edge = "fall" if half_cycles(start) % 2 else "rise"
                end_edge = "fall" if half_cycles(end) % 2 else "rise"
                # A falling clock edge stands off its half period by the duty-cycle error,
                # which cancels between two falling edges
                duty_shift = duty * CORE_PERIOD * abs((end_edge == "fall") - (start_edge == "fall"))
                for direction in ("JK", "KJ"):
                    end_direction = direction if same else {"JK": "KJ", "KJ": "JK"}[direction]
                    start_low, start_high = windows[(start_edge, direction)]
                    end_low, end_high = windows[(end_edge, end_direction)]
                    for sign in (-1, 1):
                        period = CORE_PERIOD * (1 + sign * frequency)
                        longest = halves * period / 2 + end_high - start_low + duty_shift - ideal
                        shortest = halves * period / 2 + end_low - start_high - duty_shift - ideal
                        for error in (longest, shortest):
                            if abs(error) > abs(worst[kind][0]):
                                worst[kind] = (error, start, bits)
    return worst, grid


def measure(launches, duty=DUTY_TOLERANCE, frequency=FREQUENCY_TOLERANCE):
    windows = transition_windows(launches)
    worst, grid = interval_errors(windows, duty, frequency)
    figures = {"worst": worst, "grid": grid, "windows": windows}
    for port in PORTS:
        for edge in ("rise", "fall"):
            launch = launches[port][edge]
            figures[(port, edge)] = {"clock": launch["clock"], "rise": (min(launch["rise"]), max(launch["rise"])),
                                     "fall": (min(launch["fall"]), max(launch["fall"]))}
    figures["fall_late"] = max(launches[port]["fall"]["clock"] - launches[port]["rise"]["clock"] for port in PORTS)
    apart = [sum(launches[port]["fall"][pin]) / 2 - sum(launches[port]["rise"][pin]) / 2
             for port in PORTS for pin in ("rise", "fall")]
    figures["halves_apart"] = (min(apart), max(apart))
    return figures


def span(pair):
    return f"{pair[0]:.3f}" if abs(pair[1] - pair[0]) < 0.0005 else f"{pair[0]:.3f}-{pair[1]:.3f}"


def report_lines(measured):
    header = ["Mode", "Corner", "Port", "Edge", "Clock", "Pin rise", "Pin fall"]
    lines = []
    for (mode, corner), figures in measured.items():
        for port in PORTS:
            for edge in ("rise", "fall"):
                launch = figures[(port, edge)]
                lines.append([mode, corner, port, edge, f"{launch['clock']:.3f}", span(launch["rise"]),
                              span(launch["fall"])])
    summary_header = ["Mode", "Corner", "Fall late", "Halves apart", "Consecutive", "Paired", "Grid alone"]
    summary = []
    for (mode, corner), figures in measured.items():
        consecutive, paired = figures["worst"]["consecutive"], figures["worst"]["paired"]
        summary.append([mode, corner, f"{figures['fall_late']:+.3f}",
                        "{:+.3f} to {:+.3f}".format(*figures["halves_apart"]),
                        f"{consecutive[0]:+.3f} (edge {consecutive[1]}, {consecutive[2]} bits)",
                        f"{paired[0]:+.3f} (edge {paired[1]}, {paired[2]} bits)",
                        f"{figures['grid']['consecutive']:.3f}"])
    return header, lines, summary_header, summary


def text_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    out = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
           "  ".join("-" * width for width in widths)]
    return out + ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def judge(results, name, figures):
    for kind, limit in (("consecutive", CONSECUTIVE_LIMIT), ("paired", PAIRED_LIMIT)):
        error, start, bits = figures["worst"][kind]
        results.record(f"{name} {kind} transitions", abs(error) <= limit,
                       f"{error:+.3f} ns over {bits} bits from edge {start}, limit {limit} ns "
                       f"(falling-edge launch {figures['fall_late']:+.3f} ns late)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, help="sign-off run of the chip (default build/signoff/fmx_chip)")
    parser.add_argument("--out", type=Path, help="report folder (default build/targets/fmx_chip)")
    args = parser.parse_args()
    run = (args.run or ROOT / "build" / "signoff" / LEVEL).resolve()
    out = (args.out or ROOT / "build" / "targets" / LEVEL).resolve()
    results = Results(TAG)
    require_run(results, run)

    # Name a session for each function mode at every corner
    modes = [(mode, sdcs) for mode, sdcs in signoff_modes(LEVEL) if mode in FUNCTION_MODES]
    absent = sorted(set(FUNCTION_MODES) - {mode for mode, _ in modes})
    if absent:
        results.record("modes", False, f"signoff/{LEVEL}.toml lacks the function modes {', '.join(absent)}")
        return results.finish()
    sessions = []
    outputs = {}
    for mode, sdcs in modes:
        for corner in CORNERS:
            netlists = [run / "layout" / "final.v"]
            spefs = [run / "parasitics" / f"{CORNERS[corner]['run']}.spef"]
            liberty = liberty_files(corner) + block_views(corner)
            fail_unreadable(results, f"{mode} {corner} inputs", netlists + spefs + liberty)
            output = out / "usb" / f"{mode}_{corner}"
            command = write_session(output.with_suffix(".tcl"), TOP, corner, netlists, spefs, sdcs, liberty, output)
            sessions.append((f"{mode} {corner}", command, output.with_suffix(".log")))
            outputs[(mode, corner)] = output

    # Add the late falling edge that must fail
    bad_output = out / "usb" / "bad_input"
    command = write_session(bad_output.with_suffix(".tcl"), "usb_edges_late", "slow", [BAD_NETLIST], [], [BAD_SDC],
                            liberty_files("slow"), bad_output)
    sessions.append(("bad input", command, bad_output.with_suffix(".log")))

    # Run every session
    codes = run_sessions(TAG, sessions)

    # Read and measure each mode and corner
    measured = {}
    for (mode, corner), output in outputs.items():
        name = f"{mode} {corner}"
        if codes[name] or missing([f"{output}.csv"]):
            results.record(f"{name} session", False, f"no timing of the pins, see {output}.log")
            continue
        launches, unread = read_session(output)
        lacking = incomplete(launches)
        results.record(f"{name} rows", not unread and not lacking, "; ".join(unread + lacking) or
                       f"{sum(len(edges) for edges in launches.values())} launch flops with every path")
        if unread or lacking:
            continue
        measured[(mode, corner)] = measure(launches)

    # Report what was measured
    if measured:
        header, lines, summary_header, summary = report_lines(measured)
        text = [f"USB pins of {LEVEL} ({run}), ns from the core clock's edge at its pin, midway between early "
                f"and late; duty-cycle error {DUTY_TOLERANCE:.1%} of the period, clock within "
                f"{FREQUENCY_TOLERANCE * 1e6:.0f} ppm", ""]
        text += text_table(header, lines) + [""] + text_table(summary_header, summary)
        out.mkdir(parents=True, exist_ok=True)
        (out / "usb_edges.txt").write_text("\n".join(text) + "\n")
        for line in text:
            print(line)
        progress(TAG, f"report written to {out / 'usb_edges.txt'}")
    for (mode, corner), figures in measured.items():
        judge(results, f"{mode} {corner}", figures)

    # The late falling edge must break the consecutive limit
    if codes["bad input"] or missing([f"{bad_output}.csv"]):
        results.record("bad input rejected", False, f"the case did not run, see {bad_output}.log")
    else:
        launches, unread = read_session(bad_output)
        lacking = incomplete(launches)
        if unread or lacking:
            results.record("bad input rejected", False, "; ".join(unread + lacking))
        else:
            figures = measure(launches)
            error = figures["worst"]["consecutive"][0]
            results.record("bad input rejected", abs(error) > CONSECUTIVE_LIMIT,
                           f"usb_edges_late: consecutive {error:+.3f} ns, falling-edge launch "
                           f"{figures['fall_late']:+.3f} ns late")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
