#!/usr/bin/env python3
"""Damaged copies of the hand-off views for the view checks' own test."""

import argparse
import json
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(text, pattern, replacement, what, flags=0):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"damage: {what} not found")
    return result


def pin_body(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"damage: no pin {pin}")
    return match


def move_pin(args):
    text = read(args.source)
    match = pin_body(text, args.pin)

    def shift(rect):
        values = [float(value) for value in rect.group(1).split()]
        values[0] += args.dx
        values[2] += args.dx
        return "RECT  " + " ".join(f"{value:.3f}" for value in values) + " ;"

    body = re.sub(r"RECT\s+([-\d. ]+?)\s*;", shift, match.group(0))
    write(args.target, text[:match.start()] + body + text[match.end():])
    print(f"damage: {args.pin} moved by {args.dx} um")


def pin_layer(args):
    text = read(args.source)
    match = pin_body(text, args.pin)
    body = re.sub(r"LAYER \w+ ;", f"LAYER {args.layer} ;", match.group(0))
    write(args.target, text[:match.start()] + body + text[match.end():])
    print(f"damage: {args.pin} put on {args.layer}")


def resize(args):
    text = read(args.source)
    text = replace_once(text, r"SIZE ([\d.]+) BY ([\d.]+) ;",
                        lambda match: f"SIZE {float(match.group(1)) + args.dx:.3f} BY {match.group(2)} ;", "SIZE")
    write(args.target, text)
    print(f"damage: outline widened by {args.dx} um")


def open_layer(args):
    text = read(args.source)
    pattern = rf"(LAYER {args.layer} ;\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)"
    obstructions = text[text.index("  OBS"):]
    head = text[:text.index("  OBS")]

    def cut(match):
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
        return f"{match.group(1)}{x0:.3f} {y0 + args.strip:.3f} {x1:.3f} {y1:.3f}"

    write(args.target, head + replace_once(obstructions, pattern, cut, f"obstruction on {args.layer}"))
    print(f"damage: {args.layer} obstruction opened along the south edge by {args.strip} um")


def liberty_pin(text, pin):
    match = re.search(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not match:
        sys.exit(f"damage: no Liberty pin {pin}")
    return match


def liberty_values(args):
    text = read(args.source)
    match = liberty_pin(text, args.pin)
    timing = re.search(rf"timing_type : {args.type};.*?values\(\"([^\"]+)\"\)", match.group(0), re.S)
    if not timing:
        sys.exit(f"damage: no {args.type} arc on {args.pin}")
    values = ",".join(f"{float(value) + args.delta:.5f}" for value in timing.group(1).split(","))
    body = match.group(0)[:timing.start(1)] + values + match.group(0)[timing.end(1):]
    write(args.target, text[:match.start()] + body + text[match.end():])
    print(f"damage: first {args.type} table of {args.pin} moved by {args.delta} ps")


def liberty_capacitance(args):
    text = read(args.source)
    match = liberty_pin(text, args.pin)
    body = replace_once(match.group(0), r"capacitance : ([\d.]+);",
                        lambda found: f"capacitance : {float(found.group(1)) + args.delta:.4f};", "capacitance")
    write(args.target, text[:match.start()] + body + text[match.end():])
    print(f"damage: capacitance of {args.pin} moved by {args.delta} fF")


def spef_capacitance(args):
    text = read(args.source)
    text = replace_once(text, r"^\*C_UNIT 1 (\w+)$", rf"*C_UNIT {args.factor} \1", "*C_UNIT", re.M)
    write(args.target, text)
    print(f"damage: every capacitance of the SPEF scaled by {args.factor}")


def signoff_report(args):
    figures = {}
    for entry in args.figure:
        name, value = entry.split("=")
        figures[name] = float(value)
    inputs = {f"build/papr/{os.environ.get('VIEWS_DB_NAME', '6_final.odb')}": args.odb_hash}
    write(args.target, json.dumps({"name": "papr", "verdict": "PASS", "figures": figures, "inputs": inputs}, indent=1) + "\n")
    print(f"damage: sign-off report with {', '.join(args.figure)}")


def report_figure(args):
    report = json.loads(read(args.source))
    if args.name not in report.get("figures", {}):
        sys.exit(f"damage: no figure {args.name} in {args.source}")
    report["figures"][args.name] += args.delta
    write(args.target, json.dumps(report, indent=1) + "\n")
    print(f"damage: {args.name} moved by {args.delta} ns")


def two_corners(args):
    text = read(args.source)
    start = text.index("DensityModel 0")
    end = text.index("END DensityModel 0") + len("END DensityModel 0")
    model = text[start:end].replace("DensityModel 0", "DensityModel 1")
    text = replace_once(text, r"^DensityRate 1\s+0$", "DensityRate 2  0 1", "DensityRate", re.M)
    end = text.index("END DensityModel 0") + len("END DensityModel 0")
    write(args.target, text[:end] + "\n\n" + model + text[end:])
    print("damage: extraction rules with a second corner")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
for name, function in (("move_pin", move_pin), ("pin_layer", pin_layer), ("resize", resize), ("open_layer", open_layer),
                       ("liberty_values", liberty_values), ("liberty_capacitance", liberty_capacitance),
                       ("spef_capacitance", spef_capacitance), ("two_corners", two_corners)):
    command = commands.add_parser(name)
    command.set_defaults(function=function)
    command.add_argument("source")
    command.add_argument("target")
    if name in ("move_pin", "pin_layer", "liberty_values", "liberty_capacitance"):
        command.add_argument("pin")
    if name in ("move_pin", "resize"):
        command.add_argument("dx", type=float)
    if name == "pin_layer":
        command.add_argument("layer")
    if name == "open_layer":
        command.add_argument("layer")
        command.add_argument("strip", type=float)
    if name == "liberty_values":
        command.add_argument("type")
        command.add_argument("delta", type=float)
    if name == "liberty_capacitance":
        command.add_argument("delta", type=float)
    if name == "spef_capacitance":
        command.add_argument("factor", type=float)
command = commands.add_parser("report_figure")
command.set_defaults(function=report_figure)
command.add_argument("source")
command.add_argument("target")
command.add_argument("name")
command.add_argument("delta", type=float)
command = commands.add_parser("signoff_report")
command.set_defaults(function=signoff_report)
command.add_argument("target")
command.add_argument("odb_hash")
command.add_argument("figure", nargs="+", help="NAME=VALUE in ns")
arguments = parser.parse_args()
arguments.function(arguments)
