#!/usr/bin/env python3
"""Compare the project's own slack with sign-off's on the same endpoints and write the RST table."""

import argparse
import sys
from pathlib import Path

CORNER_FOLDERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
SIDES = {"slow": "max", "fast": "min"}
CORNER_NAMES = {"slow": "ss", "fast": "ff"}
ENDPOINT_FIELDS = 9


def number(text, where):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"own timing: cannot read '{text}' as a number ({where})")


def lines_of(path):
    if not Path(path).is_file():
        sys.exit(f"own timing: {path} is missing")
    return Path(path).read_text().splitlines()


SIGNOFF_SLACKS = {}


def signoff_slacks(folder, mode, corner):
    """Worst slack of each endpoint on the corner's side, from sign-off's sta.tsv."""
    key = (folder, mode, corner)
    if key in SIGNOFF_SLACKS:
        return SIGNOFF_SLACKS[key]
    path = Path(folder) / mode / CORNER_FOLDERS[corner] / "sta.tsv"
    side = SIDES[corner]
    slacks = {}
    ended = False
    for index, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"own timing: cannot read line {index} of {path}: {line[:80]}")
        if fields[1] != side:
            continue
        slack = number(fields[4], f"line {index} of {path}")
        endpoint = fields[5]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, fields[6])
    if not ended:
        sys.exit(f"own timing: {path} stops before its end line")
    if not slacks:
        sys.exit(f"own timing: {path} lists no {side} slack")
    SIGNOFF_SLACKS[key] = slacks
    return slacks


def read_classes(paths):
    rows = []
    for path in paths:
        for index, line in enumerate(lines_of(path), 1):
            fields = line.split("\t")
            where = f"line {index} of {path}"
            if fields[0] == "path":
                if len(fields) != 9:
                    sys.exit(f"own timing: cannot read {where}: {line[:80]}")
                mode, corner, name, check, slack, start, end, worst = fields[1:]
                if corner not in CORNER_FOLDERS:
                    sys.exit(f"own timing: unknown corner '{corner}' on {where}")
                rows.append({"mode": mode, "corner": corner, "name": name, "check": check, "start": start,
                             "end": end, "slack": number(slack, where), "worst": number(worst, where)})
            elif fields[0] == "cut":
                if len(fields) != 5:
                    sys.exit(f"own timing: cannot read {where}: {line[:80]}")
                rows.append({"mode": fields[1], "corner": fields[2], "name": fields[3], "cut": fields[4]})
            elif fields[0] not in ("exception", "case", "inside", "nco"):
                sys.exit(f"own timing: cannot read {where}: {line[:80]}")
    if not rows:
        sys.exit("own timing: the class reports hold no paths")
    return rows


def read_endpoints(paths):
    rows = []
    for path in paths:
        for index, line in enumerate(lines_of(path), 1):
            fields = line.split("\t")
            where = f"line {index} of {path}"
            if len(fields) != ENDPOINT_FIELDS or fields[0] not in ("setup", "hold") \
                    or fields[2] not in CORNER_FOLDERS:
                sys.exit(f"own timing: cannot read {where}: {line[:80]}")
            check, mode, corner, endpoint, kind, slack, role, start, via = fields
            rows.append({"check": check, "mode": mode, "corner": corner, "end": endpoint, "kind": kind,
                         "slack": None if slack == "cut" else number(slack, where), "start": start, "via": via})
    if not rows:
        sys.exit("own timing: the endpoint reports hold no endpoints")
    return rows


def compare(rows, folder, figure, tolerance, failures):
    """Adds sign-off's figure to each row, and notes each row that sign-off times otherwise."""
    for row in rows:
        if "cut" in row or row.get("slack", 0) is None:
            row["signoff"] = None
            listed = signoff_slacks(folder, row["mode"], row["corner"]).get(row.get("end"))
            if listed is not None:
                failures.append(f"{row['end']}: own {row['mode']} {CORNER_NAMES[row['corner']]} check is cut, "
                              f"sign-off reads {listed[0]:.3f} ns")
            continue
        listed = signoff_slacks(folder, row["mode"], row["corner"]).get(row["end"])
        if listed is None:
            failures.append(f"{row['end']}: sign-off lists no {SIDES[row['corner']]} check in "
                          f"{row['mode']} at {CORNER_NAMES[row['corner']]}")
            row["signoff"] = None
            continue
        row["signoff"] = listed[0]
        difference = row[figure] - listed[0]
        row["difference"] = difference
        if abs(difference) > tolerance + 5e-4:
            failures.append(f"{row['end']}: own {row[figure]:.3f} ns, sign-off {listed[0]:.3f} ns in {row['mode']} "
                          f"at {CORNER_NAMES[row['corner']]}, {difference * 1000:+.0f} ps")


def cell(value):
    return "cut" if value is None else f"{value:.3f}"


