# deliberate test bug: u_bank_c0_p0 turned to R180 on its old footprint

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

macro = block.findInst("u_core.u_bank_c0_p0.u_macro")
if macro is None:
    sys.exit(f"no macro u_core.u_bank_c0_p0.u_macro in {path}")

# A fixed instance can't be turned, so it is released and fixed again. The
# turn moves the bounding box, which is put back on its old footprint.
status = macro.getPlacementStatus()
box = macro.getBBox()
corner = (box.xMin(), box.yMin())
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setLocation(*corner)
macro.setPlacementStatus(status)
box = macro.getBBox()
print(f"{macro.getName()} turned to {macro.getOrient()}, lower left {box.xMin()} {box.yMin()}")

odb.write_db(db, path)
