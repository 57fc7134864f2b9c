"""Layout picture of the GDS, run by klayout -b with gds, lyp, png and width."""

import pya

# Show the routing layers and the cell outlines
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(lyp)
# M2 to M7 are GDS layers 20 to 70. M8 and M9 would hide the rest, and so would the cell outlines.
shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0"}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    layer.visible = layer.source.split("@")[0] in shown
    iterator.next()

# Draw the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
size = int(width)
extent = view.active_cellview().cell.dbbox()
height = int(size * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image(png, size, height)
print(f"picture: wrote {png}")
