# Sopron-FWP

Sopron-FWP is the digital die of a four-channel full-waveform lidar receiver,
built in IHP SG13G2 as one flat level, `sopron_fwp`, with its 72 pads. It
captures four 8-bit ADC streams at 100 MS/s, sums 512-bin records over 4 to
256 shots in ten 2-port SRAM macros, runs one shared matched filter over each
finished frame at 140 MHz, finds up to eight echoes per channel, refines each
to 1/64 bin and sends 64-bit echo records on a byte-wide valid/ready bus. A
serial register ring on its own clock configures it. Release 1.1 adds one
register, THRESHOLD_MIN, by ECO on the routed database of release 1.0.1; its
layout is the sign-off level `sopron_fwp_eco1`. Release 1.2 adds
Sopron-FWP-160, the same function on the same die with the core clock at
160 MHz, laid out afresh from retimed RTL as the level `sopron_fwp_160`.
Release 1.3 adds spare cells to that part by a placement ECO on its routed
database, as the level `sopron_fwp_160s`, so that a later fix can be made in
metal and vias alone. Release 1.4, in progress, mends two faults of the
report transmitter in those three levels.

## Release status

### Release 1.4 (in progress)

Release 1.4 mends two faults of the report transmitter in both parts: after
a stall with byte 6 or 7 on the bus the transmitter held a third record, and
an ADC soft reset set and cleared while the receiver stalled was lost. A
record now starts only once every byte of the one before has left the byte
path, and the reset request is held until the report reset has been
applied (`eco/report_tx.patch`, the specification, section Report FIFO and
transmitter). rpt_valid is therefore low for at least two rpt_clk cycles
between records. The mend changes three levels:

- `sopron_fwp_eco1`, the base part: `make eco1` adds the mend by
  `eco/report_tx.tcl` on ECO 1's patched database, ahead of its two repair
  rounds (run r65: 6 cells, 2 loads moved, 13 and 10 hold buffers; 632
  cells added in all);
- `sopron_fwp_160`, laid out afresh by `make speed160` with the mend (run
  r66). Its repair rounds were made again in r72, where the first round
  moves byte_out[4] to [7] from two distant-sink buffers back to their
  transmitter leaf nets and gives three report outputs five delay cells for
  the hold that this costs (`flow/eco.tcl`);
- `sopron_fwp_160s`, the spare stage on that layout (run r72, 62 clusters).

Release 1.0.1 (`sopron_fwp`, `rtl/` as released) keeps both faults. Its
layout, rebuilt in r65, equals r39's (the same layout picture byte for
byte), and its sign-off fails the bench's new trials, listed in
`signoff/pending`.

