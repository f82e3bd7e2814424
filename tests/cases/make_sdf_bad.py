#!/usr/bin/env python3
# Broken copies of the SDF and views of the codec block and of the chip

import argparse
import os
import re
import sys
from pathlib import Path


def unescape(name):
    return name.replace("\\", "")


def slow_driver(text, pin, delay):
    """Give every delay path of the cell that drives pin the delay; return the text and a note."""
    driver = None
    for found in re.finditer(r"\(INTERCONNECT (\S+) (\S+) ", text):
        if unescape(found.group(2)) == pin:
            driver = found.group(1).rsplit("/", 1)[0]
            break
    if driver is None:
        sys.exit(f"make_sdf_bad: no wire in the SDF ends on {pin}")

    # Find the driver's cell and rewrite each IOPATH value in it
    start = text.find(f"(INSTANCE {driver})")
    if start < 0:
        sys.exit(f"make_sdf_bad: no cell {unescape(driver)} in the SDF")
    end = text.find("\n (CELL", start)
    end = len(text) if end < 0 else end
    cell = text[start:end]
    value = f"({delay:.4f}:{delay:.4f}:{delay:.4f})"
    paths = re.findall(r"\(IOPATH [^\n]*", cell)
    if not paths:
        sys.exit(f"make_sdf_bad: cell {unescape(driver)} has no delay path")
    slowed = re.sub(r"(\(IOPATH \S+ \S+) \([^)]*\) \([^)]*\)", rf"\1 {value} {value}", cell)
    kind = re.search(r'\(CELLTYPE "([^"]+)"\)', text[text.rfind("(CELL", 0, start):start]).group(1)
    note = f"{kind} {unescape(driver)}, driver of {pin}: {len(paths)} paths to {delay} ns, was {paths[0].strip()}"
    return text[:start] + slowed + text[end:], note


def setup_limit(text, pin, limit):
    """Raise the setup limits of one flop's data pin; return the text and a note."""
    instance, name = pin.rsplit("/", 1)
    for found in re.finditer(r"\(INSTANCE (\S+)\)", text):
        if unescape(found.group(1)) == instance:
            start = found.start()
            break
    else:
        sys.exit(f"make_sdf_bad: no cell {instance} in the SDF")
    end = text.find("\n (CELL", start)
    end = len(text) if end < 0 else end
    cell = text[start:end]
    value = f"({limit:.4f}:{limit:.4f}:{limit:.4f})"
    pattern = rf"(\(SETUP \((posedge|negedge) {name}\) \(\S+ \S+\)) \([^)]*\)"
    checks = re.findall(pattern, cell)
    if not checks:
        sys.exit(f"make_sdf_bad: no setup check on {pin} in the SDF")
    note = f"{len(checks)} setup checks of {pin} raised to {limit} ns"
    return text[:start] + re.sub(pattern, rf"\1 {value}", cell) + text[end:], note


def missing_instance(text, pin):
    """Rename the cell that drives pin, so that its entries name an instance the netlist lacks."""
    for found in re.finditer(r"\(INTERCONNECT (\S+) (\S+) ", text):
        if unescape(found.group(2)) == pin:
            driver = found.group(1).rsplit("/", 1)[0]
            break
    else:
        sys.exit(f"make_sdf_bad: no wire in the SDF ends on {pin}")
    renamed = f"{driver}_not_in_netlist"
    start = text.find(f"(INSTANCE {driver})")
    end = text.find("\n (CELL", start)
    entries = len(re.findall(r"\((IOPATH|SETUP|HOLD|SETUPHOLD|RECREM|WIDTH)\b", text[start:end]))
    note = f"cell {unescape(driver)} renamed to {unescape(renamed)}, {entries} entries"
    return text.replace(f"(INSTANCE {driver})", f"(INSTANCE {renamed})", 1), note


def no_pulse_limits(text):
    """Take out every pulse limit, so that the simulator's paths reject pulses shorter than their delay."""
    text, count = re.subn(r"  \(DELAY\n   \(PATHPULSEPERCENT [^\n]*\)\n  \)\n", "", text)
    if count == 0:
        sys.exit("make_sdf_bad: no pulse limit in the SDF")
    return text, f"{count} pulse limits taken out"


def spef_net(views, corner, output):
    """Link the views into output, with one net of the corner's SPEF renamed."""
    output.mkdir(parents=True, exist_ok=True)
    for name in ("fmx_fec.v", "fmx_fec_func.sdc"):
        link = output / name
        link.unlink(missing_ok=True)
        link.symlink_to(os.path.abspath(views / name))
    spef = (views / f"fmx_fec_{corner}.spef").read_text()
    found = re.search(r"^\*(\d+) (_\d+_)$", spef, re.M)
    if not found:
        sys.exit("make_sdf_bad: no net in the SPEF's name map")
    renamed = spef[:found.start()] + f"*{found.group(1)} {found.group(2)}not_in_netlist" + spef[found.end():]
    (output / f"fmx_fec_{corner}.spef").write_text(renamed)
    return f"net {found.group(2)} of fmx_fec_{corner}.spef renamed in {output}"


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of an SDF, or of the views' SPEF, that the "
                                     "back-annotated simulation must fail on.")
    parser.add_argument("kind", choices=["slow-driver", "setup-limit", "missing-instance", "spef-net",
                                         "no-pulse-limits"])
    parser.add_argument("--sdf", type=Path, help="SDF to copy (all but spef-net)")
    parser.add_argument("--pin", help="port or instance/pin, as in the netlist, whose driver is changed")
    parser.add_argument("--delay", type=float, default=25.0, help="delay of every path of the driver in ns "
                        "(default 25.0, about three clock periods)")
    parser.add_argument("--limit", type=float, default=8.0, help="setup limit in ns (default 8.0, nearly a "
                        "clock period)")
    parser.add_argument("--views", type=Path, help="views to copy (spef-net)")
    parser.add_argument("--corner", default="slow", help="corner of the SPEF (spef-net, default slow)")
    parser.add_argument("--output", type=Path, required=True, help="SDF file, or views folder for spef-net")
    arguments = parser.parse_args()

    if arguments.kind == "spef-net":
        if not arguments.views:
            parser.error("spef-net needs --views")
        note = spef_net(arguments.views, arguments.corner, arguments.output)
    else:
        if not arguments.sdf or (not arguments.pin and arguments.kind != "no-pulse-limits"):
            parser.error(f"{arguments.kind} needs --sdf and --pin")
        text = arguments.sdf.read_text()
        if arguments.kind == "no-pulse-limits":
            text, note = no_pulse_limits(text)
        elif arguments.kind == "slow-driver":
            text, note = slow_driver(text, arguments.pin, arguments.delay)
        elif arguments.kind == "setup-limit":
            text, note = setup_limit(text, arguments.pin, arguments.limit)
        else:
            text, note = missing_instance(text, arguments.pin)
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    print(f"make_sdf_bad: {arguments.kind}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
