"""Usage: openroad -exit -no_init -python scripts/check_floorplan.py PLACED.odb"""

import os
import re
import sys

import odb

SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BAND_UM = 60.0
CHANNEL_UM = (60.0, 90.0)
SIGNAL_LAYERS = ("Metal2", "Metal5")
CLOCK_GATES = 5

# lower macro (MX), upper macro (R0), column, level from the bottom
PAIRS = [
    ("u_bank_c0_p0", "u_bank_c0_p1", "west", 2),
    ("u_bank_c1_p0", "u_bank_c1_p1", "west", 1),
    ("u_bank_c2_p0", "u_bank_c2_p1", "west", 0),
    ("u_bank_c3_p0", "u_bank_c3_p1", "east", 0),
    ("u_report_lo", "u_report_hi", "east", 1),
]

SIDE_PATTERNS = {
    "west": r"u_pad_(adc_clk|adc_ch[01]_\d|(io)?v(dd|ss)_w)$",
    "south": r"u_pad_(adc_ch[23]_\d|adc_shot|(io)?v(dd|ss)_s)$",
    "east": r"u_pad_(rpt_\w+|(io)?v(dd|ss)_e\d?)$",
    "north": r"u_pad_(core_clk|rst_n|ring_\w+|scan_en|test_mode|(io)?v(dd|ss)_n\d?)$",
}
SIDE_COUNTS = {"west": 21, "south": 21, "east": 17, "north": 13}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def microns(value):
    return value / 1000.0


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pad_side(inst, die):
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": centre_x - die.xMin(),
        "east": die.xMax() - centre_x,
        "south": centre_y - die.yMin(),
        "north": die.yMax() - centre_y,
    }
    return min(distances, key=distances.get)


