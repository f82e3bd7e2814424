#!/usr/bin/env python3
# Signal routing layers

import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
LAYER_WORD = re.compile(r"\b(Metal[1-5]|TopMetal[12])\b")


def wires_above(def_path):
    """Return (net, layer) for every routed segment of a signal net above Metal5."""
    found = []
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return found, inside
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for layer in LAYER_WORD.findall(stripped):
                if layer not in SIGNAL_LAYERS:
                    found.append((net, layer))
    return found, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    # Read the routed signal nets
    print(f"layers: reading {args.def_path}")
    try:
        found, complete = wires_above(args.def_path)
    except OSError as error:
        print(f"layers: cannot read the DEF: {error}")
        print("0 passed, 1 failed")
        return 1
    if not complete:
        print("layers: no complete NETS section")
        print("0 passed, 1 failed")
        return 1

    # Judge them against Metal1 to Metal5
    nets = sorted({net for net, _ in found})
    for net in nets[:10]:
        layers = sorted({layer for name, layer in found if name == net})
        print(f"layers: {net} routed on {', '.join(layers)}")
    failed = bool(found)
    if args.expect_fail:
        print(f"layers: {len(nets)} nets above Metal5, a failure is expected here")
        ok = failed
    else:
        print(f"layers: {len(nets)} signal nets routed above Metal5")
        ok = not failed
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
