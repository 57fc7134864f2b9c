#!/usr/bin/env python3
# Cell counts by unit and kind
# Usage: python3 scripts/cell_table.py DB [--netlist 1_synth.v] [--stat 1_synth.json] [--rst]

import argparse
import collections
import json
import os
import sys

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])
    except OSError as error:
        sys.exit(f"cell_table: FAIL, openroad cannot be started: {error}")

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
sys.dont_write_bytecode = True
import cell_units

KIND_HEADINGS = {"logic": "Logic", "clock gate": "Clock gates", "clock tree": "Clock tree", "scan": "Scan",
                 "hold": "Hold", "repair": "Repair", "port": "Port", "tap": "Taps", "unknown": "Unknown"}


def progress(message):
    print(f"cell_table: {message}", file=sys.stderr, flush=True)


def fail(message):
    progress(f"FAIL, {message}")
    sys.exit(1)


def tally(netlist, classes):
    counts = collections.defaultdict(collections.Counter)
    areas = collections.defaultdict(collections.Counter)
    for name, (kind, unit) in classes.items():
        counts[unit][kind] += 1
        areas[unit][kind] += netlist.cells[name].area
    return counts, areas


def print_table(title, headings, rows, rst):
    if rst:
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for row in [headings] + rows:
            print(f"   * - {row[0]}")
            for entry in row[1:]:
                print(f"     - {entry}")
        print()
        return
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    print(title)
    for index, row in enumerate([headings] + rows):
        cells = [str(row[0]).ljust(widths[0])] + [str(entry).rjust(width) for entry, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()


def main():
    parser = argparse.ArgumentParser(description="Counts placed standard cells and their area by unit and kind, and the synthesized netlist by unit.")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--netlist", help="synthesized netlist, 1_synth.v beside the database by default")
    parser.add_argument("--stat", help="Yosys statistics of that netlist, 1_synth.json beside the database by default")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText list-tables")
    arguments = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(arguments.database))
    netlist_path = arguments.netlist or os.path.join(folder, "1_synth.v")
    stat_path = arguments.stat or os.path.join(folder, "1_synth.json")
    for path in (arguments.database, netlist_path, stat_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Classify the placed cells
    progress(f"reading {arguments.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        fail(f"{arguments.database} holds no design")
    placed = cell_units.read_database(database.getChip().getBlock())
    placed_classes = cell_units.classify(placed)
    counts, areas = tally(placed, placed_classes)
    progress(f"{len(placed.cells)} instances classified")

    # Classify the synthesized netlist
    progress(f"reading {netlist_path}")
    macro_masters = {master.getName() for library in database.getLibs() for master in library.getMasters()
                     if master.isBlock()}
    try:
        synthesized = cell_units.read_verilog(netlist_path, cell_units.master_areas(database), macro_masters)
    except ValueError as error:
        fail(str(error))
    synth_classes = cell_units.classify(synthesized)
    synth_counts, synth_areas = tally(synthesized, synth_classes)
    text = open(stat_path).read()
    try:
        stat = json.loads(text[text.index("{"):])["design"]
    except (ValueError, KeyError) as error:
        fail(f"{stat_path} holds no design statistics: {error}")
    if stat["num_cells"] != len(synthesized.cells):
        fail(f"{netlist_path} holds {len(synthesized.cells)} cells, {stat_path} counts {stat['num_cells']}")
    progress(f"{len(synthesized.cells)} netlist cells classified, as many as the statistics count")

    # Placed cells by unit and kind
    kinds = list(cell_units.KINDS)
    unknown = sorted(name for name, (kind, _) in placed_classes.items() if kind == "unknown")
    if unknown:
        kinds.append("unknown")
    headings = ["Unit"] + [KIND_HEADINGS[kind] for kind in kinds] + ["Cells", "Area (um2)"]
    rows = []
    total = collections.Counter()
    total_area = 0.0
    for unit in cell_units.UNIT_NAMES:
        cells = sum(counts[unit][kind] for kind in kinds)
        area = sum(areas[unit][kind] for kind in kinds)
        rows.append([unit] + [counts[unit][kind] for kind in kinds] + [cells, f"{area:.1f}"])
        for kind in kinds:
            total[kind] += counts[unit][kind]
        total_area += area
    rows.append(["total"] + [total[kind] for kind in kinds] + [sum(total.values()), f"{total_area:.1f}"])
    print_table(f"Placed standard cells in {os.path.basename(arguments.database)}", headings, rows, arguments.rst)

    # Cells outside the total
    apart = []
    for kind in cell_units.APART + ["macro"]:
        count = sum(counts[unit][kind] for unit in counts)
        area = sum(areas[unit][kind] for unit in areas)
        apart.append([kind, count, f"{area:.1f}"])
    print_table("Left out of the total", ["Kind", "Cells", "Area (um2)"], apart, arguments.rst)

    # Synthesized against placed
    headings = ["Unit", "Synthesized", "Area (um2)", "Placed", "Area (um2)", "Added"]
    rows = []
    sums = [0, 0.0, 0, 0.0]
    for unit in cell_units.UNIT_NAMES:
        before = sum(count for kind, count in synth_counts[unit].items() if kind != "macro")
        before_area = sum(area for kind, area in synth_areas[unit].items() if kind != "macro")
        after = sum(counts[unit][kind] for kind in kinds)
        after_area = sum(areas[unit][kind] for kind in kinds)
        rows.append([unit, before, f"{before_area:.1f}", after, f"{after_area:.1f}", after - before])
        for index, value in enumerate((before, before_area, after, after_area)):
            sums[index] += value
    rows.append(["total", sums[0], f"{sums[1]:.1f}", sums[2], f"{sums[3]:.1f}", sums[2] - sums[0]])
    print_table(f"Synthesized netlist {os.path.basename(netlist_path)} against the placed cells", headings, rows,
                arguments.rst)
    progress(f"netlist area {sums[1]:.1f} um2, statistics {stat['area']:.1f} um2")

    if unknown:
        fail(f"{len(unknown)} cells with names of no known kind, first {unknown[:5]}")


main()
