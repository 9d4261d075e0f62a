"""Routes the named nets of a placed DEF with every other net held.

Usage: openroad -exit -no_init -threads 4 -python spare160/route_nets.py \
           PLACED.def WIRES.txt DRC.rpt PATTERN LEF...

A scratch session, from the DEF (from the database the conversion crashes,
as the sign-off's closing notes say). Every net whose name does not match
PATTERN (a Python regular expression) is made special, with each of its
segments, vias and patches as a special wire, and loses its regular wiring,
so that the router can neither route nor move it. The nets that match are
routed, and their wiring is written to WIRES.txt as the wire decoder gives
out in the DEF's terms, for spare160/splice.py to copy into the database. Routing violations,
or a matched net left unrouted, fail the step.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defroute  # noqa: E402

placed_def, wires_out, drc_out, pattern = sys.argv[1:5]
lefs = sys.argv[5:]
matcher = re.compile(pattern)

tech = Tech()
design = Design(tech)


def fail(message):
    print("route_nets: FAIL, " + message)
    sys.exit(1)


def tcl(command):
    result = design.evalTclString(
        "if {[catch {" + command + "} message]} { return \"ERROR: $message\" } else { return OK }")
    if result != "OK":
        fail(f"{command}: {result}")


tcl(f"set_thread_count {os.environ.get('ROUTE_THREADS', '4')}")
for lef in lefs:
    tcl(f"read_lef {lef}")
tcl(f"read_def {placed_def}")
block = design.getBlock()
tech_db = design.getDb().getTech()
# the regular wiring of every net with a patch, as the DEF gives it
try:
    entries = defroute.net_entries(placed_def, lambda name: not matcher.fullmatch(name))
except defroute.DefError as error:
    fail(f"{placed_def}: {error}")

# Only wiring near the nets to route is held; farther shapes are left out of
# this scratch session, which the router, following its guides, never
# reaches: each net's pin box grown by 40 um, on a 20 um grid.
NEAR = 40000
BIN = 20000
near = set()
for net in block.getNets():
    if not matcher.fullmatch(net.getName()):
        continue
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    if not boxes:
        continue
    x1 = min(b.xMin() for b in boxes) - NEAR
    y1 = min(b.yMin() for b in boxes) - NEAR
    x2 = max(b.xMax() for b in boxes) + NEAR
    y2 = max(b.yMax() for b in boxes) + NEAR
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            near.add((bx, by))


def is_near(x1, y1, x2, y2):
    return any((bx, by) in near for bx in range(x1 // BIN, x2 // BIN + 1)
               for by in range(y1 // BIN, y2 // BIN + 1))


routed = []
held = 0
held_shapes = 0
held_rects = 0
for net in list(block.getNets()):
    if matcher.fullmatch(net.getName()):
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        routed.append(net)
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    # segments and vias, as the path iterator gives them
    for shape in defroute.wire_shapes(odb, wire):
        if not is_near(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
            continue
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
        held_shapes += 1
    # patches, which the path iterator leaves out, from the DEF
    for layer_name, items in defroute.paths(entries.get(net.getName(), "")):
        layer = tech_db.findLayer(layer_name)
        point = None
        for item in items:
            if item[0] == "point":
                point = item[1:3]
            elif item[0] == "via":
                via = tech_db.findVia(item[1]) or block.findVia(item[1])
                if via is None:
                    fail(f"{net.getName()}: no via {item[1]}")
                layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            elif item[0] == "rect":
                held_rects += 1
                if not is_near(point[0] + item[1], point[1] + item[2], point[0] + item[3], point[1] + item[4]):
                    continue
                odb.dbSBox_create(swire, layer, point[0] + item[1], point[1] + item[2],
                                  point[0] + item[3], point[1] + item[4], "NONE")
                held_shapes += 1
    odb.dbWire_destroy(wire)

def_rects = sum(entry.count(" RECT ") for entry in entries.values())
if held_rects != def_rects:
    fail(f"{held_rects} patches held, but the DEF has {def_rects}")
if not routed:
    fail(f"no net matches {pattern}")

# Cells far from the nets to route, and filler cells, which have no pins but
# their supplies, are taken out of this scratch session too, so that pin
# access works only on the neighbourhood.
dropped = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if inst.getMaster().isFiller() or not is_near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        odb.dbInst_destroy(inst)
        dropped += 1
print(f"route_nets: {dropped} cells far from the nets to route left out of the scratch session")
print(f"route_nets: {held} nets held as special wiring ({held_shapes} shapes within "
      f"{NEAR / 1000:.0f} um of the nets to route), "
      f"{len(routed)} nets to route")

tcl("set_routing_layers -signal Metal2-Metal5")
tcl("global_route -verbose")
tcl(f"detailed_route "
    f"-output_drc {drc_out} -or_seed 1 -verbose 1 -droute_end_iter " + os.environ.get("ROUTE_END_ITER", "64"))

violations = 0
with open(drc_out) as report:
    violations = sum(1 for line in report if line.startswith("violation type"))
if violations:
    fail(f"{violations} routing violations in {drc_out}")

scratch_def = wires_out + ".def"
tcl(f"write_def {scratch_def}")
names = {net.getName() for net in routed}
routed_entries = defroute.net_entries(scratch_def, lambda name: name in names)
with open(wires_out, "w") as out:
    out.write("# Written by spare160/route_nets.py: the routed nets' NETS entries\n")
    for net in routed:
        entry = routed_entries.get(net.getName())
        if entry is None or not defroute.paths(entry):
            fail(f"{net.getName()} has no wiring after routing")
        out.write(entry)
print(f"route_nets: {len(routed)} nets routed, no violation")
print("route_nets: PASS")
