#!/usr/bin/env python3
# Supply entry points for IR drop

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])

LAYER = "M9"
PITCH_UM = 50.0
PAD_UM = 16.0
PAD_STEP_UM = 4.0
NETS = ("VDD", "VSS")


def straps(block, net_name):
    """The M9 strap rectangles of a net, in um."""
    scale = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"{net_name}: no such net")
    found = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == LAYER:
                found.append((wire.xMin() / scale, wire.yMin() / scale, wire.xMax() / scale, wire.yMax() / scale))
    if not found:
        sys.exit(f"{net_name}: no {LAYER} straps")
    return found


def planned(core, offset):
    """Bump sites of one rail on a square grid of PITCH_UM, centred on the core and shifted in x by offset."""
    width, height = core[2] - core[0], core[3] - core[1]
    columns = int((width - PITCH_UM / 2) // PITCH_UM) + 1
    rows = int(height // PITCH_UM) + 1
    centre_x, centre_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    return [(centre_x + (column - (columns - 1) / 2) * PITCH_UM + offset, centre_y + (row - (rows - 1) / 2) * PITCH_UM)
            for row in range(rows) for column in range(columns)]


def columns_on_straps(sites, rectangles):
    """Strap centres for the site columns, every so many straps so that the columns keep a regular pitch."""
    centres = sorted({round((rectangle[0] + rectangle[2]) / 2, 3) for rectangle in rectangles})
    wanted = sorted({x for x, _ in sites})
    if len(centres) < 2 or len(wanted) < 2:
        return {x: min(centres, key=lambda centre: abs(centre - x)) for x in wanted}
    spacing = sorted(b - a for a, b in zip(centres, centres[1:]))[len(centres) // 2 - 1]
    step = max(1, round((wanted[1] - wanted[0]) / spacing))
    best = None
    for first in range(len(centres) - step * (len(wanted) - 1)):
        chosen = [centres[first + step * index] for index in range(len(wanted))]
        cost = sum(abs(x - centre) for x, centre in zip(wanted, chosen))
        if best is None or cost < best[0]:
            best = (cost, chosen)
    return dict(zip(wanted, best[1]))


def on_strap(x, y, rectangles):
    """The site's y kept inside the strap that runs through x."""
    strap = min(rectangles, key=lambda rectangle: abs((rectangle[0] + rectangle[2]) / 2 - x) + max(rectangle[1] - y, 0, y - rectangle[3]))
    return x, round(min(max(y, strap[1]), strap[3]), 3)


def main():
    parser = argparse.ArgumentParser(description="Snaps the assumed chip bump sites onto the M9 straps of each supply net.")
    parser.add_argument("database", help="database with the power grid")
    parser.add_argument("--write", metavar="TOML", help="replace the sources lines of this sign-off configuration")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    area = block.getCoreArea()
    core = (area.xMin() / scale, area.yMin() / scale, area.xMax() / scale, area.yMax() / scale)
    print(f"Core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, bumps every {PITCH_UM:g} um for each rail", flush=True)

    # Interleave the rails half a pitch apart in x
    lines = []
    for index, net in enumerate(NETS):
        offset = (index - 0.5) * PITCH_UM / 2
        points = []
        sites = planned(core, offset)
        rectangles = straps(block, net)
        columns = columns_on_straps(sites, rectangles)
        # Feed each bump along the strap under its pad
        # A point source on the thin M9 would put the whole bump current through one spot, so
        # each bump feeds its strap at points every 4 um across the 16 um pad.
        for site in sites:
            x, y = on_strap(columns[site[0]], site[1], rectangles)
            offsets = [step * PAD_STEP_UM - PAD_UM / 2 for step in range(int(PAD_UM / PAD_STEP_UM) + 1)]
            feeds = sorted({on_strap(x, y + offset, rectangles) for offset in offsets})
            print(f"{net}: site ({site[0]:.2f}, {site[1]:.2f}) -> {LAYER} strap at x {x:.3f}, "
                  f"y {feeds[0][1]:.3f} to {feeds[-1][1]:.3f} ({len(feeds)} points)", flush=True)
            points.extend(f'["{LAYER}", {feed_x:g}, {feed_y:g}]' for feed_x, feed_y in feeds)
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    print("\n".join(lines))

    if arguments.write:
        with open(arguments.write) as file:
            text = file.read()
        for line in lines:
            key = line.split(" =")[0]
            text, count = re.subn(rf"^{re.escape(key)} = .*$", line, text, flags=re.M)
            if count != 1:
                sys.exit(f"{arguments.write}: no single {key} line to replace")
        with open(arguments.write, "w") as file:
            file.write(text)
        print(f"Wrote {arguments.write}")


main()
