#!/usr/bin/env python3
"""Die and core size from the synthesized area."""

import argparse
import json
import math
import re

ROW = 0.270
SITE = 0.054
TAP_AREA = 0.108 * ROW


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([^\s{}]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_stat(path):
    text = open(path).read()
    top = json.loads(text[text.index("{"):])["design"]
    return top


def macro_size(lef):
    match = re.search(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.DOTALL | re.MULTILINE)
    return match.group(1), float(match.group(2)), float(match.group(3))


def snap(value, step, mode="down"):
    count = value / step
    count = {"up": math.ceil(count - 1e-9), "down": math.floor(count + 1e-9), "nearest": round(count)}[mode]
    return round(count * step, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    utilization = float(settings["utilization"])
    aspect = float(settings["aspect_ratio"])
    margin = float(settings["core_margin"])
    tap_distance = float(settings["tap_distance"])

    stat = read_stat(args.stat)
    counts = stat["num_cells_by_type"]
    macros = {}
    for lef in args.lef:
        name, width, height = macro_size(lef)
        if counts.get(name):
            macros[name] = (counts[name], width, height)
    macro_area = sum(count * width * height for count, width, height in macros.values())
    cell_area = stat["area"]

    # Estimate taps from a first core
    # The kit's tapcell puts a tap every two distances in every other row, and an end cap at both ends
    # of each row segment, about three a row with the macros cut out.
    rough = macro_area + cell_area / utilization
    rough_height = math.sqrt(rough / aspect)
    rows = rough_height / ROW
    taps = rows * (aspect * rough_height / (4 * tap_distance) + 3)
    tap_area = taps * TAP_AREA

    # Solve (W - 2m)(H - 2m) = core area with W = aspect * H, die height on the row grid
    core_area = macro_area + (cell_area + tap_area) / utilization
    a = aspect
    b = -2 * margin * (a + 1)
    c = 4 * margin * margin - core_area
    die_height = snap((-b + math.sqrt(b * b - 4 * a * c)) / (2 * a), ROW, "nearest")
    die_width = round(a * die_height, 3)

    # Core corners on the row and site grids
    core_llx = margin
    core_lly = margin
    core_ury = round(die_height - margin, 3)
    core_urx = round(core_llx + snap(die_width - 2 * margin, SITE), 3)
    core = (core_urx - core_llx) * (core_ury - core_lly)

    with open(args.out, "w") as out:
        out.write("# Die and core from synthesis\n")
        out.write(f"set synth_cell_area {cell_area:.1f}\n")
        out.write(f"set tap_area_estimate {tap_area:.1f}\n")
        out.write(f"set macro_area {macro_area:.1f}\n")
        out.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set core_area {{{core_llx:.3f} {core_lly:.3f} {core_urx:.3f} {core_ury:.3f}}}\n")
        out.write(f"set utilization_estimate {(cell_area + tap_area) / (core - macro_area):.4f}\n")
    print(f"size_core: die {die_width:.2f} x {die_height:.2f} um, core {core_urx - core_llx:.2f} x "
          f"{core_ury - core_lly:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {(cell_area + tap_area) / (core - macro_area):.3f}")


if __name__ == "__main__":
    main()
