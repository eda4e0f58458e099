#!/usr/bin/env python3
"""Copy of the block's abstract with its top-metal obstruction cut back to the gaps between the supply straps."""

import argparse
import sys


def fail(message):
    sys.exit(f"strap obstructions: {message}")


def words_of(line):
    return line.split("#", 1)[0].replace(";", " ; ").split()


def read_technology(path):
    """Routing layers in order, and the spacing rules of each: layer -> (plain values, tables)."""
    layers, rules = [], {}
    block = name = kind = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = words_of(line)
            if not words:
                continue
            if block is None:
                # Every top-level statement without its own semicolon opens a block up to END.
                if ";" not in words and words[0] != "END":
                    block = words[1] if len(words) > 1 else words[0]
                    name = words[1] if words[0] == "LAYER" else None
                    kind, statement = None, []
                    if name:
                        rules[name] = ([], [])
                continue
            if words[:2] == ["END", block]:
                if name and kind == "ROUTING":
                    layers.append(name)
                block = name = None
                continue
            if name is None:
                continue
            if words[0] == "TYPE":
                kind = words[1]
                continue
            statement += words
            if ";" not in words:
                continue
            if statement[0] == "SPACING" and len(statement) == 3:
                rules[name][0].append(float(statement[1]))
            elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                body = statement[2:statement.index(";")]
                first = body.index("WIDTH")
                lengths = [float(value) for value in body[:first]]
                table = []
                for row in " ".join(body[first:]).split("WIDTH")[1:]:
                    values = [float(value) for value in row.split()]
                    if len(values) != len(lengths) + 1:
                        fail(f"spacing table of {name} in {path} has a row of {len(values)} values")
                    table.append((values[0], values[1:]))
                rules[name][1].append((lengths, table))
            statement = []
    if block is not None:
        fail(f"{path} ends inside {block}")
    return layers, rules


def spacing_for(rules, layer, width, length):
    """Spacing that applies along a wire of this width over this run length."""
    plain, tables = rules.get(layer, ([], []))
    values = list(plain)
    for lengths, table in tables:
        row = [spacings for row_width, spacings in table if row_width <= width][-1]
        column = max(index for index, run in enumerate(lengths) if run <= length)
        values.append(row[column])
    if not values:
        fail(f"the technology LEF gives no spacing for {layer}")
    return max(values)


