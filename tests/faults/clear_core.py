# deliberate test bug: rows and core area removed from the floorplan

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# rows and core area go, as in a database that was never floorplanned
rows = list(block.getRows())
for row in rows:
    odb.dbRow.destroy(row)
block.setCoreArea(odb.Rect(0, 0, 0, 0))
print(f"{len(rows)} rows and the core area removed")

odb.write_db(db, path)
