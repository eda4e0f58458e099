#!/usr/bin/env python3
"""Outline and macro rows of uplink_sync, written as layout Tcl."""

import argparse
import json
import math
import re
import sys

UTILIZATION = 0.46
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005
EDGE_MARGIN_X = 5.52
EDGE_MARGIN_Y = 5.44
CONTROL_GAP = 35.0
PORT1_GAP = 5.0
MIN_CHANNEL = 150.0
NARROW_GAP = 100.0

# The outline was frozen with the RTL, at the standard-cell area synthesized then. Later RTL
# changes size nothing, so macros, rows and straps stay where the frozen layout has them.
FROZEN_CELL_AREA = 464984.0

# Rows from west to east: instance pattern, and whether the master's port 1 face points west.
# A macro in R0 has its data face south, control face west and port 1 face east.
NORTH_ROW = [
    ("down even bank", r"u_search_down\W+u_bank_even\W+u_macro$", True),
    ("down odd bank", r"u_search_down\W+u_bank_odd\W+u_macro$", False),
    ("message store", r"u_msg_store\W+u_store\W+u_macro$", False),
]
SOUTH_ROW = [
    ("load even bank", r"u_search_load\W+u_bank_even\W+u_macro$", True),
    ("load odd bank", r"u_search_load\W+u_bank_odd\W+u_macro$", False),
    ("down history", r"u_align_down\W+u_history\W+u_macro$", True),
    ("load history", r"u_align_load\W+u_history\W+u_macro$", False),
]


def snap(value, step, up=True):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 6)


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


def find(macros, pattern, label):
    hits = [m for m in macros if re.search(pattern, m["name"])]
    if len(hits) != 1:
        sys.exit(f"floorplan: {label}: {len(hits)} instances match {pattern}")
    return hits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts")
    parser.add_argument("tcl")
    parser.add_argument("summary")
    args = parser.parse_args()

    with open(args.facts) as handle:
        facts = json.load(handle)
    macros = facts["macros"]
    cell_area = facts["cell_area"]
    macro_area = sum(m["width"] * m["height"] for m in macros)

    north = [(label, find(macros, pattern, label), west) for label, pattern, west in NORTH_ROW]
    south = [(label, find(macros, pattern, label), west) for label, pattern, west in SOUTH_ROW]
    if len(macros) != len(north) + len(south):
        sys.exit(f"floorplan: {len(macros)} macros in the netlist, {len(north) + len(south)} in the rows")

    # Outline from the utilization rule, unless the south row needs more
    rule_area = macro_area + FROZEN_CELL_AREA / UTILIZATION
    rule_width = math.sqrt(2.0 * rule_area)
    south_length = sum(m["width"] for _, m, _ in south) + 2 * CONTROL_GAP + PORT1_GAP
    north_length = sum(m["width"] for _, m, _ in north) + 2 * CONTROL_GAP
    core_width = snap(max(rule_width, south_length, north_length), SITE_WIDTH)
    core_height = snap(core_width / 2.0, ROW_HEIGHT)
    width_from = "utilization" if rule_width >= max(south_length, north_length) else "south row"

    x0, y0 = EDGE_MARGIN_X, EDGE_MARGIN_Y
    x1, y1 = x0 + core_width, y0 + core_height
    die = (0.0, 0.0, round(x1 + EDGE_MARGIN_X, 3), round(y1 + EDGE_MARGIN_Y, 3))

    north_height = max(m["height"] for _, m, _ in north)
    south_height = max(m["height"] for _, m, _ in south)
    channel = core_height - north_height - south_height
    if channel < MIN_CHANNEL:
        sys.exit(f"floorplan: the channel is {channel:.1f} um high, under {MIN_CHANNEL}")

    placed = []

    # North row, data faces south; the spare length widens the gap before the message store
    (_, even, even_west), (_, odd, odd_west), (_, store, store_west) = north
    placed.append((even, on_grid(x0), on_grid(y1 - even["height"]), "MY" if even_west else "R0"))
    odd_x = on_grid(x0 + even["width"] + CONTROL_GAP)
    placed.append((odd, odd_x, on_grid(y1 - odd["height"]), "MY" if odd_west else "R0"))
    placed.append((store, on_grid(x1 - store["width"]), on_grid(y1 - store["height"]),
                   "MY" if store_west else "R0"))

    # South row, mirrored so the data faces point north; the spare length is shared by the control gaps
    spare = core_width - south_length
    control_gap = CONTROL_GAP + spare / 2.0
    x = x0
    for index, (label, macro, port1_west) in enumerate(south):
        orient = "R180" if port1_west else "MX"
        placed.append((macro, on_grid(x), on_grid(y0), orient))
        x += macro["width"] + (control_gap if index in (0, 2) else PORT1_GAP)
    last = placed[-1]
    placed[-1] = (last[0], on_grid(x1 - last[0]["width"]), last[2], last[3])

    boxes = {m["name"]: (px, py, px + m["width"], py + m["height"]) for m, px, py, _ in placed}

    # Gaps between neighbours of one row, for the channel-mouth blockages and the strap check
    gaps = []
    for row in (north, south):
        ordered = sorted((boxes[m["name"]] for _, m, _ in row), key=lambda box: box[0])
        for left, right in zip(ordered, ordered[1:]):
            width = right[0] - left[2]
            if width < 1.0:
                sys.exit("floorplan: macros of one row overlap")
            gaps.append((left[2], min(left[1], right[1]), right[0], max(left[3], right[3]), width))

    with open(args.tcl, "w") as out:
        out.write(f"initialize_floorplan -die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
                  f"-core_area {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -site unithd\n")
        for macro, px, py, orient in placed:
            out.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{px:.3f} {py:.3f}}} "
                      f"-orientation {orient} -exact\n")
        # The wide gap before the message store holds the register bridge, so only narrow gaps are blocked
        out.write("set channel_gaps {}\n")
        for gx0, gy0, gx1, gy1, width in gaps:
            if width >= NARROW_GAP:
                continue
            out.write(f"lappend channel_gaps {{{gx0:.3f} {gy0:.3f} {gx1:.3f} {gy1:.3f}}}\n")

    summary = {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_um": [round(core_width, 3), round(core_height, 3)],
        "die_um": [die[2], die[3]],
        "width_set_by": width_from,
        "utilization_pct": round(100.0 * cell_area / (core_width * core_height - macro_area), 2),
        "channel_height_um": round(channel, 2),
        "channel": [x0, round(y0 + south_height, 3), x1, round(y1 - north_height, 3)],
        "gaps": [[round(v, 3) for v in g[:4]] for g in gaps],
        "macros": {m["name"]: {"box": [round(v, 3) for v in boxes[m["name"]]], "orient": o, "row": row}
                   for (m, px, py, o), row in zip(placed, ["north"] * 3 + ["south"] * 4)},
        "ports": facts["ports"],
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=2)
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um set by {width_from}, "
          f"utilization {summary['utilization_pct']}% of the area the macros leave free")


if __name__ == "__main__":
    main()