def list_table(title, widths, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + body:
        for index, text in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    lines.append("")
    return lines


def largest(rows):
    found = [abs(row["difference"]) for row in rows if "difference" in row]
    return max(found) * 1000 if found else 0.0


def class_table(rows):
    by_class = {}
    order = []
    for row in rows:
        key = (row["name"], row["mode"])
        if key not in by_class:
            by_class[key] = {}
            order.append(key)
        by_class[key][row["corner"]] = row
    body = []
    for name, mode in order:
        line = [name, mode]
        for corner in ("slow", "fast"):
            row = by_class[(name, mode)].get(corner)
            if row is None:
                sys.exit(f"own timing: {name} has no {CORNER_NAMES[corner]} row in {mode}")
            if "cut" in row:
                line += ["cut", "cut" if row["signoff"] is None else cell(row["signoff"])]
            else:
                line += [cell(row["worst"]), cell(row["signoff"])]
        body.append(line)
    header = ["class", "mode", "setup ss, own", "setup ss, sign-off", "hold ff, own", "hold ff, sign-off"]
    return list_table("Worst path of each class, own against sign-off (ns)", "30 10 15 15 15 15", header, body)


def narrowed(rows):
    """Classes whose worst path is not the worst path into its endpoint."""
    found = []
    for row in rows:
        if "cut" not in row and abs(row["slack"] - row["worst"]) > 5e-4:
            found.append(f"{row['name']} ({row['mode']}, {CORNER_NAMES[row['corner']]}: {row['slack']:.3f} ns "
                         f"from the class's start points, {row['worst']:.3f} ns into ``{row['end']}``)")
    return found


def endpoint_table(rows, shown):
    joined = {}
    for row in rows:
        joined.setdefault(row["end"], {})[row["check"]] = row
    picked = []
    for name in shown:
        if name not in joined:
            sys.exit(f"own timing: {name} is not among the endpoints")
        picked.append(name)
    for name, checks in joined.items():
        if any(row["kind"] == "clock gating" or row["via"] for row in checks.values()) and name not in picked:
            picked.append(name)
    for check in ("setup", "hold"):
        timed = [row for row in rows if row["check"] == check and row["slack"] is not None]
        if timed:
            worst = min(timed, key=lambda row: row["slack"])
            if worst["end"] not in picked:
                picked.append(worst["end"])
    body = []
    for name in picked:
        checks = joined[name]
        for check in ("setup", "hold"):
            if check not in checks:
                sys.exit(f"own timing: {name} has no {check} row")
        kind = checks["setup"]["kind"]
        via = checks["setup"]["via"]
        body.append([f"``{name}``", kind + (f", from ``{via}``" if via else ""),
                     cell(checks["setup"]["slack"]), cell(checks["setup"]["signoff"]),
                     cell(checks["hold"]["slack"]), cell(checks["hold"]["signoff"])])
    header = ["endpoint", "check", "setup ss, own", "setup ss, sign-off", "hold ff, own", "hold ff, sign-off"]
    return list_table("Endpoints of the change, own against sign-off (ns)", "36 20 11 11 11 11", header, body)


def same_parasitics(pairs):
    """Whether each own extraction equals sign-off's file apart from the header's date line."""
    if not pairs:
        return []
    items = ["The own extractions against sign-off's, apart from the date line:", ""]
    for own, signoff in pairs:
        own_lines = [line for line in lines_of(own) if not line.startswith("*DATE")]
        signoff_lines = [line for line in lines_of(signoff) if not line.startswith("*DATE")]
        verdict = "equals" if own_lines == signoff_lines else "differs from"
        items.append(f"* ``{own}`` {verdict} ``{signoff}``")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--classes", nargs="+", required=True)
    parser.add_argument("--classes-signoff", required=True)
    parser.add_argument("--endpoints", nargs="+", required=True)
    parser.add_argument("--endpoints-signoff", required=True)
    parser.add_argument("--show", action="append", default=[])
    parser.add_argument("--parasitics", nargs=2, action="append", default=[], metavar=("OWN", "SIGNOFF"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    classes = read_classes(arguments.classes)
    compare(classes, arguments.classes_signoff, "worst", arguments.tolerance, failures)
    endpoints = read_endpoints(arguments.endpoints)
    compare(endpoints, arguments.endpoints_signoff, "slack", arguments.tolerance, failures)
    if failures:
        for text in failures:
            print(f"FAIL {text}")
        sys.exit(f"own timing: {len(failures)} figures differ from sign-off's by more than "
                 f"{arguments.tolerance * 1000:.0f} ps")

    timed = [row for row in classes if "difference" in row]
    checked = [row for row in endpoints if "difference" in row]
    lines = [
        ".. Generated by scripts/own_timing_table.py (make own-timing-table). Rerun that target rather than",
        "   editing this file.",
        "",
        f"Own figures of revision A from the class sessions ({len(timed)} compared, largest difference "
        f"{largest(timed):.1f} ps) and of revision B from the endpoint sessions ({len(checked)} compared, "
        f"largest difference {largest(checked):.1f} ps), against sign-off's reports in "
        f"``{arguments.classes_signoff}`` and ``{arguments.endpoints_signoff}``. Each figure is the worst "
        "slack into the endpoint, which is the figure that sign-off lists.",
        "",
    ]
    lines += class_table(classes)
    narrow = narrowed(classes)
    if narrow:
        lines += ["Where a class narrows the start points, the table gives the endpoint's worst path: "
                  + "; ".join(narrow) + ".", ""]
    lines += endpoint_table(endpoints, arguments.show)
    lines += same_parasitics(arguments.parasitics)
    Path(arguments.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"own timing: {len(timed) + len(checked)} figures within {arguments.tolerance * 1000:.0f} ps of sign-off's")


if __name__ == "__main__":
    main()
