#!/usr/bin/env python3
"""Compare the supply nets' special wiring of two DEFs."""

import argparse
import re
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SINGLE_VALUE = {"USE", "VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"}
SHOWN = 10


class DefError(Exception):
    pass


def section(text, name):
    """Entries of one section as token lists, checked against its declared count."""
    starts = list(re.finditer(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.MULTILINE))
    if not starts:
        return None
    if len(starts) > 1:
        raise DefError(f"more than one {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.MULTILINE).search(text, starts[0].end())
    if end is None:
        raise DefError(f"the {name} section has no END")
    body = re.sub(r"(?m)^[ \t]*#.*$", "", text[starts[0].end():end.start()])
    chunks = body.split(";")
    if chunks.pop().strip():
        raise DefError(f"{name}: an entry has no closing ';'")
    entries = []
    for chunk in chunks:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{name}: an entry does not start with '- name': {' '.join(tokens[:8])}")
        entries.append(tokens)
    if len(entries) != int(starts[0].group(1)):
        raise DefError(f"{name} declares {starts[0].group(1)} entries and holds {len(entries)}")
    return entries


def number(text, context):
    if text.lstrip("-").isdigit():
        return int(text)
    raise DefError(f"{context}: expected a number, found '{text}'")


def read_points(tokens, index, last, context):
    """Points '( x y [ext] )' from index on, with '*' taken from the previous point."""
    points = []
    size = len(tokens)
    while index < size and tokens[index] == "(":
        if index + 3 < size and tokens[index + 3] == ")":
            values = tokens[index + 1:index + 3]
            index += 4
        elif index + 4 < size and tokens[index + 4] == ")":
            values = tokens[index + 1:index + 4]
            index += 5
        else:
            raise DefError(f"{context}: a point needs two coordinates: {' '.join(tokens[index:index + 5])}")
        point = []
        for axis, value in enumerate(values):
            if value == "*" and axis < 2 and last is not None:
                point.append(last[axis])
            elif value.lstrip("-").isdigit():
                point.append(int(value))
            else:
                raise DefError(f"{context}: bad coordinate '{value}'")
        last = tuple(point)
        points.append(last)
    return points, index


def read_path(tokens, index, status, context):
    """One layer-width path, up to NEW, '+' or the end of the entry."""
    if index + 1 >= len(tokens):
        raise DefError(f"{context}: a path ends early")
    layer = tokens[index]
    width = number(tokens[index + 1], context)
    index += 2
    shape = style = None
    while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
        if index + 2 >= len(tokens):
            raise DefError(f"{context}: a path ends early")
        if tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
        else:
            style = number(tokens[index + 2], context)
        index += 3
    steps = []
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        mask = None
        if tokens[index] == "MASK":
            if index + 2 >= len(tokens):
                raise DefError(f"{context}: MASK without a value")
            mask = tokens[index + 1]
            index += 2
        if tokens[index] == "(":
            points, index = read_points(tokens, index, last, context)
            last = points[-1]
            steps.extend(("point", point, mask) for point in points)
            continue
        via = tokens[index]
        index += 1
        if last is None:
            raise DefError(f"{context}: via {via} before any point")
        orient = None
        if index < len(tokens) and tokens[index] in ORIENTS:
            orient = tokens[index]
            index += 1
        array = None
        if index < len(tokens) and tokens[index] == "DO":
            fields = tokens[index:index + 8]
            if len(fields) < 8 or fields[2] != "BY" or fields[4] != "STEP":
                raise DefError(f"{context}: bad via array after {via}: {' '.join(fields)}")
            array = tuple(number(fields[position], context) for position in (1, 3, 5, 6))
            index += 8
        steps.append(("via", via, orient, array, mask))
    if not steps:
        raise DefError(f"{context}: {layer} path without points")
    return (status, layer, width, shape, style, tuple(steps)), index


def read_net(tokens):
    """Routing elements and other attributes of one special net."""
    name = tokens[1]
    context = f"special net {name}"
    index = 2

    # Connection list, ignored
    while index < len(tokens) and tokens[index] == "(":
        while index < len(tokens) and tokens[index] != ")":
            index += 1
        index += 1

    elements = []
    attributes = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{context}: expected '+ keyword', found '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRE_STATUS:
            status = (keyword,)
            if keyword == "SHIELD":
                status = (keyword, tokens[index] if index < len(tokens) else "")
                index += 1
            element, index = read_path(tokens, index, status, context)
            elements.append(element)
            while index < len(tokens) and tokens[index] == "NEW":
                element, index = read_path(tokens, index + 1, status, context)
                elements.append(element)
        elif keyword in ("RECT", "POLYGON"):
            if index >= len(tokens):
                raise DefError(f"{context}: {keyword} without a layer")
            layer = tokens[index]
            index += 1
            mask = None
            if tokens[index:index + 2] == ["+", "MASK"] and index + 2 < len(tokens):
                mask = tokens[index + 2]
                index += 3
            points, index = read_points(tokens, index, None, context)
            if len(points) < (2 if keyword == "RECT" else 3):
                raise DefError(f"{context}: {keyword} on {layer} with too few points")
            elements.append((keyword, layer, mask, tuple(points)))
        elif keyword == "VIA":
            if index >= len(tokens):
                raise DefError(f"{context}: VIA without a name")
            via = tokens[index]
            index += 1
            orient = None
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            points, index = read_points(tokens, index, None, context)
            if not points:
                raise DefError(f"{context}: VIA {via} without a place")
            elements.extend(("VIA", via, orient, point) for point in points)
        elif keyword in SINGLE_VALUE and index < len(tokens):
            attributes.append((keyword, tokens[index]))
            index += 1
        elif keyword == "FIXEDBUMP":
            attributes.append((keyword,))
        elif keyword == "PROPERTY":
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            attributes.append((keyword, tuple(values)))
        else:
            raise DefError(f"{context}: cannot read '+ {keyword}'")
    return name, elements, attributes


def via_names(elements):
    names = set()
    for element in elements:
        if element[0] == "VIA":
            names.add(element[1])
        elif element[0] not in ("RECT", "POLYGON"):
            names.update(step[1] for step in element[5] if step[0] == "via")
    return names


def load(path, nets):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(str(error))
    units = re.search(r"^[ \t]*UNITS[^;]*;", text, re.MULTILINE)
    vias = {entry[1]: tuple(entry[2:]) for entry in section(text, "VIAS") or []}
    special = section(text, "SPECIALNETS")
    if special is None:
        raise DefError("no SPECIALNETS section")
    found = {}
    for entry in special:
        name, elements, attributes = read_net(entry)
        if name in nets:
            found[name] = (elements, attributes)
    missing = [net for net in nets if net not in found]
    if missing:
        raise DefError(f"no special net {', '.join(missing)}")
    empty = [net for net in nets if not found[net][0]]
    if empty:
        raise DefError(f"special net {', '.join(empty)} has no wiring")
    return units and " ".join(units.group(0).split()), vias, found


def describe(element):
    if element[0] in ("RECT", "POLYGON"):
        return f"{element[0]} {element[1]} {element[3]}"
    if element[0] == "VIA":
        return f"VIA {element[1]} at {element[3]}"
    status, layer, width, shape, style, steps = element
    parts = [" ".join(status), layer, str(width)] + ([shape] if shape else [])
    for step in steps:
        parts.append(f"({' '.join(map(str, step[1]))})" if step[0] == "point" else step[1])
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    grids = []
    for path in (args.def_a, args.def_b):
        try:
            grids.append(load(path, args.nets))
        except (DefError, IndexError) as error:
            print(f"compare_power_grid: {path}: cannot read the power grid: {error}")
            return 2

    (units_a, vias_a, nets_a), (units_b, vias_b, nets_b) = grids
    differences = 0
    if units_a != units_b:
        print(f"units differ: '{units_a}' and '{units_b}'")
        differences += 1

    for net in args.nets:
        elements_a, attributes_a = nets_a[net]
        elements_b, attributes_b = nets_b[net]
        count_a, count_b = Counter(elements_a), Counter(elements_b)
        only_a = list((count_a - count_b).elements())
        only_b = list((count_b - count_a).elements())
        print(f"{net}: {len(elements_a)} wire and via paths in A, {len(elements_b)} in B, "
              f"{len(only_a)} only in A, {len(only_b)} only in B")
        for label, elements in (("only in A", only_a), ("only in B", only_b)):
            for element in elements[:SHOWN]:
                print(f"  {label}: {describe(element)}")
            if len(elements) > SHOWN:
                print(f"  {label}: {len(elements) - SHOWN} more")
        differences += len(only_a) + len(only_b)
        if attributes_a != attributes_b:
            print(f"  attributes differ: {attributes_a} and {attributes_b}")
            differences += 1

        for via in sorted(via_names(elements_a) | via_names(elements_b)):
            if vias_a.get(via) != vias_b.get(via):
                print(f"  via {via} is defined differently")
                differences += 1

    if differences:
        print(f"power grid differs: {differences} differences")
        return 1
    print("power grid is the same in both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
