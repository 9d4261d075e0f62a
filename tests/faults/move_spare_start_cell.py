# deliberate test bug: one start cell of the spare level moved two sites east

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# the first flop of the start netlist, in name order
cells = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("sg13g2_sdfrbpq")
                and not inst.getName().startswith("spare_")), key=lambda inst: inst.getName())
if not cells:
    sys.exit(f"no start flop in {path}")
cell = cells[0]
x, y = cell.getLocation()
status = cell.getPlacementStatus()
cell.setPlacementStatus("PLACED")
cell.setLocation(x + 2 * block.getRows()[0].getSite().getWidth(), y)
cell.setPlacementStatus(status)
print(f"{cell.getName()} moved from {x} {y} to {cell.getLocation()}")

odb.write_db(db, path)
