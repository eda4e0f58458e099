#!/usr/bin/env python3
"""Metal-only change: one revision's logic mapped onto the free spare cells of a routed layout."""

import argparse
import importlib

import spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="module of the change's logic, such as revision_b")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--synth", required=True, help="the revision's synthesized netlist, for register names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", help="a Liberty file, for changes that find nets by their function")
    arguments = parser.parse_args()

    change = importlib.import_module(arguments.change)
    design = spares.Design(arguments.def_path, arguments.lef)
    if arguments.liberty:
        design.functions = spares.read_functions(arguments.liberty)
    flops, long_nets, extra = change.plan(design, open(arguments.synth).read())
    spares.write_commands(design, arguments.tcl, spares.wired_endpoints(design, flops), long_nets)
    spares.write_report(design, arguments.report, long_nets, extra)


if __name__ == "__main__":
    main()
