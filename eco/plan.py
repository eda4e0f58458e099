#!/usr/bin/env python3
"""Netlist edit and placement of the change order on revision A's routed DEF."""

import argparse
import json
import math
import re
import sys

CELL = "sky130_fd_sc_hd__"
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
SEARCH_UM = 300.0
REPEATER_SPACING_UM = 1500.0
PADDED = {CELL + "conb_1", CELL + "and2_0"}
CHANNELS = [("down", 0), ("load", 1)]
BANKS = [("even", 0), ("odd", 1)]


def fail(message):
    sys.exit("eco plan: " + message)


# DEF and LEF

def statements(text, section):
    start = text.find("\n%s " % section)
    end = text.find("\nEND %s" % section, start)
    if start < 0 or end < 0:
        fail("no %s section" % section)
    body = text[text.index(";", start) + 1:end]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count, step / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            fail("component %s has no place" % name)
        components[name] = {
            "master": master,
            "x": int(place.group(2)) / units,
            "y": int(place.group(3)) / units,
        }
    nets = {}
    pin_net = {}
    for statement in statements(text, "NETS"):
        head = statement.split("+")[0]
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    return units, rows, components, nets, pin_net


def read_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


class Design:
    def __init__(self, def_path, lef_path):
        self.units, self.rows, self.components, self.nets, self.pin_net = read_def(def_path)
        self.sizes = read_sizes(lef_path)
        self.new_cells = []
        self.new_nets = []
        self.reconnect = []
        self.touched = set()
        self.count = {}

    def find(self, pattern):
        matches = [name for name in self.components if re.fullmatch(pattern, plain(name))]
        if len(matches) != 1:
            fail("%d components match %s" % (len(matches), pattern))
        return matches[0]

    def net(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            fail("%s/%s is on no net" % (inst, pin))
        return net

    def center(self, inst):
        component = self.components[inst]
        width, height = self.sizes[component["master"]]
        return component["x"] + width / 2, component["y"] + height / 2

    def net_center(self, net):
        points = [self.center(inst) for inst, _ in self.nets.get(net, []) if inst in self.components]
        points += [cell["target"] for cell in self.new_cells if net in cell["pins"].values()]
        if not points:
            fail("net %s has no placed pin" % net)
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def add_net(self, name):
        self.new_nets.append(name)
        self.nets[name] = []
        return name

    def add_cell(self, name, master, pins, target, group):
        if CELL + master not in self.sizes:
            fail("no cell %s" % master)
        if group != "flag":
            name = "eco_" + name
        self.new_cells.append({"name": name, "master": CELL + master, "pins": pins, "target": target})
        self.count[group] = self.count.get(group, 0) + 1
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))
            if net not in self.new_nets:
                self.touched.add(net)

    def move_pin(self, inst, pin, net):
        self.touched.add(self.net(inst, pin))
        self.reconnect.append((inst, pin, net))


def plain(name):
    return name.replace("\\", "")


def tap(design, net, target, inverted=False):
    """The copy of a signal, through the flow's buffers and inverters, that passes nearest a point."""
    best = None
    seen = {net: False}
    queue = [net]
    while queue:
        current = queue.pop(0)
        parity = seen[current]
        points = [design.center(inst) for inst, _ in design.nets[current] if inst in design.components]
        if parity == inverted and points and not current.startswith("sram_input"):
            distance = min(abs(x - target[0]) + abs(y - target[1]) for x, y in points)
            if best is None or distance < best[0]:
                best = (distance, current)
        for inst, pin in design.nets[current]:
            master = design.components.get(inst, {}).get("master", "")
            if pin != "A" or not re.match(CELL + r"(buf|clkbuf|inv|clkinv)_\d+$", master):
                continue
            output = design.pin_net.get((inst, "Y" if "inv" in master else "X"))
            if output and output not in seen:
                seen[output] = parity != ("inv" in master)
                queue.append(output)
    if best is None:
        fail("no %s copy of %s" % ("inverted" if inverted else "true", net))
    return best[1]


