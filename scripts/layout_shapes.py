import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
out = open(sys.argv[2], "w")
# cells named in an optional list (an ECO's eco1_cells.txt) are drawn apart
marked = set()
if len(sys.argv) > 3:
    marked = {line.split()[0] for line in open(sys.argv[3]) if line.strip()}
def put(kind, box):
    out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
put("die", block.getDieArea())
put("core", block.getCoreArea())
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind == "BLOCK":
        put("macro", inst.getBBox())
    elif kind.startswith("PAD"):
        put("pad" if "IOPad" in master.getName() else "padfill", inst.getBBox())
    elif kind == "COVER":
        put("bond", inst.getBBox())
    elif inst.getName() in marked:
        put("new", inst.getBBox())
    elif kind.startswith("CORE"):
        put("flop" if "sdf" in master.getName() else "cell", inst.getBBox())
for blockage in block.getBlockages():
    put("blockage", blockage.getBBox())
for net in block.getNets():
    if net.getName() not in ("VDD", "VSS"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("Metal5", "TopMetal1", "TopMetal2"):
                put(box.getTechLayer().getName(), box)
out.close()
