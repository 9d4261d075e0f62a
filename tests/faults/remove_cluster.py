# deliberate test bug: spare cluster c00 taken out, its cells and tie nets

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

cells = [inst for inst in block.getInsts() if inst.getName().startswith("spare_c00_")]
nets = [net for net in block.getNets() if net.getName().startswith("spare_c00_")]
if not cells:
    sys.exit(f"no cluster c00 in {path}")
for net in nets:
    odb.dbNet_destroy(net)
for inst in cells:
    odb.dbInst_destroy(inst)
print(f"cluster c00 removed: {len(cells)} cells, {len(nets)} nets")

odb.write_db(db, path)
