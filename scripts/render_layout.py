import os
import sys

import klayout.db as db
import klayout.lay as lay

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# layer: fill, frame, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (0xFFFFFF, 0x404040, 1),
    "cells": (0x5B8BD9, 0x5B8BD9, 0),
    "spares": (0x1E9E3A, 0x0B6B22, 0),
    "srams": (0x7A7A7A, 0x303030, 0),
    "straps": (0xF2DDB0, 0xE0B860, 1),
    "pins": (0xC03030, 0xC03030, 0),
}


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:]

    # the cells carry FOREIGN, so their LEF geometry is asked for explicitly
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    options.lefdef_config = config
    source = db.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    # a flat picture: cell and sram boxes, top straps and pins
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("picture")
    layer = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(STYLE)}
    canvas.shapes(layer["die"]).insert(top.bbox())
    # fill cells would hide the placement of a routed block
    for inst in top.each_inst():
        if inst.cell.name.startswith(("VIA", "sg13g2_fill", "sg13g2_decap")):
            continue
        kind = "srams" if inst.cell.name == SRAM else "cells"
        outline = inst.bbox()
        # spare cells a little enlarged, so that each cluster shows at this scale
        if str(inst.property("name") or "").startswith("spare_c"):
            kind = "spares"
            outline = outline.enlarged(1500, 1500)
        if not outline.empty():
            canvas.shapes(layer[kind]).insert(outline)
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name == "TopMetal1":
            canvas.shapes(layer["straps"]).insert(top.shapes(index))
        elif name.endswith(".PIN") and not name.startswith("TopMetal"):
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon():
                    canvas.shapes(layer["pins"]).insert(shape.bbox().enlarged(2000, 2000))
    if canvas.shapes(layer["srams"]).is_empty() or canvas.shapes(layer["cells"]).is_empty():
        sys.exit(f"no placed cells or srams in {def_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.fill_color, properties.frame_color, properties.dither_pattern = STYLE[properties.source_name]
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 720)
    if not os.path.getsize(png_path):
        sys.exit(f"empty picture {png_path}")


if __name__ == "__main__":
    main()
