#!/usr/bin/env python3
"""Metal-only change order: the gates of revision B mapped onto revision A's spare cells."""

import argparse
import json
import re
import sys

CELL = "sky130_fd_sc_hd__"
SPARE = "spare_"
CHANNELS = ["down", "load"]
BANKS = ["even", "odd"]
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "LO", "HI")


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
    return components, nets, pin_net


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


def plain(name):
    return name.replace("\\", "")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def cheapest_assignment(costs):
    """Rows to distinct columns at the least total cost (Hungarian method, rows <= columns)."""
    rows, columns = len(costs), len(costs[0])
    infinity = float("inf")
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while owner[column]:
            used[column] = True
            current = owner[column]
            delta, next_column = infinity, 0
            for candidate in range(1, columns + 1):
                if used[candidate]:
                    continue
                reduced = costs[current - 1][candidate - 1] - row_potential[current] - column_potential[candidate]
                if reduced < least[candidate]:
                    least[candidate], way[candidate] = reduced, column
                if least[candidate] < delta:
                    delta, next_column = least[candidate], candidate
            for candidate in range(columns + 1):
                if used[candidate]:
                    row_potential[owner[candidate]] += delta
                    column_potential[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = next_column
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    chosen = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            chosen[owner[column] - 1] = column - 1
    return chosen


class Design:
    def __init__(self, def_path, lef_path):
        self.components, self.nets, self.pin_net = read_def(def_path)
        self.base_nets = set(self.nets)
        self.sizes = read_sizes(lef_path)
        self.new_nets = []
        self.connections = []
        self.touched = set()
        self.used = []
        self.roles = {}
        self.spares = {}
        self.inst_pins = {}
        for (inst, pin), net in self.pin_net.items():
            self.inst_pins.setdefault(inst, []).append((pin, net))
        self.tie_nets = {net for (inst, pin), net in self.pin_net.items()
                         if pin == "LO" and re.fullmatch(SPARE + r"\w+_tie_\d+", inst)}
        for name, component in self.components.items():
            kind = component["master"][len(CELL):]
            found = re.fullmatch(r"%s(\w+)_%s_(\d+)" % (SPARE, re.escape(kind)), name)
            if not found or kind == "conb_1":
                continue
            group = found.group(1)
            if self.spare_is_free(name):
                self.spares.setdefault((group, kind), []).append(name)
        if not self.spares:
            fail("the base has no free spare cells")

    def spare_is_free(self, name):
        """Every logic input on a tie net of the spares, and no output on a net."""
        for pin, net in self.inst_pins.get(name, []):
            if pin in OUTPUT_PINS:
                if pin == "Q":
                    continue
                return False
            if pin in ("CLK", "RESET_B", "SCD", "SCE"):
                continue
            if net not in self.tie_nets:
                return False
        return True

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

    def add_net(self, name):
        if name in self.nets:
            fail("net %s exists already" % name)
        self.new_nets.append(name)
        self.nets[name] = []
        return name

    def connect(self, inst, pin, net):
        old = self.pin_net.get((inst, pin))
        if old == net:
            return
        if old is not None:
            self.nets[old].remove((inst, pin))
            self.touched.add(old)
        self.nets[net].append((inst, pin))
        self.pin_net[(inst, pin)] = net
        self.touched.add(net)
        self.connections.append((inst, pin, net))

    # Spares

    def free(self, group, kind):
        return self.spares.get((group, kind), [])

    def take(self, group, kind, targets, role):
        """Free spares of a kind in a group, one for each target, at the least total distance."""
        free = self.free(group, kind)
        if len(free) < len(targets):
            fail("group %s has %d free %s for %d gates (%s)" % (group, len(free), kind, len(targets), role))
        costs = [[distance(target, self.center(name)) for name in free] for target in targets]
        chosen = [free[column] for column in cheapest_assignment(costs)]
        for name in chosen:
            free.remove(name)
            self.used.append(name)
            self.roles[name] = role
        return chosen

    def gate(self, group, kind, role, inputs, output_pin, output, target=None):
        """One spare gate: inputs from copies of their nets beside it, output on a new net."""
        if target is None:
            points = [driver_point(self, net) for net in inputs.values()]
            target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spare = self.take(group, kind, [target], role)[0]
        place = self.center(spare)
        for pin, net in inputs.items():
            self.connect(spare, pin, tap(self, net, place) if net in self.base_nets else net)
        self.connect(spare, output_pin, self.add_net(output))
        return output, spare


def tap(design, net, target, inverted=False):
    """The copy of a signal, through the flow's buffers and inverters, that passes nearest a point."""
    best = None
    seen = {net: False}
    queue = [net]
    while queue:
        current = queue.pop(0)
        parity = seen[current]
        points = [design.center(inst) for inst, _ in design.nets[current] if inst in design.components]
        if parity == inverted and points and not current.startswith("sram_input") and current in design.base_nets:
            nearest = min(distance(point, target) for point in points)
            if best is None or nearest < best[0]:
                best = (nearest, current)
        for inst, pin in design.nets[current]:
            master = design.components.get(inst, {}).get("master", "")
            if pin != "A" or inst.startswith(SPARE) or not re.match(CELL + r"(buf|clkbuf|inv|clkinv)_\d+$", master):
                continue
            output = design.pin_net.get((inst, "Y" if "inv" in master else "X"))
            if output and output not in seen:
                seen[output] = parity != ("inv" in master)
                queue.append(output)
    if best is None:
        fail("no %s copy of %s" % ("inverted" if inverted else "true", net))
    return best[1]


def nearest_distance(design, net, target):
    return min(distance(design.center(inst), target) for inst, _ in design.nets[net] if inst in design.components)


def inverted_tap(design, net, target, group, name):
    """An inverted copy near a point, or a spare inverter of the group where the nearest copy is true."""
    true_copy = tap(design, net, target)
    try:
        inverted = tap(design, net, target, inverted=True)
    except SystemExit:
        inverted = None
    if inverted and nearest_distance(design, inverted, target) <= nearest_distance(design, true_copy, target) + 50.0:
        return inverted
    output, _ = design.gate(group, "inv_1", "carry", {"A": true_copy}, "Y", name, target)
    return output


def driver_point(design, net):
    for inst, pin in design.nets[net]:
        if inst in design.components and pin in OUTPUT_PINS:
            return design.center(inst)
    fail("net %s has no driver" % net)


# Logic of the change order

def bank_saturation(design, channel, bank):
    search = "u_search_%s" % channel
    update = "%s.u_update_%s" % (search, bank)
    group = "bank_%s_%s" % (channel, bank)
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
    old_top, nand = design.gate(group, "nand2_1", "carry",
                                {"A": design.net(read_bit, "Q"), "B": design.net(accumulate, "Q")},
                                "Y", prefix + "_old_top_inverted", here)
    majority = design.take(group, "maj3_1", [here], "carry")[0]
    place = design.center(majority)
    energy = inverted_tap(design, design.net(energy_bit, "Q"), place, group, prefix + "_energy_inverted")
    carry = design.add_net(prefix + "_carry_inverted")
    design.connect(majority, "A", old_top)
    design.connect(majority, "B", energy)
    design.connect(majority, "C", design.net(sums[31], "D"))
    design.connect(majority, "X", carry)

    # All ones on a carry
    # The spread buffer stands next to the majority gate, whose size-1 output then drives a short
    # wire, and the buffer the long one along the island.
    gates = design.take(group, "or2b_1", [design.center(flop) for flop in sums], "saturation")
    spread, _ = design.gate(group, "buf_8", "carry spread", {"A": carry}, "X", prefix + "_carry_spread", place)
    for bit, (flop, gate) in enumerate(zip(sums, gates)):
        saturated = design.add_net("%s_%d" % (prefix, bit))
        design.connect(gate, "A", design.net(flop, "D"))
        design.connect(gate, "B_N", spread)
        design.connect(gate, "X", saturated)
        design.connect(flop, "D", saturated)
    return spread


def group_center(design, group):
    names = [name for (found, _), names in design.spares.items() if found == group for name in names]
    names += [name for name in design.used if name.startswith("%s%s_" % (SPARE, group))]
    if not names:
        fail("no spares in group %s" % group)
    points = [design.center(name) for name in names]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def channel_overflow(design, channel, carries):
    search = "u_search_%s" % channel
    group = "between_%s" % channel
    valid = design.find(r"%s\.bins_valid_q\[3\]\$_\w+" % search)
    low_bit = design.find(r"%s\.bins_q\[3\]\[0\]\$_\w+" % search)
    prefix = "overflow_%s" % channel
    here = group_center(design, group)
    chosen, _ = design.gate(group, "mux2i_1", "channel set",
                            {"A0": carries[0], "A1": carries[1], "S": design.net(low_bit, "Q")},
                            "Y", prefix + "_carry", here)
    written, _ = design.gate(group, "and2_1", "channel set", {"A": chosen, "B": design.net(valid, "Q")},
                             "X", prefix + "_written", here)
    return written


def repeated(design, net, near_group, far_group, far_point, name):
    """A size-8 buffer of the spares at each end of a long new net."""
    near, _ = design.gate(near_group, "buf_8", "repeater", {"A": net}, "X", name + "_repeated_0", driver_point(design, net))
    far, spare = design.gate(far_group, "buf_8", "repeater", {"A": near}, "X", name + "_repeated_1", far_point)
    length = distance(driver_point(design, near), design.center(spare))
    return far, {"net": near, "length_um": round(length, 1), "from": near_group, "to": far_group}


def register_file(design, channels, flag_names, long_nets):
    apb = "u_regs.u_apb"
    core = "u_regs.u_file"
    response = design.find(r"%s\.response_data_q\[31\]\$_\w+" % core)

    def signal(pattern):
        return design.net(design.find(pattern), "Q")

    address = [signal(r"%s\.request_address_q\[%d\]\$_\w+" % (apb, bit)) for bit in range(12)]
    write = signal(r"%s\.request_write_q\$_\w+" % apb)
    data_top = signal(r"%s\.request_data_q\[31\]\$_\w+" % apb)
    state = [signal(r"%s\.state_q\[%d\]\$_\w+" % (core, bit)) for bit in range(2)]
    seen = signal(r"%s\.u_request_sync\.second_stage_q\$_\w+" % core)
    ready = signal(r"%s\.u_apb_reset_sync\.second_stage_q\$_\w+" % core)

    def gate(group, name, master, pins, target=None):
        output_pin = "Y" if master.startswith(("nor", "nand", "inv")) else "X"
        output, _ = design.gate(group, master, "register file", pins, output_pin, "status_" + name, target)
        return output

    # Decode and clear, beside the request flops
    request = "regs_request"
    upper = gate(request, "upper_zero", "nor4_1", dict(zip("ABCD", address[4:8])))
    lower = gate(request, "lower_zero", "nor4_1", dict(zip("ABCD", address[0:4])))
    page_high = gate(request, "page_high_zero", "nor2_1", {"A": address[11], "B": address[10]})
    status_word = gate(request, "status_word", "and3_1", {"A": upper, "B": lower, "C": page_high})
    access = gate(request, "access", "and4b_2", {"A_N": state[1], "B": state[0], "C": seen, "D": ready})
    status_access = gate(request, "word_access", "and2_1", {"A": access, "B": status_word})
    clear_write = gate(request, "clear_write", "and3_1", {"A": status_access, "B": write, "C": data_top})
    keep = [gate(request, "keep_0", "nand3b_1", {"A_N": address[9], "B": address[8], "C": clear_write}),
            gate(request, "keep_1", "nand3b_1", {"A_N": address[8], "B": address[9], "C": clear_write})]
    page = [gate(request, "page_0", "and2b_1", {"A_N": address[9], "B": address[8]}),
            gate(request, "page_1", "and2b_1", {"A_N": address[8], "B": address[9]})]

    # Flags on the spare flops between each channel's banks
    # A spare flop already sits on an ungated clk leaf, on the core reset and the scan enable, with
    # its Q in a chain, so the flag's Q net is that chain net and only D moves off its tie.
    response_group = "regs_response"
    flags = []
    chains = []
    for index, (channel, name) in enumerate(zip(CHANNELS, flag_names)):
        group = "between_%s" % channel
        here = group_center(design, group)
        flop = design.take(group, "sdfrtp_1", [here], "flag")[0]
        flag = design.net(flop, "Q")
        keep_far, long_net = repeated(design, keep[index], request, group, here, "status_keep_%d" % index)
        long_nets.append(long_net)
        next_state, _ = design.gate(group, "a21o_1", "register file",
                                    {"A1": flag, "A2": keep_far, "B1": channels[index]},
                                    "X", "status_overflow_next_%d" % index, here)
        design.connect(flop, "D", next_state)
        flag_far, long_net = repeated(design, flag, group, response_group, group_center(design, response_group),
                                      "status_overflow_%d" % index)
        long_nets.append(long_net)
        flags.append(flag_far)
        successors = [plain("%s/%s" % (inst, pin)) for inst, pin in design.nets[flag] if pin == "SCD"]
        chains.append({"register": plain(name), "spare": flop, "q_net": plain(flag), "scan_successors": successors})

    # Read data, beside the response register
    # The response register loads on an access, or in the wait for a bank word when the word
    # arrives, and the flag shows in the channel status word alone.
    waiting = gate(response_group, "waiting", "and2b_1", {"A_N": state[0], "B": state[1]})
    shown = []
    for index, channel in enumerate(CHANNELS):
        word_ready = signal(r"u_search_%s\.bin_ready_q\$_\w+" % channel)
        loading = gate(response_group, "loading_%d" % index, "a21o_1", {"A1": waiting, "A2": word_ready, "B1": access})
        shown.append(gate(response_group, "shown_%d" % index, "and3_1", {"A": page[index], "B": flags[index], "C": loading}))
    either = gate(response_group, "shown_overflow", "or2_1", {"A": shown[0], "B": shown[1]})
    response_next = gate(response_group, "response_top", "a21o_1",
                         {"A1": status_word, "A2": either, "B1": design.net(response, "D")}, design.center(response))
    design.connect(response, "D", response_next)
    return chains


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
        flag_names.append(found.group(1))

    design = Design(arguments.def_path, arguments.lef)
    free_before = {key: len(names) for key, names in design.spares.items()}
    channels = []
    for channel in CHANNELS:
        carries = [bank_saturation(design, channel, bank) for bank in BANKS]
        channels.append(channel_overflow(design, channel, carries))
    long_nets = []
    flags = register_file(design, channels, flag_names, long_nets)

    # Layout commands
    endpoints = [(inst, pin) for inst, pin, _ in design.connections
                 if pin in ("D", "SCD") and design.components[inst]["master"].startswith(CELL + "sdf")]
    for flag in flags:
        endpoints += [tuple(successor.rsplit("/", 1)) for successor in flag["scan_successors"]]
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco/plan.py from %s\n" % arguments.def_path)
        for net in design.new_nets:
            tcl.write("eco_net {%s}\n" % net)
        for name in design.used:
            tcl.write("eco_spare {%s} {%s}\n" % (name, design.roles[name]))
        for inst, pin, net in design.connections:
            tcl.write("eco_connect {%s} %s {%s}\n" % (inst, pin, net))
        for net in sorted(design.touched):
            tcl.write("eco_touched {%s}\n" % net)
        for inst, pin in endpoints:
            tcl.write("eco_endpoint {%s} %s\n" % (inst, pin))
        for long_net in long_nets:
            tcl.write("eco_long_net {%s}\n" % long_net["net"])

    by_role = {}
    for name in design.used:
        by_role[design.roles[name]] = by_role.get(design.roles[name], 0) + 1
    by_group = {}
    for (group, kind), count in sorted(free_before.items()):
        left = len(design.free(group, kind))
        entry = by_group.setdefault(group, {})
        entry[kind] = {"used": count - left, "left": left}
    report = {
        "spares_used": len(design.used),
        "by_role": by_role,
        "by_group": by_group,
        "nets_added": len(design.new_nets),
        "nets_touched": len(design.touched),
        "pins_connected": len(design.connections),
        "long_nets": long_nets,
        "flags": flags,
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=2)
    print(json.dumps({key: report[key] for key in ("spares_used", "by_role", "nets_added", "nets_touched",
                                                   "pins_connected", "long_nets", "flags")}, indent=2))


if __name__ == "__main__":
    main()
