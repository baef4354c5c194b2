import klayout.db as db
import klayout.lay as lay

# Run by klayout -zz with -rd gds=, -rd png=, -rd width_px= and -rd height_px=.
# The routed layout is drawn with metal layers M3 to M7 only, so
# that the wiring and the macros stand out over the cell rows.
COLOURS = {30: 0x40a060, 40: 0xe0a040, 50: 0xd04080, 60: 0x8060d0, 70: 0x40a0c0}

layout = db.Layout()
layout.read(gds)  # noqa: F821

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, colour in COLOURS.items():
    props = lay.LayerProperties()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
outline = lay.LayerProperties()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.zoom_fit()
view.save_image(png, int(width_px), int(height_px))  # noqa: F821
print(f"wrote {png}")  # noqa: F821
