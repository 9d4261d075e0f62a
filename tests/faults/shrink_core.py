# deliberate test bug: the core a tenth narrower, so that the same cells lie over the utilization target

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# a core a tenth narrower puts the same cells over the target
core = block.getCoreArea()
narrower = odb.Rect(core.xMin(), core.yMin(), core.xMax() - core.dx() // 10, core.yMax())
block.setCoreArea(narrower)
print(f"core narrowed from {core.dx()} to {narrower.dx()} database units")

odb.write_db(db, path)
