"""Usage: openroad -exit -no_init -python scripts/spare_map.py FINAL.odb CHAINS.rpt MAP.txt

The spare map of release 1.3: every spare cluster with its point, place,
cells, instance names and tie nets, and for each cluster the nearest clock
leaf, reset and scan-enable nets that have a load to spare. Checks that each
cluster is complete and within 40 um of its point, every spare input is
tied (at most four inputs a tie cell) and every spare output unloaded, every
spare flop is on no chain with its scan inputs tied, every register lies
within 250 um of a complete cluster, and each nearest net lies within
250 um. Writes MAP.txt and ends with 'spare_map: PASS' or 'spare_map: FAIL'.
"""

import collections
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare160"))
import cluster  # noqa: E402

FROM_POINT_UM = 40.0
REACH_UM = 250.0
FANOUT_LIMIT = 8

if len(sys.argv) != 4:
    print(__doc__)
    sys.exit(2)
odb_path, chains_path, map_path = sys.argv[1:4]
for path in (odb_path, chains_path):
    if not os.path.isfile(path):
        print(f"spare_map: FAIL, {path} is missing")
        sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []
lines = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def um(value):
    return value / dbu


def centre(inst):
    box = inst.getBBox()
    return (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


expected = cluster.expected(db)
per_cluster = sum(expected.values())

# the points, kept by the spare stage as block properties
points = {}
for prop in odb.dbProperty_getProperties(block):
    name = prop.getName()
    match = re.fullmatch(cluster.PREFIX + r"(c\d+)", name)
    if match:
        words = odb.dbStringProperty_find(block, name).getValue().split()
        points[match.group(1)] = (float(words[0]), float(words[1]), " ".join(words[2:]))
if not points:
    fail(f"no spare points ({cluster.PREFIX}cNN properties) in {odb_path}")

cells = collections.defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith(cluster.PREFIX):
        match = re.match(cluster.PREFIX + r"(c\d+)_", name)
        if not match or match.group(1) not in points:
            fail(f"{name} belongs to no spare point")
            continue
        cells[match.group(1)].append(inst)

# chain members, from the scan chains report
on_chain = set()
with open(chains_path) as report:
    for line in report:
        words = line.split()
        if words and not line.startswith("chain "):
            on_chain.add(words[0].replace("\\", ""))
if not on_chain:
    fail(f"no chain members read from {chains_path}")

complete = {}
spare_counts = collections.Counter()
tie_nets = collections.defaultdict(list)
for name in sorted(points):
    px, py, kind = points[name]
    insts = cells.get(name, [])
    counts = collections.Counter(inst.getMaster().getName() for inst in insts)
    ok = counts == collections.Counter(expected)
    if not ok:
        missing = {cell: n - counts.get(cell, 0) for cell, n in expected.items() if counts.get(cell, 0) != n}
        fail(f"cluster {name} is not complete: {len(insts)} of {per_cluster} cells, off by {missing}")
    for inst in insts:
        cx, cy = centre(inst)
        distance = math.hypot(cx - px, cy - py)
        if distance > FROM_POINT_UM:
            fail(f"{inst.getName()} lies {distance:.1f} um from its point")
            ok = False
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            fail(f"{inst.getName()} is not placed")
            ok = False
        master = inst.getMaster()
        if not cluster.is_tie(master.getName()):
            spare_counts[master.getName()] += 1
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            pin = f"{inst.getName()}/{mterm.getName()}"
            if mterm.getIoType() == "INPUT":
                drivers = [] if net is None else [
                    other for other in net.getITerms()
                    if other.getMTerm().getIoType() == "OUTPUT"]
                if (net is None or len(drivers) != 1
                        or not cluster.is_tie(drivers[0].getInst().getMaster().getName())
                        or not drivers[0].getInst().getName().startswith(f"{cluster.PREFIX}{name}_")):
                    fail(f"{pin} is not tied by a tie cell of its cluster")
                    ok = False
            elif mterm.getIoType() == "OUTPUT" and not cluster.is_tie(master.getName()):
                if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                    fail(f"{pin} drives {net.getName()}, which has loads")
                    ok = False
            elif mterm.getIoType() == "OUTPUT":
                loads = [] if net is None else [other for other in net.getITerms() if other.getInst() != inst]
                if net is None or not loads:
                    fail(f"tie cell {inst.getName()} drives nothing")
                    ok = False
                elif len(loads) > cluster.TIE_LOADS:
                    fail(f"tie cell {inst.getName()} drives {len(loads)} inputs, over {cluster.TIE_LOADS}")
                    ok = False
                elif net.getBTerms() or any(not other.getInst().getName().startswith(f"{cluster.PREFIX}{name}_")
                                            for other in loads):
                    fail(f"tie net {net.getName()} reaches beyond cluster {name}")
                    ok = False
                else:
                    tie_nets[name].append(net.getName())
        if cluster.is_register(master.getName()):
            if inst.getName() in on_chain:
                fail(f"spare flop {inst.getName()} is on a scan chain")
                ok = False
            for pin_name in ("SCE", "SCD"):
                iterm = inst.findITerm(pin_name)
                net = iterm.getNet() if iterm is not None else None
                driver = None if net is None else [o for o in net.getITerms()
                                                   if o.getMTerm().getIoType() == "OUTPUT"]
                if not driver or not cluster.is_tie(driver[0].getInst().getMaster().getName()):
                    fail(f"scan input {inst.getName()}/{pin_name} is not tied")
                    ok = False
    if ok and insts:
        xs = [centre(inst) for inst in insts]
        complete[name] = (sum(x for x, _ in xs) / len(xs), sum(y for _, y in xs) / len(xs))

# registers of the start netlist and their reach to a complete cluster
registers = [inst for inst in block.getInsts()
             if cluster.is_register(inst.getMaster().getName()) and not inst.getName().startswith(cluster.PREFIX)]
if not registers:
    fail("no registers in the database")
worst = (0.0, None)
for inst in registers:
    here = centre(inst)
    nearest = min((manhattan(here, c) for c in complete.values()), default=1e9)
    if nearest > worst[0]:
        worst = (nearest, inst.getName())
    if nearest > REACH_UM:
        fail(f"register {inst.getName()} lies {nearest:.1f} um from the nearest complete cluster")


# nets with a load to spare, by kind: leaf nets of the clock tree (into a
# register's clock pin), reset nets (into RESET_B) and scan-enable nets (into SCE)
def pin_nets(pin_name):
    nets = {}
    for inst in registers:
        iterm = inst.findITerm(pin_name)
        net = iterm.getNet() if iterm is not None else None
        if net is None or net.getName() in nets:
            continue
        loads = [o for o in net.getITerms() if o.getMTerm().getIoType() == "INPUT"]
        if len(loads) < FANOUT_LIMIT:
            nets[net.getName()] = [centre(o.getInst()) for o in net.getITerms()]
    return nets


kinds = {"clock leaf": pin_nets("CLK"), "reset": pin_nets("RESET_B"), "scan enable": pin_nets("SCE")}
for kind, nets in kinds.items():
    if not nets:
        fail(f"no {kind} net with fewer than {FANOUT_LIMIT} loads")
nearest_nets = {}
for name, here in complete.items():
    nearest_nets[name] = {}
    for kind, nets in kinds.items():
        best = min(((min(manhattan(here, p) for p in places), net) for net, places in nets.items()),
                   default=(1e9, None))
        nearest_nets[name][kind] = best
        if best[0] > REACH_UM:
            fail(f"cluster {name}: the nearest {kind} net with a load to spare lies {best[0]:.1f} um away")

# the map
lines.append(f"# Spare map of {odb_path}")
lines.append("# Written by scripts/spare_map.py; distances are Manhattan from the cluster's centre,")
lines.append(f"# nets with a load to spare have fewer than {FANOUT_LIMIT} loads.")
lines.append(f"clusters {len(points)}, complete {len(complete)}, cells a cluster {per_cluster} "
             f"({per_cluster - expected['sg13g2_tielo'] - expected['sg13g2_tiehi']} spares, "
             f"{expected['sg13g2_tielo'] + expected['sg13g2_tiehi']} tie cells)")
lines.append("spares by cell: " + ", ".join(f"{cell} {n}" for cell, n in sorted(spare_counts.items())))
lines.append(f"spare cells {sum(spare_counts.values())}, tie cells "
             f"{sum(len(v) for v in cells.values()) - sum(spare_counts.values())}, "
             f"all {sum(len(v) for v in cells.values())}")
lines.append(f"registers {len(registers)}, farthest from a complete cluster {worst[0]:.1f} um ({worst[1]})")
for name in sorted(points):
    px, py, kind = points[name]
    lines.append("")
    here = complete.get(name)
    where = f"centre ({here[0]:.1f}, {here[1]:.1f})" if here else "incomplete"
    lines.append(f"cluster {name} point ({px:.1f}, {py:.1f}) {kind}, {where}")
    for kind_name, (distance, net) in nearest_nets.get(name, {}).items():
        lines.append(f"  nearest {kind_name}: {net} at {distance:.1f} um")
    lines.append("  tie nets: " + " ".join(sorted(tie_nets[name])))
    for inst in sorted(cells.get(name, []), key=lambda i: i.getName()):
        cx, cy = centre(inst)
        lines.append(f"  {inst.getName():34s} {inst.getMaster().getName():22s} ({cx:.2f}, {cy:.2f})")
lines.append("")
lines.append("spare_map: " + ("FAIL" if failures else "PASS"))
with open(map_path, "w") as out:
    out.write("\n".join(lines) + "\n")
for line in lines[:6]:
    print(line)
print(f"spare_map: {len(failures)} failures; map in {map_path}")
print("spare_map: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
