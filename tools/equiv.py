#!/usr/bin/env python3
# Equivalence of a netlist with the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_output(text, port):
    """Turn an output port of a flat netlist into a plain wire."""
    head, body = text.split(";", 1)
    names = [name.strip() for name in head[head.index("(") + 1:head.rindex(")")].split(",")]
    head = head[:head.index("(") + 1] + ",\n    ".join(name for name in names if name != port) + ")"
    body, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body)
    if count != 1:
        sys.exit(f"equiv.py: no output {port} in the netlist")
    return head + ";" + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--stages")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="900")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs beside its job: work in the real
    # folder, with the inputs one folder below
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    print(f"equiv: reference of {args.top} from {len(args.sources)} files", flush=True)
    reference = [
        "gatesyn", "ref", "--top", args.top, "-y", "rtl", "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(inputs, "findings.txt"), "--threads", args.threads,
    ]
    for lib in args.lib:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + args.sources, check=True)

    # Scan outputs are the flow's own, so they leave the netlist's copy too
    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = drop_output(text, port)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    print(f"equiv: proving {args.netlist} in {work}", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"equiv: {args.top} {verdict} (exit {result.returncode})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