Sign-off in the working checkout, not from a fresh clone (records
`runs/r65_report_tx.rst`, `runs/r69_eco1_signoff.rst` and
`runs/r71_port_skew_160.rst`). No level is
signed off; the three levels that the mend changes end in SIGNOFF OPEN with
only listed `tool:` rows open:

    sopron_fwp_eco1  SIGNOFF OPEN (not signed off): 29 passed; open: mutants, routing (r69)
    sopron_fwp_160   SIGNOFF OPEN (not signed off): 28 passed; open: mutants, routing (r72)
    sopron_fwp_160s  SIGNOFF OPEN (not signed off): 29 passed; open: mutants, routing (r72)
    sopron_fwp       SIGNOFF FAIL (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; open: routing (r65)

r69 and r72 ran with `--record` and wrote their figures to
`runs/signoff.csv`. r72's sign-offs ran the bench of 58fcdce, whose DR-14
trial catches mutant survivor 2 of r66 (25 of 30 mutants, the listed row).
CI (`.ci/run`, `make ci`) passed
from a fresh clone of e96bb9a with an empty HOME in 7 min 25 s (run r73).
No release run from a fresh clone was made for this release.

| Figure (func, slow unless named) | `sopron_fwp_eco1` (r69) | `sopron_fwp_160` (r72) | `sopron_fwp_160s` (r72) |
|---|---|---|---|
| Setup, worst of every mode and corner | +0.031 ns (rpt_data[3]) | +0.093 ns | +0.093 ns |
| Hold, worst of every mode and corner | +0.080 ns (fast) | +0.089 ns (fast) | +0.089 ns (fast) |
| Setup by clock | core_clk +0.150, adc_clk +0.913, rpt_clk +0.031, ring_clk +5.992 ns | core_clk +0.093, adc_clk +0.666, rpt_clk +0.324, ring_clk +4.890 ns | the same |
| rpt_ready input budget (setup, `scripts/path_classes`) | +0.913 ns | +0.666 ns (byte_out[5]; release 1.2 +0.759 ns) | the same |
| Static drop at the virus (sign-off, limit 1.6%) | VDD 4.47 mV (0.37%), VSS 4.84 mV (0.40%) | 4.81 mV (0.40%) | 4.81 mV |
| Power (sign-off, typical) | 94.76 mW | 97.18 mW | 97.19 mW |
| Static drop at 1.25 times the virus (`scripts/ir_maps`, limit 24 mV) | VDD 5.66 mV, VSS 6.14 mV | VDD 6.11 mV, VSS 6.06 mV | VDD 6.11 mV, VSS 6.07 mV |
| Idle ratio (`scripts/idle_ratio`, limit 15%) | 9.2% | 9.4% (6.445 of 68.455 mW) | 9.4% |
| Port registers within 300 ps of their clock's mean (DR-18, `scripts/port_skew`) | 272 ps slow, 109 ps fast | 196 ps slow, 42 ps fast | the same |
| SRAM input slew margin (`scripts/macro_slew`) | +0.258 ns | +0.202 ns | +0.202 ns |
| Macros' clock lead (`scripts/macro_offset`, allowed 0.3 to 0.9 ns) | 0.379 to 0.613 ns, mean 0.523 ns | 0.414 to 0.752 ns, mean 0.596 ns | the same |
| Utilization (`scripts/utilization`) | 56.56% final (open row) | 52.97% at the floorplan (r66), 57.29% final (open row) | 57.88% final (open row) |
| Scan chains (`scripts/scan_shift_sim`) | 8 chains of 669 or 670 flops shift | 8 chains of 690 or 691 flops shift | the same, spare flops on no chain |
| Cells added | 632 (goal at most 700), none moved, 1,185 nets routed again | laid out afresh | 62 clusters, 992 spares and 496 tie cells, 0 start nets rewired |
| DRC and LVS | 0 markers, match | 0 markers, match | 0 markers, match |
| Bench and gate simulation | 17 of 17, 24 of 24 | 17 of 17, 24 of 24 | 17 of 17, 24 of 24 |
| Coverage | lines 100%, branches 97.8% | lines 100%, branches 98.0% | the same |
| Mutants | 23 of 30 (76.7%, bar 85%, open row), control 20 of 20 | 25 of 30 (83.3%, open row), control 20 of 20 | the same |
| Metal4 taken by the grid's straps (`scripts/strap_tracks`) | 5.17% of the track length outside the macros (open row grid-metal4) | the same | the same |

The project's measurements ran on each level's final database (views, scan
shift, four-state, drop maps, idle ratio, port skew, macro lead and slew,
pinout and signal layers passed; utilization failed on its listed rows).
The bench's DR-14 trial also runs with core_clk at 25 ns while the records
wait, which catches mutant survivor 2 of r66 (the report FIFO's read side
leaving its reset handshake early).

Open in this release: the rows above (mutants and routing `tool:` rows,
utilization and grid-metal4), the 160 levels' rpt_ready input budget, which
lies 93 ps under release 1.2's (the record of r72 gives the cause), a
release run from a fresh clone, and the release scripts' `released` and
`released-levels` items, which compare with release 1.1's commit 499c94e
and run r39's summary and fail on the mend.

### Release 1.3

Release 1.3 adds 59 clusters of spare cells to the 160 part, the level
`sopron_fwp_160s`, built by `make spare160` on release 1.2's final database
(the specification, section Spare cells). Its code is commit 9d7bdcc;
commit 7dc27a7 adds the level's rows of `runs/signoff.csv` (written by run
r62's sign-off with `--record`) and the release notes, and later commits
change only records and documents. Its release run is r63
(`runs/r63_release.rst`), `make signoff LEVEL=160s` from fresh clones of
7dc27a7 into empty build folders, 3 h 36 min (22:59 to 02:35 UTC): it built
the 160 part, added the spare stage and judged the spare level, and beside
it built and judged the 160 part and releases 1.0.1 and 1.1 again, since
the Makefile, `scripts/scan_shift_sim` and a comment in
`speed160/config.mk` changed. Every figure below is r63's.

The spare level is not signed off. r63 ends in SIGNOFF OPEN with only
listed rows open, the same two as at the other levels:

    sopron_fwp_160s  SIGNOFF OPEN (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

Frozen (ports, pins, pin order, outline, placement, clock tree and netlist
against release 1.2's final database, the prefix `spare_` excepted),
equivalence, structure (nothing flagged of the spares), constrained, DRC,
LVS, antenna, drop, power, bench, coverage, gatesim, the record (20 of 20
against `runs/signoff.csv`) and all five of its faults passed, and its
goals: 1,357 cells added (the 59 antenna diodes are not counted; at most
1,416), none moved, 472 nets routed (the tie nets, at most 472). Of the 21
items of the release summary only `utilization-160s` failed (the open row
below). The spare level's final DEF equals r62's apart from the clone's
folder in one net name, and its layout picture equals r59's byte for byte.

The 160 part and the released levels, built again in r63, repeat r53 and
r39: the 160 clone's release summary equals r53's (`runs/r53_summary.txt`,
the item levels) and the released levels' equals r39's
(`runs/r39_summary.txt`, the item released-levels), with the same verdicts
and open rows:

    sopron_fwp_160   SIGNOFF OPEN (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels
    sopron_fwp       SIGNOFF OPEN (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels
    sopron_fwp_eco1  SIGNOFF OPEN (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

The item released shows that no source, design description or
configuration of those levels changed since 755c9e9.

| Figure | Release 1.2, `sopron_fwp_160` (r63's rebuild, as r53) | Release 1.3, `sopron_fwp_160s` (r63) |
|---|---|---|
| Setup, func slow corner, by clock (ns) | core_clk +0.046, adc_clk +0.759, rpt_clk +0.133, ring_clk +4.825 | core_clk +0.046, adc_clk +0.759 (1 ps less), rpt_clk +0.133, ring_clk +4.825 |
| Setup, worst of every mode and corner (ns) | +0.046 | +0.046 |
| Hold, worst of every mode and corner (ns) | +0.081 (fast corner) | +0.081; every clock, mode and corner as at release 1.2 |
| Static drop, the sign-off at the virus power (mV, limit 1.6%) | VDD 5.04, VSS 4.95 | VDD 5.04, VSS 4.95 |
| Static drop at 1.25 times the virus (`scripts/ir_maps`, mV, limit 24) | VDD 6.37, VSS 6.25 | VDD 6.37, VSS 6.27 |
| Power, the sign-off's (mW) | 97.566 | 97.571 |
| Virus standard-cell power, typical corner (`scripts/idle_ratio`, mW) | 68.860 | 68.866 |
| Idle ratio (limit 15%) | 10.3% (7.115 of 68.860 mW) | 10.3% (7.116 of 68.866 mW) |
| Utilization, final database (`scripts/utilization`) | 57.17% | 57.73% |
| Standard cells placed (fill left out) | 41,311 | 42,727 |
| Spare cells (the spare map) | none | 944: 59 each of sdfrbpq_1, a21oi_1, o21ai_1, mux2_1, xor2_1 and antennanp, 118 each of nand2_1, nor2_1, inv_2, buf_4 and dlygate4sd3_1; with 354 tielo and 118 tiehi, 1,416 cells and 16,700 um2 |
| Clusters | none | 59, every register within 230.5 um |
| Start nets rewired (`scripts/compare_wiring`) | | none of 41,791 (41,471 with wiring); 472 tie nets added |
| Scan chains (`scripts/scan_shift_sim`) | 8 chains of 690 or 691 flops shift | the same, 59 spare flops on no chain |
| Report bus skew, DR-18 (`scripts/port_skew`, ns) | 0.226 slow, 0.129 fast | 0.226 slow, 0.129 fast |
| Macros' clock lead (`scripts/macro_offset`, ns) | 0.460 to 0.773 | 0.459 to 0.773; three macros' clock pins 1 ps later, the tree unchanged |

Open rows of `signoff/pending` for `sopron_fwp_160s`:

- mutants, a `tool:` row carried over from the 160 part, whose RTL and bench
  the level judges unchanged: 25 of 30 caught in r59, r62 and r63 (83.3%,
  bar 85%), the same five survivors as at `sopron_fwp_160`;
- the routing item's `tool:` row, seen again on this level in r59, r62 and
  r63: the 52 signal pins on the bond pads count as nets above Metal5, and
  `scripts/signal_layers` finds no routed wire above Metal5;
- `utilization-160s`: 57.73% on the final database, against 57.17% for
  release 1.2's final database by the same script, over the 52% target;
  the spares add 0.56 points.

CI (`.ci/run`, the test command `make ci`) passed from a fresh clone of
7dc27a7 with an empty HOME in 10 min 9 s, beside r63 (run r64), with the
spare level's lock and design.

### Release 1.2

Release 1.2 adds the level `sopron_fwp_160`, built by `make speed160` from
release 1.1's RTL with `speed160/rtl.patch` on top (the patch leaves release
1.1's sources byte for byte as released, and `make speed160-sources` applies
it to a copy). Run r48 built it in the working checkout with the RTL patch, constraints
and flow settings of commit 910cdf5, which later commits keep, and signed it
off with the configuration of 535cac8 (`runs/r48_speed160.rst`), after trial
clock trees r43 to r47 of the retiming (`runs/r43_speed160_retiming.rst`).
Release 1.2 is commit 755c9e9; the commits after it change only records and
documents. Its release run is r53 (`runs/r53_release.rst`),
`make signoff LEVEL=160` from fresh clones of 755c9e9 into empty build
folders, 2 h 54 min: it built and judged the 160 part and, beside it,
built and judged releases 1.0.1 and 1.1 again, since the Makefile and three
scripts that they read changed (by settings whose defaults are release
1.1's). An earlier release run, r49 on af4c210 (`runs/r49_release.rst`),
gave the same 160 part but did not build the released levels again.

The 160 part is not signed off. r53 ends in SIGNOFF OPEN with only listed
rows open, the same two as at the released levels, and repeats r48 and r49:
the same final DEF apart from the clone's folder in net names, the same
sign-off figures, and the record item 20 of 20 against the recorded
figures:

    sopron_fwp_160   SIGNOFF OPEN (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels

The released levels, built again in r53, repeat r39: the same final DEFs
of the base, its ECO rounds and ECO 1, the same sign-off figures and
verdicts (below, under Release 1.1), the same logs of every script and the
same drop maps byte for byte, and a release summary equal to r39's
(`runs/r39_summary.txt`). CI (`.ci/run`, the test command `make ci`) passed
from a fresh clone of the records commit 4508882 with an empty HOME in 7
min 17 s (r56).

Timing holds at 160 MHz in every mode and corner: setup +0.046 ns (func,
slow corner, the filter's input into g_tap[6].tap_triple[16]) and hold
+0.081 ns (fast corner). Per clock at the slow corner: core_clk +0.046 ns,
adc_clk +0.759 ns, rpt_clk +0.133 ns, ring_clk +4.825 ns. DRC, LVS,
equivalence with the retimed RTL's synthesis, the electrical, power and
static drop checks, the locked bench, gatesim and all four faults passed
(`runs/r48_speed160.rst`, `runs/r53_release.rst`).

Open rows of `signoff/pending` for `sopron_fwp_160`, each with its figure:

- mutants, a `tool:` row: 25 of 30 caught (83.3%, bar 85%), control 20 of
  20. The five survivors lie in logic that the retiming did not change and
  are the released levels' 6, 22, 8, 13 and 7; none lies in the retimed
  arithmetic. The project's proofs (record r50) prove 6 and 13 on the 160
  RTL, while 7 and 22 stay undecided under the assumed spacing of finished
  frames and 8 on its comparison time-out, as at the released levels.
  Tried again with signoff 1.6d in r53, with the same figure and survivors;
- the routing item's `tool:` row, seen again on this level in r48, r49 and
  r53: the 52 signal pins on the bond pads count as nets above Metal5, and
  `scripts/signal_layers` finds no routed wire above Metal5;
- `utilization-160`: the utilization script reads 52.93% for the scan
  netlist at the floorplan, over the 52% target (51.98% for release 1.0.1),
  since the retimed RTL is 4.0% larger and the die and core are kept.


### Release 1.1

Release 1.1 is commit 499c94e, whose code is that of ee646ba; the commits
after it change only records and documents. Run r39,
`make signoff` from a fresh clone of 499c94e into an empty build folder
(`runs/r39_release.rst`), built release 1.0.1 with `make eco`, ECO 1 on it
with `make eco1`, and judged both levels. Neither level is signed off; each
ends in SIGNOFF OPEN with only listed rows open:

    sopron_fwp       SIGNOFF OPEN (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels
    sopron_fwp_eco1  SIGNOFF OPEN (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

The ECO level's frozen item (no start cell moved, ports, pins, pin order and
outline kept, no exception) and its equivalence with the synthesis of the
patched RTL passed, as did its goals: 625 cells added (at most 700), none
moved, 1,165 nets routed again. Setup is +0.031 ns at the ECO level and
+0.025 ns at the base, hold +0.080 ns at both. The base level repeated r31:
the same DEF apart from the clone's folder in net names, the same layout
picture and drop maps byte for byte, and the sign-off's figures. Of the 26
items of the release summary, only `utilization-eco1` failed (the open row
below). Runs r35 to r37 had built the same code in the working checkout
(`runs/r35_eco1.rst`); r39's ECO database gives the same DEF and pictures.

Open rows of `signoff/pending`, each with its figure:

- mutants, a `tool:` row at each level. `sopron_fwp`: 22 of 30 caught
  (73.3%, bar 85%) in r31, the control draw 20 of 20; the figure varies
  between runs of one commit with the sign-off's bounded proof of mutant 4
  (23 of 30 in r35 and r39). No check found a trace from reset in which a pin
  differs. The project's own unbounded proofs (`make proofs`, record r26)
  show that five survivors (3, 4, 6, 13 and 31) change no pin from reset.
  Three stay undecided: 7 and 22 are proved only under an assumed spacing
  of finished frames, and 8's comparison of the report sides timed out even
  at 90 minutes (run r32). `sopron_fwp_eco1`: 23 of 30 (76.7%) in r39,
  control 20 of 20, with the same seven survivors at the same places in the
  RTL and none in the new logic. The one survivor that the new logic gave
  (control mutant 100, M taken on every processing clock) is caught by a
  trial in the shots4 run. The proofs in `formal/`, written for release
  1.0.1's RTL, were run unchanged on the patched RTL in r41: only 13's
  proof carries over (and 4's, which this draw proves equivalent); 3, 6, 22
  and 31 (32 in this draw) end undecided, 6 and 31 on an assertion about a
  register that ECO 1 adds, which their invariants do not cover, and 7 and
  8 stay undecided as on 1.0.1's RTL. Extended in release 1.2 to name ECO
  1's registers (record r50), they prove 3, 4, 6, 13 and 31 on the patched
  RTL, with 7, 8 and 22 undecided as on 1.0.1's;
- the routing item's `tool:` row at each level: the check counts the 52
  signal ports as nets above Metal5 because their pins lie on the bond pads
  in TopMetal2. `scripts/signal_layers` stands in: no routed net has wire
  above Metal5 on either level's final database (r31, r37, r39). Tried
  again with signoff 1.6d in r25, r31, r35, r37 and r39, with the same
  result;
- `utilization-eco1`: the utilization script reads 56.56% on the ECO
  level's final database (r37, r39), over its 52% target. The target holds the scan
  netlist at the floorplan, which the ECO level, made on a routed database,
  does not have; release 1.0.1's final database reads 56.21% by the same
  script, so the ECO adds 0.35 points.

Release 1.0.1 is commit 5b73669, judged by run r31 (`make signoff` from a
fresh clone): SIGNOFF OPEN with only the mutants and routing rows open
(`runs/r31_release.rst`). r35 and r39 built its layout again, with the same
layout picture and sign-off figures.

The RTL is frozen at commit dd34ea2, and the floorplan is built to the
frozen outline: a core of 1,719.36 x 1,719.90 um at 51.9% utilization of the
scan netlist, in a die of 2,440 um square (die_area_um2 5,953,600).

## Release notes, 1.4

Release 1.4 changes the report transmitter in both parts (the
specification, sections Resets and Report FIFO and transmitter; the
interface specification, section Report interface cases):

- a record starts only once every byte of the one before has left the byte
  path, so the transmitter holds at most one record besides the one on the
  bus: with rpt_ready low, up to 258 records wait, and DROPPED counts every
  record beyond them, whichever byte the receiver stalls on. rpt_valid is
  low for at least two rpt_clk cycles between records;
- an ADC soft reset is held as a request until the report reset has been
  applied, so it takes effect at the end of the record on the bus however
  long the receiver stalls, and the report FIFO is emptied there. Records
  that reach the FIFO after the bit is cleared and before that record ends
  are lost with it, and DROPPED does not count them;
- a core soft reset with a record stalled on the bus sends that record and
  the one prefetched, and nothing from the FIFO.

Register map, pads, timing limits, die and core outline are unchanged. The
base part takes the mend by ECO on release 1.1's patched database
(`eco/report_tx.tcl`, run by `make eco1`); the 160 part is laid out afresh
from release 1.1's RTL with the mend and the retiming patch, and the spare
stage is made again on it. The bench has new trials of each case above, on
both parts' RTL, and its DR-14 trial fails a report FIFO left whole. Known
limits added in 1.4: on the 160 part rpt_ready keeps +0.666 ns of setup
at the slow corner, against +0.759 ns in release 1.2, inside its 3.0 ns
budget; release 1.0.1's RTL and layout keep both faults.

## Release notes, 1.3

Release 1.3 adds spare cells to the 160 part, so that a later functional fix
can be made in metal and vias alone, as the level `sopron_fwp_160s` (the
specification, section Spare cells). Function, register map, timing limits,
pads, die and core outline are release 1.2's, and no cell other than filler
and no wire of release 1.2's layout changes. The files that `sopron_fwp`,
`sopron_fwp_eco1` and `sopron_fwp_160` read are release 1.2's apart from
the Makefile, `scripts/scan_shift_sim` and a comment in
`speed160/config.mk`, so `make signoff LEVEL=160s` builds the three
released levels again beside the spare level.

- `make spare160` (spare160/) runs on release 1.2's final database of the
  160 part: it takes fillers out, places 59 clusters of 16 spare cells and
  8 tie cells on free sites within 40 um of a 200 um grid with every start
  cell fixed, routes only the 472 tie nets in a scratch session in which
  every start net is held as special wiring, copies their wiring into the
  database and makes the final report, GDS, seal ring and fill again.
  `scripts/compare_wiring` then compares every start net's segments and
  vias with release 1.2's final DEF.
- `scripts/spare_map.py` writes the spare map, a hand-off view
  (`build/views_160s/spare_map.txt`): every cluster with its place, cells,
  instance names and tie nets, and for each cluster the nearest clock leaf,
  reset and scan-enable net with a load to spare. It fails on an
  incomplete cluster, an untied spare input, a loaded spare output, a spare
  flop on a chain or a register farther than 250 um from a cluster.
- `signoff/sopron_fwp_160s.toml` judges the level, with a [frozen] table
  against release 1.2's final database (the prefix `spare_` the only
  exception), goals for cells added, cells moved and nets rerouted, and five
  faults of its own.
- `scripts/scan_shift_sim` leaves the spare flops out of its count of scan
  registers; the eight chains keep release 1.2's 690 or 691 flops each.
- `make signoff LEVEL=160s` (`scripts/release160s`) builds and judges the
  spare level from a fresh clone, with the 160 part and the released levels
  beside it, and compares the 160 part's summary with r53's.
- `make proofs-offsets` runs the negative checks of record r55 (each added
  stage's offset one short must not prove), and record r57 is one trial of
  the 160 RTL synthesized with the flow's speed script. The text that said
  the flow's ABC script has no delay target is corrected: the 160 part is
  synthesized with the area script, which `flow/config.mk` selects for the
  base part's settings, and which maps under the period first.

Release 1.3 keeps the known limits of 1.2 and adds these:

- the spare flops' clock pins are tied low and their resets held (RESET_B
  low), so each spare flop's output is 0 from power-up on; a fix joins one
  to a clock leaf, a reset net and a scan chain by metal (the
  specification, section Spare cells);
- the plan's count of cells added (1,416) includes the 59 antenna diodes,
  which the sign-off's cells-added goal does not count (1,357);
- ten clusters were shifted by 40 um to find free sites, and two grid
  points at the northern edge were moved toward the logic, for which the
  plan gives no rule;
- utilization of the final database is 57.73%, over the 52% target
  (the open row `utilization-160s`).

## Release notes, 1.2

Release 1.2 adds Sopron-FWP-160, a second part on the same die whose core
clock runs at 160 MHz (6.25 ns) with release 1.1's function, register map,
pads, die and core outline (the specification, section Speed grade 160). Its
sign-off level is `sopron_fwp_160`, laid out afresh by `make speed160`. The
files that `sopron_fwp` and `sopron_fwp_eco1` read are those of release 1.1,
so `make eco` and `make eco1` build releases 1.0.1 and 1.1 as before.

- `speed160/rtl.patch` retimes release 1.1's RTL in a copy
  (`make speed160-sources`, `build/speed160/src/rtl`). The accumulation add
  stays in one cycle with one adder under each half of the word, the
  accumulators' busy flags reach the accumulation gate from one register
  loaded with their next value, the filter keeps its partial sums in
  carry-save form, detection and refinement add and compare in blocks of
  eight bits that synthesis keeps apart (`fwp_add_select`), refinement
  gains an entry stage and divides without restoring, and the bank macros'
  clock pins lead their read registers by 0.6 ns. A frame takes two more
  cycles.
- The locked testbench of release 1.1 passes on the 160 RTL at 6.25 ns.
  `tb/gate_wake_tb.sv` adds the trials of design review SG-2 (an idle frame
  end, ring writes to a gated register file, and a last record through
  every added stage), run by `scripts/trial_bench` and counted as an extra
  bench for coverage and mutants.
- `speed160/` holds the part's SDC of each mode at 6.25 ns with 6.0 ns
  bounds, its flow settings and `timing_classes.tcl`, which sorts the
  endpoints of a trial clock tree by class (record r43).
- New own checks: `scripts/macro_offset` measures the macros' clock lead,
  and `scripts/pinout_compare` holds the part's pads, their order and places
  to release 1.1's pinout. Each is seen to fail on a bad input (the faults
  `macro_lead_bound` and `moved_pad`).
- The proofs in `formal/` take the RTL from `FORMAL_RTL`, and those of 3, 6,
  22 and 31 now name ECO 1's registers, so that they hold on release 1.1's
  RTL as on 1.0.1's (record r50).
- `make signoff LEVEL=160` builds and judges the 160 part from a fresh clone
  (`scripts/release160`). Since the Makefile and three scripts that the
  released levels read gained settings for the 160 part (their defaults are
  release 1.1's), it also runs `make signoff` for the released levels beside
  it and compares their summary with r39's. `make ci` runs the three levels' lock and
  design, the 160 part's bench with coverage, mutants and trials, its flow
  through placement with its checks, and each level's early sign-off.

Release 1.2 keeps the known limits of 1.1 and 1.0.1 below, and adds these:

- the worst path of the 160 part is the filter's input, from the channels'
  pair registers through the bin select and the triple into the twelve tap
  copies, at +0.046 ns. A register at the filter's input would take it apart
  for one cycle a frame; it was written and dropped (record r48);
- the macros' clock lead is designed at 0.6 ns, above the 0.3 ns first
  planned, because the read path needs it at 6.25 ns (the specification,
  section Speed grade 160); the writes into the macros keep +0.469 ns;
- the 160 part is synthesized with the flow's area script (`ABC_AREA = 1`
  in `flow/config.mk`, the base part's setting), which maps under the period
  and then recovers area; r45's RTL gave the same netlist at 2.5, 3.5 and
  6.25 ns, so the RTL holds the structure of every wide add (carry save, or
  carry select kept apart by `keep`), and an add written plainly in later
  changes would come out as a carry chain (corrected in release 1.3, which
  records one trial of the speed script, r57);
- utilization is 52.93% of the scan netlist, over the 52% target, in the
  die and core outline of release 1.1;
- `scripts/activity`, `scripts/power_setup.tcl` and `scripts/write_views`
  take the 160 part's period, constraints and modes from the environment,
  with release 1.1's values as defaults, and `make ci` no longer runs the
  ECO level's bench or the base flow's placement (each runs in `make
  signoff`). The RTL, testbench, model, cases, constraints, flow settings,
  ECO scripts and sign-off configurations of the released levels are
  unchanged since 499c94e, and release 1.2's run r53 built both released
  levels again with the changed Makefile and scripts, which repeated r39.

## Release notes, 1.1

Release 1.1 adds register 0x05 THRESHOLD_MIN (the interface specification,
section Registers). Detection then holds every bin to a least height of 16 M
above the noise floor as well as to K x S / 16, so that in a quiet channel a
one-LSB background step or a side lobe of a strong echo is no longer
reported as an echo (the specification, section Threshold). The register
resets to zero by rst_n alone, and M = 0 gives the threshold of release 1.0.
Releases 1.0 and 1.0.1 read 0x05 as zero.

The RTL, constraints and flow of release 1.0.1 are unchanged, so `make eco`
still builds its database. The change is ECO 1 on that database
(`make eco1`):

- `eco/rtl.patch`, `eco/tb.patch` and `eco/model.patch` change the RTL,
  the testbench and the reference model in a copy (`make eco1-sources`).
  The patched testbench runs every 1.0.1 trial with M = 0, except that 0x05
  left the list of unmapped addresses, and adds trials of a dark channel,
  of design review ECO-1 at 256 shots, of M = 0xFFFF, of writes during a
  frame and inside a channel's pre-trigger window, of read-back and of each
  reset. It takes 16.6 ms of simulated time against 14.6 ms;
- `eco/threshold_min_logic.v` is the added logic, which Yosys maps to the
  kit's cells, and `eco/eco1.tcl` adds it to the routed database: 67 scan
  flops and their logic in free sites beside the register file, ring and
  detection, no start cell moved, clock, reset and scan enable from the
  nearest nets of their neighbours with a load to spare, the chains kept
  within one register (669 or 670), and only the changed nets routed again;
- `eco/repair.tcl` repairs setup by sizing the new cells and hold by delay
  cells in two rounds, each on the sign-off's extraction of the layout
  before it (22 hold delay cells in r37 and r39);
- `signoff/sopron_fwp_eco1.toml` judges the ECO level with the same limits,
  a `[frozen]` table and goals on cells added and moved;
- `make views` writes the hand-off views of release 1.1, and `make signoff`
  builds and judges both levels.

Release 1.1 keeps the known limits of 1.0.1 below, and adds these:

- the project's proofs of the mutant survivors were written for 1.0.1's
  RTL; run unchanged on the patched RTL (r41) they leave 3, 6, 22 and 31
  undecided, since their invariants do not name the registers of ECO 1;
- the ECO's chains take each new flop at the link that adds the least wire
  within the chain's quota, so some scan links run across the core, and the
  hold delay cells on them lie away from the changed area;
- the ECO's timing repair may size only the new cells, so the margins of
  the release's own paths are those of 1.0.1 (setup +0.025 ns on the report
  bus).

## Release notes, 1.0.1

Release 1.0.1 keeps the layout of 1.0. The RTL, constraints and flow that
build it are unchanged apart from comments in `flow/pdn.tcl`. r25 built the
layout of r23 again, with GDS and database files that differ only in the
dates of writing and in the clone's folder name, which synthesis writes
into some net names, and r31 drew the same layout picture and drop maps.
It changes:

- the Liberty models. OpenSTA's `write_timing_model` writes a table for both
  output transitions on every clock edge that reaches an output, and fills
  the one that the edge never launches from unset memory. In 1.0 this gave
  rpt_clk a rise 4.7 ns before the falling edge of adc_clk at the slow
  corner. Those tables are now dropped against the arrivals in the design,
  rpt_clk is one positive-unate arc from adc_clk, and `make views` compares
  every clock-to-output arc of each model, timed as a black box at the
  board load, with the layout timed on the sign-off's libraries and
  parasitics. In r25 they lie within 0.40% at the slow corner, 0.48% at
  the typical and 0.56% at the fast corner;
- the project's own checks are each seen to fail on a bad input (record
  r24). Eighteen faults in the sign-off configuration are judged in every
  whole run. In r25 two of them could not run on their clean copy, which
  commit 9a486d0 fixes; r31 caught all 18. `scripts/check_floorplan.py` passed a
  moved die outline and now compares die and core with the flow settings.
  `scripts/utilization` printed its figure without a limit and now fails
  above the 52% target;
- the release summary compares the locked limits (`signoff lock`) in the
  working checkout, since the release clone can't reach them;
- the written reason for holding the output pads to their tables gives
  their capacitance and slew at 10 pF at all three corners. Only the fast
  corner's rising edge meets the 1.2 ns slew limit (1.18 ns), and its falling
  edge reads 1.22 ns;
- the specification's Power grid section describes the Metal5 straps as
  built, a pair every 60.9 um over the whole core with one on each pair
  channel, which take about a tenth of the Metal5 tracks. `flow/pdn.tcl`
  budgets the grid at 78 mA, 1.25 times the 62.7 mA that the virus draws,
  and no command there reads that figure;
- the mutant survivors have the project's proofs in `formal/` (`make
  proofs`, record r26). They change no file that the flow reads.

It does not contain a measured part, and several effects were not checked:
I/O supply drop, current density, dynamic drop, simultaneous switching,
ESD and the package. The integration notes list them. Known limits of the
views and the layout:

- the Liberty models count rpt_clk and the report bus from adc_clk;
- the LEF's obstructions cover the whole die on every layer;
- the SPEF and SDC views are copied and not read back on their own;
- the report bus meets setup at the slow corner by 0.025 ns, and DR-18 by
  42 ps at the report registers;
- with core_clk slower than about 100 MHz, outside the specification,
  frames overlap and FRAME_CYCLES reads wrong (4 in `+test=shots4` at
  9.97 ns, found while the proofs of mutants 7 and 22 were sought).

## Routed layout

![Routed layout of the ECO level with the mend](runs/r69_eco1.png)

Routed layout of the ECO level `sopron_fwp_eco1` with the report
transmitter's mend, drawn in run r69 from the database that r65 rebuilt,
the 632 cells that ECO 1 and the mend add in red (the rest as in release
1.1's picture below). The added cells lie north-east of the centre, among
the register file and ring cells and towards the transmitter at the east
pads.

![Routed layout of the spare level with the mend](runs/r72_spares.png)

Routed layout of the spare level `sopron_fwp_160s` with the report
transmitter's mend, drawn in run r72, the
62 clusters of spare and tie cells in red (the rest as in the 160 part's
picture below). byte_out[4] to [7] and the report delay cells lie at the
east pads in the upper half, among the transmitter's cells.

![Routed layout of the spare level](runs/r59_spares.png)

Routed layout of the spare level `sopron_fwp_160s` (release 1.3), drawn in
run r59 and byte for byte again from the release run r63's database, the
59 clusters of spare and tie cells in red (the spare map's cells; the rest
as in the 160 part's picture below). The clusters sit on the 200 um grid
between and beside the bank macros, and none lies on a macro or its halo.

![Routed layout of the 160 part](runs/r48_route.png)

Routed layout of Sopron-FWP-160, drawn from run r48's final database
(standard and filler cells blue, scan flops dark blue, macros dark grey,
pads and bond pads around the core, grid straps on Metal4, Metal5, TopMetal1 and
TopMetal2). The macros stand where release 1.1 has them, and the filter,
detection and refinement on the spine between the columns and above the
east pairs.

![Routed layout](runs/r37_route.png)

Routed layout of release 1.1, drawn in run r37 (`make eco1` with the code
of commit ee646ba) and byte for byte again from the release run r39's
database, the cells of ECO 1 in red (standard and filler cells blue, scan
flops dark blue, macros dark grey, pads and bond pads around the core, grid
straps on Metal4, Metal5, TopMetal1 and TopMetal2). `runs/r37_eco1_area.png` shows
the changed area north of the centre, with the register file and ring cells
west of the detection cells. Release 1.0.1's picture, `runs/r25_route.png`,
was drawn again byte for byte from r35's and r39's databases.

## Targets and results

The 160 part from run r48 (working checkout, the flow inputs of 910cdf5)
beside release 1.1 from its release run r39, as released; release 1.4's
figures, with the report transmitter's mend, are in its section above. The release runs of 1.2, r49 on
af4c210 and r53 on 755c9e9, each from a fresh clone, gave each of these
figures again, and r53 gave release 1.1's column again.

| Target | Limit | Sopron-FWP-160 (r48) | Release 1.1 (r39) |
|---|---|---|---|
| Core clock | 6.25 ns for the 160 part, 7.142 ns for 1.1 | 6.25 ns (160 MHz) | 7.142 ns (140 MHz) |
| Setup, every mode and corner | no negative slack | +0.046 ns (func, slow, the filter's input) | +0.031 ns (func, slow, rpt_data) |
| Hold, every mode and corner | no negative slack | +0.081 ns (fast) | +0.080 ns (fast) |
| WNS by clock (func, slow) | no negative slack | core_clk +0.046, adc_clk +0.759, rpt_clk +0.133, ring_clk +4.825 ns | core_clk +0.150, adc_clk +0.916, rpt_clk +0.031, ring_clk +5.992 ns |
| Crossing and rst_n bounds | 6.0 ns (160), 7.0 ns (1.1) | met in every mode | met |
| Lead of the bank macros' clock pins | 0.6 ns designed, 0.3 to 0.9 ns allowed | 0.460 to 0.773 ns, mean 0.609 ns (own script) | 0.379 to 0.613 ns for a designed 0.5 ns (own script, r39's database) |
| Port registers within 300 ps of their clock's mean (DR-18) | 300 ps | 226 ps slow, 129 ps fast (own script) | 263 ps and 107 ps |
| SRAM input slew margin | positive | +0.227 ns (own script) | +0.258 ns |
| Static IR drop at the power virus | 1.6% (19.2 mV) a rail | 5.04 mV (0.42%) by the sign-off; VDD 5.10 mV, VSS 5.00 mV (own script) | VDD 4.47 mV, VSS 4.84 mV |
| Static IR drop at 1.25 times the virus power | 24 mV | VDD 6.37 mV, VSS 6.25 mV (own script) | VDD 5.66 mV, VSS 6.14 mV |
| Power at the virus window | recorded | 97.6 mW (sign-off, typical corner) | 94.8 mW |
| Idle standard-cell power | at most 15% of the virus | 10.3% (own script, at 6.25 ns) | 9.2% |
| Utilization | 52% of the scan netlist | 52.93% of the scan netlist, 57.17% on the final database (own script; open row) | 51.98% for 1.0.1's scan netlist, 56.56% on the final database |
| Frame processing time | at most 2,200 core cycles | 1,996 cycles in the bench, 2,067 in the last-record trial | 1,994 cycles |
| Cells | about 31,000 | 40,585 after synthesis, 41,311 placed, 5,526 scan flops in 8 chains of 690 or 691 | 31,772 in 1.0.1's scan netlist and 625 added |
| DRC and LVS | no marker, match | 0 markers, match | 0 markers, match |
| Grid layers | Metal5, TopMetal1 and TopMetal2 | also Metal4 straps, 5.17% of the Metal4 track length outside the macros (`scripts/strap_tracks`, r66; open row) | the same grid (r65) |
| Testbench | all runs pass | 12 of 12 runs of the locked bench at 6.25 ns, 3 of 3 gate wake trials, gatesim 24 of 24 | 12 of 12 |
| Mutants and coverage | 85% of 30, 90% lines and branches | 25 of 30 (83.3%, open row), control 20 of 20; lines 100%, branches 98.0% | 23 of 30 (76.7%); lines 100%, branches 97.8% |


The released levels from the release run r39 (`make signoff` on commit 499c94e,
fresh clone): the ECO level `sopron_fwp_eco1` (release 1.1) beside
`sopron_fwp` (release 1.0.1). Each figure equals the one that r37 gave for
the ECO level, or r35 and r31 for the base, in the working checkout and the
release run of 1.0.1.

| Target | Limit | Release 1.1 (r39) | Release 1.0.1 (r39) |
|---|---|---|---|
| Frame processing time (virus) | at most 2,200 core cycles | 1,994 cycles | 1,994 cycles |
| Setup, every mode and corner, extracted | no negative slack | +0.031 ns (func, slow, rpt_data) | +0.025 ns (func, slow, rpt_data[3]) |
| Setup of core_clk paths (func, slow) | no negative slack | +0.150 ns | +0.150 ns |
| Hold, every mode and corner, extracted | no negative slack | +0.080 ns (every mode, fast) | +0.080 ns (every mode, fast) |
| Worst paths through the new logic | no negative slack | setup +0.479 ns into read_hold[11] (slow), hold +0.101 ns into threshold_height[12] (fast) | - |
| Clock slew at register pins, typical | 150 ps | 84.9 ps | 84.9 ps |
| Port registers within 300 ps of their clock's mean (DR-18) | 300 ps | 263 ps at the slow corner (report and rpt_ready), 107 ps at the fast corner (own script) | 258 ps and 107 ps |
| The ECO's 67 new clock sinks | reported | insertion 1.59 to 2.59 ns at the slow corner, at most 11 ps (slow) and 9 ps (fast) from the other registers on their leaf nets (own script) | - |
| Static IR drop at the power virus | 1.6% (19.2 mV) a rail | VDD 4.47 mV (0.37%), VSS 4.84 mV (0.40%) by the sign-off | VDD 4.46 mV, VSS 4.84 mV |
| Static IR drop at 1.25 times the virus power | 24 mV | VDD 5.66 mV, VSS 6.14 mV (own script) | VDD 5.66 mV, VSS 6.14 mV |
| Power at the virus window | recorded | 94.8 mW (sign-off, typical corner) | 94.4 mW |
| Cells added by the ECO | at most 700, twice the 350 that the patched RTL adds in synthesis | 625 (sign-off); 67 scan flops, 22 hold delay cells, 36 fanout buffers | - |
| Start cells moved | none | 0 moved, 0 removed, 0 resized | - |
| Nets routed again | recorded | 1,165 (sign-off) | - |
| Instances | about 31,000 | 31,772 standard cells in the scan netlist of 1.0.1 and 625 added, 10 macros, 72 pads | 31,772 (r08) |
| Utilization | 52% at RTL freeze | 56.56% on the final database, against 56.21% for 1.0.1's final database (own script; open row) | 51.9% of the scan netlist |
| DRC (kit deck) | no marker | 0 markers in 863 rules and density | 0 markers |
| LVS | pass | pass (128,537 instances, 40,902 nets, 56 ports) | pass (128,518 instances, 40,277 nets, 56 ports) |
| Electrical (slew, capacitance, fanout) | Liberty limits | pass; worst SRAM input slew margin +0.258 ns (`scripts/macro_slew`) | pass; +0.258 ns |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 (own check); open `tool:` row | the same |
| Testbench | all runs pass | 12 of 12 on the patched RTL; gatesim pass on the synthesized and the final netlist from three random starts and all ones | 12 of 12; gatesim pass |
| Mutants | 85% of 30 and 70% of 20 caught | 23 of 30 (76.7%) and 20 of 20 | 23 of 30 and 20 of 20 |
| Coverage | 90% lines and branches | lines 100%, branches 97.8% | lines 100%, branches 97.8% |
| Scan | eight balanced chains | 8 chains of 669 or 670 flops shift in simulation on the final database | 660 or 661 |
| Four-state | no control output unknown after reset | pass on the final netlist | pass |
| Idle standard-cell power | at most 15% of the virus | 9.2% (own script, final SPEF, typical corner) | 9.1% |

The flow's estimates follow the sign-off's extraction. On r25's base layout
global routing's estimate of the sign-off's 100 worst endpoints lies 0.085
ns below the sign-off's on average (largest difference +0.098 ns), where
r12's lay 1.302 ns above it (`scripts/compare_paths`, runs r18 and r25).
The routed base layout met setup by the sign-off's extraction before any
repair (+0.150 ns), and the ECO rounds added port clock buffers and 49 hold
buffers. The flow's own final report still reads about 0.26 ns optimistic,
since it times the slow corner with the typical extraction.

The records of release 1.2 are `runs/r53_release.rst` (its release run,
with the stricter antenna deck on the 160 part's GDS r54 and the timeline
rules of 7 and 22 on the 160 RTL with wrong stage offsets r55, and CI r56),
`runs/r50_proofs.rst`, `runs/r49_release.rst` (with r51 and r52),
`runs/r48_speed160.rst` and `runs/r43_speed160_retiming.rst` (r43 to r47).
The records are `runs/r39_release.rst` (the release run of 1.1, with the
stricter antenna deck on the ECO's GDS r40, the mutant proofs on the patched
RTL r41 and CI r42), `runs/r35_eco1.rst` (ECO 1: r35 to r38),
`runs/r31_release.rst` (the release run of 1.0.1, with the
probes r28 to r30 and r32 to r34), `runs/r25_release.rst` (the run of the
1.0.1 candidate, with r27),
`runs/r26_mutant_proofs.rst` (the proofs of the mutant survivors),
`runs/r24_own_checks.rst` (the own checks on bad inputs),
`runs/r23_release.rst` (the release run of 1.0), `runs/r21_release.rst`
(the closing run), `runs/r20_port_eco.rst`
(the port register step on the routed layout), `runs/r19_release.rst`,
`runs/r18_correlation.rst` (the wire values, the port registers and the SRAM
inputs), `runs/r17_release.rst` and `runs/r12_release.rst`;
`runs/README.rst` lists every run.

One sign-off item can't serve this design. The routing check counts every
signal port as a net above Metal5, because a port's pin lies on its bond pad
in TopMetal2, where the package connects. No signal wire is routed above
Metal5; `scripts/signal_layers` checks that on the final database and stands
in for the item, which stays open with a `tool:` reason.

## Hand-off

`make views` writes what chip integration receives for release 1.1 into
`build/views` (for the 160 part, `make signoff LEVEL=160` writes them into
`build/views_160` from its final database with its own modes), from the ECO level's final database and the sign-off's
extraction of it, and reads each view back with the tool that uses it.
`make signoff` runs it for both levels. The views of release 1.1 in r39
passed, with every clock-to-output arc of the models within 0.401%, 0.479%
and 0.558% at the slow, typical and fast corner of the layout's own timing.

| View | Where | Read back by |
|---|---|---|
| GDS with seal ring and fill | `build/flow/results/ihp-sg13g2/sopron_fwp/eco1/6_final.gds` (`make eco1`; release 1.0.1's is `eco/6_final.gds`) | the sign-off's DRC and LVS |
| LEF abstract, pins on the bond pads | `lef/sopron_fwp.lef` | OpenROAD with the kit's technology LEF |
| Liberty models, slow, typical and fast, each from its own session | `lib/sopron_fwp_CORNER.lib` | OpenROAD, as a black box timed at the board load; each clock-to-output arc within 1% of the layout's own timing with the sign-off's libraries and parasitics |
| Verilog netlist, with and without supply pins | `verilog/sopron_fwp.v`, `verilog/sopron_fwp_pg.v` | OpenROAD, linked against the LEFs |
| SPEF of each corner, the sign-off's extraction | `spef/CORNER.spef` | copied; the sign-off's timing read these files |
| SDC of each mode (func, shift, capture) | `sdc/MODE.sdc` | joined from the mode's files that the sign-off reads; not read back on their own |

The models count the report bus and rpt_clk from adc_clk, since a generated
clock on an output port gives no arc in Liberty. rpt_clk is one
positive-unate combinational arc from adc_clk, so a tool that reads the model
sees adc_clk pass through it to rpt_clk. `make pinout
RUN_NAME=RUN` writes `doc/pinout.rst` from the final database and checks it
against the pin table, the floorplan section and `flow/pad.tcl`.
`doc/integration.rst` holds the notes for the chip and board team and
`doc/ir_drop.rst` the static drop maps at the virus and idle loads.

## Building

The repository builds from its own checkout with the tools installed on the
machine: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off is
the installed `signoff` command, which the project needs but does not
contain; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): lock and design of the three levels, the 160 part's bench with coverage, mutants and the gate wake trials, its flow through placement with `speed160-check-flow`, `speed160-check-floorplan` and the scan shift simulation, and the early sign-off of each level (the released levels on their synthesized netlists). The benches of the released levels run in their sign-off by `make signoff` (r39: 17 of 17 bench items each), not in CI |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages; `final` writes the GDS with seal ring and fill |
| `make eco` | timing repair on the routed database (`flow/eco.tcl`) in two rounds (variants `eco_1` and `eco`), each from the sign-off's extraction of the layout before it, with its own final report and GDS; the sign-off configuration judges the variant `eco` |
| `make eco1-sources`, `make eco1-synth` | the patches in `eco/` applied to a copy of the RTL, testbench and model in `build/eco1/src` (with the model's cases written there), and that RTL through the release's synthesis (variant `eco1_synth`) |
| `make eco1` | ECO 1 on the final database of `make eco`: the logic of `eco/threshold_min_logic.v` mapped by Yosys (`make eco1-logic`), added by `eco/eco1.tcl` (variant `eco1_patch`), then two timing repair rounds by `eco/repair.tcl` (variants `eco1_1` and `eco1`), each on the sign-off's extraction of the layout before it, and the GDS; `signoff/sopron_fwp_eco1.toml` judges the variant `eco1` |
| `make check-flow` | fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make idle-ratio`, `make ir-maps` | idle over virus standard-cell power, and the static drop maps of VDD and VSS at both loads, on the latest database of the flow |
| `make port-skew` | clock arrival at the port registers of the final layout, with the sign-off's slow and fast parasitics from `SIGNOFF_OUT` |
| `make signoff` | builds HEAD in a fresh clone under `build/release/` to both levels' GDS (release 1.0.1 and ECO 1 on it), signs off each and runs the project's measurements on each, with a pass or fail for each in the clone's `build/checks/summary.txt`; `make signoff LEVEL=160` does the same for the 160 part (`scripts/release160`), with `make signoff` of the released levels beside it and their summary compared with r39's (`runs/r39_summary.txt`) |
| `make speed160-sources`, `make speed160-trial` | the 160 part's RTL (release 1.1's with `speed160/rtl.patch`) in `build/speed160/src/rtl`, and release 1.1's RTL at 6.25 ns through the clock tree (variant `speed160_trial`) |
| `make speed160` | the 160 part to the GDS (variant `speed160`), then two timing repair rounds on the sign-off's extraction and the GDS again (variants `speed160_eco_1` and `speed160_eco`); `signoff/sopron_fwp_160.toml` judges `speed160_eco`. `make speed160-cts` and the other stage targets stop earlier |
| `ODB=... SDC=... SLACK_LIMIT=1.0 openroad -exit speed160/timing_classes.tcl` | worst slack and failing endpoints of each path class on a clock tree's database, at the slow corner |
| `scripts/trial_bench RTL_DIR OUT_DIR PERIOD_NS` | the gate wake trials of `tb/gate_wake_tb.sv` on the RTL in a folder |
| `scripts/macro_offset DATABASE.odb SLOW.spef FUNC.sdc MIN_PS MAX_PS` | lead of each bank macro's clock pins ahead of its read registers at the slow corner |
| `scripts/pinout_compare DATABASE.odb doc/pinout.rst` | the database's pads, order and places against release 1.1's pinout |
| `scripts/signal_layers DATABASE.odb` | counts signal and clock wires above Metal5 |
| `make views`, `make pinout RUN_NAME=RUN` | the hand-off views of release 1.1 in `build/views`, and `doc/pinout.rst` from its final database |
| `scripts/layout_picture DATABASE.odb PICTURE.png [PIXELS] [CELLS.txt [zoom]]` | the layout picture, with listed cells (an ECO's `eco1_cells.txt`) in red, and with `zoom` only their area |
| `scripts/clock_slack SIGNOFF_OUT [MODE CORNER]` | worst and total negative setup slack of each clock, read from the sign-off's own timing table (func, slow by default), for the table of runs |
| `scripts/macro_slew DATABASE.odb SLOW.spef` | slew margin of every macro input pin at the slow corner |
| `scripts/compare_paths -o DIR LABEL=ODB,PARASITICS ...` | setup of the reference's worst endpoints from several parasitic sources (global routes, a SPEF) |
| `make proofs`, `make proofs-reaching` | the project's proofs that a mutant survivor changes no pin from reset (`formal/mutant_N/prove`), and each proof on a mutant that reaches a pin, which it must fail to prove; `FORMAL_RTL=FOLDER` proves them on another RTL (release 1.1's in `build/eco1/src/rtl`, the 160 part's in `build/speed160/src/rtl`) |
| `python3 model/make_cases.py` | rewrites the test cases from the reference model |

`build/` holds every generated file and is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file (release 1.0.1) |
| `eco/` | ECO 1 (release 1.1): the patches of the RTL, testbench and model, the added logic, the ECO and repair scripts, and the ECO level's design description |
| `speed160/` | the 160 part (release 1.2): the RTL patch, its SDC of each mode, flow settings, make rules, design description and the timing-class report |
| `tb/` | self-checking top-level testbench, and the gate wake trials of the 160 part (`gate_wake_tb.sv`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | test inputs and expected records, written by the model; `tests/trials/` those of the gate wake trials |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `formal/` | the proofs of the mutant survivors |
| `tests/faults/` | bad inputs that the project's own checks must reject, planted by the sign-off's faults item |
| `signoff/` | sign-off configurations of the three levels (`sopron_fwp`, `sopron_fwp_eco1` with their shared part `sopron_fwp_die.toml`, and `sopron_fwp_160`), locked limits and open items |
| `doc/` | specification, interface specification, design review, integration notes, pinout, static drop maps |
| `runs/` | table of runs and a record of each run that decided something |
