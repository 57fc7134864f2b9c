# GDS stream of the routed DEF
#
# Run as: klayout -zz -r flow/lib/stream_gds.py -rd in_def=DEF -rd out=GDS -rd top=NAME
#         -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd tech=PLATFORM.lyt
#         -rd allow_empty=REGEX

import re
import sys

import pya

# Read the DEF with the platform's layer map
# The LEF paths are given whole, because the technology file's own paths count from the DEF's
# folder and a missing LEF drops the vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Empty the cell abstracts, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for name in gds.split():
    layout.read(name)

# Copy the top cell's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Refuse empty and orphan cells
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    print(f"stream: FAILED with {errors} errors")
    sys.exit(1)

# Write without timestamps, so that a rebuild gives the same file
writer = pya.SaveLayoutOptions()
writer.write_timestamps = False
result.write(out, writer)
print(f"stream: wrote {out} with {result.cells()} cells")
