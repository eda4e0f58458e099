"""Revision B: bank saturation and the sticky overflow flag in STATUS bit 31, on the base's spares."""

import re

from spares import fail, group_center, inverted_tap, plain, repeated, scan_successors

CHANNELS = ["down", "load"]
BANKS = ["even", "odd"]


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
    energy = inverted_tap(design, design.net(energy_bit, "Q"), place, group, prefix + "_energy_inverted", "carry")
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
        chains.append({"register": plain(name), "spare": flop, "q_net": plain(flag),
                       "scan_successors": scan_successors(design, flop)})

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


def plan(design, netlist):
    flag_names = []
    for index in range(2):
        found = re.search(r"\\(u_regs\.u_file\.overflow_q\[%d\]\$_\w+)" % index, netlist)
        if not found:
            fail("revision B's netlist has no overflow_q[%d]" % index)
        flag_names.append(found.group(1))

    channels = []
    for channel in CHANNELS:
        carries = [bank_saturation(design, channel, bank) for bank in BANKS]
        channels.append(channel_overflow(design, channel, carries))
    long_nets = []
    flags = register_file(design, channels, flag_names, long_nets)
    return [flag["spare"] for flag in flags], long_nets, {"flags": flags}
