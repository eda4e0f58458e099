"""Revision C: the handoff strobe filter and the lock_lost flags in STATUS bit 6, on the general spares
that revision B left."""

import re

from spares import CELL, OUTPUT_PINS, distance, driver_of, driver_point, fail, function_net, group_center, plain, \
    reset_root

CHANNELS = 2
MODULES = r"module_\d+"
LOCAL = r"lock|module_\d+"
NEAR_BUFFER_UM = 120


def flop_net(design, pattern, pin="Q"):
    return design.net(design.find(pattern), pin)


def same_reset(design, spare, register):
    if reset_root(design, spare) != reset_root(design, register):
        fail("%s and %s are not on the same reset" % (spare, plain(register)))


def strobe_filter(design):
    strobe = design.find(r"u_handoff\.strobe_q\$_\w+")
    strobe_net = design.net(strobe, "Q")
    gates = [(inst, pin) for inst, pin in design.nets[strobe_net]
             if inst in design.components and pin not in OUTPUT_PINS + ("SCD",)]
    if not gates:
        fail("the handoff strobe register drives no gate")

    # Second sample on the module flop nearest the strobe register
    # The flop's Q is already a chain net, so the chain keeps its order and only D moves.
    second = design.take(MODULES, "sdfrtp_1", [design.center(strobe)], "strobe filter")[0]
    same_reset(design, second, strobe)
    design.connect(second, "D", strobe_net)

    # Both samples high, in place of the strobe at the take and refuse gates
    points = [design.center(inst) for inst, _ in gates]
    target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    filtered, _ = design.gate(design.group_of(second), "and2_1", "strobe filter",
                              {"A": strobe_net, "B": design.net(second, "Q")}, "X", "handoff_strobe_filtered",
                              target)
    for inst, pin in gates:
        design.connect(inst, pin, filtered)
    return second


def nearest_group(design, pattern, point):
    groups = {group for group, _ in design.spares if re.fullmatch(pattern, group)}
    return min(sorted(groups), key=lambda group: distance(group_center(design, group), point))


def next_state_copy(design, lock, group, name):
    """The lock flop's next state, rebuilt from the inputs of its own gate with spares of a group
    where that gate is an o21ai, which can't drive the 100 um to the nearest spares within the slew
    limit (1.73 ns at ss was seen from an o21ai_0). A gate with an output stage drives the spares
    from the flop's D net."""
    driver, _ = driver_of(design, design.net(lock, "D"))
    master = design.components[driver]["master"]
    if re.fullmatch(CELL + r"(a\d+o|o\d+a|and\d|or\d)_[1-9]", master):
        return design.net(lock, "D")
    if not re.fullmatch(CELL + r"o21ai_\d", master):
        fail("the next state of %s comes from a %s, neither an o21ai nor a gate with an output stage"
             % (plain(lock), master))
    inputs = {pin: design.net(driver, pin) for pin in ("A1", "A2", "B1")}
    here = design.center(lock)
    if design.free(group, "o21ai_1"):
        copy, _ = design.gate(group, "o21ai_1", "lock_lost set", inputs, "Y", name, here)
        return copy
    # The a21oi keeps B1 on its tie net, low, so that it is a NAND2 of its A inputs.
    either, _ = design.gate(group, "or2_1", "lock_lost set", {"A": inputs["A1"], "B": inputs["A2"]}, "X",
                            name + "_either", here)
    copy, _ = design.gate(group, "a21oi_1", "lock_lost set", {"A1": either, "A2": inputs["B1"]}, "Y", name, here)
    return copy


def lock_loss(design, channel):
    """The loss of lock as it leaves the lock flop, inverted: low when the flop is set and its next
    state is low while no start, stop or search start forces it low."""
    lock = design.find(r"u_track\.u_loop\.locked_q\[%d\]\$_\w+" % channel)
    here = design.center(lock)
    group = nearest_group(design, LOCAL, here)
    forcing = [flop_net(design, r"u_regs\.u_file\.%s\[%d\]\$_\w+" % (name, channel))
               for name in ("track_start_q", "track_stop_q", "search_start_q")]
    forced = function_net(design, forcing, lambda start, stop, search: start or stop or search, here)
    prefix = "lock_lost_%d" % channel
    next_state = next_state_copy(design, lock, group, prefix + "_lock_next")
    falling, _ = design.gate(group, "nor2_1", "lock_lost set", {"A": next_state, "B": forced},
                             "Y", prefix + "_falling", here)
    loss, _ = design.gate(group, "nand2_1", "lock_lost set", {"A": design.net(lock, "Q"), "B": falling},
                          "Y", prefix + "_set_inverted", here)
    return loss


