#!/usr/bin/env python3
"""Picture of a metal-only change: its rerouted nets and the spares it took, over the layout."""

import argparse
import re
import sys

import klayout.db as db

from spares_picture import marker_layer, outline_view, save_picture

MARK_UM = 8.0
WIRE_UM = 2.0
SPARE_COLOUR = 0xff2020
WIRE_COLOUR = 0x20e0ff


def used_spares(report):
    """Spare names under the report's list of the spares that the change took."""
    lines = open(report).read().splitlines()
    if "use of each spare taken" not in lines:
        sys.exit(f"change_picture: {report} has no list of the spares taken")
    names = [line.split()[0] for line in lines[lines.index("use of each spare taken") + 1:] if line.strip()]
    if not names:
        sys.exit(f"change_picture: {report} lists no spare taken")
    return names


def rerouted_nets(report):
    names = [line.split()[1].replace("\\", "") for line in open(report) if line.startswith("rerouted ")]
    if not names:
        sys.exit(f"change_picture: {report} lists no rerouted net")
    return set(names)


def read_def(path, spares, nets):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIRM|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)",
                             components, re.MULTILINE):
        places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = [name for name in spares if name not in places]
    if missing:
        sys.exit(f"change_picture: {missing[0]} is not in {path}")

    # Straight segments of each rerouted net's routing, a point being ( x y ) or ( * y ) and the like
    segments = []
    found = set()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in nets:
            continue
        found.add(head.group(1).replace("\\", ""))
        for route in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                if previous is None:
                    point = (float(x), float(y))
                else:
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    segments.append((previous[0] / units, previous[1] / units, point[0] / units, point[1] / units))
                previous = point
    lost = nets - found
    if lost:
        sys.exit(f"change_picture: {sorted(lost)[0]} has no routing in {path}")
    return [places[name] for name in spares], segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the ECO's spare report")
    parser.add_argument("--nets", required=True, help="the ECO's net report")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    spares = used_spares(args.spares)
    places, segments = read_def(args.def_path, spares, rerouted_nets(args.nets))

    view, layout, top, index = outline_view(args.gds, args.layer_properties)
    wires = top.shapes(marker_layer(view, layout, index, 0, WIRE_COLOUR, "rerouted nets"))
    for x1, y1, x2, y2 in segments:
        wires.insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], WIRE_UM))
    marks = top.shapes(marker_layer(view, layout, index, 1, SPARE_COLOUR, "spares taken"))
    for x, y in places:
        marks.insert(db.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2))

    height = save_picture(view, top, args.out, args.width)
    print(f"change_picture: {args.out}, {args.width} x {height} px, {len(places)} spares, {len(segments)} wire segments")


if __name__ == "__main__":
    main()
