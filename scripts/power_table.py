"""Power by unit, SRAM and clock-gate domain from the per-instance power of the layout."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
CLOCK_TREE = "clock tree"
PHYSICAL = "physical cells"
TOP = "top"
POWER_FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")
ATTRIBUTION_RULE = (
    "A cell belongs to the unit in its own name (u_NAME.), else to the unit in its output net's name, "
    "else to the unit that most of its loads belong to by this same rule, so that it ends with the unit "
    "of the registers and macros it drives; a cell that drives only ports takes the unit of its drivers, "
    "clock buffers and inverters form the clock tree line, and cells without an output form the "
    "physical line."
)


def read_instances(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"power_table: no instances in {path}")
    instances = {}
    for row in rows:
        for field in POWER_FIELDS:
            row[field] = float(row[field])
        for field in ("output_nets", "loads", "drivers"):
            row[field] = row[field].split() if row[field] else []
        instances[row["instance"]] = row
    return instances


def read_annotation(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(\S+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if not total:
        sys.exit(f"power_table: no pin counts in {path}")
    return counts.get("saif", 0), total


def named_unit(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


def assign_units(instances):
    units = {}

    def fixed(name):
        row = instances[name]
        if row["clock_role"] == "tree":
            return CLOCK_TREE
        if not row["output_nets"]:
            return PHYSICAL
        unit = named_unit(name)
        if unit:
            return unit
        if row["kind"] in ("sequential", "macro"):
            return TOP
        for net in row["output_nets"]:
            unit = named_unit(net)
            if unit:
                return unit
        return None

    def majority(votes):
        votes = [vote for vote in votes if vote not in (None, CLOCK_TREE, PHYSICAL)]
        if not votes:
            return None
        counts = collections.Counter(votes)
        best = max(counts.values())
        return min(unit for unit, count in counts.items() if count == best)

    def by_loads(name, visiting):
        if name in units:
            return units[name]
        unit = fixed(name)
        if unit is None and name not in visiting:
            visiting.add(name)
            loads = [load for load in instances[name]["loads"] if not load.startswith("port:")]
            unit = majority(by_loads(load, visiting) for load in loads if load in instances)
            visiting.discard(name)
        if unit is not None:
            units[name] = unit
        return unit

    def by_drivers(name, visiting):
        unit = units.get(name) or fixed(name)
        if unit is None and name not in visiting:
            visiting.add(name)
            unit = majority(by_drivers(driver, visiting) for driver in instances[name]["drivers"] if driver in instances)
            visiting.discard(name)
        return unit

    sys.setrecursionlimit(max(10000, 4 * len(instances)))
    for name in instances:
        by_loads(name, set())
    for name in instances:
        if name not in units:
            units[name] = by_drivers(name, set()) or TOP
    return units


def part_of(row):
    if row["kind"] == "macro":
        return "macro"
    if row["clock_role"] in ("tree", "gate"):
        return "clock"
    if row["kind"] == "sequential":
        return "sequential"
    return "combinational"


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--groups", required=True, help="report_power's group totals as JSON")
    parser.add_argument("--annotation", required=True, help="report_activity_annotation's output")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--layout", required=True, help="database named in the header")
    parser.add_argument("--activity", required=True, help="activity file named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_instances(args.instances)
    with open(args.groups) as stream:
        groups = json.load(stream)
    annotated, pins = read_annotation(args.annotation)
    with open(args.limits, "rb") as stream:
        macro_mw = tomllib.load(stream)["power"]["macro_mw"]
    units = assign_units(instances)

    # Units
    unit_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in instances.items():
        totals = unit_rows[units[name]]
        totals["cells"] += 1
        totals[part_of(row)] += row["total_w"]
        for field in POWER_FIELDS:
            totals[field] += row[field]
    unit_order = sorted(unit_rows, key=lambda unit: (unit in (CLOCK_TREE, PHYSICAL, TOP), -unit_rows[unit]["total_w"]))

    # SRAMs
    srams = sorted(name for name, row in instances.items() if row["kind"] == "macro")
    missing = sorted({instances[name]["master"] for name in srams} - set(macro_mw))
    if missing:
        sys.exit(f"power_table: no [power] macro_mw for {', '.join(missing)} in {args.limits}")

    # Clock-gate domains
    domains = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in instances.items():
        if row["domain"] == "-":
            continue
        if row["clock_role"] == "gate":
            owner = name
            part = "gate"
        else:
            owner = row["domain"]
            part = {"tree": "buffers", "sink": "macros" if row["kind"] == "macro" else "registers"}[row["clock_role"]]
            if row["kind"] not in ("sequential", "macro") and row["clock_role"] == "sink":
                part = "other"
        domains[owner][part] += row["total_w"]
        domains[owner][part + "_count"] += 1
    gates = sorted(name for name, row in instances.items() if row["clock_role"] == "gate")
    roots = sorted(owner for owner in domains if owner not in gates)

    total_w = sum(row["total_w"] for row in instances.values())
    fixed_w = 1e-3 * sum(macro_mw[instances[name]["master"]] for name in srams)

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/power_table.py from the per-instance power of scripts/power_report.tcl\n")
        out.write(f"# layout {args.layout}, activity {args.activity}, typical corner\n")
        out.write(f"# activity: {annotated} of {pins} pins annotated ({100.0 * annotated / pins:.2f}%)\n")
        out.write(f"# attribution: {ATTRIBUTION_RULE}\n")
        out.write(
            f"# Liberty total {milliwatts(total_w)} mW; sign-off adds a fixed {milliwatts(fixed_w)} mW "
            f"for the {len(srams)} SRAMs ([power] macro_mw), {milliwatts(total_w + fixed_w)} mW in all\n"
        )
        out.write("# group totals of report_power, mW: " + ", ".join(
            f"{group.lower()} {milliwatts(values['total'])}" for group, values in groups.items()) + "\n")
        out.write("\n")

        out.write("\t".join(["table", "unit", "cells", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw",
                             "internal_mw", "switching_mw", "leakage_mw", "total_mw"]) + "\n")
        for unit in unit_order + ["all"]:
            if unit == "all":
                totals = collections.defaultdict(float)
                for values in unit_rows.values():
                    for key, value in values.items():
                        totals[key] += value
            else:
                totals = unit_rows[unit]
            out.write("\t".join(["unit", unit, str(int(totals["cells"]))] + [
                milliwatts(totals[key]) for key in ("sequential", "combinational", "clock", "macro") + POWER_FIELDS
            ]) + "\n")
        out.write("\n")

        out.write("\t".join(["table", "instance", "master", "unit", "internal_mw", "switching_mw", "leakage_mw",
                             "liberty_mw", "signoff_fixed_mw"]) + "\n")
        for name in srams:
            row = instances[name]
            out.write("\t".join(["sram", name, row["master"], units[name]] + [
                milliwatts(row[field]) for field in POWER_FIELDS] + [f"{macro_mw[row['master']]:.3f}"]) + "\n")
        out.write("\n")

        out.write("\t".join(["table", "domain", "clock", "gate_mw", "buffers", "buffers_mw", "registers",
                             "registers_mw", "macros", "macros_mw", "total_mw"]) + "\n")
        for owner in gates + roots:
            values = domains[owner]
            clock = instances[owner]["domain"] if owner in gates else owner
            label = owner if owner in gates else f"{owner} ungated"
            out.write("\t".join([
                "domain", label, clock, milliwatts(values["gate"]),
                str(int(values["buffers_count"])), milliwatts(values["buffers"]),
                str(int(values["registers_count"])), milliwatts(values["registers"]),
                str(int(values["macros_count"])), milliwatts(values["macros"]),
                milliwatts(sum(values[key] for key in ("gate", "buffers", "registers", "macros", "other"))),
            ]) + "\n")

    with open(args.out) as stream:
        sys.stdout.write(stream.read())

    # Sum of the instances against the group totals
    group_total = groups["Total"]["total"]
    if abs(total_w - group_total) > 0.01 * group_total:
        sys.exit(f"power_table: the instances add up to {milliwatts(total_w)} mW, report_power gives "
                 f"{milliwatts(group_total)} mW")


if __name__ == "__main__":
    main()
