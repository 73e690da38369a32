# Layout picture
#
# Usage: klayout -b -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE
import klayout.db as db
import klayout.lay as lay

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")

# Show the signal metals and the grid's top straps
# GDS layer numbers of the IHP SG13G2 stack. The macros are drawn as boxes,
# without their insides.
layers = [
    (10, 0, "#9ad0ff", "Metal2"),
    (30, 0, "#8fd89a", "Metal3"),
    (50, 0, "#f0d060", "Metal4"),
    (67, 0, "#ffa070", "Metal5"),
    (126, 0, "#d04040", "TopMetal1"),
]

print(f"layout_picture: reading {gds}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drop-small-cells", "true")
view.set_config("drop-small-cells-value", "10")
view.set_config("inst-color", "#404040")
index = view.load_layout(gds, True)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.clear_layers()
for number, datatype, colour, name in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 1200, 810)
print(f"layout_picture: wrote {png}")
