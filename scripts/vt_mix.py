#!/usr/bin/env python3
# Threshold flavour mix
# Usage: python3 scripts/vt_mix.py DB [--report FILE], with the report in $BUILD/reports/vt_mix.txt by default (BUILD defaults to build/papr)

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])
    except OSError as error:
        sys.exit(f"vt_mix: FAIL, openroad cannot be started: {error}")

SLVT_SHARE_MAX = 0.35
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_TYPES = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fill and decap"}
PHYSICAL_NAMES = {"TAPCELL": "taps", "FILLER": "fill and decap", "DECAP": "fill and decap"}


def fail(message):
    print(f"vt_mix: FAIL, {message}", flush=True)
    sys.exit(1)


def share_limit():
    """The SLVT bar, which the environment may tighten but never relax."""
    text = os.environ.get("VT_SLVT_MAX", "")
    if not text:
        return SLVT_SHARE_MAX
    try:
        value = float(text)
    except ValueError:
        fail(f"VT_SLVT_MAX={text} is no number")
    if value > SLVT_SHARE_MAX:
        fail(f"VT_SLVT_MAX={text} relaxes the target of {SLVT_SHARE_MAX}")
    return value


def main():
    parser = argparse.ArgumentParser(description="Counts standard cells by threshold flavour and holds the SLVT share to its cap.")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()
    report_path = arguments.report or os.path.join(os.environ.get("BUILD", "build/papr"), "reports", "vt_mix.txt")
    limit = share_limit()

    # Read the database
    if not os.path.isfile(arguments.database) or not os.access(arguments.database, os.R_OK):
        fail(f"{arguments.database} is missing or unreadable")
    print(f"vt_mix: reading {arguments.database}", flush=True)
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        fail(f"{arguments.database} is no readable database")
    block = database.getChip().getBlock()

    # Count the cells by flavour
    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = {"taps": 0, "fill and decap": 0, "macros": 0}
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if master.isBlock():
            left_out["macros"] += 1
            continue
        group = PHYSICAL_TYPES.get(master.getType()) or next(
            (group for prefix, group in PHYSICAL_NAMES.items() if name.startswith(prefix)), None)
        if group:
            left_out[group] += 1
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|SL|R)", name)
        if not master.isCore() or not match:
            fail(f"instance {instance.getName()} has master {name}, which is no standard cell of a known flavour")
        counts[FLAVOURS[match[1]]] += 1
    total = sum(counts.values())
    if not total:
        fail(f"{arguments.database} holds no standard cells")
    print(f"vt_mix: counted {total} cells", flush=True)

    # Write the report
    share = counts["SLVT"] / total
    passed = share <= limit
    lines = [f"Threshold flavours of the standard cells in {arguments.database}",
             "Left out: " + ", ".join(f"{count} {group}" for group, count in left_out.items()),
             "",
             f"{'flavour':<8} {'cells':>8} {'share':>9}"]
    lines += [f"{flavour:<8} {count:>8} {100 * count / total:>7.2f} %" for flavour, count in counts.items()]
    lines += [f"{'total':<8} {total:>8}",
              "",
              f"{'PASS' if passed else 'FAIL'} SLVT share: {counts['SLVT']} of {total} cells ({100 * share:.3f} %), limit {100 * limit:.3f} %",
              "",
              f"Result: {'PASS' if passed else 'FAIL'}"]
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"vt_mix: report in {report_path}", flush=True)
    sys.exit(0 if passed else 1)


main()
