#!/usr/bin/env python3
# Placement picture by unit
# Usage: python3 flow/lib/unit_picture.py DB PNG [--width PIXELS]

import argparse
import collections
import os
import sys

try:
    import odb
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError:
    # Restart under OpenROAD, whose Python has the database module and finds KLayout's
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])
    except OSError as error:
        sys.exit(f"unit_picture: FAIL, openroad cannot be started: {error}")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
import cell_units

# Colours, legend order
COLOURS = [
    ("register file", 0xd62728),
    ("lane 0", 0x1f77b4),
    ("lane 1", 0x17becf),
    ("twiddle table", 0xbcbd22),
    ("clipper", 0xff7f0e),
    ("projector", 0x2ca02c),
    ("sequencer", 0x9467bd),
    ("streams", 0x8c564b),
    ("configuration", 0xe377c2),
    ("clock tree", 0x000000),
    ("hold buffers", 0xf5d000),
    ("scan buffers", 0x00605a),
    ("other", 0x9a9a9a),
    ("taps", 0xe4e4e4),
]
KIND_CLASSES = {"clock tree": "clock tree", "hold": "hold buffers", "scan": "scan buffers", "tap": "taps"}
TEXT_SIZE_UM = 2.4
LEGEND_COLUMNS = 5


def colour_class(kind, unit):
    if kind in KIND_CLASSES:
        return KIND_CLASSES[kind]
    return unit


def label(text, x, y, centre=False):
    shape = kdb.DText(text, x, y)
    shape.size = TEXT_SIZE_UM
    if centre:
        shape.halign = kdb.HAlign.HAlignCenter
        shape.valign = kdb.VAlign.VAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser(description="Draws the placed standard cells coloured by unit, with the SRAM macros outlined.")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=900, help="width in pixels")
    arguments = parser.parse_args()

    # Read and classify the placed cells
    if not os.path.isfile(arguments.database):
        sys.exit(f"unit_picture: FAIL, {arguments.database} is missing")
    print(f"unit_picture: reading {arguments.database}", flush=True)
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        sys.exit(f"unit_picture: FAIL, {arguments.database} holds no design")
    netlist = cell_units.read_database(database.getChip().getBlock())
    classes = cell_units.classify(netlist)
    print(f"unit_picture: {len(netlist.cells)} instances classified", flush=True)

    # Build one layer for each colour
    dbu = 0.001
    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell("units")
    layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(COLOURS)}
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    label_layer = layout.layer(102, 0)

    # Draw the cells, leaving fill and decap out
    counts = collections.Counter()
    left_out = collections.Counter()
    other_kinds = collections.Counter()
    macros = []
    for name, cell in netlist.cells.items():
        kind, unit = classes[name]
        if kind == "macro":
            macros.append(cell)
            continue
        if kind in cell_units.APART:
            left_out[kind] += 1
            continue
        group = colour_class(kind, unit)
        if group not in layers:
            group = "other"
        counts[group] += 1
        if group == "other":
            other_kinds[kind] += 1
        top.shapes(layers[group]).insert(kdb.DBox(*cell.box))

    # Outline the die and the macros, each with its instance name
    x0, y0, x1, y1 = netlist.die
    top.shapes(die_layer).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x0, y1), kdb.DPoint(x1, y1),
                                            kdb.DPoint(x1, y0), kdb.DPoint(x0, y0)], 0.4))
    for cell in sorted(macros, key=lambda cell: cell.name):
        top.shapes(macro_layer).insert(kdb.DBox(*cell.box))
        centre_x = (cell.box[0] + cell.box[2]) / 2
        centre_y = (cell.box[1] + cell.box[3]) / 2
        top.shapes(label_layer).insert(label(cell_units.top_instance(cell.name), centre_x, centre_y, True))

    # Place the legend below the die
    column_width = (x1 - x0) / LEGEND_COLUMNS
    row_height = 5.0
    swatch = 3.0
    for index, (name, _) in enumerate(COLOURS):
        row, column = divmod(index, LEGEND_COLUMNS)
        left = x0 + column * column_width
        bottom = y0 - 6.0 - (row + 1) * row_height
        top.shapes(layers[name]).insert(kdb.DBox(left, bottom, left + swatch, bottom + swatch))
        top.shapes(label_layer).insert(label(" " + name, left + swatch - 0.4, bottom + 0.3))

    # Set the colours and render
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    styles = [(layers[name], colour, colour, 1) for name, colour in COLOURS]
    styles += [(macro_layer, 0xf4f4f4, 0x303030, 2), (die_layer, 0x000000, 0x000000, 1), (label_layer, 0x000000, 0x000000, 1)]
    for layer, fill, frame, width in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = top.dbbox().enlarged(2.0, 2.0)
    height = int(round(arguments.width * extent.height() / extent.width()))
    view.zoom_box(extent)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, extent, False)
    if not os.path.isfile(arguments.png):
        sys.exit(f"unit_picture: FAIL, {arguments.png} was not written")

    # Report the colours
    for name, _ in COLOURS:
        print(f"unit_picture: {name:14s} {counts[name]:7d} cells", flush=True)
    for kind, count in sorted(left_out.items()):
        print(f"unit_picture: {kind:14s} {count:7d} cells, not drawn", flush=True)
    for kind, count in sorted(other_kinds.items()):
        print(f"unit_picture: other by kind  {kind:12s} {count:7d}", flush=True)
    print(f"unit_picture: {len(macros)} macros, wrote {arguments.png} ({arguments.width} x {height})", flush=True)


main()
