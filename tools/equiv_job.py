#!/usr/bin/env python3
"""eqcheck job for the placed netlist against the RTL, in functional mode."""

import argparse
import os
import re
import shutil
import sys


def strip_port(text, port):
    """Turn an output port of the top into an inner wire, as the reference lacks it."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module header in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv_job: the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--clock-gates-as-enables", action="store_true")
    args = parser.parse_args()

    inputs = os.path.join(args.folder, "in")
    with open(args.netlist) as handle:
        netlist = strip_port(handle.read(), "scan_out")
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)

    libraries = []
    for path in args.libs.split():
        copy = os.path.join(inputs, os.path.basename(path))
        shutil.copyfile(path, copy)
        libraries.append(f"'in/{os.path.basename(path)}'")

    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(libraries)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'pclk']",
        "hints: ['in/stages']",
        # Two clocks: pulses and crossings are left to sign-off's own checks.
        "control_rule: off",
        "constants: {scan_en: 0}",
        "ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']",
        f"threads: {args.threads}",
        *(["clock_gates: as_enables"] if args.clock_gates_as_enables else []),
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    with open(os.path.join(args.folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
