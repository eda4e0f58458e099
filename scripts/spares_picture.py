#!/usr/bin/env python3
"""Picture of the base with its spare cells marked by group."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_UM = 6.0
COLOURS = {"bank": 0xff2020, "between": 0xff9000, "regs": 0xffff00, "lock": 0x20c0ff, "module": 0x20ff40}
OUTLINE = (235, 4)


def spares(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    found = []
    pattern = r"^\s*- (spare_(\w+?)_\S+) \S+ .*?\+ (?:PLACED|FIRM|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text[start:end], re.MULTILINE):
        name, group, x, y = match.groups()
        kind = next((kind for kind in COLOURS if group.startswith(kind)), None)
        if kind is None:
            sys.exit(f"spares_picture: {name} is in no known group")
        found.append((kind, int(x) / units, int(y) / units))
    if not found:
        sys.exit(f"spares_picture: no spare cells in {def_path}")
    return found


def outline_view(gds, layer_properties):
    """A view of a GDS that shows the cell outlines alone."""
    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    view.load_layer_props(layer_properties)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = (properties.source_layer, properties.source_datatype) == OUTLINE
        layers.next()
    return view, layout, layout.top_cell(), index


def marker_layer(view, layout, index, number, colour, name):
    layer = layout.layer(1000 + number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{1000 + number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
    return layer


def save_picture(view, top, out, width):
    view.max_hier()
    view.zoom_fit()
    height = round(width * top.bbox().height() / top.bbox().width())
    view.save_image(out, width, height)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    marks = spares(args.def_path)
    view, layout, top, index = outline_view(args.gds, args.layer_properties)
    for number, (kind, colour) in enumerate(COLOURS.items()):
        shapes = top.shapes(marker_layer(view, layout, index, number, colour, kind))
        for mark_kind, x, y in marks:
            if mark_kind == kind:
                shapes.insert(db.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2))
    height = save_picture(view, top, args.out, args.width)
    counts = {kind: sum(1 for mark in marks if mark[0] == kind) for kind in COLOURS}
    print(f"spares_picture: {args.out}, {args.width} x {height} px, {counts}")


if __name__ == "__main__":
    main()
