# deliberate test bug: a start cell beside the detection logic is moved one site

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

name = "u_core.u_detect.stage4_above$_DFF_PN0_"
cell = block.findInst(name)
if cell is None:
    sys.exit(f"no cell {name} in {path}")

x, y = cell.getLocation()
cell.setLocation(x + block.getDbUnitsPerMicron() * 48 // 100, y)
print(f"{name} moved from {x} {y} to {cell.getLocation()[0]} {y}")

odb.write_db(db, path)
