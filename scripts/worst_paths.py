#!/usr/bin/env python3
"""Worst setup path at SS and worst hold path at FF of each mode, from the sign-off timing reports."""

import argparse
import pathlib
import re
import sys

CASES = [("SS", "setup"), ("FF", "hold")]


def paths(text):
    """Each path of a report as (slack, lines)."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if match is None:
            sys.exit("worst_paths: a path without a slack line")
        found.append((float(match.group(1)), block.rstrip().splitlines()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the sign-off command's timing folder")
    parser.add_argument("--lines", type=int, default=4, help="data path lines to show ahead of the arrival")
    arguments = parser.parse_args()
    for mode in ("func", "shift"):
        for corner, kind in CASES:
            path = pathlib.Path(arguments.timing, mode, corner, f"{kind}.rpt")
            if not path.exists():
                sys.exit(f"worst_paths: {path} is missing")
            found = paths(path.read_text())
            if not found:
                sys.exit(f"worst_paths: {path} holds no path")
            slack, lines = min(found, key=lambda item: item[0])
            start = next(line for line in lines if line.startswith("Startpoint"))
            end = next(line for line in lines if line.startswith("Endpoint"))
            arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
            print(f"{mode} {kind} at {corner}: slack {1000 * slack:+.1f} ps")
            print(f"   {start}")
            print(f"   {end}")
            for line in lines[max(0, arrival - arguments.lines):arrival + 1]:
                print(f"   {line}")
            print()


main()
