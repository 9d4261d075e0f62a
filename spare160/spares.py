"""Places the spare clusters of release 1.3 on the final database of the 160 part.

Usage: openroad -exit -no_init -threads 4 -python spare160/spares.py START.odb PLACED.odb PLACED.def

Grid points at 200 um pitch over the core; a point on a macro or its halo
is dropped where every register stays within reach of a cluster, and moved
to the nearest free rows outside the halos otherwise; moved points within
100 um of each other are merged. Each point gets one cluster (spare160/
cluster.py), placed in free sites that no start cell takes and no Metal2
wire of a start net crosses, and tie cells driving at most four inputs
each, beside their loads. The points are kept in the database
as block properties spare_cNN = "x y" (um), which scripts/spare_map reads.
Only fillers are taken out and placed again; no start cell moves.
"""

import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cluster  # noqa: E402
import defroute  # noqa: E402

start_odb, placed_odb, placed_def = sys.argv[1:4]

PITCH = 200.0
PLAN_REACH = 235.0  # planning reach; the spare map checks 250 um from the cluster's centre
MERGE = 100.0
LOGIC_REACH = 150.0
POINT_MARGIN = 10.0  # a moved point stands this far inside the core and outside the halos
MAX_FROM_POINT = 40.0
FILL_CELLS = os.environ.get("SPARE_FILL_CELLS", "").split()
if not FILL_CELLS:
    sys.exit("spares: SPARE_FILL_CELLS names no filler cells")

tech = Tech()
design = Design(tech)
design.readDb(start_odb)
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def fail(message):
    print("spares: FAIL, " + message)
    sys.exit(1)


if any(inst.getName().startswith(cluster.PREFIX) for inst in block.getInsts()):
    fail(f"the start database already holds cells named {cluster.PREFIX}*")

core = block.getCoreArea()
core_box = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))

# keep-out boxes: each macro with its halo, as flow/floorplan.tcl sets it
# (20 um at the ends, 40 um at the back, 3.5 um on the channel side; an MX
# macro has its back below)
keepouts = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    back, facing, end = 40.0, 3.5, 20.0
    below, above = (back, facing) if inst.getOrient() == "MX" else (facing, back)
    keepouts.append((um(box.xMin()) - end, um(box.yMin()) - below,
                     um(box.xMax()) + end, um(box.yMax()) + above))


def blocked(x, y, margin=0.0):
    if not (core_box[0] + margin <= x <= core_box[2] - margin
            and core_box[1] + margin <= y <= core_box[3] - margin):
        return True
    return any(k[0] - margin < x < k[2] + margin and k[1] - margin < y < k[3] + margin
               for k in keepouts)


def tcl(command):
    """Runs a Tcl command of the flow; an error stops the stage."""
    result = design.evalTclString(
        "if {[catch {" + command + "} message]} { return \"ERROR: $message\" } else { return OK }")
    if result != "OK":
        fail(f"{command}: {result}")


def centre(inst):
    box = inst.getBBox()
    return (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)


registers = [centre(inst) for inst in block.getInsts()
             if cluster.is_register(inst.getMaster().getName())]
if not registers:
    fail("no registers in the start database")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def uncovered(points):
    return [r for r in registers if min((manhattan(r, p) for p in points), default=1e9) > PLAN_REACH]


def moved_point(x, y):
    """Nearest place outside every keep-out, stepping out from (x, y)."""
    best = None
    for step in range(1, 200):
        d = step * 2.0
        for cx, cy in ((x - d, y), (x + d, y), (x, y - d), (x, y + d),
                       (x - d, y - d), (x + d, y - d), (x - d, y + d), (x + d, y + d)):
            if not blocked(cx, cy, POINT_MARGIN):
                dist = math.hypot(cx - x, cy - y)
                if best is None or dist < best[0]:
                    best = (dist, (cx, cy))
        if best is not None:
            return best[1]
    return None


