# deliberate test bug: the rst_n pad moved 10 um east along the north row

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

pad = block.findInst("u_pad_rst_n")
if pad is None:
    sys.exit(f"no pad u_pad_rst_n in {path}")

status = pad.getPlacementStatus()
x, y = pad.getLocation()
pad.setPlacementStatus("PLACED")
pad.setLocation(x + block.micronsToDbu(10.0), y)
pad.setPlacementStatus(status)
print(f"{pad.getName()} moved from {x} {y} to {pad.getLocation()}")

odb.write_db(db, path)
