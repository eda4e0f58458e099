#!/usr/bin/env python3
"""Pin places of uplink_sync, written as layout Tcl."""

import argparse
import json
import re
import sys

HALO = 10.0
TRACK = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}

SIDES = [
    ("west", r"^(adc_.*|bus_in|clk|rst_n)$"),
    ("east", r"^(bus_out|handoff_.*)$"),
    ("north", r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|msg_.*)$"),
    ("south", r"^(scan_.*|test_mode)$"),
]

# Order along each side; anything else keeps the order of the netlist
WEST_ORDER = ["adc_strobe", "adc_down_i", "adc_down_q", "clk", "rst_n", "adc_load_i", "adc_load_q", "bus_in"]
EAST_ORDER = ["handoff_strobe", "handoff_valid", "handoff_state", "bus_out"]
NORTH_ORDER = ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
               "msg_valid", "msg_ready", "msg_last", "msg_data"]


def bits(port):
    if port["width"] == 1 and not port.get("bus"):
        return [port["name"]]
    return [f"{port['name']}[{i}]" for i in range(port["width"])]


def on_track(value, layer):
    offset, pitch = TRACK[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, low, high, layer):
    """Even spacing over [low, high], one track apart at least."""
    offset, pitch = TRACK[layer]
    if len(names) * pitch > high - low:
        sys.exit(f"pins: {len(names)} pins do not fit in {high - low:.1f} um on {layer}")
    step = (high - low) / (len(names) + 1)
    places, last = [], None
    for index, name in enumerate(names):
        value = on_track(low + step * (index + 1), layer)
        if last is not None and value <= last:
            value = round(last + pitch, 3)
        places.append((name, value))
        last = value
    return places


def ordered(ports, order):
    rank = {name: index for index, name in enumerate(order)}
    return sorted(ports, key=lambda port: rank.get(port["name"], len(order)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("tcl")
    args = parser.parse_args()

    with open(args.summary) as handle:
        plan = json.load(handle)
    die_x, die_y = plan["die_um"]
    channel = plan["channel"]

    sides = {side: [] for side, _ in SIDES}
    for port in plan["ports"]:
        side = next((s for s, pattern in SIDES if re.match(pattern, port["name"])), None)
        if side is None:
            sys.exit(f"pins: port {port['name']} has no side")
        sides[side].append(port)

    lines = []

    # West and east: inside the channel, horizontal pins on met3
    for side, order, x in (("west", WEST_ORDER, 0.0), ("east", EAST_ORDER, die_x)):
        names = [name for port in ordered(sides[side], order) for name in bits(port)]
        names.reverse()
        for name, y in spread(names, channel[1] + HALO, channel[3] - HALO, "met3"):
            lines.append(f"place_pin -pin_name {{{name}}} -layer met3 -location {{{x} {y}}} -force_to_die_boundary")

    # North: the gap between the down odd bank and the message store, where the register bridge sits
    north_macros = sorted((m["box"] for m in plan["macros"].values() if m["row"] == "north"), key=lambda b: b[0])
    widest = max(zip(north_macros, north_macros[1:]), key=lambda pair: pair[1][0] - pair[0][2])
    names = [name for port in ordered(sides["north"], NORTH_ORDER) for name in bits(port)]
    for name, x in spread(names, widest[0][2] + HALO, widest[1][0] - HALO, "met2"):
        lines.append(f"place_pin -pin_name {{{name}}} -layer met2 -location {{{x} {die_y}}} -force_to_die_boundary")

    # South: the two control gaps of the south row, chains 0 to 7 in the western one
    south_gaps = sorted((g for g in plan["gaps"] if g[1] < channel[1] and g[2] - g[0] > 2 * HALO + 5),
                        key=lambda g: g[0])
    if len(south_gaps) < 2:
        sys.exit("pins: the south row has fewer than two control gaps")
    chains = max(port["width"] for port in sides["south"] if port["name"] == "scan_in")
    west_names, east_names = ["scan_en", "test_mode"], []
    for chain in range(chains):
        target = west_names if chain < chains // 2 else east_names
        target += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    for gap, names in ((south_gaps[0], west_names), (south_gaps[-1], east_names)):
        for name, x in spread(names, gap[0] + HALO, gap[2] - HALO, "met2"):
            lines.append(f"place_pin -pin_name {{{name}}} -layer met2 -location {{{x} 0.0}} -force_to_die_boundary")

    placed = {line.split("{")[1].split("}")[0] for line in lines}
    wanted = {name for port in plan["ports"] for name in bits(port)}
    if placed != wanted:
        sys.exit(f"pins: not placed: {sorted(wanted - placed)[:10]}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