width = core_box[2] - core_box[0]
height = core_box[3] - core_box[1]
columns = int(round(width / PITCH))
rows = int(round(height / PITCH))
x0 = core_box[0] + (width - (columns - 1) * PITCH) / 2
y0 = core_box[1] + (height - (rows - 1) * PITCH) / 2
grid = [(x0 + i * PITCH, y0 + j * PITCH) for j in range(rows) for i in range(columns)]
free = [p for p in grid if not blocked(p[0], p[1], POINT_MARGIN)]
on_macro = [p for p in grid if blocked(p[0], p[1], POINT_MARGIN)]
print(f"spares: grid {columns} x {rows} at {PITCH:.0f} um from ({x0:.2f}, {y0:.2f}) um: "
      f"{len(free)} free points, {len(on_macro)} on a macro or its halo")

# move blocked points only where registers would be out of reach
candidates = []
for p in on_macro:
    m = moved_point(*p)
    if m is None:
        fail(f"no free place near the grid point ({p[0]:.1f}, {p[1]:.1f})")
    candidates.append((p, m))
moved = []
missing = uncovered(free)
while missing:
    best = max(candidates, key=lambda c: sum(1 for r in missing if manhattan(r, c[1]) <= PLAN_REACH))
    gain = sum(1 for r in missing if manhattan(r, best[1]) <= PLAN_REACH)
    if gain == 0:
        for r in missing[:60]:
            print(f"spares: register at ({r[0]:.1f}, {r[1]:.1f}) um out of reach")
        fail(f"{len(missing)} registers lie beyond {PLAN_REACH} um of every point")
    candidates.remove(best)
    moved.append(best)
    missing = uncovered(free + [m for _, m in moved])
dropped = [p for p, _ in candidates]

# merge moved points within 100 um of each other, where coverage allows
merged = 0
changed = True
while changed:
    changed = False
    for a in range(len(moved)):
        for b in range(a + 1, len(moved)):
            pa, pb = moved[a][1], moved[b][1]
            if math.hypot(pa[0] - pb[0], pa[1] - pb[1]) >= MERGE:
                continue
            mid = ((pa[0] + pb[0]) / 2, (pa[1] + pb[1]) / 2)
            if blocked(mid[0], mid[1], POINT_MARGIN):
                mid = moved_point(*mid)
            trial = [m for k, (_, m) in enumerate(moved) if k not in (a, b)] + [mid]
            if mid is not None and not uncovered(free + trial):
                moved = [c for k, c in enumerate(moved) if k not in (a, b)] + [(moved[a][0], mid)]
                merged += 1
                changed = True
                break
        if changed:
            break

close = [(a, b) for i, (_, a) in enumerate(moved) for (_, b) in moved[i + 1:]
         if math.hypot(a[0] - b[0], a[1] - b[1]) < MERGE]
for a, b in close:
    print(f"spares: moved points ({a[0]:.1f}, {a[1]:.1f}) and ({b[0]:.1f}, {b[1]:.1f}) "
          "stay apart, since merging them leaves registers out of reach")
# A point far from every register (the die's empty corners) would give its
# cluster no clock leaf, reset or scan-enable net within reach: it moves
# toward the nearest register until one lies within LOGIC_REACH.
def toward_logic(p):
    nearest = min(registers, key=lambda r: manhattan(r, p))
    distance = manhattan(nearest, p)
    if distance <= LOGIC_REACH:
        return p, None
    f = (distance - LOGIC_REACH) / distance
    q = (p[0] + f * (nearest[0] - p[0]), p[1] + f * (nearest[1] - p[1]))
    if blocked(q[0], q[1], POINT_MARGIN):
        q = moved_point(*q)
    return q, distance


points = []
for p, kind in [(p, "grid") for p in free] + [(m, "moved") for _, m in moved]:
    q, distance = toward_logic(p)
    if distance is not None:
        print(f"spares: point ({p[0]:.1f}, {p[1]:.1f}) lies {distance:.1f} um from the nearest register; "
              f"moved to ({q[0]:.1f}, {q[1]:.1f})")
        kind += " toward logic"
    points.append((q, kind))
points.sort(key=lambda item: (round(item[0][1], 1), round(item[0][0], 1)))
print(f"spares: {len(free)} points kept, {len(dropped)} dropped, {len(moved) + merged} moved, "
      f"{merged} pairs of moved points within {MERGE:.0f} um merged: {len(points)} clusters")