def inverted_tap(design, net, target, name, group):
    """An inverted copy near a point, or a new inverter where the nearest copy is true."""
    true_copy = tap(design, net, target)
    try:
        inverted = tap(design, net, target, inverted=True)
    except SystemExit:
        inverted = None
    if inverted and distance_to(design, inverted, target) <= distance_to(design, true_copy, target) + 50.0:
        return inverted
    output = design.add_net(name)
    design.add_cell(name, "inv_1", {"A": true_copy, "Y": output}, target, group)
    return output


def distance_to(design, net, target):
    points = [design.center(inst) for inst, _ in design.nets[net] if inst in design.components]
    return min(abs(x - target[0]) + abs(y - target[1]) for x, y in points)


# Logic of the change order

def bank_saturation(design, channel, bank):
    search = "u_search_%s" % channel
    update = "%s.u_update_%s" % (search, bank)
    sums = [design.find(r"%s\.sum_q\[%d\]\$_\w+" % (re.escape(update), bit)) for bit in range(32)]
    read_bit = design.find(r"%s\.u_bank_%s\.rdata_q\[31\]\$_\w+" % (search, bank))
    accumulate = design.find(r"%s\.dump_accumulate_q\$_\w+" % search)
    energy_bit = design.find(r"%s\.u_energy\.energy_q\[31\]\$_\w+" % search)
    prefix = "saturate_%s_%s" % (channel, bank)
    here = design.center(sums[31])

    # Carry out of the bank adder
    # The adder's top inputs arrive inverted beside the bank, and the carry is the majority of
    # the top inputs and the inverted top sum, so the inverted carry is the majority of the
    # inverted top inputs and the top sum.
    old_top = design.add_net(prefix + "_old_top_inverted")
    design.add_cell(prefix + "_old_top_inverted", "nand2_1",
                    {"A": tap(design, design.net(read_bit, "Q"), here),
                     "B": tap(design, design.net(accumulate, "Q"), here), "Y": old_top},
                    here, "carry")
    carry = design.add_net(prefix + "_carry_inverted")
    design.add_cell(prefix + "_carry_inverted", "maj3_1",
                    {"A": old_top,
                     "B": inverted_tap(design, design.net(energy_bit, "Q"), here, prefix + "_energy_inverted", "carry"),
                     "C": design.net(sums[31], "D"), "X": carry},
                    here, "carry")

    # All ones on a carry
    spread = design.add_net(prefix + "_carry_spread")
    design.add_cell(prefix + "_carry_spread", "buf_8", {"A": carry, "X": spread}, here, "fan-out")
    for bit, flop in enumerate(sums):
        saturated = design.add_net("%s_%d" % (prefix, bit))
        design.add_cell("%s_%d" % (prefix, bit), "or2b_1",
                        {"A": design.net(flop, "D"), "B_N": spread, "X": saturated},
                        design.center(flop), "saturation")
        design.move_pin(flop, "D", saturated)
    return spread


def channel_overflow(design, channel, carries):
    search = "u_search_%s" % channel
    valid = design.find(r"%s\.bins_valid_q\[3\]\$_\w+" % search)
    low_bit = design.find(r"%s\.bins_q\[3\]\[0\]\$_\w+" % search)
    prefix = "overflow_%s" % channel
    chosen = design.add_net(prefix + "_carry")
    target = design.net_center(carries[0])
    target = ((target[0] + design.net_center(carries[1])[0]) / 2, target[1])
    design.add_cell(prefix + "_carry", "mux2i_1",
                    {"A0": carries[0], "A1": carries[1], "S": tap(design, design.net(low_bit, "Q"), target),
                     "Y": chosen},
                    target, "overflow")
    written = design.add_net(prefix + "_written")
    design.add_cell(prefix + "_written", "and2_1",
                    {"A": chosen, "B": tap(design, design.net(valid, "Q"), target), "X": written},
                    target, "overflow")
    return written, target


def repeated(design, net, source, sink, name):
    """Strong buffers at both ends of a long new net, and more between them at the spacing.

    The buffer at the far end gives the gates there a driver beside them, so that they are placed
    by their own inputs rather than pulled towards the other end of the wire.
    """
    length = abs(sink[0] - source[0]) + abs(sink[1] - source[1])
    segments = int(math.ceil(length / REPEATER_SPACING_UM))
    stages = segments + 1
    for stage in range(stages):
        share = stage / float(segments)
        point = (source[0] + share * (sink[0] - source[0]), source[1] + share * (sink[1] - source[1]))
        output = design.add_net("%s_repeated_%d" % (name, stage))
        design.add_cell("%s_repeater_%d" % (name, stage), "buf_8", {"A": net, "X": output}, point, "repeater")
        net = output
    return net, length, stages


