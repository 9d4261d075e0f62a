r35 to r37: ECO 1 on the database of release 1.0.1
==================================================

Runs r35 to r37 build release 1.1 in the working checkout, on the build
folder of this machine, and not from a fresh clone. r35 rebuilds release
1.0.1 (``make eco``) and signs it off. r36 is the development of ECO 1 on
that database, with its first sign-off of the ECO level. r37 is ``make
eco1`` on commit ee646ba and the sign-off of both levels, with the project's
scripts on the ECO level's database. The release run of 1.1 (``make
signoff`` from a fresh clone of the closing commit) was not made.

r35: release 1.0.1 again
------------------------

``make eco`` on commit 698571a, whose flow, RTL and constraints are those of
5b73669, logged the ECO rounds of r23, r25 and r31::

  [INFO FLW-0977] 9 of 16 port leaf nets buffered; before, the earliest port register lay 459 ps ahead of the mean 3.583 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0977] 5 of 16 port leaf nets buffered; before, the earliest port register lay 368 ps ahead of the mean 3.586 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 38 hold buffers.

The flow took 61 minutes to the GDS after the second ECO round. The layout
picture of ``eco/6_final.odb`` is byte for byte ``runs/r25_route.png``, and
the sign-off's figures equal r31's: setup +0.025 ns (rpt_data[3]), hold
+0.080 ns, standard-cell area 699,591 um2, VDD drop 4.84 mV. The sign-off
ended in SIGNOFF FAIL on its faults item alone, 16 of 18. Commit 698571a
moved the modes to ``signoff/sopron_fwp_die.toml``, which both levels
include, and ``scripts/write_views`` still read them from
``signoff/sopron_fwp.toml``, so the two views faults failed on their clean
copy. Commit ee646ba reads the shared file, and the faults item then passed
18 of 18 on its own (``--only faults``).

r36: the ECO's development
--------------------------

The ECO script ``eco/eco1.tcl`` was first run on the base variant's final
database (variant ``eco1_try``). It placed the cells, joined clock, reset and
scan, stitched the chains and routed 648 nets with no DRC marker, and the
sign-off's equiv, structure and crossings items passed on it, as did the
scan shift of all eight chains. Then on ``eco/6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup / hold before repair (slow / fast)
     - Cause
     - Fix
   * - Yosys ``abc`` with its default script
     - -1.052 / -0.464 ns
     - F + 16 M took 20 gates of strength 1, 7.2 ns from floor_held to
       least_level at the slow corner
     - the flow's carry map and ABC speed script, with the flow's driver and
       load (``make eco1-logic``)
   * - joins in series with the old next values
     - -0.408 / -0.468 ns
     - the AND on stage4_above's D pin lengthened the 40-bit threshold
       compare, the release's critical core path, by 0.65 ns
     - the RTL registers y > F + 16 M beside stage4_above as stage4_least,
       and the peak search reads both; the joins are one kit cell each,
       placed at their register
   * - setup repair with rebuffering
     - \-
     - RSZ-0074: no global routes for the new nets on the routed database
     - sizing only (``-skip_buffering``)
   * - hold repair with the start cells untouchable
     - \-
     - RSZ-3009 on core_wdata[9]'s output, which also drives a start cell
     - the start cells are held untouchable for the setup repair alone; the
       hold repair only inserts delay cells
   * - r36's ECO level sign-off
     - +0.150 / -0.458 ns
     - SIGNOFF FAIL on electrical: one buffer took all the new loads of a
       start net, up to 10 against the fanout limit of 8
     - the new loads of a start net go behind buffers of at most 8 loads,
       with one more buffer ahead of them where the net has no room

Apart from electrical and the missing row of ``runs/signoff.csv``, r36's
sign-off passed every item, frozen and equiv among them, with 614 cells
added, setup +0.032 ns and hold +0.080 ns.

r37: the ECO log
----------------

``make eco1`` (run here as the patch step and ``make eco1-repair``):

::

  [INFO FLW-0988] 603 cells added, 67 of them registers, 36 fanout buffers.
  [INFO FLW-0990] New cells placed at most 47.2 um from their targets.
  [INFO FLW-0992] 67 registers joined to 96 clock, reset and scan enable nets.
  [INFO FLW-0996] 844 nets routed again.
  [INFO GRT-0015] Inserted 3 diodes.
  worst slack max 0.150
  worst slack min -0.482
  [INFO RSZ-0032] Inserted 13 hold buffers.
  [INFO FLW-0964] 13 cells added in the repair, 26 nets routed again.
  worst slack max 0.150
  worst slack min 0.053
  [INFO RSZ-0032] Inserted 9 hold buffers.
  [INFO FLW-0964] 9 cells added in the repair, 33 nets routed again.

Each detailed route ended with 0 violations. The incremental global routes
print no overflow table, and none reported overflow.

