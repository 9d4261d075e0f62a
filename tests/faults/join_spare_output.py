# deliberate test bug: a spare buffer's output joined to a functional net

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

spare = block.findInst("spare_c00_buf_4_0")
if spare is None:
    sys.exit(f"no spare_c00_buf_4_0 in {path}")
# the functional net that drives the nearest start flop's D input
x, y = spare.getLocation()
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("sg13g2_sdfrbpq") and not inst.getName().startswith("spare_")]
flop = min(flops, key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
net = flop.findITerm("D").getNet()
spare.findITerm("X").connect(net)
print(f"{spare.getName()}/X joined to {net.getName()}, which drives {flop.getName()}/D")

odb.write_db(db, path)