def driver_point(design, net):
    for inst, pin in design.nets[net]:
        if inst in design.components and pin in ("X", "Y", "Q", "GCLK"):
            return design.center(inst)
    for cell in design.new_cells:
        if any(cell["pins"].get(pin) == net for pin in ("X", "Y", "Q")):
            return cell["target"]
    fail("net %s has no driver" % net)


def register_file(design, channels, flag_names, long_nets):
    apb = "u_regs.u_apb"
    core = "u_regs.u_file"
    response = design.find(r"%s\.response_data_q\[31\]\$_\w+" % core)
    here = design.center(design.find(r"%s\.refused_q\$_\w+" % core))

    def signal(pattern):
        return tap(design, design.net(design.find(pattern), "Q"), here)

    address = [signal(r"%s\.request_address_q\[%d\]\$_\w+" % (apb, bit)) for bit in range(12)]
    write = signal(r"%s\.request_write_q\$_\w+" % apb)
    data_top = signal(r"%s\.request_data_q\[31\]\$_\w+" % apb)
    state = [signal(r"%s\.state_q\[%d\]\$_\w+" % (core, bit)) for bit in range(2)]
    seen = signal(r"%s\.u_request_sync\.second_stage_q\$_\w+" % core)
    ready = signal(r"%s\.u_apb_reset_sync\.second_stage_q\$_\w+" % core)

    def gate(name, master, pins):
        output = design.add_net("status_" + name)
        points = [driver_point(design, net) for net in pins.values()]
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        pins = dict(pins)
        pins["Y" if master.startswith(("nor", "nand", "inv")) else "X"] = output
        design.add_cell("status_" + name, master, pins, target, "register file")
        return output

    # Channel status word of either page, during an access of the core half
    upper = gate("upper_zero", "nor4_1", dict(zip("ABCD", address[4:8])))
    lower = gate("lower_zero", "nor4_1", dict(zip("ABCD", address[0:4])))
    page_high = gate("page_high_zero", "nor2_1", {"A": address[11], "B": address[10]})
    status_word = gate("status_word", "and3_1", {"A": upper, "B": lower, "C": page_high})
    access = gate("access", "and4b_2", {"A_N": state[1], "B": state[0], "C": seen, "D": ready})
    status_access = gate("word_access", "and2_1", {"A": access, "B": status_word})
    clear_write = gate("clear_write", "and3_1", {"A": status_access, "B": write, "C": data_top})
    keep = [gate("keep_%d" % 0, "nand3b_1", {"A_N": address[9], "B": address[8], "C": clear_write}),
            gate("keep_%d" % 1, "nand3b_1", {"A_N": address[8], "B": address[9], "C": clear_write})]
    page = [gate("page_%d" % 0, "and2b_1", {"A_N": address[9], "B": address[8]}),
            gate("page_%d" % 1, "and2b_1", {"A_N": address[8], "B": address[9]})]

    # Flags beside their banks
    # Each flag stands where its channel's saturating writes are decided, on the clock leaf,
    # reset and scan enable of a neighbouring flop with a reset, and follows that flop in its
    # chain. The long wires then carry the clear and the read, which have a whole cycle.
    flags = []
    chains = []
    for index, ((channel, _), name) in enumerate(zip(CHANNELS, flag_names)):
        written, place = channels[index]
        anchor = scan_anchor(design, "u_search_%s." % channel, place)
        clock = design.net(anchor, "CLK")
        link_net, link_pin = scan_successor(design, anchor)
        flag = design.add_net("status_overflow_%d" % index)
        next_state = design.add_net("status_overflow_next_%d" % index)
        keep_far, length, stages = repeated(design, keep[index], driver_point(design, keep[index]), place, "status_keep_%d" % index)
        long_nets.append({"net": "status_keep_%d" % index, "length_um": round(length, 1), "repeaters": stages})
        design.add_cell("status_overflow_next_%d" % index, "a21o_1",
                        {"A1": flag, "A2": keep_far, "B1": written, "X": next_state}, place, "register file")
        design.add_cell(name, "sdfrtp_1",
                        {"CLK": clock, "D": next_state, "SCD": link_net, "SCE": design.net(anchor, "SCE"),
                         "RESET_B": design.net(anchor, "RESET_B"), "Q": flag}, place, "flag")
        design.move_pin(link_pin[0], link_pin[1], flag)
        flag_near, length, stages = repeated(design, flag, place, driver_point(design, page[0]), "status_overflow_%d" % index)
        long_nets.append({"net": "status_overflow_%d" % index, "length_um": round(length, 1), "repeaters": stages})
        flags.append(flag_near)
        chains.append({"flag": plain(name), "clock": clock, "after": plain(anchor), "before": plain(link_pin[0]),
                       "place_um": [round(place[0], 1), round(place[1], 1)]})

    # Read data
    # The response register loads on an access, or in the wait for a bank word when the word
    # arrives, and the flag shows in the channel status word alone.
    waiting = gate("waiting", "and2b_1", {"A_N": state[0], "B": state[1]})
    shown = []
    for index, (channel, _) in enumerate(CHANNELS):
        word_ready = signal(r"u_search_%s\.bin_ready_q\$_\w+" % channel)
        loading = gate("loading_%d" % index, "a21o_1", {"A1": waiting, "A2": word_ready, "B1": access})
        shown.append(gate("shown_%d" % index, "and3_1", {"A": page[index], "B": flags[index], "C": loading}))
    either = gate("shown_overflow", "or2_1", {"A": shown[0], "B": shown[1]})
    response_next = design.add_net("status_response_top")
    design.add_cell("status_response_top", "a21o_1",
                    {"A1": status_word, "A2": either, "B1": design.net(response, "D"), "X": response_next},
                    design.center(response), "register file")
    design.move_pin(response, "D", response_next)
    return chains


