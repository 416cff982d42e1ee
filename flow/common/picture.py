import os
import klayout.db as db
import klayout.lay as lay

# COLOURS
# Cells are drawn by their threshold implant, so the picture shows both the
# density and where the faster flavours went. Macros show as outlines.
colours = {
    "SLVTN.OBS": 0xd03030,
    "LVTN.OBS": 0x40a060,
    "RVTN.OBS": 0x4070c0,
    "M5": 0x808080,
    "M4.PIN": 0xe08000,
    "OUTLINE": 0x000000,
}

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["DEF"], options, False)
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colours:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[info.name]
    node.frame_color = colours[info.name]
    node.dither_pattern = 1 if info.name in ("M5", "OUTLINE") else 0
    node.transparent = info.name == "M5"
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "500")), int(os.environ.get("HEIGHT", "580")))
