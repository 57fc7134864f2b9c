#!/usr/bin/env python3
"""Power on the workload by SRAM instance and by group, from the sign-off power report."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

CLOCK_NAMES = re.compile(r"(clkbuf|clkload|delaybuf|branch_delay|register_tree|regfile_clock_root|sram_tap|sram_clock|"
                         r"sram_delay|port_leaf|port_delay|inverter_tap|inverter_delay|clk_cfg_match)")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG") or CLOCK_NAMES.match(instance):
        return "clock network"
    if re.match(r"S?DF", cell):
        return "registers"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "taps and fill"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off command's output folder of the design, such as build/signoff/papr")
    parser.add_argument("--limits", default="signoff/papr.limits.toml")
    arguments = parser.parse_args()

    # Read the per-instance report and the figures it was summed into
    try:
        report = json.load(open(f"{arguments.signoff}/report.json"))
        figures = {name: entry["value"] for name, entry in report["checks"]["power"]["figures"].items()}
        rows = list(csv.DictReader(open(f"{arguments.signoff}/power/instances.tsv"), delimiter="\t"))
        macro_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_table: cannot read the power report: {error}")
    print(f"power_table: {len(rows)} instances from {arguments.signoff}/power/instances.tsv")

    # Sum by group, and each SRAM on its own with the limits' estimate added
    groups = collections.Counter()
    srams = {}
    for row in rows:
        total = 1e3 * float(row["total_w"])
        groups[group_of(row["instance"], row["cell"])] += total
        if row["cell"].startswith("fakeram"):
            estimate = macro_mw.get(row["cell"])
            if estimate is None:
                sys.exit(f"power_table: no estimate for {row['cell']} in {arguments.limits}")
            srams[row["instance"]] = (row["cell"], total, estimate)
    groups["sram"] += sum(estimate for cell, total, estimate in srams.values())

    print("power_table: SRAM instance          macro              views (mW)  estimate (mW)  total (mW)")
    for name, (cell, total, estimate) in sorted(srams.items()):
        print(f"power_table: {name:22s} {cell:18s} {total:10.2f} {estimate:14.2f} {total + estimate:11.2f}")
    print("power_table: group                  power (mW)")
    for name in ("sram", "clock network", "registers", "logic", "taps and fill"):
        print(f"power_table: {name:22s} {groups[name]:10.2f}")
    summed = sum(groups.values())
    print(f"power_table: {'total':22s} {summed:10.2f}   sign-off power_mw {figures['power_mw']:.2f}")
    if abs(summed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit("power_table: the groups do not add up to the sign-off total within 1%")


if __name__ == "__main__":
    main()