def scan_anchor(design, prefix, place):
    """The nearest flop with a reset, on an ungated clock leaf, that has a successor in its chain."""
    candidates = []
    for name, component in design.components.items():
        if plain(name).startswith(prefix) and component["master"].startswith(CELL + "sdfrtp_"):
            x, y = design.center(name)
            candidates.append((abs(x - place[0]) + abs(y - place[1]), name))
    for _, name in sorted(candidates)[:40]:
        if not ungated(design, design.net(name, "CLK")):
            continue
        try:
            scan_successor(design, name)
        except SystemExit:
            continue
        return name
    fail("no flop with a reset on an ungated leaf near (%.1f, %.1f)" % place)


def scan_successor(design, flop):
    """The net and SCD pin that follow a flop in its chain, through buffers."""
    net = design.net(flop, "Q")
    for _ in range(8):
        loads = [(inst, pin) for inst, pin in design.nets[net] if (inst, pin) != (flop, "Q")]
        scan_loads = [(inst, pin) for inst, pin in loads if pin == "SCD"]
        if scan_loads:
            return net, scan_loads[0]
        buffers = [inst for inst, pin in loads if pin == "A" and inst in design.components
                   and re.match(CELL + r"(buf|clkbuf|dlygate|clkdlybuf)", design.components[inst]["master"])
                   and design.pin_net.get((inst, "X"))]
        if len(buffers) != 1:
            break
        net = design.net(buffers[0], "X")
    fail("no scan successor of %s" % flop)


def ungated(design, net):
    """The leaf is driven from the clk port through clock buffers alone."""
    for _ in range(32):
        if any(inst == "PIN" for inst, _ in design.nets[net]):
            return True
        sources = [(inst, pin) for inst, pin in design.nets[net]
                   if inst in design.components and pin in ("X", "Y", "GCLK")]
        if len(sources) != 1:
            return False
        inst, _ = sources[0]
        if not re.match(CELL + r"(clkbuf|buf|clkinv|inv)_", design.components[inst]["master"]):
            return False
        net = design.net(inst, "A")
    return False


# Placement in free sites

