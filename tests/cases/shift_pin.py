#!/usr/bin/env python3
"""Copy of a LEF abstract with one pin's shapes moved, for the integration trial's fault case."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.0)
parser.add_argument("lef")
parser.add_argument("out")
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        inside = True
    elif words[:2] == ["END", args.pin]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        indent = re.match(r"\s*", line).group(0)
        lines[index] = (f"{indent}RECT  {x0 + args.dx:.3f} {y0 + args.dy:.3f} "
                        f"{x1 + args.dx:.3f} {y1 + args.dy:.3f} ;")
        moved += 1
if not moved:
    sys.exit(f"shift_pin: no shape of pin {args.pin} in {args.lef}")
open(args.out, "w").write("\n".join(lines))
print(f"shift_pin: moved {moved} shapes of {args.pin} by ({args.dx}, {args.dy}) um")
