#!/usr/bin/env python3
"""Liberty model with slew tables and the block's derates, from the timer's model and the flat netlist's figures.

The timer writes every arc at a zero input slew and without derates. We keep its pins, capacitances
and output load tables, and replace its arcs' values: the setup and hold arcs by tables over the clock
and data slews with the late and early derates of the mode, the clock-to-output arcs by nominal
tables over the clock slew and the load, and the insertion delays by nominal tables over the clock slew.
"""

import argparse
import re
import sys
from pathlib import Path

from model_check import SLEWS, ZERO, figures

# The chip's derates, which its timer applies to an input's driving cell as to a net
EARLY, LATE = 0.95, 1.05


def fail(message):
    sys.exit(f"model tables: {message}")


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    fail("unbalanced braces")


def groups(text, name, start=0, end=None):
    """(start, body start, end) of each group NAME(...) { } between start and end."""
    end = len(text) if end is None else end
    found = []
    for match in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*\{{", text[start:end]):
        opening = start + match.end() - 1
        found.append((start + match.start(), opening + 1, group_end(text, opening), match.group(1).strip('" ')))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(kind, template, indent, index_1, rows, index_2=None):
    lines = [f"{indent}{kind}({template}) {{", f'{indent}  index_1("{row(index_1)}");']
    if index_2 is not None:
        lines.append(f'{indent}  index_2("{row(index_2)}");')
    lines.append(f'{indent}  values({", ".join(f"{chr(34)}{row(values)}{chr(34)}" for values in rows)});')
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def driver_tables(path, cell, pin):
    """Delay and transition tables of a cell's output pin: name -> (slews, loads, rows)."""
    text = Path(path).read_text()
    start = re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)\s*\{{', text)
    if not start:
        fail(f"{path} has no cell {cell}")
    cell_end = group_end(text, start.end() - 1)
    found = {}
    for _, body, end, name in groups(text, "pin", start.end(), cell_end):
        if name != pin:
            continue
        for table_start, table_body, table_end, _ in groups(text, r"(?:cell_rise|cell_fall|rise_transition|fall_transition)",
                                                            body, end):
            kind = re.match(r"\w+", text[table_start:]).group()
            part = text[table_body:table_end]
            rows = numbers(re.search(r"values\s*\(([^)]*)\)", part).group(1))
            slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", part).group(1))
            loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", part).group(1))
            if len(rows) != len(slews) * len(loads):
                fail(f"cannot read the {kind} table of {cell}/{pin}")
            found[kind] = (slews, loads, [rows[index * len(loads):(index + 1) * len(loads)] for index in range(len(slews))])
    if len(found) != 4:
        fail(f"{path} lacks delay or transition tables of {cell}/{pin}")
    return found


def linear(points, values, x):
    """Linear interpolation, and extrapolation from the two nearest points, as the timer reads a table."""
    upper = min(max(1, next((index for index, point in enumerate(points) if point >= x), len(points) - 1)),
                len(points) - 1)
    lower = upper - 1
    share = (x - points[lower]) / (points[upper] - points[lower])
    return values[lower] + share * (values[upper] - values[lower])


def bilinear(first, second, rows, x, y):
    return linear(first, [linear(second, row, y) for row in rows], x)


def driven(driver, edge, load):
    """Delay and slew of the driver into a lumped load, with no slew at its own input. The timer counts a
    driving cell's delay from its delay into no load."""
    delay = bilinear(*driver[f"cell_{edge}"], 0.0, load) - bilinear(*driver[f"cell_{edge}"], 0.0, 0.0)
    return delay, bilinear(*driver[f"{edge}_transition"], 0.0, load)


def solve(function, target, low, high):
    """The load in [low, high] at which an increasing function of the load meets the target."""
    if not function(low) <= target <= function(high):
        return None
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if function(middle) < target else (low, middle)
    return (low + high) / 2


def lookup(found, key):
    if key not in found:
        fail(f"the flat netlist gives no {' '.join(key)}")
    return found[key][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="the timer's model")
    parser.add_argument("figures", help="the flat netlist's figures from model_check.py characterize")
    parser.add_argument("out")
    parser.add_argument("--load", type=float, required=True, help="the SDC's load on every output, in pF")
    parser.add_argument("--cells", required=True, help="the standard cells' Liberty at the model's corner")
    parser.add_argument("--driver", default="sky130_fd_sc_hd__buf_4", help="the specification's input driver")
    args = parser.parse_args()

    text = Path(args.model).read_text()
    found = figures(args.figures)
    slews = [float(slew) for slew in SLEWS]
    zero = f"{ZERO}:{ZERO}"
    at = {slew: f"{slew}:{SLEWS[0]}" for slew in SLEWS}
    used = set()

    def value(setting, figure, port, edge, clock):
        key = (setting, figure, port, edge, clock)
        used.add(key[1:])
        return lookup(found, key)

    cell = groups(text, "cell")
    if len(cell) != 1:
        fail(f"{args.model} holds {len(cell)} cells, not one")
    pins = groups(text, "pin", cell[0][1], cell[0][2])
    edits = []
    insertion, constraints = {}, {}
    for pin_start, pin_body, pin_end, pin in pins:
        for timing_start, body, timing_end, _ in groups(text, "timing", pin_body, pin_end):
            timing_type = attribute(text[body:timing_end], "timing_type")
            related = attribute(text[body:timing_end], "related_pin")
            kind = re.fullmatch(r"(setup|hold)_(rising|falling)|(min|max)_clock_tree_path|(rising|falling)_edge",
                                timing_type or "")
            if not kind:
                fail(f"pin {pin} has a timing arc of type {timing_type}")
            for table_start, table_body, table_end, template in groups(text, r"\w+", body, timing_end):
                name = re.match(r"\w+", text[table_start:]).group()
                if name in ("rise_transition", "fall_transition"):
                    continue
                edge = "rise" if name.startswith(("rise", "cell_rise")) else "fall"
                indent = re.search(r"[ \t]*$", text[:table_start]).group()
                if kind.group(1):
                    check, clock = kind.group(1), related + ("^" if kind.group(2) == "rising" else "v")
                    if template != "scalar":
                        fail(f"the {check} arc of {pin} is not a scalar")
                    rows = [[value(f"{clock_slew}:{data_slew}", check, pin, edge, clock) for data_slew in SLEWS]
                            for clock_slew in SLEWS]
                    constraints[(check, pin, edge, clock)] = rows
                    new = table(name, "constraint_slews", indent, slews, rows, slews)
                elif kind.group(3):
                    figure = f"insertion_{kind.group(3)}"
                    if template != "scalar":
                        fail(f"the {figure} arc of {pin} is not a scalar")
                    values = [value(at[slew], figure, pin, edge, pin) for slew in SLEWS]
                    insertion[(figure, pin, edge)] = values
                    new = table(name, "clock_slew", indent, slews, [values])
                else:
                    # The timer's load table holds at a zero clock slew, and each clock slew moves it by
                    # the flat netlist's change of its latest arrival at the SDC's load. That load, with
                    # the pin's own capacitance, becomes an index point of its own with the flat
                    # netlist's figures, so that the table needs no interpolation there.
                    clock = related + ("^" if kind.group(4) == "rising" else "v")
                    loads = numbers(re.search(r"index_1\s*\(([^)]*)\)", text[table_body:table_end]).group(1))
                    base = numbers(re.search(r"values\s*\(([^)]*)\)", text[table_body:table_end]).group(1))
                    if len(loads) != len(base) or loads != sorted(loads):
                        fail(f"the {name} table of {pin} has {len(loads)} loads and {len(base)} values")
                    own = attribute(text[pin_body:pin_end], "capacitance")
                    if own is None:
                        fail(f"output {pin} has no capacitance")
                    load = round(args.load + float(own), 5)
                    position = next((index for index, step in enumerate(loads) if step >= load), len(loads))
                    if position < len(loads) and abs(loads[position] - load) < 1e-6:
                        fail(f"the {name} table of {pin} already has the load {load}")
                    start = value(zero, "output_max", pin, edge, clock)
                    value(zero, "output_min", pin, edge, clock)
                    rows = []
                    for slew in SLEWS:
                        latest = value(at[slew], "output_max", pin, edge, clock)
                        value(at[slew], "output_min", pin, edge, clock)
                        shifted = [delay + latest - start for delay in base]
                        rows.append(shifted[:position] + [latest] + shifted[position:])
                    new = table(name, "delay_slew_load", indent, slews, rows, loads[:position] + [load] + loads[position:])
                edits.append((table_start, table_end, new))

    # Input capacitance
    # A lumped capacitance cannot give the specification's driver both the delay and the slew that the
    # port net's resistance gives it in the flat netlist. Each clock pin therefore gets the load at
    # which buf_4 and the model's insertion table meet the flat netlist's insertion delay, and each
    # data pin the load at which buf_4 and its setup table meet the flat netlist's setup figure. A pin
    # or edge without such a figure keeps the port net's total capacitance.
    driver = driver_tables(args.cells, args.driver, "X")
    clocks = {pin for _, pin, _ in insertion}
    loads = {}
    for pin in sorted(clocks):
        for edge in ("rise", "fall"):
            target = value("buf_4", "insertion_max", pin, edge, pin)
            value("buf_4", "insertion_min", pin, edge, pin)
            arrival = lambda load: driven(driver, edge, load)[0] + linear(
                slews, insertion[("insertion_max", pin, edge)], driven(driver, edge, load)[1])
            loads[(pin, edge)] = solve(arrival, target, 0.0, 1.0)
    for (check, pin, edge, clock), rows in sorted(constraints.items()):
        if check == "setup" and (pin, edge) not in loads:
            # The data driver takes the late net derate and the clock's the early one, as in the check.
            clock_pin, clock_edge = clock[:-1], "rise" if clock[-1] == "^" else "fall"
            if loads.get((clock_pin, clock_edge)) is None:
                continue
            clock_delay, clock_slew = driven(driver, clock_edge, loads[(clock_pin, clock_edge)])
            target = value("buf_4", "setup", pin, edge, clock)
            figure = lambda load: (LATE * driven(driver, edge, load)[0] - EARLY * clock_delay
                                   + bilinear(slews, slews, rows, clock_slew, driven(driver, edge, load)[1]))
            loads[(pin, edge)] = solve(figure, target, 0.0, 1.0)
    for key in found:
        if key[0] == "buf_4" and key[1] in ("hold", "port_slew"):
            used.add(key[1:])
    for pin_start, pin_body, pin_end, pin in pins:
        if attribute(text[pin_body:pin_end], "direction") != "input":
            continue
        own = re.search(r"^([ \t]*)capacitance\s*:\s*([-0-9.eE]+)\s*;\n", text[pin_body:pin_end], re.M)
        if not own:
            fail(f"input {pin} has no capacitance")
        total = float(own.group(2))
        edges = {edge: loads.get((pin, edge)) or total for edge in ("rise", "fall")}
        if all(loads.get((pin, edge)) is None for edge in ("rise", "fall")):
            continue
        indent = own.group(1)
        edits.append((pin_body + own.start(), pin_body + own.end(),
                      f"{indent}capacitance : {max(edges.values()):.5f};\n"
                      f"{indent}rise_capacitance : {edges['rise']:.5f};\n"
                      f"{indent}fall_capacitance : {edges['fall']:.5f};\n"))

    # Every figure of the flat netlist must have found its arc.
    left = {key[1:] for key in found} - used
    if left:
        fail(f"{len(left)} figures of the flat netlist have no arc in the model, such as {' '.join(sorted(left)[0])}")

    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    templates = "\n".join([
        "  lu_table_template(clock_slew) {", "    variable_1 : input_net_transition;",
        f'    index_1("{row(slews)}");', "  }",
        "  lu_table_template(constraint_slews) {", "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;", f'    index_1("{row(slews)}");',
        f'    index_2("{row(slews)}");', "  }",
        "  lu_table_template(delay_slew_load) {", "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;", f'    index_1("{row(slews)}");',
        '    index_2("1, 2");', "  }", ""])
    first = re.search(r"^[ \t]*lu_table_template\s*\(", text, re.M)
    if not first:
        fail(f"{args.model} has no table template")
    text = text[:first.start()] + templates + text[first.start():]
    Path(args.out).write_text(text)
    calibrated = sum(load is not None for load in loads.values())
    print(f"model tables: {len(edits)} tables and pins from {len(found)} figures of the flat netlist, "
          f"{calibrated} input edges calibrated to {args.driver}")


if __name__ == "__main__":
    main()
