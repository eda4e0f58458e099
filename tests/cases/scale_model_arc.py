#!/usr/bin/env python3
"""Copy a Liberty model with one timing table of one pin scaled."""

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("scale arc: unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True, help="cell_rise, rise_constraint and the like")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text)
    if not pin:
        sys.exit(f"scale arc: {args.source} has no pin {args.pin}")
    pin_end = group_end(text, pin.end() - 1)

    found = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if timing.start() < pin.start():
            continue
        timing_end = group_end(text, timing.end() - 1)
        body = text[timing.end():timing_end]
        if not re.search(rf"\btiming_type\s*:\s*{re.escape(args.timing_type)}\s*;", body):
            continue
        table = re.search(rf"\b{re.escape(args.table)}\s*\([^)]*\)\s*\{{", body)
        if table:
            table_start = timing.end() + table.start()
            found.append((table_start, group_end(text, timing.end() + table.end() - 1)))
    if len(found) != 1:
        sys.exit(f"scale arc: {len(found)} {args.table} tables of {args.timing_type} on {args.pin}, not one")

    start, end = found[0]
    values = re.search(r'values\s*\(([^)]*)\)', text[start:end])
    scaled = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) * args.factor:.5f}",
                    values.group(1))
    text = text[:start + values.start(1)] + scaled + text[start + values.end(1):]
    Path(args.copy).write_text(text)
    print(f"scale arc: {args.table} of {args.timing_type} on {args.pin} scaled by {args.factor}")


if __name__ == "__main__":
    main()
