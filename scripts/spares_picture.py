#!/usr/bin/env python3
"""Picture of the base with its spare cells marked by group."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_UM = 6.0
COLOURS = {"bank": 0xff2020, "between": 0xff9000, "regs": 0xffff00, "module": 0x20ff40}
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    marks = spares(args.def_path)
    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    view.load_layer_props(args.layer_properties)

    # Cell outlines only, with a marker layer for each group kind
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = (properties.source_layer, properties.source_datatype) == OUTLINE
        layers.next()
    for number, (kind, colour) in enumerate(COLOURS.items()):
        layer = layout.layer(1000 + number, 0)
        shapes = top.shapes(layer)
        for mark_kind, x, y in marks:
            if mark_kind == kind:
                shapes.insert(db.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{1000 + number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    height = round(args.width * top.bbox().height() / top.bbox().width())
    view.save_image(args.out, args.width, height)
    counts = {kind: sum(1 for mark in marks if mark[0] == kind) for kind in COLOURS}
    print(f"spares_picture: {args.out}, {args.width} x {height} px, {counts}")


if __name__ == "__main__":
    main()
