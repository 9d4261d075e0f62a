# deliberate test bug: one spare input left untied

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

spare = block.findInst("spare_c00_nand2_1_0")
if spare is None:
    sys.exit(f"no spare_c00_nand2_1_0 in {path}")
pin = spare.findITerm("A")
print(f"{spare.getName()}/A untied from {pin.getNet().getName()}")
pin.disconnect()

odb.write_db(db, path)
