"""Placement picture, run by klayout -b with def_file, lefs, highlight and png."""

import fnmatch

import pya

# Read the placed design with instance names
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_inst_names = True
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Sort instance outlines into groups
picture = pya.Layout()
picture.dbu = placed.dbu
cell = picture.create_cell("placement")
groups = {name: picture.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "highlight"])}
die = top.bbox()
outline = [die.p1, pya.Point(die.left, die.top), die.p2, pya.Point(die.right, die.bottom), die.p1]
cell.shapes(groups["die"]).insert(pya.Path(outline, int(0.3 / placed.dbu)))
for inst in top.each_inst():
    master = inst.cell
    if master.name.startswith("VIA") or master.name.startswith("TAPCELL"):
        continue
    name = inst.property(1) or ""
    if master.name.startswith("fakeram"):
        group = "macro"
    elif fnmatch.fnmatch(name, highlight):
        group = "highlight"
    else:
        group = "cell"
    cell.shapes(groups[group]).insert(inst.bbox())

# Draw each group in its own colour
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {"die": 0x000000, "macro": 0x808080, "cell": 0x6fa8dc, "highlight": 0xcc3333}
for name, layer in groups.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.name = name
    node.frame_color = colours[name]
    node.fill_color = colours[name]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 960, 620)
print(f"picture: {png}")
