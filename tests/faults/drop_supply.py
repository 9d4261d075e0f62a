# deliberate test bug: the first scan register loses its VDD connection

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# first scan register, so that the pick stays the same from run to run
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_sdf"):
        break
else:
    sys.exit(f"no scan register in {path}")
supply = inst.findITerm("VDD")
supply.disconnect()
print(f"{inst.getName()}/VDD disconnected")

odb.write_db(db, path)
