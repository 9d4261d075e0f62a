"""The contents of one spare cluster (release 1.3), shared by the spare
stage (spare160/spares.py) and the spare map (scripts/spare_map)."""

import odb

PREFIX = "spare_"

# cell, count, tie value of its inputs
# Inputs are tied so that the series stack of each gate is off: low on the
# nand2, a21oi and the rest, high on the nor2 and o21ai (their series
# devices are the pull-up's). The flop's clock is held low and its reset
# low (asserted), so its state is 0 from power-up on, and its scan enable
# and scan input are low, so it is on no chain.
CONTENTS = [
    ("sg13g2_sdfrbpq_1", 1, 0),
    ("sg13g2_nand2_1", 2, 0),
    ("sg13g2_nor2_1", 2, 1),
    ("sg13g2_inv_2", 2, 0),
    ("sg13g2_a21oi_1", 1, 0),
    ("sg13g2_o21ai_1", 1, 1),
    ("sg13g2_mux2_1", 1, 0),
    ("sg13g2_xor2_1", 1, 0),
    ("sg13g2_buf_4", 2, 0),
    ("sg13g2_dlygate4sd3_1", 2, 0),
    ("sg13g2_antennanp", 1, 0),
]
TIE = {0: ("sg13g2_tielo", "L_LO", "lo"), 1: ("sg13g2_tiehi", "L_HI", "hi")}
TIE_LOADS = 4

REGISTER_PREFIXES = ("sg13g2_sdfrbpq", "sg13g2_dfrbp", "sg13g2_sdfbbp", "sg13g2_dllrq")


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def is_tie(master):
    return master in ("sg13g2_tielo", "sg13g2_tiehi")


def short(master):
    return master[len("sg13g2_"):]


def signal_inputs(master):
    """Every logic input, the flop's clock pin (a CLOCK pin in the LEF) included."""
    return [m for m in master.getMTerms()
            if m.getIoType() == "INPUT" and m.getSigType() in ("SIGNAL", "CLOCK")]


def tie_count(value):
    loads = sum(count * len(signal_inputs_by_name[cell])
                for cell, count, tie in CONTENTS if tie == value)
    return -(-loads // TIE_LOADS)


signal_inputs_by_name = {}


def expected(db):
    """Cell counts of one cluster, tie cells included."""
    for cell, _, _ in CONTENTS:
        signal_inputs_by_name[cell] = [m.getName() for m in signal_inputs(db.findMaster(cell))]
    counts = {cell: count for cell, count, _ in CONTENTS}
    for value, (cell, _, _) in TIE.items():
        counts[cell] = tie_count(value)
    return counts


def create(db, block, name):
    """Creates the cells and tie nets of cluster NAME, unplaced."""
    expected(db)
    insts = []
    loads = {0: [], 1: []}
    for cell, count, value in CONTENTS:
        master = db.findMaster(cell)
        if master is None:
            raise RuntimeError(f"no master {cell}")
        for k in range(count):
            inst = odb.dbInst_create(block, master, f"{PREFIX}{name}_{short(cell)}_{k}")
            insts.append(inst)
            for mterm in signal_inputs(master):
                loads[value].append(inst.findITerm(mterm.getName()))
    for value, (cell, pin, tag) in TIE.items():
        master = db.findMaster(cell)
        group = loads[value]
        for k in range(0, len(group), TIE_LOADS):
            tie = odb.dbInst_create(block, master, f"{PREFIX}{name}_{short(cell)}_{k // TIE_LOADS}")
            net = odb.dbNet_create(block, f"{PREFIX}{name}_{tag}_{k // TIE_LOADS}")
            net.setSigType("SIGNAL")
            tie.findITerm(pin).connect(net)
            for iterm in group[k:k + TIE_LOADS]:
                iterm.connect(net)
            insts.append(tie)
    return insts