Cells of the ECO by kind (``eco1/eco1_cells.txt``, 625, without the 3
antenna diodes): 67 sg13g2_sdfrbpq_1, 59 buffers (36 for fanout, the rest
from ABC), 22 sg13g2_dlygate4sd3_1 hold delay cells, 16 sg13g2_or2_2 and one
sg13g2_and2_2 joins, 39 sg13g2_mux2_1 register enables and 421 other
logic cells. The 67 registers are THRESHOLD_MIN (16), the upper write data
byte of the ring that release 1.0.1 left out because no register read it
(8), M at the channel start (16), F + 16 M above its low four bits (26,
which equal the noise floor's), and stage4_least (1).

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Registers before
     - 660
     - 661
     - 661
     - 661
     - 660
     - 661
     - 661
     - 661
   * - Registers after
     - 669
     - 670
     - 669
     - 669
     - 669
     - 669
     - 669
     - 669

Worst paths through the new logic in the sign-off's timing (``sta.tsv`` of
each mode and corner):

- setup, func, slow: +0.479 ns, core_addr[1] through the read multiplexer
  and the new OR into read_hold[11];
- hold, func and shift, fast: +0.101 ns, minimum[12] (register clock) into
  threshold_height[12] (processing clock).

The picture of the whole die is ``runs/r37_route.png`` and of the changed
area ``runs/r37_eco1_area.png``, with the ECO's cells in red. The register
file and ring cells lie north of the centre, the detection cells to their
east. Hold delay cells and a few scan links lie further away.

r37: sign-off and scripts
-------------------------

The variant was built as ``eco1b`` beside r36's ``eco1`` and renamed to
``eco1`` afterwards. The rename came while ``flow/seal_fill.py`` still wrote
the GDS, so the first sign-off of r37 read a GDS without seal ring and fill
and failed DRC on the density rules alone. The seal ring and fill were drawn
again from ``6_1_merged.gds`` by ``flow/seal_fill.py``, and the sign-off was
run again with ``--record``::

  SIGNOFF OPEN sopron_fwp_eco1 (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, record

The record item wrote the level's 18 figures into ``runs/signoff.csv``
instead of comparing them. The goals item read 625 cells added, 0 moved,
removed or resized, and 1,165 nets routed again. Setup is +0.031 ns at the
report bus (func, slow) and hold +0.080 ns (fast), against +0.025 and +0.080
ns for release 1.0.1 in r35. ``scripts/clock_slack``, which reads the
sign-off's own timing table of func at the slow corner (and stops on a
missing table), gives for r37 and r35:

.. list-table::
   :header-rows: 1

   * - Clock
     - r37 WNS (ns)
     - r35 WNS (ns)
   * - core_clk
     - +0.150
     - +0.150
   * - adc_clk
     - +0.916
     - +0.923
   * - rpt_clk
     - +0.031
     - +0.025
   * - ring_clk
     - +5.992
     - +6.010

No clock has negative slack, so TNS is zero for each.

The project's scripts on the ECO level's database:

.. list-table::
   :header-rows: 1

   * - Script
     - r37
     - Release 1.0.1
   * - scan_shift_sim
     - pass, 8 chains of 669 or 670
     - pass, 660 or 661 (r31)
   * - four_state_sim on the final netlist
     - pass
     - pass (r31)
   * - utilization
     - FAIL, 56.56% (open row utilization-eco1)
     - 56.21% on its final database, 51.9% on the scan netlist (r31)
   * - signal_layers
     - pass, 0 nets above Metal5
     - pass (r31)
   * - idle_ratio
     - pass, 9.2%
     - 9.1% (r31)
   * - ir_maps at 1.25 times the virus
     - pass, VDD 5.66 mV, VSS 6.14 mV
     - the same (r31)
   * - port_skew (DR-18)
     - pass, 263 ps slow, 107 ps fast; 67 new sinks at most 11 ps from
       their leaf nets' other registers
     - 258 ps and 107 ps (r31)
   * - macro_slew
     - pass, +0.258 ns
     - +0.258 ns (r31)
   * - write_views (release 1.1)
     - pass, arcs within 0.40%, 0.48% and 0.56%
     - 0.40%, 0.48% and 0.56% (r31)
   * - pinout
     - pass, ``doc/pinout.rst`` written from r37's database
     - r25

The ECO level's CI steps (bench with 12 runs in 10.5 s of wall time,
coverage, mutants 23 of 30 and 20 of 20, and the early sign-off of the
patched synthesis) passed in the working checkout.

r38: CI
-------

``.ci/run`` on a fresh clone of ee646ba with an empty HOME passed in 10 min
0 s, beside r37's flow. Not run in r35 to r38: the release run of 1.1, the
stricter antenna deck of the sign-off's closing notes on the ECO's GDS, and
the project's mutant proofs on the patched RTL.
