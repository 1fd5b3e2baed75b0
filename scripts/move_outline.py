# Outline mover for the floorplan check's bad case

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Widen the die by 2 um on the east side
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 2 * block.getDbUnitsPerMicron(), die.yMax()))
odb.write_db(db, target)
print(f"move_outline: {target} has a die of {(die.xMax() - die.xMin()) / block.getDbUnitsPerMicron() + 2:.3f} um in x")
