# deliberate test bug: a scan chain cut at the 100th register of chain 2

import sys

import odb

path, report = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# the hundredth register of chain 2 loses its scan input
registers = []
chain = None
for line in open(report):
    fields = line.split()
    if line.startswith("chain "):
        chain = fields[1]
    elif chain == "2" and len(fields) == 2 and fields[1] != "lockup":
        registers.append(fields[0])
if len(registers) < 100:
    sys.exit(f"chain 2 of {report} has {len(registers)} registers")
inst = block.findInst(registers[99])
if inst is None:
    sys.exit(f"no register {registers[99]} in {path}")
inst.findITerm("SCD").disconnect()
print(f"{inst.getName()}/SCD disconnected")

odb.write_db(db, path)