def long_net(design, net, flop, name, long_nets):
    """A spare buffer at the far end of a set net, and one at the near end where a module beside the
    driver still has one. Both lock flops can share a module and its single buffer, so a net without
    a near buffer takes one from the module that splits it most evenly on the way."""
    start = driver_point(design, net)
    near = [names[0] for (group, kind), names in design.spares.items()
            if kind == "buf_4" and names and re.fullmatch(LOCAL, group)
            and distance(design.center(names[0]), start) < NEAR_BUFFER_UM]
    middle = None
    if not near:
        end = design.center(flop)
        way = [(max(distance(start, design.center(names[0])), distance(design.center(names[0]), end)), group)
               for (group, kind), names in design.spares.items()
               if kind == "buf_4" and names and re.fullmatch(MODULES, group) and group != design.group_of(flop)]
        if way and min(way)[0] < distance(start, end):
            middle = min(way)[1]
    if near:
        net, _ = design.gate(design.group_of(near[0]), "buf_4", "repeater", {"A": net}, "X", name + "_repeated_0", start)
    elif middle:
        first = net
        net, repeater = design.gate(middle, "buf_4", "repeater", {"A": first}, "X", name + "_repeated_0",
                                    group_center(design, middle))
        long_nets.append({"net": first, "length_um": round(distance(start, design.center(repeater)), 1),
                          "near_buffer": False, "middle_buffer": None, "to": middle})
    far, spare = design.gate(design.group_of(flop), "buf_4", "repeater", {"A": net}, "X", name + "_repeated_1",
                             design.center(flop))
    long_nets.append({"net": net, "length_um": round(distance(driver_point(design, net), design.center(spare)), 1),
                      "near_buffer": bool(near), "middle_buffer": middle, "to": design.group_of(flop)})
    return far


def plan(design, netlist):
    for register in ("u_handoff.second_q", "u_regs.u_file.lock_lost_q[0]", "u_regs.u_file.lock_lost_q[1]"):
        if not re.search(r"\\%s\$_\w+" % re.escape(register), netlist):
            fail("revision C's netlist has no register %s" % register)

    apb = "u_regs.u_apb"
    core = "u_regs.u_file"
    response = design.find(r"%s\.response_data_q\[6\]\$_\w+" % core)
    reference = design.find(r"%s\.track_start_q\[0\]\$_\w+" % core)

    # Flags on the two module flops nearest the register file
    flags = design.take(MODULES, "sdfrtp_1", [design.center(response)] * CHANNELS, "lock_lost flag")
    for flag in flags:
        same_reset(design, flag, reference)

    second = strobe_filter(design)

    # Set, beside the lock detector, and its run north
    # The longer run takes the near buffer where only one is at hand.
    losses = [lock_loss(design, channel) for channel in range(CHANNELS)]
    runs = sorted(range(CHANNELS), key=lambda channel: -distance(driver_point(design, losses[channel]),
                                                                  design.center(flags[channel])))
    long_nets = []
    sets = [None] * CHANNELS
    for channel in runs:
        sets[channel] = long_net(design, losses[channel], flags[channel], "lock_lost_%d_set" % channel, long_nets)

    # Clear on a write of 1 to bit 6 of the channel's STATUS word
    clear, _ = design.gate("regs_request", "and3_1", "lock_lost clear",
                           {"A": "status_word_access", "B": flop_net(design, r"%s\.request_write_q\$_\w+" % apb),
                            "C": flop_net(design, r"%s\.request_data_q\[6\]\$_\w+" % apb)},
                           "X", "lock_lost_clear_write")
    for channel, flag in enumerate(flags):
        group = "regs_request" if design.free("regs_request", "and2_1") else MODULES
        cleared, _ = design.gate(group, "and2_1", "lock_lost clear",
                                 {"A": clear, "B": "status_page_%d" % channel}, "X", "lock_lost_%d_clear" % channel)

        # Next state: set, or held while not cleared
        flag_net = design.net(flag, "Q")
        here = design.center(flag)
        held, _ = design.gate(design.group_of(flag), "inv_1", "lock_lost next state", {"A": flag_net}, "Y",
                              "lock_lost_%d_inverted" % channel, here)
        next_state, _ = design.gate(design.group_of(flag), "o21ai_1", "lock_lost next state",
                                    {"A1": held, "A2": cleared, "B1": sets[channel]}, "Y",
                                    "lock_lost_%d_next" % channel, here)
        design.connect(flag, "D", next_state)

    # Read into bit 6 of the response word
    # The response register takes the flag where it loads the channel's STATUS word, as revision B
    # does for bit 31.
    flag_nets = [design.net(flag, "Q") for flag in flags]
    shown_down, _ = design.gate("regs_response", "and3_1", "lock_lost read",
                                {"A": "status_page_0", "B": flag_nets[0], "C": "status_loading_0"},
                                "X", "lock_lost_0_shown")
    hidden_load, _ = design.gate(MODULES, "nand2_1", "lock_lost read", {"A": "status_page_1", "B": flag_nets[1]},
                                 "Y", "lock_lost_1_hidden", design.center(response))
    shown_load, _ = design.gate("regs_response", "and2b_1", "lock_lost read",
                                {"A_N": hidden_load, "B": "status_loading_1"}, "X", "lock_lost_1_shown")
    either, _ = design.gate("regs_response", "or2_1", "lock_lost read", {"A": shown_down, "B": shown_load},
                            "X", "lock_lost_shown")
    response_next, _ = design.gate("regs_response", "a21o_1", "lock_lost read",
                                   {"A1": "status_status_word", "A2": either, "B1": design.net(response, "D")},
                                   "X", "lock_lost_response", design.center(response))
    design.connect(response, "D", response_next)

    report = {"filter": {"spare": second, "q_net": plain(design.net(second, "Q"))},
              "flags": [{"channel": channel, "spare": flag, "q_net": plain(design.net(flag, "Q"))}
                        for channel, flag in enumerate(flags)]}
    return [second] + flags, long_nets, report
