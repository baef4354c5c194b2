import klayout.db as db
import klayout.lay as lay

# Run by klayout -zz with -rd shapes= (a file of "group x0 y0 x1 y1" lines in
# microns) and -rd png=, and optionally -rd skip= with groups to leave out.
# Cells are coloured by the unit that holds them.
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a]
FIXED = {"die": (0x000000, 1), "macro": (0x404040, 0), "m6_band": (0x20a040, 9),
         "strap": (0xc02020, 1), "pin": (0x000000, 0), "spare": (0x000000, 0), "spare_group": (0xff0000, 1)}

skipped = globals().get("skip", "").split(",")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("slice")
layers = {}
with open(shapes) as stream:  # noqa: F821
    for line in stream:
        group, *box = line.split()
        if group in skipped:
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(db.DBox(*map(float, box)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
units = sorted(group for group in layers if group not in FIXED)
for group in ["m6_band"] + units + ["macro", "strap", "pin", "die", "spare", "spare_group"]:
    if group not in layers:
        continue
    if group in FIXED:
        colour, dither = FIXED[group]
    else:
        colour, dither = PALETTE[units.index(group) % len(PALETTE)], 0
    props = lay.LayerProperties()
    props.source_layer_index = layers[group]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 3 if group == "spare_group" else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, int(width_px), int(height_px))  # noqa: F821