# fillers out, then the clusters in
tcl("remove_fillers")
start_cells = {}
for inst in block.getInsts():
    start_cells[inst.getName()] = (inst.getLocation(), inst.getPlacementStatus())
# Free sites, row by row, and the site columns that a Metal2 wire or via of
# a start net crosses: the router reaches a spare's pins only from Metal2,
# and every start wire stays where it is, so no start wire may cross a site
# column under a spare's input pin or a tie cell's output pin: the router
# picks its access points without regard to the held wiring.
rows = {}
for row in block.getRows():
    x0, y0 = row.getOrigin()
    site = row.getSite()
    rows.setdefault(y0, []).append({
        "x0": x0, "y": y0, "sw": site.getWidth(), "h": site.getHeight(), "n": row.getSiteCount(),
        "orient": row.getOrient(), "taken": bytearray(row.getSiteCount()),
        "metal2": bytearray(row.getSiteCount()),
    })
row_ys = sorted(rows)


def rows_between(y1, y2):
    return [r for y in row_ys if y < y2 and y + rows[y][0]["h"] > y1 for r in rows[y]]


def mark(x1, y1, x2, y2, what="taken"):
    for r in rows_between(y1, y2):
        first = max(0, (x1 - r["x0"]) // r["sw"])
        last = min(r["n"], -(-(x2 - r["x0"]) // r["sw"]))
        for i in range(first, last):
            r[what][i] = 1


for inst in block.getInsts():
    box = inst.getBBox()
    mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for k in keepouts:
    mark(*(int(round(v * dbu)) for v in k))

metal2 = db.getTech().findLayer("Metal2")
clearance = int(0.3 * dbu)
crossings = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    for shape in defroute.wire_shapes(odb, wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            if metal2 not in (via.getTopLayer(), via.getBottomLayer()):
                continue
        elif shape.getTechLayer() != metal2:
            continue
        mark(shape.xMin() - clearance, shape.yMin() - clearance,
             shape.xMax() + clearance, shape.yMax() + clearance, "metal2")
        crossings += 1
print(f"spares: {crossings} Metal2 shapes of the start nets kept clear")

reach = int(MAX_FROM_POINT * dbu)
columns_of = {}


def pin_columns(master):
    """Site columns (first, last) under each pin to be routed: a spare's inputs,
    a tie cell's output. Rows are R0 or MX, so x is not mirrored."""
    if master.getName() not in columns_of:
        sw = block.getRows()[0].getSite().getWidth()
        spans = []
        for mterm in master.getMTerms():
            routed = "OUTPUT" if cluster.is_tie(master.getName()) else "INPUT"
            if mterm.getIoType() != routed or mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            spans.append((min(b.xMin() for b in boxes) // sw, (max(b.xMax() for b in boxes) - 1) // sw))
        columns_of[master.getName()] = spans
    return columns_of[master.getName()]


def place(inst, tx, ty, px, py):
    """Puts INST on the free sites nearest to (tx, ty), within reach of the point,
    where no start wire crosses a site column under a pin to be routed."""
    master = inst.getMaster()
    pins = pin_columns(master)
    best = None
    for r in rows_between(ty - reach, ty + reach):
        width = -(-master.getWidth() // r["sw"])
        text = r["taken"].translate(bytes.maketrans(b"\x00\x01", b"01"))
        want = "0" * width
        first = max(0, (tx - reach - r["x0"]) // r["sw"])
        last = min(r["n"] - width, (tx + reach - r["x0"]) // r["sw"])
        i = text.find(want.encode(), first)
        while 0 <= i <= last:
            cx = r["x0"] + i * r["sw"] + master.getWidth() // 2
            cy = r["y"] + r["h"] // 2
            clear = not any(any(r["metal2"][i + a:i + b + 1]) for a, b in pins)
            if clear and math.hypot(cx - px, cy - py) <= reach - master.getWidth() // 2:
                cost = abs(cx - tx) + abs(cy - ty)
                if best is None or cost < best[0]:
                    best = (cost, r, i, width)
            i = text.find(want.encode(), i + 1)
    if best is None:
        return None
    _, r, i, width = best
    inst.setOrient(r["orient"])
    inst.setLocation(r["x0"] + i * r["sw"], r["y"])
    inst.setPlacementStatus("PLACED")
    for k in range(i, i + width):
        r["taken"][k] = 1
    return (r, i, width)


def place_cluster(insts, pxd, pyd):
    """Places a cluster around its point; on failure every site taken is given back."""
    used = []
    spares = [inst for inst in insts if not cluster.is_tie(inst.getMaster().getName())]
    order = sorted(spares, key=lambda i: -i.getMaster().getWidth())
    order += [inst for inst in insts if cluster.is_tie(inst.getMaster().getName())]
    for inst in order:
        if cluster.is_tie(inst.getMaster().getName()):
            # each tie cell beside the inputs that it drives
            out = [iterm for iterm in inst.getITerms() if iterm.getNet() is not None
                   and iterm.getNet().getSigType() == "SIGNAL"][0]
            loads = [iterm.getInst() for iterm in out.getNet().getITerms() if iterm.getInst() != inst]
            tx = sum(load.getBBox().xMin() + load.getBBox().xMax() for load in loads) // (2 * len(loads))
            ty = sum(load.getBBox().yMin() + load.getBBox().yMax() for load in loads) // (2 * len(loads))
        else:
            tx, ty = pxd, pyd
        spot = place(inst, tx, ty, pxd, pyd)
        if spot is None:
            for r, i, width in used:
                for k in range(i, i + width):
                    r["taken"][k] = 0
            for other in insts:
                other.setPlacementStatus("NONE")
            return inst
        used.append(spot)
    return None


# A cluster that finds no room around its point moves its point by up to
# 80 um, nearest first, in free rows outside the halos.
SHIFTS = sorted({(dx, dy) for dx in (-80, -40, 0, 40, 80) for dy in (-80, -40, 0, 40, 80)},
                key=lambda d: (math.hypot(*d), d))
created = []
shifted = 0
for index, ((px, py), kind) in enumerate(points):
    name = f"c{index:02d}"
    insts = cluster.create(db, block, name)
    for dx, dy in SHIFTS:
        qx, qy = px + dx, py + dy
        if blocked(qx, qy, POINT_MARGIN):
            continue
        failed = place_cluster(insts, int(round(qx * dbu)), int(round(qy * dbu)))
        if failed is None:
            break
    else:
        fail(f"no free sites with clear pins for {failed.getName()} within {MAX_FROM_POINT} um "
             f"of its point ({px:.1f}, {py:.1f}) or any shift of it")
    if (dx, dy) != (0, 0):
        shifted += 1
        print(f"spares: cluster {name} at ({px:.1f}, {py:.1f}) shifted by ({dx}, {dy}) um for room")
        kind += f" shifted {dx} {dy}"
    odb.dbStringProperty_create(block, cluster.PREFIX + name, f"{qx:.3f} {qy:.3f} {kind}")
    created.append(((qx, qy), insts))

far = 0
for (px, py), insts in created:
    for inst in insts:
        cx, cy = centre(inst)
        if math.hypot(cx - px, cy - py) > MAX_FROM_POINT:
            far += 1
            print(f"spares: {inst.getName()} lies {math.hypot(cx - px, cy - py):.1f} um from its point")
if far:
    fail(f"{far} spare cells lie more than {MAX_FROM_POINT} um from their point")

moved_start = [name for name, (location, status) in start_cells.items()
               if block.findInst(name) is None
               or block.findInst(name).getLocation() != location
               or block.findInst(name).getPlacementStatus() != status]
if moved_start:
    fail(f"{len(moved_start)} start cells moved, first {moved_start[0]}")

tcl("filler_placement {" + " ".join(FILL_CELLS) + "}")
tcl("global_connect")
tcl("check_placement -verbose")

spares = sum(len(insts) for _, insts in created)
ties = sum(1 for _, insts in created for inst in insts if cluster.is_tie(inst.getMaster().getName()))
print(f"spares: {len(created)} clusters, {spares - ties} spare cells and {ties} tie cells placed")
odb.write_db(db, placed_odb)
tcl(f"write_def {placed_def}")
print("spares: PASS")
