# deliberate test bug: the die outline moved 100 um east

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

shift = 100 * block.getDbUnitsPerMicron()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin() + shift, die.yMin(), die.xMax() + shift, die.yMax()))
print(f"die outline moved {shift / block.getDbUnitsPerMicron():.0f} um east")

odb.write_db(db, path)
