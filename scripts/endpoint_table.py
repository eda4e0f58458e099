#!/usr/bin/env python3
"""Join the setup and hold sessions of scripts/eco_timing.tcl into one table of endpoints."""

import argparse
import sys
from pathlib import Path

FIELDS = ["check", "mode", "corner", "endpoint", "kind", "slack", "role", "start", "via"]


def read_session(path, check):
    """Rows of one session by endpoint; any line that does not parse stops the table."""
    if not Path(path).is_file():
        sys.exit(f"endpoint table: {path} is missing")
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != len(FIELDS) or fields[0] != check:
            sys.exit(f"endpoint table: cannot read line {number} of {path}: {line[:80]}")
        row = dict(zip(FIELDS, fields))
        if row["slack"] != "cut":
            try:
                float(row["slack"])
            except ValueError:
                sys.exit(f"endpoint table: cannot read the slack on line {number} of {path}: {line[:80]}")
        rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"endpoint table: {path} holds no endpoints")
    return rows


def rows_of(setup, hold, check):
    return setup if check == "setup" else hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--positive", action="store_true", help="fail where an endpoint has no positive slack")
    arguments = parser.parse_args()

    setup = read_session(arguments.setup, "setup")
    hold = read_session(arguments.hold, "hold")
    if setup.keys() != hold.keys():
        only = sorted(setup.keys() ^ hold.keys())
        sys.exit(f"endpoint table: the sessions list different endpoints, such as {only[0]}")

    width = max(len(name) for name in setup)
    lines = [f"{'endpoint':<{width}}  {'check':<14} {'setup ss (ns)':>13} {'hold ff (ns)':>13}  reached from"]
    def order(item):
        name, row = item
        return (row["slack"] == "cut", 0.0 if row["slack"] == "cut" else float(row["slack"]), name)

    for name, row in sorted(setup.items(), key=order):
        lines.append(f"{name:<{width}}  {row['kind']:<14} {row['slack']:>13} {hold[name]['slack']:>13}  {row['via']}".rstrip())
    worst_setup = min((float(row["slack"]), name) for name, row in setup.items() if row["slack"] != "cut")
    held = [(float(row["slack"]), name) for name, row in hold.items() if row["slack"] != "cut"]
    lines.append(f"{len(setup)} endpoints, worst setup {worst_setup[0]:.3f} ns at {worst_setup[1]}"
                 + (f", worst hold {min(held)[0]:.3f} ns at {min(held)[1]}" if held else ", no hold check"))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if arguments.positive:
        missed = [(check, name) for check, rows in (("setup", setup), ("hold", hold))
                  for name, row in rows.items() if row["slack"] != "cut" and float(row["slack"]) <= 0.0]
        for check, name in missed:
            print(f"FAIL {name}: {check} slack {rows_of(setup, hold, check)[name]['slack']} ns")
        if missed:
            sys.exit(f"endpoint table: {len(missed)} checks without positive slack")


if __name__ == "__main__":
    main()
