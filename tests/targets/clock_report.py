#!/usr/bin/env python3
# Clock insertion, skew and SRAM spread

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

from targets import (CORNERS, LEVELS, ROOT, Results, fail_unreadable, layout_views, level_inputs, missing,
                     progress, require_run, run_sessions, signoff_modes, write_session)

TAG = "clock"
INSERTION_LIMIT = 3.5
SKEW_LIMIT = 0.7
BAD_NETLIST = ROOT / "tests" / "cases" / "clock_skewed.v"
BAD_SDC = ROOT / "tests" / "cases" / "clock_skewed.sdc"


def read_session(output):
    """Sinks as {pin: (cell, clocks, mid arrival or None)} and SRAM port flops."""
    sinks = {}
    with open(f"{output}.sinks.csv") as handle:
        for row in csv.DictReader(handle):
            arrival = None
            if row["early_ns"] and row["late_ns"]:
                arrival = (float(row["early_ns"]) + float(row["late_ns"])) / 2
            sinks[row["pin"]] = (row["cell"], row["clocks"], arrival)
            if row.get("edge") == "fall":
                FALLING.add(row["pin"])
    ports = defaultdict(list)
    with open(f"{output}.srams.csv") as handle:
        for row in csv.DictReader(handle):
            ports[row["sram_pin"]].append((row["flop_pin"], row["role"]))
    return sinks, ports


def block_latencies(block, corner):
    """{clock: (earliest, latest)} of a block's own sinks from its clock port, from its own report."""
    found = {}
    for mode, _ in signoff_modes(block):
        output = ROOT / "build" / "targets" / block / "clock" / f"{mode}_{corner}"
        if missing([f"{output}.sinks.csv", f"{output}.srams.csv"]):
            continue
        sinks, _ = read_session(output)
        times = defaultdict(list)
        for _, clocks, arrival in sinks.values():
            if arrival is not None:
                times[clocks].append(arrival)
        for clock, values in times.items():
            found[clock] = (min(values), max(values))
    return found


def add_block_sinks(sinks, level, corner):
    """A placed level sees each block as one clock pin. Its sinks start there, so the pin
    stands for the block's earliest and latest sink, each offset by the block's own tree."""
    lacking = []
    for block in LEVELS[level]["blocks"]:
        latencies = block_latencies(block, corner)
        for pin, (cell, clocks, arrival) in list(sinks.items()):
            if cell != block:
                continue
            del sinks[pin]
            if clocks not in latencies or arrival is None:
                lacking.append(f"{block} {clocks} {corner}")
                continue
            earliest, latest = latencies[clocks]
            sinks[f"{pin} (earliest inside)"] = (cell, clocks, arrival + earliest)
            sinks[f"{pin} (latest inside)"] = (cell, clocks, arrival + latest)
    return lacking


# Sinks that follow the clock's falling edge, which form a group of their own in each
# domain, since skew is measured between sinks of one edge
FALLING = set()


def domain_of(pin, clocks, domains, reference):
    """A function mode names the domain by its clock; a test mode by the tree of the reference mode."""
    if domains is not None:
        return domains.get(clocks, clocks)
    return reference.get(pin, "unknown")


def is_sram(cell):
    return cell.startswith("RM_IHPSG13_")


def measure(sinks, ports, domains, reference):
    """Rows per clock and domain, SRAM spreads, and the sinks that no clock reaches."""
    groups = defaultdict(list)
    unclocked = []
    for pin, (cell, clocks, arrival) in sinks.items():
        if not clocks or arrival is None:
            unclocked.append(pin)
            continue
        domain = domain_of(pin, clocks, domains, reference)
        if pin in FALLING:
            domain += " (falling edge)"
        groups[(clocks, domain)].append((arrival, pin, cell))
    rows = []
    for (clock, domain), members in sorted(groups.items()):
        members.sort()
        rows.append({
            "clock": clock, "domain": domain, "sinks": len(members),
            "srams": sum(1 for _, _, cell in members if is_sram(cell)),
            "earliest": members[0][0], "latest": members[-1][0],
            "skew": members[-1][0] - members[0][0],
            "earliest_pin": members[0][1], "latest_pin": members[-1][1],
        })
    spreads = []
    for sram_pin, flops in sorted(ports.items()):
        cell, clocks, pin_arrival = sinks.get(sram_pin, ("", "", None))
        offsets = [sinks[flop][2] - pin_arrival for flop, _ in flops
                   if pin_arrival is not None and flop in sinks and sinks[flop][2] is not None]
        spreads.append({
            "pin": sram_pin, "clock": clocks, "domain": domain_of(sram_pin, clocks, domains, reference),
            "arrival": pin_arrival,
            "input_flops": sum(1 for _, role in flops if role == "input"),
            "read_flops": sum(1 for _, role in flops if role == "read"),
            "lowest": min(offsets) if offsets else None, "highest": max(offsets) if offsets else None,
        })
    return rows, spreads, unclocked


