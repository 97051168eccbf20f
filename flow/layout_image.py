# Layout picture
import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]

# Draw every instance as a box, macros apart from cells
view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
cell_layer = layout.layer(db.LayerInfo(200, 0, "cells"))
macro_layer = layout.layer(db.LayerInfo(201, 0, "macros"))
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("sg13g2_fill", "sg13g2_decap", "VIA")):
        continue
    target = macro_layer if name.startswith("RM_") else cell_layer
    top.shapes(target).insert(inst.bbox())
view.add_missing_layers()

# Show the boxes, blockages and the upper grid layers only
colors = {
    "cells": 0x3060c0,
    "macros": 0x909090,
    "PLACEMENT_BLK": 0xc04040,
    "Metal5": 0x40a040,
    "TopMetal1": 0xd0a020,
}
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split(" ")[0]
    node.visible = name in colors
    if node.visible:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 0 if name in ("cells", "macros") else 1
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 4))
print(f"image: {png_file}")
