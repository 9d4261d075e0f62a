r39: make signoff on 499c94e, release 1.1
=========================================

Run r39 is ``make signoff`` on commit 499c94e, built by ``scripts/release``
from a fresh clone in ``build/release/499c94e`` into an empty build folder.
It builds and judges both levels: release 1.0.1 (``make eco``, judged by
``signoff/sopron_fwp.toml``) and release 1.1, ECO 1 on that database
(``make eco1``, judged by ``signoff/sopron_fwp_eco1.toml``). The code is
that of ee646ba, on which r35 to r37 ran in the working checkout; commit
499c94e changed only the README. r40 and r41 ran beside it, and r42 after it.

Times on this machine, 15 cores, the flow at 8 threads and each sign-off at
4: base flow to the GDS after the second ECO round 61 min, base sign-off
41 min, the project's scripts on the base 11 min, ``make eco1`` 30 min,
ECO level sign-off 46 min, its scripts 9 min; 3 h 18 min in all.

Summary
-------

``build/checks/summary.txt`` of the clone::

  release 499c94e (499c94ecfa4817ea9d782a09c06f99d20ff35fd9)
  lock         pass  build/checks/lock.log
  flow         pass  build/checks/flow.log
  signoff      pass  build/checks/signoff.log
  views        pass  build/checks/views.log
  scan-sim     pass  build/checks/scan-sim.log
  netlist      pass  build/checks/netlist.log
  four-state   pass  build/checks/four-state.log
  utilization  pass  build/checks/utilization.log
  signal-layers pass  build/checks/signal-layers.log
  idle-ratio   pass  build/checks/idle-ratio.log
  ir-maps      pass  build/checks/ir-maps.log
  port-skew    pass  build/checks/port-skew.log
  macro-slew   pass  build/checks/macro-slew.log
  correlation  pass  build/checks/correlation.log
  flow-eco1    pass  build/checks/flow-eco1.log
  signoff-eco1 pass  build/checks/signoff-eco1.log
  views-eco1   pass  build/checks/views-eco1.log
  scan-sim-eco1 pass  build/checks/scan-sim-eco1.log
  netlist-eco1 pass  build/checks/netlist-eco1.log
  four-state-eco1 pass  build/checks/four-state-eco1.log
  utilization-eco1 FAIL  build/checks/utilization-eco1.log
  signal-layers-eco1 pass  build/checks/signal-layers-eco1.log
  idle-ratio-eco1 pass  build/checks/idle-ratio-eco1.log
  ir-maps-eco1 pass  build/checks/ir-maps-eco1.log
  port-skew-eco1 pass  build/checks/port-skew-eco1.log
  macro-slew-eco1 pass  build/checks/macro-slew-eco1.log
  sign-off verdict, sopron_fwp: SIGNOFF OPEN sopron_fwp (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels
  sign-off verdict, sopron_fwp_eco1: SIGNOFF OPEN sopron_fwp_eco1 (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

Release 1.0.1 again
-------------------

The base flow logged the ECO rounds of r23, r25, r31 and r35::

  [INFO FLW-0977] 9 of 16 port leaf nets buffered; before, the earliest port register lay 459 ps ahead of the mean 3.583 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0977] 5 of 16 port leaf nets buffered; before, the earliest port register lay 368 ps ahead of the mean 3.586 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 38 hold buffers.

Compared with r35's build of the same code in the working checkout:

- ``eco/6_final.def`` equals r35's once the clone's folder, which synthesis
  writes into some net names, is taken out of both;
- the layout picture drawn from ``eco/6_final.odb`` by
  ``scripts/layout_picture`` is byte for byte ``runs/r25_route.png``;
- the four drop maps of ``scripts/ir_maps`` are byte for byte
  ``doc/images/ir_*.png``;
- the record item passed against ``runs/signoff.csv`` (20 of 20 figures).

The sign-off::

  SIGNOFF OPEN sopron_fwp (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels

Every other item passed, faults with 18 of 18 bad inputs caught. The
mutants item read 23 of 30 (76.7%, bar 85%), with three others proved
equivalent and the control draw 20 of 20; the routing item's
``top_layer`` row fails as before on the 52 signal port pins on the bond
pads. Both rows are ``tool:`` rows of ``signoff/pending`` and were tried
again by this run. Setup +0.025 ns (rpt_data, func, slow) and hold
+0.080 ns (fast); ``scripts/clock_slack`` on the sign-off's timing table of
func at the slow corner: core_clk +0.150 ns, adc_clk +0.923 ns, rpt_clk
+0.025 ns, ring_clk +6.010 ns, no negative slack in any clock.

The project's scripts on the base level, all passed: views within 0.402%,
0.482% and 0.564% at the slow, typical and fast corner; scan shift of 8
chains of 660 or 661 registers; four-state on the final netlist; utilization
of the scan netlist at the floorplan 51.9% against 52%; no signal wire above Metal5;
idle ratio 9.1%; IR maps at 1.25 times the virus VDD 5.66 mV and VSS
6.14 mV against 24 mV; port skew 258 ps at the slow corner (report and
rpt_ready) and 107 ps at the fast corner (adc_shot) against 300 ps; macro
slew worst margin +0.258 ns; correlation of global routing with the
sign-off over 100 endpoints, mean -0.085 ns, largest +0.098 ns. These are
r31's figures.

ECO 1
-----

``make eco1`` logged what r37's did::

  [INFO FLW-0988] 603 cells added, 67 of them registers, 36 fanout buffers.
  [INFO FLW-0990] New cells placed at most 47.2 um from their targets.
  [INFO FLW-0992] 67 registers joined to 96 clock, reset and scan enable nets.
  [INFO FLW-0995] Chain 0: 660 registers before, 669 after.
  [INFO FLW-0995] Chain 1: 661 registers before, 670 after.
  [INFO FLW-0995] Chain 2: 661 registers before, 669 after.
  [INFO FLW-0995] Chain 3: 661 registers before, 669 after.
  [INFO FLW-0995] Chain 4: 660 registers before, 669 after.
  [INFO FLW-0995] Chain 5: 661 registers before, 669 after.
  [INFO FLW-0995] Chain 6: 661 registers before, 669 after.
  [INFO FLW-0995] Chain 7: 661 registers before, 669 after.
  [INFO FLW-0996] 844 nets routed again.
  [INFO GRT-0015] Inserted 3 diodes.
  worst slack max 0.150
  worst slack min -0.482
  [INFO FLW-0962] 40122 start cells kept, 603 ECO cells free to change.
  [INFO RSZ-0032] Inserted 13 hold buffers.
  [INFO FLW-0964] 13 cells added in the repair, 26 nets routed again.
  worst slack max 0.150
  worst slack min 0.053
  [INFO FLW-0962] 40122 start cells kept, 616 ECO cells free to change.
  [INFO RSZ-0032] Inserted 9 hold buffers.
  [INFO FLW-0964] 9 cells added in the repair, 33 nets routed again.

Each detailed route of the patch and of the two repair rounds ended with 0
violations. ``eco1/6_final.def`` equals r37's once the folders are taken out
of both, and ``eco1/eco1_cells.txt`` is byte for byte r37's, so the ECO's
cells by kind are those of the record of r35 to r37: 625 cells, 67
sg13g2_sdfrbpq_1 registers, 59 buffers (36 for fanout, the rest from ABC),
22 sg13g2_dlygate4sd3_1 hold delay cells, 16 sg13g2_or2_2 and one
sg13g2_and2_2 joins, 39 sg13g2_mux2_1 register enables and 421 other logic
cells, and the 3 antenna diodes of the router beside them.

The ECO level's sign-off::

  SIGNOFF OPEN sopron_fwp_eco1 (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

Every other item passed: frozen 5 of 5 (ports, pins, pin order, outline
and placement of the start database kept, with no exception), equiv 6 of 6
against the synthesis of the patched RTL, goals 4 of 4 (625 cells added
against at most 700; 0 moved, 0 removed, 0 resized; 1,165 nets routed
again, recorded), faults 3 of 3 (two RTL patches that break THRESHOLD_MIN,
caught by the bench, and a moved start cell, caught by frozen), and the
record item 20 of 20 against r37's figures in ``runs/signoff.csv``. The
mutants item read 23 of 30 (76.7%, bar 85%), three others proved
equivalent, control draw 20 of 20, with survivors 3, 6, 7, 8, 13, 22 and
32, those of r37; 32 is the change that is 31 in ``sopron_fwp``'s draw. The
routing item's ``top_layer`` row fails on the bond pad pins as at the base.
Both are ``tool:`` rows of ``signoff/pending``, tried again by this run.

Setup and hold of both levels, from the sign-off's figures and its timing
table of func at the slow corner (``scripts/clock_slack``):

.. list-table::
   :header-rows: 1

   * - Figure
     - sopron_fwp_eco1 (release 1.1)
     - sopron_fwp (release 1.0.1)
   * - setup, every mode and corner
     - +0.031 ns (rpt_data, func, slow)
     - +0.025 ns (rpt_data, func, slow)
   * - hold, every mode and corner
     - +0.080 ns (fast)
     - +0.080 ns (fast)
   * - core_clk WNS
     - +0.150 ns
     - +0.150 ns
   * - adc_clk WNS
     - +0.916 ns
     - +0.923 ns
   * - rpt_clk WNS
     - +0.031 ns
     - +0.025 ns
   * - ring_clk WNS
     - +5.992 ns
     - +6.010 ns
   * - standard-cell area
     - 709,739 um2
     - 699,591 um2
   * - power at the virus window (typical)
     - 94.8 mW
     - 94.4 mW
   * - worst static drop (sign-off)
     - 4.84 mV
     - 4.84 mV

No clock has negative slack at either level, so each TNS is zero.

Worst paths through the new logic, read from the sign-off's ``sta.tsv`` of
every mode (endpoints or start points among the cells of ``eco1_cells.txt``,
and the read_hold registers behind the new OR joins):

- setup, func, slow: +0.479 ns, core_addr[1] into read_hold[11];
- hold, shift, fast: +0.101 ns, minimum[12] into threshold_height[12].

Both equal r37's, read the same way. ``make pinout RUN_NAME=r39`` wrote
``doc/pinout.rst`` again from the ECO level's final database; only the run
named in its first line changed.

The project's scripts on the ECO level:

.. list-table::
   :header-rows: 1

   * - Item
     - r39
   * - views-eco1
     - pass; every clock-to-output arc within 0.401%, 0.479% and 0.558% at
       the slow, typical and fast corner; netlists of 128,537 instances
   * - scan-sim-eco1
     - pass, 8 chains of 669 or 670 registers
   * - four-state-eco1
     - pass on the final netlist
   * - utilization-eco1
     - FAIL, 56.56% on the final database against the 52% target, the open
       row ``utilization-eco1`` (the base's final database reads 56.21%)
   * - signal-layers-eco1
     - pass, 0 nets with wire above Metal5
   * - idle-ratio-eco1
     - pass, 9.2% against 15%
   * - ir-maps-eco1
     - pass; virus VDD 4.53 mV, VSS 4.92 mV; at 1.25 times the power 5.66
       and 6.14 mV against 24 mV
   * - port-skew-eco1
     - pass; 263 ps at the slow corner (report and rpt_ready), 107 ps at the
       fast corner, against 300 ps; the 67 new core_clk sinks at most
       11 ps (slow) and 9 ps (fast) from the other registers on their nets
   * - macro-slew-eco1
     - pass, worst margin +0.258 ns

Pictures
--------

``scripts/layout_picture`` drew the ECO level's final database of r39,
whole and zoomed to the cells of ``eco1_cells.txt``. Both pictures are byte
for byte ``runs/r37_route.png`` and ``runs/r37_eco1_area.png``, so no new
picture is committed.

r40: stricter antenna deck on the ECO's GDS
-------------------------------------------

The stricter copy of the kit's antenna deck from the sign-off's closing
notes (diode exemption removed) ran in KLayout on the ECO level's
``6_final.gds`` of r37, beside r39's base flow, and of r39, beside its ECO
sign-off. Each found 0 markers in its 31 rule categories, in 16 min 54 s
and 15 min 39 s, at 2.4 GB. The deck was seen to judge the ratios on r25's
GDS in r30.

r41: the mutant proofs on the patched RTL
-----------------------------------------

``formal/run`` ran in a clone of 499c94e whose ``rtl/`` had
``eco/rtl.patch`` applied, so that each proof read the RTL of release 1.1;
it took 62 min beside r39. The proofs are those of release 1.0.1, not
changed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - On the patched RTL
   * - 3
     - UNDECIDED: filter groups proved, detection groups 0, 6 and 7 of
       ``detect_pair.sv`` not proved (UNKNOWN); on 1.0.1's RTL proved
   * - 4
     - PROVED (in this level's draw the sign-off proves it equivalent)
   * - 6
     - UNDECIDED: the induction fails on the assertion that both copies'
       ``u_registers.minimum`` agree, a register that the proof's invariant
       of written values does not list; no difference from reset within
       1,125 s; on 1.0.1's RTL proved
   * - 7
     - as on 1.0.1's RTL: equivalent only under the assumed spacing of
       finished frames
   * - 8
     - as on 1.0.1's RTL: the comparison of the report sides timed out
   * - 13
     - PROVED (48 s)
   * - 22
     - UNDECIDED: the merge check of ``merge_check.v`` ends UNKNOWN, and no
       output differs within 24 core cycles of reset; on 1.0.1's RTL
       equivalent under the assumed spacing
   * - 31 (32 in this level's draw)
     - UNDECIDED: the processing proof's induction fails on the assertion
       that both copies' ``stage4_least``, a register that ECO 1 adds,
       always agree; the search from reset found no difference

So of the survivors of this level's draw the proofs carry over to release
1.1 for 13 alone. For 6 and 31 the failing assertion names a register of
ECO 1, so their invariants would have to name those registers; for 3 and 22
the failing cases were not read, and the cause there is not known. The
searches from reset that follow an undecided proof (6, 22 and 31) found no
difference at a pin within their bounds.

r42: CI
-------

``.ci/run`` on a fresh clone of 324ac77 (this record without r42) with an
empty HOME and an empty build folder passed in 8 min 49 s: both levels'
lock and design items, the ECO level's bench, coverage and mutants (23 of
30, the listed row), the early sign-off of each level, the flow through
global placement with its checks, the floorplan check and the scan shift
simulation.
