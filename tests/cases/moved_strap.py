#!/usr/bin/env python3
"""Copy a DEF with the first met5 strap of VDD moved up by one met5 track."""

import re
import sys

STRAP = re.compile(r"^(\s*(?:NEW|\+ ROUTED) met5 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( \S+ )(\S+)( \).*)$")
TRACKS = re.compile(r"^\s*TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER met5 ;")


def main():
    source, target = sys.argv[1:3]
    pitch = None
    net = None
    moved = 0
    with open(source) as inputs, open(target, "w") as outputs:
        for line in inputs:
            tracks = TRACKS.match(line)
            if tracks:
                pitch = int(tracks.group(1))
            if line.startswith("    - "):
                net = line.split()[1]
            strap = STRAP.match(line)
            if strap and net == "VDD" and not moved and pitch and strap.group(4) in ("*", strap.group(2)):
                y = int(strap.group(2)) + pitch
                end_y = "*" if strap.group(4) == "*" else str(y)
                line = f"{strap.group(1)}{y}{strap.group(3)}{end_y}{strap.group(5)}\n"
                moved += 1
            outputs.write(line)
    if moved != 1:
        sys.exit(f"moved_strap: no horizontal met5 strap of VDD found in {source}")
    print(f"moved_strap: one VDD strap moved by {pitch} database units")


if __name__ == "__main__":
    main()
