"""Draws a placed DEF of the top as a PNG: the die, the slices, the top's cells and its pins."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from lef_sizes import read_lef_sizes


def main():
    def_file, png_file, *lef_files = sys.argv[1:]

    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    # klayout resolves relative LEF paths against the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1/0)"
    config.produce_via_geometry = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_pins = True
    # LEF sizes: klayout draws no outline for cells whose LEF points to a GDS
    sizes = read_lef_sizes(lef_files)
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    # one layer each for the die, the slices, the cells and the pins
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("pqd_top")
    layers = {kind: picture.layer(number, 0) for number, kind in enumerate(("die", "slice", "cell", "pin"), 1)}
    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("TAPCELL"):
            continue
        if name not in sizes:
            continue
        kind = "slice" if name == "pqd_slice" else "cell"
        width, height = sizes[name]
        outline = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
        canvas.shapes(layers[kind]).insert(outline.transformed(instance.trans))
    for index in source.layer_indexes():
        if source.get_info(index).name.endswith(".PIN"):
            canvas.shapes(layers["pin"]).insert(top.shapes(index))

    styles = {"die": (0x000000, 0xffffff, 1), "slice": (0x203060, 0xc8d4ec, 0),
              "cell": (0x804000, 0xe08020, 0), "pin": (0xc00000, 0xc00000, 0)}
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell("pqd_top").cell_index(), index)
    for kind, layer in layers.items():
        frame, fill, pattern = styles[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{kind_number(kind)}/0@{index + 1}"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = pattern
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 800)


def kind_number(kind):
    return ("die", "slice", "cell", "pin").index(kind) + 1


if __name__ == "__main__":
    main()
