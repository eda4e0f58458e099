#!/usr/bin/env python3
"""Copy a SPEF with every capacitance of one net scaled by a factor."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    index = None
    inside = False
    section = None
    scaled = 0
    with open(arguments.source) as inputs, open(arguments.target, "w") as outputs:
        for line in inputs:
            fields = line.split()
            if index is None and len(fields) == 2 and fields[0].startswith("*") and fields[1] == arguments.net:
                index = fields[0]
            elif fields[:1] == ["*D_NET"]:
                inside = fields[1] in (index, arguments.net)
                if inside:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * arguments.factor:.6g}\n"
            elif inside and fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = fields[0]
            elif inside and fields[:1] == ["*END"]:
                inside = False
            elif inside and section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * arguments.factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            outputs.write(line)
    if not scaled:
        sys.exit(f"scale_spef_net: no capacitance of {arguments.net} in {arguments.source}")
    print(f"scale_spef_net: {scaled} capacitances of {arguments.net} scaled by {arguments.factor}")


if __name__ == "__main__":
    main()