class Sites:
    def __init__(self, design):
        self.rows = design.rows
        self.taken = {}
        for name, component in design.components.items():
            master = component["master"]
            if master.startswith(CELL + "fill_") or master not in design.sizes:
                continue
            width, height = design.sizes[master]
            if height > ROW_HEIGHT + 0.01:
                continue
            pad = SITE_WIDTH if master in PADDED else 0.0
            self.take(component["x"] - pad, component["y"], width + 2 * pad)

    def key(self, y):
        return round(y / ROW_HEIGHT * 2)

    def take(self, x, y, width):
        first = int(round(x / SITE_WIDTH))
        for site in range(first, first + int(round(width / SITE_WIDTH))):
            self.taken.setdefault(self.key(y), set()).add(site)

    def place(self, target, width):
        best = None
        need = int(round(width / SITE_WIDTH))
        for row_x, row_y, count, step in self.rows:
            if abs(row_y + ROW_HEIGHT / 2 - target[1]) > SEARCH_UM:
                continue
            taken = self.taken.get(self.key(row_y), set())
            first_site = int(round(row_x / SITE_WIDTH))
            centre = int(round((target[0] - width / 2) / SITE_WIDTH))
            low = max(first_site, centre - int(SEARCH_UM / SITE_WIDTH))
            high = min(first_site + count - need, centre + int(SEARCH_UM / SITE_WIDTH))
            for site in range(low, high + 1):
                if any(s in taken for s in range(site, site + need)):
                    continue
                x = site * SITE_WIDTH
                distance = abs(x + width / 2 - target[0]) + abs(row_y + ROW_HEIGHT / 2 - target[1])
                if best is None or distance < best[0]:
                    best = (distance, x, row_y)
        if best is None:
            fail("no free site within %.0f um of (%.1f, %.1f)" % (SEARCH_UM, target[0], target[1]))
        self.take(best[1], best[2], width)
        return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--synth", required=True, help="revision B's synthesized netlist, for the flag names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flag_names = []
    netlist = open(arguments.synth).read()
    for index in range(2):
        found = re.search(r"\\(u_regs\.u_file\.overflow_q\[%d\]\$_\w+)" % index, netlist)
        if not found:
            fail("revision B's netlist has no overflow_q[%d]" % index)
        flag_names.append(found.group(1).replace("[", "\\[").replace("]", "\\]"))

    design = Design(arguments.def_path, arguments.lef)
    channels = []
    for channel, _ in CHANNELS:
        carries = [bank_saturation(design, channel, bank) for bank, _ in BANKS]
        channels.append(channel_overflow(design, channel, carries))
    long_nets = []
    chains = register_file(design, channels, flag_names, long_nets)

    # Placement
    sites = Sites(design)
    placed = []
    for cell in design.new_cells:
        width, _ = design.sizes[cell["master"]]
        distance, x, y = sites.place(cell["target"], width)
        cell["x"], cell["y"] = x, y
        placed.append(distance)

    # Layout commands
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco/plan.py from %s\n" % arguments.def_path)
        for net in design.new_nets:
            tcl.write("eco_net {%s}\n" % net)
        for cell in design.new_cells:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in cell["pins"].items())
            tcl.write("eco_cell {%s} %s %.3f %.3f {%s}\n" % (cell["name"], cell["master"], cell["x"], cell["y"], pins))
        for inst, pin, net in design.reconnect:
            tcl.write("eco_move_pin {%s} %s {%s}\n" % (inst, pin, net))
        for net in sorted(design.touched):
            tcl.write("eco_touched {%s}\n" % net)
        endpoints = [(inst, pin) for inst, pin, _ in design.reconnect]
        endpoints += [(name, pin) for name in flag_names for pin in ("D", "SCD")]
        for inst, pin in endpoints:
            tcl.write("eco_endpoint {%s} %s\n" % (inst, pin))

    report = {
        "cells_added": len(design.new_cells),
        "by_group": design.count,
        "nets_added": len(design.new_nets),
        "nets_touched": len(design.touched),
        "pins_moved": len(design.reconnect),
        "largest_placement_distance_um": round(max(placed), 1),
        "long_nets": long_nets,
        "flags": chains,
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=2)
    print(json.dumps(report, indent=2))


if __name__ == "__main__":
    main()