def read_abstract(lines, macro):
    """Outline, pins and obstructions of one macro, in database units."""
    units = None
    size = None
    pins = {}
    obstructions = {}
    obstruction_lines = []
    pin = layer = None
    inside = in_obstruction = False
    for number, line in enumerate(lines):
        words = words_of(line)
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"] and units is None:
            units = int(float(words[2]))
        if words[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if units is None:
            fail("no DATABASE MICRONS before the macro")

        def dbu(value):
            scaled = float(value) * units
            if abs(scaled - round(scaled)) > 1e-6:
                fail(f"line {number + 1}: {value} is off the {1 / units} um grid")
            return round(scaled)

        if words[:2] == ["END", macro]:
            break
        if words[0] == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif words[0] == "PIN":
            pin, layer = words[1], None
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            if obstructions:
                fail("more than one OBS section")
            in_obstruction, layer = True, None
        elif (pin or in_obstruction) and words[0] == "LAYER":
            layer = words[1]
        elif (pin or in_obstruction) and words[0] == "POLYGON":
            fail(f"line {number + 1}: a polygon, which only rectangles may replace")
        elif (pin or in_obstruction) and words[0] == "RECT":
            if layer is None:
                fail(f"line {number + 1}: a rectangle before any LAYER")
            rect = tuple(dbu(value) for value in words[1:5])
            if rect[0] >= rect[2] or rect[1] >= rect[3]:
                fail(f"line {number + 1}: an empty rectangle")
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
                obstruction_lines.append((number, layer))
            else:
                pins[pin]["shapes"].append((layer, rect))
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
    if size is None:
        fail(f"no macro {macro} with a SIZE")
    return units, size, pins, obstructions, obstruction_lines


def subtract(outline, holes):
    """Outline less the union of the holes, as rectangles merged across equal bands."""
    width, height = outline
    cuts = sorted({0, height} | {y for _, y0, _, y1 in holes for y in (y0, y1) if 0 < y < height})
    bands = []
    for low, high in zip(cuts, cuts[1:]):
        covering = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 <= low and high <= y1)
        free, x = [], 0
        for x0, x1 in covering:
            if x0 > x:
                free.append((x, x0))
            x = max(x, x1)
        if x < width:
            free.append((x, width))
        if bands and bands[-1][1] == low and bands[-1][2] == free:
            bands[-1] = (bands[-1][0], high, free)
        else:
            bands.append((low, high, free))
    return [(x0, low, x1, high) for low, high, free in bands for x0, x1 in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--technology", required=True, help="technology LEF of the kit")
    parser.add_argument("--macro", default="uplink_sync")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    routing_layers, rules = read_technology(args.technology)
    with open(args.source) as handle:
        lines = handle.readlines()
    units, (width, height), pins, obstructions, obstruction_lines = read_abstract(lines, args.macro)

    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    # Supply straps
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        fail("no supply pins")
    top = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    if len(top) != 1:
        fail(f"supply shapes on {len(top)} layers ({' '.join(sorted(top)) or 'none'}), expected one")
    top = top.pop()
    if top not in routing_layers:
        fail(f"supply layer {top} is no routing layer of the technology LEF")
    lower = routing_layers[:routing_layers.index(top)]

    straps = []
    for name, pin in sorted(supplies.items()):
        full = [rect for _, rect in pin["shapes"] if rect[0] == 0 and rect[2] == width]
        if not full:
            fail(f"no strap of {name} spans the block from west to east")
        for rect in (rect for _, rect in pin["shapes"]):
            if not any(x0 <= rect[0] and y0 <= rect[1] and rect[2] <= x1 and rect[3] <= y1
                       for x0, y0, x1, y1 in full):
                fail(f"shape {' '.join(map(um, rect))} of {name} lies outside its straps")
        straps += [(rect[1], rect[3], name) for rect in set(full)]
    straps.sort()
    for (low, high, name), (next_low, next_high, next_name) in zip(straps, straps[1:]):
        if next_low < high:
            fail(f"straps of {name} at y = {um(low)} and {next_name} at y = {um(next_low)} overlap")
    strap_widths = {high - low for low, high, _ in straps}
    if len(strap_widths) != 1:
        fail(f"straps of {len(strap_widths)} widths")
    counts = {name: sum(1 for _, _, strap_name in straps if strap_name == name) for name in supplies}
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        fail("no power and ground pair among the supply pins")

    # Signal pins keep their shapes and may not share the strap layer.
    for name, pin in pins.items():
        if name not in supplies and any(layer == top for layer, _ in pin["shapes"]):
            fail(f"signal pin {name} has a shape on {top}")

    # Obstructions to keep
    outline = (0, 0, width, height)
    for layer in lower:
        if outline not in obstructions.get(layer, []):
            fail(f"no obstruction over the whole outline on {layer}")
    if obstructions.get(top) != [outline]:
        fail(f"expected one obstruction over the whole outline on {top}, found {len(obstructions.get(top, []))}")

    # Gaps between the straps
    # The spacing is the rule along the straps themselves, so that a gap obstruction and a strap
    # meet the same distance as two wires would.
    spacing = round(spacing_for(rules, top, strap_widths.pop() / units, width / units) * units)
    for (low, high, name), (next_low, _, next_name) in zip(straps, straps[1:]):
        if next_low - high < spacing:
            fail(f"straps of {name} at y = {um(low)} and {next_name} at y = {um(next_low)} are closer than {um(spacing)} um")
    grown = [(max(0, x0 - spacing), max(0, y0 - spacing), min(width, x1 + spacing), min(height, y1 + spacing))
             for pin in supplies.values() for _, (x0, y0, x1, y1) in pin["shapes"]]
    gaps = subtract((width, height), grown)
    for x0, y0, x1, y1 in gaps:
        for pin in supplies.values():
            for _, (px0, py0, px1, py1) in pin["shapes"]:
                if max(px0 - x1, x0 - px1, py0 - y1, y0 - py1) < spacing:
                    fail(f"gap {' '.join(map(um, (x0, y0, x1, y1)))} comes within {um(spacing)} um of a supply shape")

    number = next(number for number, layer in obstruction_lines if layer == top)
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number:number + 1] = [f"{indent}RECT  {' '.join(map(um, gap))} ;\n" for gap in gaps]
    with open(args.target, "w") as handle:
        handle.writelines(lines)

    names = ", ".join(f"{counts[name]} {name}" for name in sorted(counts))
    print(f"strap obstructions: {len(straps)} straps on {top} ({names}), spacing {um(spacing)} um, "
          f"{len(gaps)} gaps obstructed")


if __name__ == "__main__":
    main()
