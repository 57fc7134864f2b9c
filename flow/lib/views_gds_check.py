# Check of the hand-off layout
#
# Run as: klayout -zz -r flow/lib/views_gds_check.py -rd gds=GDS -rd top=NAME -rd counts=views_counts.txt

import re
import sys

import pya

print(f"Checking {gds}")

# Read the expected figures from the database
expected = {}
with open(counts) as handle:
    for line in handle:
        match = re.fullmatch(r"(\w+) (\d+)", line.strip())
        if not match:
            print(f"CHECK FAIL: unparsed line in {counts}: {line.strip()}")
            sys.exit(1)
        expected[match.group(1)] = int(match.group(2))
for key in ("database_instances", "die_width_nm", "die_height_nm"):
    if key not in expected:
        print(f"CHECK FAIL: no {key} in {counts}")
        sys.exit(1)

layout = pya.Layout()
layout.read(gds)
failures = []

# Check the single top cell
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: top cells {tops}, {layout.cells()} cells, dbu {layout.dbu} um")
if tops != [top]:
    failures.append(f"top cells are {tops}, not [{top}]")
else:
    cell = layout.cell(top)

    # Count placed instances, leaving out the router's vias
    placed = sum(1 for inst in cell.each_inst() if not inst.cell.name.startswith("VIA_"))
    print(f"gds: {placed} placed instances, the database {expected['database_instances']}")
    if placed != expected["database_instances"]:
        failures.append(f"{placed} placed instances against {expected['database_instances']} in the database")

    # Check the extent against the die
    box = cell.dbbox()
    width = expected["die_width_nm"] / 1000.0
    height = expected["die_height_nm"] / 1000.0
    print(f"gds: extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, die {width:.3f} x {height:.3f} um")
    if box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
        failures.append("layout reaches outside the die")
    if box.width() < 0.9 * width or box.height() < 0.9 * height:
        failures.append("layout covers less than 90% of the die in width or height")

for failure in failures:
    print(f"CHECK FAIL: {failure}")
if failures:
    sys.exit(1)
print("Checks passed: layout")
