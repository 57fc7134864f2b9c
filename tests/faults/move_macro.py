# Deliberate test bug: u_grid1 moved off the east core edge
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
offset = 20 * block.getDbUnitsPerMicron()

# Move the east grid macro inward
for instance in block.getInsts():
    if instance.getMaster().isBlock() and instance.getName().startswith("u_grid1"):
        x, y = instance.getLocation()
        instance.setPlacementStatus("PLACED")
        instance.setLocation(x - offset, y)
        print(f"Moved {instance.getName()} from x {x / block.getDbUnitsPerMicron():.2f} um by -20 um")

odb.write_db(database, target)