def verdict(passed):
    return "PASS" if passed else "FAIL"


def spread_passes(spread):
    return spread["lowest"] is not None and max(abs(spread["lowest"]), abs(spread["highest"])) <= SKEW_LIMIT


def text_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("-" * width for width in widths)
    out = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
    return out


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return out + [rule]


def format_offset(value):
    return "-" if value is None else f"{value:+.3f}"


def write_reports(out, level, measured, source):
    domain_header = ["Mode", "Corner", "Clock", "Domain", "Sinks", "SRAM pins", "Earliest", "Latest",
                     "Skew", "Insertion", "Skew limit"]
    domain_lines = []
    sink_lines = []
    spread_header = ["Mode", "Corner", "SRAM clock pin", "Clock", "Pin", "Input flops", "Read flops",
                     "Flops minus pin", "Result"]
    spread_lines = []
    for (mode, corner), (rows, spreads, _) in measured.items():
        for row in rows:
            domain_lines.append([
                mode, corner, row["clock"], row["domain"], row["sinks"], row["srams"],
                f"{row['earliest']:.3f}", f"{row['latest']:.3f}", f"{row['skew']:.3f}",
                verdict(row["latest"] <= INSERTION_LIMIT), verdict(row["skew"] <= SKEW_LIMIT)])
            sink_lines.append([mode, corner, row["domain"], row["earliest_pin"], row["latest_pin"]])
        for spread in spreads:
            arrival = "-" if spread["arrival"] is None else f"{spread['arrival']:.3f}"
            spread_lines.append([
                mode, corner, spread["pin"], spread["clock"], arrival, spread["input_flops"],
                spread["read_flops"], f"{format_offset(spread['lowest'])} to {format_offset(spread['highest'])}",
                verdict(spread_passes(spread))])

    text = [f"Clock report of {level} ({source}), times in ns from the clock port, midway between early and late",
            ""]
    text += text_table(domain_header, domain_lines) + [""]
    text += text_table(["Mode", "Corner", "Domain", "Earliest sink", "Latest sink"], sink_lines) + [""]
    text += text_table(spread_header, spread_lines)
    (out / "clock_report.txt").write_text("\n".join(text) + "\n")

    rst = [f"Insertion delay and skew of ``{level}`` ({source}, in ns, limits {INSERTION_LIMIT} and "
           f"{SKEW_LIMIT} ns):", ""]
    rst += rst_table(domain_header, domain_lines) + ["", "SRAM clock pins and the flops of their ports (ns):", ""]
    rst += rst_table(spread_header, spread_lines)
    (out / "clock_report.rst").write_text("\n".join(rst) + "\n")
    return text


