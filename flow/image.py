"""Layout picture from a DEF."""

import sys

import klayout.db as db
import klayout.lay as lay

# Drawn layers, bottom first: name, colour, dither pattern (0 solid, 1 hollow, 5 sparse)
DRAWN = [
    ("OUTLINE", 0x000000, 1),
    ("cells", 0x9a9a9a, 0),
    ("macros", 0xd8c890, 0),
    ("M9", 0xd09090, 1),
    ("PLACEMENT_BLK", 0xe08000, 5),
    ("pins", 0x800080, 0),
]
STRAPS = ("OUTLINE", "M9", "PLACEMENT_BLK")


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    lef_files = sys.argv[3:]
    print(f"Drawing {def_file} into {png_file}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_via_geometry = False
    config.macro_resolution_mode = 1
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    # Copy the outline, the M9 straps and the blockage, and draw each placed instance as a box
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("picture")
    layers = {name: picture.layer(number, 0, name) for number, (name, _, _) in enumerate(DRAWN)}
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name in STRAPS:
            canvas.shapes(layers[info.name]).insert(top.shapes(index))
        elif info.name.endswith(".PIN") and info.name[:2] in ("M4", "M5", "M6", "M7"):
            canvas.shapes(layers["pins"]).insert(top.shapes(index))
    for instance in top.each_inst():
        master = source.cell(instance.cell_index)
        kind = "macros" if master.bbox().width() * source.dbu > 5.0 else "cells"
        canvas.shapes(layers[kind]).insert(instance.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(picture, False)
    view.max_hier_levels = 1
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    for name, colour, pattern in DRAWN:
        properties = lay.LayerProperties()
        properties.source = f"{DRAWN.index((name, colour, pattern))}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(png_file, 900, 700)


if __name__ == "__main__":
    main()
