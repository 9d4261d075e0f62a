"""Copies routed wiring into a database.

Usage: openroad -exit -no_init -python spare160/splice.py PLACED.odb WIRES.txt OUT.odb

WIRES.txt holds DEF NETS entries (spare160/route_nets.py's output). Each net
named there must exist in PLACED.odb without wiring; its routing is encoded
statement by statement, as the DEF reader does.
"""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defroute  # noqa: E402

placed, wires, out = sys.argv[1:4]


def fail(message):
    print("splice: FAIL, " + message)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
tech = db.getTech()

# WIRES.txt is a NETS section's body; wrap it so that the DEF reader's parser reads it
body = open(wires).read()
count_entries = sum(1 for line in body.splitlines() if line.lstrip().startswith("- "))
wrapped = wires + ".nets"
with open(wrapped, "w") as text:
    text.write(f"NETS {count_entries} ;\n" + "".join(
        line + "\n" for line in body.splitlines() if not line.startswith("#")) + "END NETS\n")
try:
    entries = defroute.net_entries(wrapped, lambda name: True)
except defroute.DefError as error:
    fail(f"{wires}: {error}")
if not entries or len(entries) != count_entries:
    fail(f"{len(entries)} of {count_entries} entries read from {wires}")

for name, entry in entries.items():
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {placed}")
    if net.getWire() is not None:
        fail(f"{name} has wiring already")
    try:
        paths = defroute.paths(entry)
    except defroute.DefError as error:
        fail(f"{name}: {error}")
    if not paths:
        fail(f"{name} has no routing in {wires}")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, items in paths:
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail(f"{name}: no layer {layer_name}")
        encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                tech_via = tech.findVia(item[1])
                if tech_via is not None:
                    encoder.addTechVia(tech_via)
                else:
                    via = block.findVia(item[1])
                    if via is None:
                        fail(f"{name}: no via {item[1]}")
                    encoder.addVia(via)
            elif item[0] == "rect":
                encoder.addRect(*item[1:5])
            else:
                fail(f"{name}: {item[0]} is not copied")
    encoder.end()
odb.write_db(db, out)
print(f"splice: {len(entries)} nets' wiring copied into {out}")
print("splice: PASS")