def write_handoff(out, level, measured, source, run):
    """The hand-off's copy of the report: a section of reStructuredText and a CSV file."""
    out.mkdir(parents=True, exist_ok=True)
    head = f".. Generated by tests/targets/clock_report.py --handoff (make handoff) from {run}. Do not edit."
    domain_header = ["Mode", "Corner", "Clock", "Domain", "Sinks", "SRAM pins", "Earliest", "Latest", "Skew",
                     "Insertion", "Skew limit"]
    spread_header = ["Mode", "Corner", "SRAM clock pin", "Clock", "Pin", "Input flops", "Read flops",
                     "Flops minus pin", "Result"]
    columns = ["table", "mode", "corner", "clock", "domain", "sinks", "sram_pins", "earliest_ns", "latest_ns",
               "skew_ns", "insertion", "skew", "sram_clock_pin", "pin_ns", "input_flops", "read_flops",
               "lowest_ns", "highest_ns", "spread"]
    domain_lines = []
    spread_lines = []
    records = []
    for (mode, corner), (rows, spreads, _) in measured.items():
        for row in rows:
            insertion = verdict(row["latest"] <= INSERTION_LIMIT)
            skew = verdict(row["skew"] <= SKEW_LIMIT)
            domain_lines.append([mode, corner, f"``{row['clock']}``", row["domain"], row["sinks"], row["srams"],
                                 f"{row['earliest']:.3f}", f"{row['latest']:.3f}", f"{row['skew']:.3f}", insertion,
                                 skew])
            records.append({"table": "domain", "mode": mode, "corner": corner, "clock": row["clock"],
                            "domain": row["domain"], "sinks": row["sinks"], "sram_pins": row["srams"],
                            "earliest_ns": f"{row['earliest']:.4f}", "latest_ns": f"{row['latest']:.4f}",
                            "skew_ns": f"{row['skew']:.4f}", "insertion": insertion, "skew": skew})
        for spread in spreads:
            arrival = "-" if spread["arrival"] is None else f"{spread['arrival']:.3f}"
            result = verdict(spread_passes(spread))
            spread_lines.append([mode, corner, f"``{spread['pin']}``", f"``{spread['clock']}``", arrival,
                                 spread["input_flops"], spread["read_flops"],
                                 f"{format_offset(spread['lowest'])} to {format_offset(spread['highest'])}", result])
            records.append({"table": "sram", "mode": mode, "corner": corner, "clock": spread["clock"],
                            "domain": spread["domain"], "sram_clock_pin": spread["pin"],
                            "pin_ns": "" if spread["arrival"] is None else f"{spread['arrival']:.4f}",
                            "input_flops": spread["input_flops"], "read_flops": spread["read_flops"],
                            "lowest_ns": "" if spread["lowest"] is None else f"{spread['lowest']:.4f}",
                            "highest_ns": "" if spread["highest"] is None else f"{spread['highest']:.4f}",
                            "spread": result})

    corners = " and ".join(sorted({corner for _, corner in measured}, key=list(CORNERS).index))
    rst = [head, "", level, "=" * len(level), "",
           f"Times are in ns from the clock port, midway between early and late, on the {source} of the sign-off "
           f"run at the {corners} corners. The insertion delay is held to {INSERTION_LIMIT} ns and the skew of "
           f"each domain, SRAM clock pins included, to {SKEW_LIMIT} ns.", "",
           "Domains", "-------", ""]
    rst += rst_table(domain_header, domain_lines)
    rst += ["", "SRAM ports", "----------", "",
            "Each SRAM clock pin is compared with the clock pins of the flops that drive its port's inputs and of "
            f"those that take its read data. The offsets must stay within {SKEW_LIMIT} ns either way.", ""]
    rst += rst_table(spread_header, spread_lines) if spread_lines else ["The level has no SRAM port."]
    (out / "clock_report.rst").write_text("\n".join(rst) + "\n")
    with open(out / "clock_report.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, restval="")
        writer.writeheader()
        writer.writerows(records)
    progress(TAG, f"hand-off report written to {out / 'clock_report.rst'} and {out / 'clock_report.csv'}")


def judge(results, label, measured):
    for (mode, corner), (rows, spreads, unclocked) in measured.items():
        results.record(f"{label} {mode} {corner} clocked sinks", not unclocked,
                       f"{len(unclocked)} sinks without a clock" + (f", such as {unclocked[0]}" if unclocked else ""))
        for row in rows:
            name = f"{label} {mode} {corner} {row['clock']} ({row['domain']})"
            results.record(f"{name} insertion", row["latest"] <= INSERTION_LIMIT,
                           f"{row['latest']:.3f} ns at {row['latest_pin']}, limit {INSERTION_LIMIT} ns")
            results.record(f"{name} skew", row["skew"] <= SKEW_LIMIT,
                           f"{row['skew']:.3f} ns over {row['sinks']} sinks with {row['srams']} SRAM pins, "
                           f"limit {SKEW_LIMIT} ns")
        for spread in spreads:
            results.record(f"{label} {mode} {corner} {spread['pin']} spread", spread_passes(spread),
                           f"flops minus pin {format_offset(spread['lowest'])} to "
                           f"{format_offset(spread['highest'])} ns over "
                           f"{spread['input_flops'] + spread['read_flops']} flops, limit {SKEW_LIMIT} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="fmx_fec")
    parser.add_argument("--run", type=Path, help="sign-off run of the level (default build/signoff/LEVEL)")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="a placed layout whose wires are estimated, before routing")
    parser.add_argument("--out", type=Path, help="report folder (default build/targets/LEVEL)")
    parser.add_argument("--handoff", type=Path, help="also write the hand-off's report and CSV file to this folder")
    args = parser.parse_args()
    run = (args.run or ROOT / "build" / "signoff" / args.level).resolve()
    out = (args.out or ROOT / "build" / "targets" / args.level).resolve()
    level = LEVELS[args.level]
    results = Results(TAG)
    if not args.def_file:
        require_run(results, run)

    # Name a session for every mode and corner of the level
    sessions = []
    outputs = {}
    for mode, sdcs in signoff_modes(args.level):
        for corner in CORNERS:
            output = out / "clock" / f"{mode}_{corner}"
            if args.def_file:
                block_views = [ROOT / "build" / block / "views" / f"{block}_{corner}.lib" for block in level["blocks"]]
                layout = (args.def_file.resolve(), layout_views(args.level), block_views)
                fail_unreadable(results, f"{mode} {corner} inputs", [layout[0]] + layout[1] + block_views)
                command = write_session(output.with_suffix(".tcl"), level["top"], corner, [], [], sdcs, output,
                                        "clock_arrivals.tcl", layout)
            else:
                netlists, spefs = level_inputs(args.level, run, corner)
                fail_unreadable(results, f"{mode} {corner} inputs", netlists + [spef for spef, _ in spefs])
                command = write_session(output.with_suffix(".tcl"), level["top"], corner, netlists, spefs, sdcs,
                                        output, "clock_arrivals.tcl")
            sessions.append((f"{mode} {corner}", command, output.with_suffix(".log")))
            outputs[(mode, corner)] = output
    if not sessions:
        results.record("modes", False, f"signoff/{args.level}.toml names no mode")
        return results.finish()

    # Add the skewed tree that must fail
    bad_output = out / "clock" / "bad_input"
    command = write_session(bad_output.with_suffix(".tcl"), "clock_skewed", "slow", [BAD_NETLIST], [], [BAD_SDC],
                            bad_output, "clock_arrivals.tcl")
    sessions.append(("bad input", command, bad_output.with_suffix(".log")))

    # Run every session
    codes = run_sessions(TAG, sessions)

    # Read what each session found
    measured = {}
    reference = {}
    for (mode, corner), output in outputs.items():
        if codes[f"{mode} {corner}"] or missing([f"{output}.sinks.csv", f"{output}.srams.csv"]):
            results.record(f"{mode} {corner} session", False, f"no arrivals, see {output}.log")
            continue
        sinks, ports = read_session(output)
        if args.def_file:
            for lacking in add_block_sinks(sinks, args.level, corner):
                results.record(f"{mode} {corner} block tree", False,
                               f"no own clock report of {lacking}, run the block's clock report first")
        measured[(mode, corner)] = (sinks, ports)
    if not measured:
        return results.finish()

    # Name each sink's domain in the reference mode, then measure every mode
    reference_mode = level["reference_mode"]
    for (mode, corner), (sinks, _) in measured.items():
        if mode == reference_mode and corner == "slow":
            domains = level["domains"][mode]
            reference = {pin: domains.get(clocks, clocks) for pin, (_, clocks, _) in sinks.items() if clocks}
    figures = {}
    for (mode, corner), (sinks, ports) in measured.items():
        figures[(mode, corner)] = measure(sinks, ports, level["domains"].get(mode), reference)
    source = f"{args.def_file.name}, wires estimated" if args.def_file else "extracted wires"
    for line in write_reports(out, args.level, figures, source):
        print(line)
    progress(TAG, f"report written to {out / 'clock_report.txt'} and {out / 'clock_report.rst'}")
    if args.handoff:
        write_handoff(args.handoff.resolve(), args.level, figures, source,
                      args.run or Path("build") / "signoff" / args.level)
    judge(results, args.level, figures)

    # The skewed tree must break all three limits
    if codes["bad input"] or missing([f"{bad_output}.sinks.csv"]):
        results.record("bad input rejected", False, f"the case did not run, see {bad_output}.log")
    else:
        sinks, ports = read_session(bad_output)
        rows, spreads, _ = measure(sinks, ports, {"clk_core": "core"}, {})
        broken = [row["latest"] > INSERTION_LIMIT and row["skew"] > SKEW_LIMIT for row in rows]
        broken += [not spread_passes(spread) for spread in spreads if spread["read_flops"]]
        detail = ", ".join(f"insertion {row['latest']:.3f} ns, skew {row['skew']:.3f} ns" for row in rows)
        detail += "".join(f", spread up to {format_offset(spread['highest'])} ns"
                          for spread in spreads if spread["read_flops"])
        results.record("bad input rejected", len(broken) == 2 and all(broken), f"clock_skewed: {detail}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