def halo_box(inst):
    # the halo is kept in the master's frame, so a mirrored macro swaps sides
    halo = inst.getHalo()
    box = inst.getBBox()
    if halo is None:
        return None
    left, bottom, right, top = halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()
    if inst.getOrient() in ("MX", "R180"):
        bottom, top = top, bottom
    if inst.getOrient() in ("MY", "R180"):
        left, right = right, left
    return odb.Rect(box.xMin() - left, box.yMin() - bottom,
                    box.xMax() + right, box.yMax() + top)


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py PLACED.odb")
        sys.exit(2)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    band = int(BAND_UM * block.getDbUnitsPerMicron())
    print(f"core {microns(core.dx()):.2f} x {microns(core.dy()):.2f} um, "
          f"die {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um")

    # outline and core as the flow settings give them
    settings = flow_settings(os.path.join(root, "flow", "config.mk"))
    for label, key, box in (("die", "DIE_AREA", die), ("core", "CORE_AREA", core)):
        corners = [microns(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        try:
            expected = [float(value) for value in settings.get(key, "").split()]
        except ValueError:
            expected = []
        if len(expected) != 4 or any(abs(actual - wanted) > 0.0005
                                     for actual, wanted in zip(corners, expected)):
            fail(f"{label} is {' '.join(f'{value:g}' for value in corners)} um, "
                 f"{key} in flow/config.mk is {settings.get(key)}")

    # macros: count, orientation, band, core
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SRAM_MASTER:
            macros[inst.getName()] = inst
    if len(macros) != 10:
        fail(f"{len(macros)} macros of {SRAM_MASTER}, expected 10")
    for name, inst in sorted(macros.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            fail(f"{name} has orientation {orient}, only R0 and MX are allowed")
        if not inst.isPlaced():
            fail(f"{name} is not placed")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            fail(f"{name} lies outside the core")
        if (box.xMin() < core.xMin() + band or box.yMin() < core.yMin() + band
                or box.xMax() > core.xMax() - band):
            fail(f"{name} enters the {BAND_UM:.0f} um band on the west, south or east")

    # pairs: facing rows, column, level
    centre_x = (core.xMin() + core.xMax()) / 2
    levels = {"west": {}, "east": {}}
    for lower_name, upper_name, column, level in PAIRS:
        lower = [inst for name, inst in macros.items() if lower_name in name]
        upper = [inst for name, inst in macros.items() if upper_name in name]
        if len(lower) != 1 or len(upper) != 1:
            fail(f"pair {lower_name} {upper_name} not found once each")
            continue
        lower, upper = lower[0], upper[0]
        if lower.getOrient() != "MX" or upper.getOrient() != "R0":
            fail(f"pair {lower_name} {upper_name} is not MX below R0")
        channel = microns(upper.getBBox().yMin() - lower.getBBox().yMax())
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            fail(f"pair {lower_name} {upper_name} channel is {channel:.2f} um")
        if lower.getBBox().xMin() != upper.getBBox().xMin():
            fail(f"pair {lower_name} {upper_name} is not aligned in x")
        side = "west" if lower.getBBox().xMax() < centre_x else "east"
        if side != column:
            fail(f"pair {lower_name} {upper_name} is in the {side} column, expected {column}")
        levels[column][level] = lower.getBBox().yMin()
        print(f"pair {lower_name} {upper_name}: {column}, channel {channel:.2f} um")
    for column, by_level in levels.items():
        heights = [by_level[level] for level in sorted(by_level)]
        if heights != sorted(heights):
            fail(f"pairs of the {column} column are out of order from the bottom")

    # halos: no standard cell inside a macro halo
    halos = [(name, halo_box(inst)) for name, inst in macros.items()]
    for name, box in halos:
        if box is None:
            fail(f"{name} has no halo")
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType().startswith("CORE") and inst.isPlaced()]
    in_halo = 0
    for inst in cells:
        box = inst.getBBox()
        for name, halo in halos:
            if halo is None:
                continue
            if (box.xMin() < halo.xMax() and box.xMax() > halo.xMin()
                    and box.yMin() < halo.yMax() and box.yMax() > halo.yMin()):
                in_halo += 1
                if in_halo <= 5:
                    fail(f"{inst.getName()} lies in the halo of {name}")
                break
    if in_halo > 5:
        fail(f"{in_halo} cells in total lie in macro halos")
    print(f"cells in macro halos: {in_halo}")

    # pads by side
    counts = {side: 0 for side in SIDE_COUNTS}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("u_pad_"):
            continue
        side = pad_side(inst, die)
        counts[side] += 1
        expected = [s for s, pattern in SIDE_PATTERNS.items() if re.match(pattern, name)]
        if expected != [side]:
            fail(f"{name} is on the {side} side, expected {expected}")
    for side, count in SIDE_COUNTS.items():
        if counts[side] != count:
            fail(f"{counts[side]} pads on the {side} side, expected {count}")
    print("pads by side: " + ", ".join(f"{side} {counts[side]}" for side in SIDE_COUNTS))

    # routing layers in the flow settings
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        fail(f"signal routing layers are {layers[0]}..{layers[1]}, expected "
             f"{SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}")
    print(f"signal routing layers: {layers[0]}..{layers[1]}")

    # scan flops and clock gates
    flops = 0
    scan_flops = 0
    gates = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_s?df", master):
            flops += 1
            if master.startswith("sg13g2_sdf"):
                scan_flops += 1
        if master == "sg13g2_slgcp_1":
            gates += 1
    if flops == 0 or scan_flops != flops:
        fail(f"{scan_flops} of {flops} flops are scan flops")
    if gates < CLOCK_GATES:
        fail(f"{gates} sg13g2_slgcp_1 clock gates, expected {CLOCK_GATES}")
    print(f"scan flops: {scan_flops} of {flops}, clock gates: {gates}")

    # utilization: standard cells without fill and macros over the core
    cell_area = 0
    for inst in cells:
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or "decap" in master.getName():
            continue
        cell_area += master.getWidth() * master.getHeight()
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in macros.values())
    core_area = core.dx() * core.dy()
    scale = block.getDbUnitsPerMicron() ** 2
    print(f"standard cells: {len(cells)}, {cell_area / scale:.0f} um2; "
          f"macros {macro_area / scale:.0f} um2; "
          f"utilization {100.0 * (cell_area + macro_area) / core_area:.1f}%")

    if failures:
        print(f"floorplan check FAILED: {len(failures)} violations")
        sys.exit(1)
    print("floorplan check passed")


main()
