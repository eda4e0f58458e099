#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate netlist and checks it arrives after the chain's length."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

KIT_CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
KIT_SRAMS = "sky130A/libs.ref/sky130_sram_macros/verilog"
MARGIN_CYCLES = 64


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    """Ports, instances and assigns of the flat top module."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        sys.exit(f"scan_shift_sim: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    instances = []
    assigns = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            ports.append((direction, name, int(high) - int(low) + 1 if high else 0))
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            assigns.append((net_name(target), net_name(source)))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if instance and not statement.startswith("wire"):
            cell, name, connections = instance.groups()
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)",
                                                                  connections)}
            instances.append((cell, net_name(name), pins))
    return ports, instances, assigns


class Chains:
    """Scan chains traced from each scan input through buffers, inverters and scan flops."""

    def __init__(self, instances, assigns):
        self.loads = {}
        self.flops = {}
        for cell, name, pins in instances:
            if {"SCD", "SCE", "Q"} <= pins.keys():
                self.flops[name] = pins
            signal_pins = {pin for pin in pins if pin not in ("VPWR", "VGND", "VPB", "VNB")}
            for pin, net in pins.items():
                if pin == "SCD" and name in self.flops:
                    self.loads.setdefault(net, []).append(("flop", name))
                elif signal_pins in ({"A", "X"}, {"A", "Y"}) and pin == "A":
                    self.loads.setdefault(net, []).append(("repeater", pins.get("X", pins.get("Y")),
                                                           "Y" in signal_pins))
        for target, source in assigns:
            self.loads.setdefault(source, []).append(("repeater", target, False))

    def next_links(self, net):
        """Scan flops and nets reached from a net through repeaters, each with its inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(("net", current, inverted))
            for load in self.loads.get(current, []):
                if load[0] == "flop":
                    found.append(("flop", load[1], inverted))
                else:
                    pending.append((load[1], inverted != load[2]))
        return found

    def trace(self, scan_in, scan_out):
        flops = []
        inverted = False
        net = scan_in
        while True:
            links = self.next_links(net)
            successors = [link for link in links if link[0] == "flop"]
            reaches_out = [link for link in links if link[0] == "net" and link[1] == scan_out]
            if len(successors) > 1:
                names = ", ".join(link[1] for link in successors[:3])
                raise ValueError(f"{net} feeds {len(successors)} scan inputs ({names})")
            if successors:
                flop, link_inverted = successors[0][1], successors[0][2]
                if flop in flops:
                    raise ValueError(f"the chain loops back to {flop}")
                flops.append(flop)
                inverted ^= link_inverted
                net = self.flops[flop]["Q"]
                continue
            if reaches_out:
                return flops, inverted ^ reaches_out[0][2]
            raise ValueError(f"the chain stops at {net} after {len(flops)} flops")


def sram_model(source, work):
    """A run-time copy of the kit's SRAM model that prints nothing, with its array declared first."""
    text = source.read_text()
    memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.MULTILINE)
    if not memory:
        sys.exit(f"scan_shift_sim: no memory array in {source}")
    text = text[:memory.start()] + text[memory.end():]
    first_block = text.index("  always")
    text = text[:first_block] + memory.group(0) + text[first_block:]
    text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
    copy = work / source.name
    copy.write_text(text)
    return str(copy)


def write_testbench(path, top, ports, chain_count, cycles):
    """A testbench that holds scan and test mode, clocks both clocks together and prints scan_out."""
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        f"  {top} dut ({', '.join(connections)});",
        "  initial begin",
    ]
    for direction, name, width in ports:
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines += [
        "    scan_en = 1;",
        "    test_mode = 1;",
        "    rst_n = 1;",
        "    presetn = 1;",
        '    $readmemb("pattern.txt", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #10;",
        '      $display("OUT %0d %b", cycle, scan_out);',
        "      #10 clk = 1; pclk = 1;",
        "      #20 clk = 0; pclk = 0;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="uplink_sync")
    parser.add_argument("--work", required=True, help="folder for the testbench and the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench in one go")
    args = parser.parse_args()

    ports, instances, assigns = read_netlist(args.netlist, args.top)
    widths = {name: width for _, name, width in ports}
    chain_count = widths.get("scan_in", 0)
    if chain_count == 0 or widths.get("scan_out") != chain_count:
        sys.exit("scan_shift_sim: the netlist has no scan_in and scan_out buses of one width")

    # Chains by structure
    chains = Chains(instances, assigns)
    lengths = []
    inversions = []
    chained = set()
    failed = False
    for index in range(chain_count):
        try:
            flops, inverted = chains.trace(f"scan_in[{index}]", f"scan_out[{index}]")
        except ValueError as fault:
            print(f"chain {index:2d}: FAIL, {fault}")
            failed = True
            lengths.append(None)
            inversions.append(False)
            continue
        lengths.append(len(flops))
        inversions.append(inverted)
        chained.update(flops)
    unchained = sorted(set(chains.flops) - chained)
    if unchained:
        print(f"FAIL: {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
        failed = True

    # Simulation
    # The kit's flop models get a unit delay, so that every register samples before any output
    # of the same edge changes, however many zero-delay buffers its clock passes.
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cycles = max(length or 0 for length in lengths) + MARGIN_CYCLES
    random.seed(args.seed)
    pattern = [[random.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    write_testbench(work / "scan_shift_tb.v", args.top, ports, chain_count, cycles)
    kit = Path(os.environ["PDK_ROOT"])
    sources = [str(work / "scan_shift_tb.v"), str(Path(args.netlist).resolve()),
               str(kit / KIT_CELLS / "primitives.v"), str(kit / KIT_CELLS / "sky130_fd_sc_hd.v")]
    used = {cell for cell, _, _ in instances}
    sources += [sram_model(path, work) for path in sorted((kit / KIT_SRAMS).glob("sky130_sram_*.v"))
                if path.stem in used]
    command = args.simulator.split() + ["-DFUNCTIONAL", "-DUNIT_DELAY=#1", "--timescale", "1ns/1ps",
                                        "--top", "scan_shift_tb"] + sources
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit(f"scan_shift_sim: the simulator stopped with exit code {run.returncode}")
    outputs = {}
    for line in run.stdout.splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            outputs[int(cycle)] = bits[::-1]
    if len(outputs) != cycles:
        sys.exit(f"scan_shift_sim: the simulation printed {len(outputs)} of {cycles} cycles")

    # Each chain must give back, from its length on, the bits it was given
    for index, length in enumerate(lengths):
        if length is None:
            continue
        wrong = [cycle for cycle in range(length, cycles)
                 if outputs[cycle][index] != str(pattern[cycle - length][index] ^ inversions[index])]
        if wrong:
            failed = True
            print(f"chain {index:2d}: FAIL, {length} flops, {len(wrong)} of {cycles - length} bits wrong "
                  f"from cycle {wrong[0]} (got {outputs[wrong[0]][index]})")
        else:
            print(f"chain {index:2d}: pass, {length} flops, {cycles - length} bits delivered"
                  f"{', inverted' if inversions[index] else ''}")
    print(f"{sum(length or 0 for length in lengths)} flops in {chain_count} chains")
    if failed:
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
