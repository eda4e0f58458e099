#!/usr/bin/env python3
"""Copy of a LEF abstract with one supply strap end obstructed again, for the integration trial's fault case."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--net", required=True)
parser.add_argument("--side", choices=["west", "east"], required=True)
parser.add_argument("--y", type=float, required=True, help="centre of the strap in um")
parser.add_argument("lef")
parser.add_argument("out")
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
width = None
pin = layer = None
square = None
obstructions = None
for index, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if words[:1] == ["SIZE"]:
        width = float(words[1])
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
    elif obstructions is not None and square and words == ["LAYER", square[0]]:
        lines.insert(index + 1, f"     RECT  {' '.join(square[1])} ;")
        break
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin == args.net and square is None:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        at_side = x0 == 0 if args.side == "west" else x1 == width
        if at_side and x1 - x0 <= y1 - y0 and abs((y0 + y1) / 2 - args.y) < 1e-3:
            square = (layer, words[1:5])
    elif words[:1] == ["OBS"]:
        obstructions = index
else:
    sys.exit(f"obstruct_strap_end: no {args.side} end square of {args.net} at y = {args.y} with an obstruction "
             f"layer to add it to in {args.lef}")
open(args.out, "w").write("\n".join(lines))
print(f"obstruct_strap_end: the {args.side} end of {args.net} at y = {args.y:.2f} obstructed on {square[0]}")
