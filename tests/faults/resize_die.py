# Deliberate test bug: die widened by one site column
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Widen the die to the east
die = block.getDieArea()
step = int(round(0.054 * block.getDbUnitsPerMicron()))
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + step, die.yMax()))
print(f"Widened the die from {die.xMax() / block.getDbUnitsPerMicron():.3f} um by 0.054 um")

odb.write_db(database, target)
