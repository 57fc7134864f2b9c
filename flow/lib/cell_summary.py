#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist from its Yosys statistics."""

import json
import re
import sys

text = open(sys.argv[1]).read()
design = json.loads(text[text.index("{"):])["design"]
counts = design["num_cells_by_type"]
groups = {"logic": 0, "flops": 0, "clock gates": 0}
macros = 0
for cell, count in counts.items():
    if re.match(r"(SDF|DFF)", cell):
        groups["flops"] += count
    elif cell.startswith("ICG"):
        groups["clock gates"] += count
    elif cell.startswith("fakeram"):
        macros += count
    else:
        groups["logic"] += count
print(f"standard cells   {sum(groups.values()):8d}")
for name, count in groups.items():
    print(f"  {name:14s} {count:8d}")
print(f"macros           {macros:8d}")
print(f"cell area        {design['area']:10.1f} um2 (macros left out)")
print(f"sequential area  {design['sequential_area']:10.1f} um2")
