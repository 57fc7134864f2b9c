#!/usr/bin/env python3
"""Outline check of the synthesized area against the frozen die and core."""

import argparse
import json
import math
import os
import re
import sys

ROW = 0.270
SITE = 0.054
TAP_AREA = 0.108 * ROW


def read_settings(path):
    """Tcl 'set' lines of a settings file, following a 'source' of its parent's settings first."""
    settings = {}
    for line in open(path):
        parent = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^]]+)\]\s*$", line)
        if parent:
            settings.update(read_settings(os.path.join(os.path.dirname(path), *parent.group(1).split())))
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_stat(path):
    text = open(path).read()
    return json.loads(text[text.index("{"):])["design"]


def macro_size(lef):
    match = re.search(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.DOTALL | re.MULTILINE)
    return match.group(1), float(match.group(2)), float(match.group(3))


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    try:
        die = [float(value) for value in settings["die_area"].split()]
        core = [float(value) for value in settings["core_area"].split()]
        limit = float(settings["utilization_max"])
        tap_distance = float(settings["tap_distance"])
    except (KeyError, ValueError) as error:
        sys.exit(f"outline: settings lack a fixed die_area, core_area, utilization_max or tap_distance ({error})")
    if len(die) != 4 or len(core) != 4:
        sys.exit("outline: die_area and core_area need four coordinates each")

    # Check the core against the row and site grids
    failures = []
    if not (die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3]):
        failures.append("core outside the die")
    if not all(on_grid(value, ROW) for value in (core[1], core[3])):
        failures.append("core edges off the row grid")
    if not on_grid(core[2] - core[0], SITE):
        failures.append("core width off the site grid")

    # Count macros and cells of the synthesized netlist
    stat = read_stat(args.stat)
    counts = stat["num_cells_by_type"]
    macro_area = 0.0
    for lef in args.lef:
        name, width, height = macro_size(lef)
        macro_area += counts.get(name, 0) * width * height
    cell_area = stat["area"]

    # Estimate taps in the fixed core
    # The kit's tapcell puts a tap every two distances in every other row, and an end cap at both ends
    # of each row segment, about three a row with the macros cut out.
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    rows = core_height / ROW
    tap_area = rows * (core_width / (4 * tap_distance) + 3) * TAP_AREA
    free = core_width * core_height - macro_area
    utilization = (cell_area + tap_area) / free
    if utilization > limit:
        failures.append(f"synthesized cells and taps fill {100 * utilization:.1f}% of the core outside the macros, "
                        f"over the {100 * limit:.0f}% allowed")

    with open(args.out, "w") as out:
        out.write("# Frozen die and core, checked against synthesis\n")
        out.write(f"set synth_cell_area {cell_area:.1f}\n")
        out.write(f"set tap_area_estimate {tap_area:.1f}\n")
        out.write(f"set macro_area {macro_area:.1f}\n")
        out.write("set die_area {%s}\n" % " ".join(f"{value:.3f}" for value in die))
        out.write("set core_area {%s}\n" % " ".join(f"{value:.3f}" for value in core))
        out.write(f"set utilization_estimate {utilization:.4f}\n")
    print(f"outline: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}% "
          f"(at most {100 * limit:.0f}%)")
    if failures:
        for failure in failures:
            print(f"outline: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
