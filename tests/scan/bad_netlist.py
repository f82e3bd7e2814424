#!/usr/bin/env python3
# Netlist copies with a scan fault

import argparse
import json
import re
import sys


def statement_span(text, instance):
    """Start and end of an instance's statement in a netlist."""
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        found = re.search(rf"\s{re.escape(instance)}\s*\(", text)
    else:
        found = re.search(rf"\\{re.escape(instance)}\s", text)
    if found is None:
        raise ValueError(f"no instance {instance}")
    return found.start(), text.index(";", found.start())


def pin_net(text, instance, pin):
    """A pin's net as the netlist spells it, with the space that ends an escaped name."""
    start, end = statement_span(text, instance)
    net = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", text[start:end]).group(1)
    return f"{net} " if net.startswith("\\") else net


def rewire(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{instance} has {count} {pin} pins")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan fault put in.")
    parser.add_argument("fault", choices=["skip", "enable"],
                        help="skip: a flop takes its scan input from two flops back; "
                             "enable: a pad's output enable comes from a chain flop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains as the tracer wrote them")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--pad", help="pad instance, for the enable fault")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as source:
        elements = json.load(source)[arguments.chain]["elements"]
    with open(arguments.netlist) as source:
        text = source.read()
    target = elements[arguments.position]

    # Drop one flop out of the chain
    if arguments.fault == "skip":
        net = pin_net(text, elements[arguments.position - 2], "Q")
        text = rewire(text, target, "SCD", net)
        print(f"chain {arguments.chain}: SCD of {target} now on {net.strip()}, skipping {elements[arguments.position - 1]}")

    # Let a chain flop drive a pad's output enable
    else:
        net = pin_net(text, target, "Q")
        text = rewire(text, arguments.pad, "c2p_en", net)
        print(f"{arguments.pad}: c2p_en now on {net.strip()}, flop {arguments.position} of chain {arguments.chain}")

    with open(arguments.out, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
