#!/usr/bin/env python3
"""Compare the capacitance of SPEF files with sign-off's extraction of the same layouts."""

import argparse
import sys


def net_capacitances(path):
    names = {}
    nets = {}
    in_map = False
    try:
        source = open(path)
    except OSError as error:
        raise ValueError("cannot read %s: %s" % (path, error.strerror))
    with source:
        for number, line in enumerate(source, 1):
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                try:
                    total = float(fields[2])
                except (IndexError, ValueError):
                    raise ValueError("cannot read line %d of %s: %s" % (number, path, line.strip()))
                name = names.get(fields[1], fields[1])
                if name in nets:
                    raise ValueError("net %s appears twice in %s" % (name, path))
                nets[name] = total
    if not nets:
        raise ValueError("cannot read %s: no *D_NET" % path)
    return nets


def compare(label, own_path, signoff_path, tolerance, long_nets):
    own = net_capacitances(own_path)
    signoff = net_capacitances(signoff_path)
    failures = []
    own_total = sum(own.values())
    signoff_total = sum(signoff.values())
    total_difference = (own_total - signoff_total) / signoff_total
    if abs(total_difference) > tolerance:
        failures.append("FAIL %s total: %.4f pF against %.4f pF (%+.3f%%)"
                        % (label, own_total, signoff_total, 100 * total_difference))

    longest = sorted(signoff, key=lambda name: (-signoff[name], name))[:long_nets]
    worst_net = None
    worst = 0.0
    for name in longest:
        if name not in own:
            failures.append("FAIL %s net %s: missing from %s" % (label, name, own_path))
            continue
        difference = (own[name] - signoff[name]) / signoff[name]
        if abs(difference) > tolerance:
            failures.append("FAIL %s net %s: %.6f pF against %.6f pF (%+.3f%%)"
                            % (label, name, own[name], signoff[name], 100 * difference))
        if worst_net is None or abs(difference) > abs(worst):
            worst_net, worst = name, difference
    return {
        "label": label,
        "nets": "%d / %d" % (len(own), len(signoff)),
        "own": own_total,
        "signoff": signoff_total,
        "total": 100 * total_difference,
        "smallest": signoff[longest[-1]],
        "worst": 100 * worst,
        "worst_net": worst_net,
        "failures": failures,
    }


def table(rows):
    header = ("layout and corner", "nets (own / sign-off)", "own total (pF)", "sign-off total (pF)",
              "total (%)", "long nets from (pF)", "worst long net (%)")
    lines = [header] + [(row["label"], row["nets"], "%.3f" % row["own"], "%.3f" % row["signoff"],
                         "%+.4f" % row["total"], "%.4f" % row["smallest"], "%+.4f" % row["worst"])
                        for row in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines[1:]]
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "OWN", "SIGNOFF"))
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--long-nets", type=int, default=500)
    parser.add_argument("--table", help="reStructuredText table of the results, written only when all pass")
    arguments = parser.parse_args()

    rows = []
    failed = 0
    for label, own_path, signoff_path in arguments.pair:
        try:
            row = compare(label, own_path, signoff_path, arguments.tolerance, arguments.long_nets)
        except ValueError as error:
            print("FAIL %s: %s" % (label, error))
            failed += 1
            continue
        rows.append(row)
        for line in row["failures"]:
            print(line)
        if row["failures"]:
            failed += 1
        else:
            print("same %s: total %+.4f%%, worst of %d long nets %+.4f%% (%s)"
                  % (label, row["total"], arguments.long_nets, row["worst"], row["worst_net"]))

    print("spef check: %d of %d layouts and corners within %g%%, %d failed"
          % (len(arguments.pair) - failed, len(arguments.pair), 100 * arguments.tolerance, failed))
    if failed:
        return 1
    if arguments.table:
        with open(arguments.table, "w") as output:
            output.write(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
