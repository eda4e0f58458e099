#!/usr/bin/env python3
"""Wrapper netlist and pin sides of the integration trial, from the block's LEF abstract."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from pins import SIDES, TRACK  # noqa: E402

EDGE = {"west": "left", "east": "right", "north": "top", "south": "bottom"}


def read_abstract(path, macro):
    """Size and signal pins of one macro: name -> (direction, layer, rectangle)."""
    size, pins, supplies = None, {}, []
    name = direction = use = layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, direction, use, layer = words[1], None, "SIGNAL", None
            elif name and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif name and words[0] == "USE":
                use = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and name not in pins and use == "SIGNAL":
                pins[name] = (direction, layer, tuple(float(value) for value in words[1:5]))
            elif name and words[:2] == ["END", name]:
                if use in ("POWER", "GROUND"):
                    supplies.append(name)
                elif name not in pins:
                    sys.exit(f"wrapper: pin {name} has no shape")
                name = None
            elif words[:2] == ["END", macro]:
                break
    if size is None:
        sys.exit(f"wrapper: no macro {macro} in {path}")
    return size, pins, supplies


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    edges = [side for side, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                        ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="uplink_sync")
    parser.add_argument("--top", default="uplink_sync_wrapper")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PORT",
                        help="port of the block that the wrapper does not bring out")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--sides", required=True)
    args = parser.parse_args()

    size, pins, supplies = read_abstract(args.lef, args.macro)

    # Side of every pin, as the abstract draws it and as the floorplan intends it
    sides = {side: [] for side, _ in SIDES}
    misplaced = []
    for name, (direction, layer, rect) in pins.items():
        drawn = edge_of(rect, size)
        intended = next((side for side, pattern in SIDES if re.match(pattern, split_bit(name)[0])), None)
        if drawn is None or drawn != intended:
            misplaced.append(f"{name} on {drawn or 'no edge'}, planned {intended}")
            continue
        sides[drawn].append(name)
    if misplaced:
        sys.exit("wrapper: pins off their planned side: " + "; ".join(misplaced[:10]))

    # Tracks of every pin
    # The router reaches a pin between tracks too, so a pin that left its track is caught here.
    off_track = []
    for side, names in sides.items():
        for name in names:
            _, layer, (x0, y0, x1, y1) = pins[name]
            centre = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
            offset, pitch = TRACK.get(layer, (None, None))
            if pitch is None or abs((centre - offset) / pitch - round((centre - offset) / pitch)) > 1e-3:
                off_track.append(f"{name} on {layer} at {centre:.3f}")
    if off_track:
        sys.exit("wrapper: pins off the routing tracks: " + "; ".join(off_track[:10]))

    # Ports, with buses gathered in the order of the abstract
    ports = {}
    for name, (direction, _, _) in pins.items():
        base, bit = split_bit(name)
        port = ports.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            port["bits"].append(bit)
    unknown = sorted(set(args.leave_out) - set(ports))
    if unknown:
        sys.exit(f"wrapper: no port {' '.join(unknown)} on {args.macro}")
    kept = [base for base in ports if base not in args.leave_out]

    declarations, connections = [], []
    for base in kept:
        port = ports[base]
        width = f"[{max(port['bits'])}:{min(port['bits'])}] " if port["bits"] else ""
        declarations.append(f"  {port['direction']} {width}{base}")
        connections.append(f"    .{base}({base})")
    with open(args.verilog, "w") as out:
        out.write(f"// Integration trial wrapper, written by integration/wrapper.py from {os.path.basename(args.lef)}\n")
        out.write(f"module {args.top} (\n" + ",\n".join(declarations) + "\n);\n\n")
        out.write(f"  {args.macro} {args.instance} (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    with open(args.sides, "w") as out:
        for side, names in sides.items():
            names = [name for name in names if split_bit(name)[0] in kept]
            if names:
                out.write(f"set_io_pin_constraint -region {EDGE[side]}:* -pin_names {{{' '.join(names)}}}\n")

    counts = ", ".join(f"{side} {len(names)}" for side, names in sides.items())
    print(f"wrapper: {len(pins)} signal pins of {args.macro} ({counts}), supplies {' '.join(supplies)} joined in the layout"
          + (f", {' '.join(args.leave_out)} left out" if args.leave_out else ""))


if __name__ == "__main__":
    main()
