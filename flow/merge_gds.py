"""Streams the final DEF to GDS with the kit's cell and SRAM layouts, and draws a small picture."""

import argparse
import os
import sys

import klayout.db as db

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
FILL_DATATYPE = 28


def reader_options(technology):
    """The platform's LEF/DEF reader options, with the fill of each metal on its own fill datatype."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    entries = config.layer_map.to_string().splitlines()
    entries += [f"{metal}.FILL : {layer}/{FILL_DATATYPE}" for metal, layer in METALS.items()]
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--technology", required=True, help="the platform's .lyt")
    parser.add_argument("--layer-properties", required=True, help="the platform's .lyp")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--picture-width", type=int, default=800)
    args = parser.parse_args()

    # The DEF is read with the LEF abstracts, whose sizes place every orientation right, and each
    # abstract is then replaced by the cell's own layout. The reader's settings are a copy and go
    # back into the options. It looks for a relative LEF path beside the DEF, so every path is
    # made absolute.
    options = reader_options(args.technology)
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {instance.cell.name for instance in top.each_inst()}

    # A macro that the LEFs lack becomes an empty cell placed without its size.
    unknown = sorted(name for name in used if layout.cell(name).bbox().empty())
    if unknown:
        sys.exit(f"merge_gds: {len(unknown)} cells are in no LEF, such as {unknown[0]}")

    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(used - replaced):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            replaced.add(name)

    # Cells without a layout
    # Vias of the DEF are cells of their own and keep what the reader drew.
    missing = sorted(name for name in used - replaced if not name.startswith("VIA_") and "_DEF_FILL" not in name)
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {missing[0]}")

    # Fill in the top cell
    for instance in list(top.each_inst()):
        if instance.cell.name.endswith("_DEF_FILL"):
            fill_cell = instance.cell_index
            instance.flatten()
            layout.delete_cell(fill_cell)

    # Pins on the drawing layer
    # The pin shapes are copied from datatype 16 to 20, so that wires of the level above that end
    # on a pin land on drawn metal.
    for layer in METALS.values():
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))

    # Shapes on a layer without a GDS number would be renumbered on writing.
    unmapped = [layout.get_info(index).name for index in layout.layer_indexes()
                if layout.get_info(index).layer < 0 and not top.begin_shapes_rec(index).at_end()]
    if unmapped:
        sys.exit(f"merge_gds: shapes on unmapped layers {', '.join(sorted(unmapped))}")

    layout.write(args.out)
    print(f"merge_gds: {args.out}, top cell {top.name}, {len(used)} cell types")

    if args.picture:
        import klayout.lay as lay

        view = lay.LayoutView()
        view.load_layout(args.out, True)
        view.load_layer_props(args.layer_properties)
        # Routing on met1 to met4 and the cell outlines; fill and the met5 straps would hide it.
        shown = {(layer, DRAWING_DATATYPE) for name, layer in METALS.items() if name != "met5"}
        shown.add((235, 4))
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current()
            properties.visible = (properties.source_layer, properties.source_datatype) in shown
            layers.next()
        view.max_hier()
        view.zoom_fit()
        height = round(args.picture_width * top.bbox().height() / top.bbox().width())
        view.save_image(args.picture, args.picture_width, height)
        print(f"merge_gds: {args.picture}, {args.picture_width} x {height} px")


if __name__ == "__main__":
    main()
