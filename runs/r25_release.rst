r25: make signoff on 70cb424, candidate for release 1.0.1
========================================================

Run r25 is ``make signoff`` on commit 70cb424, built from a fresh clone in
``build/release/70cb424`` into an empty build folder. It judges the
candidate for release 1.0.1. Its RTL, constraints, flow settings and
Makefile are those of release 1.0 (de3609d, run r23), apart from comments in
``flow/pdn.tcl``. It adds the faults of the sign-off configuration, the
fixed Liberty writer with its comparison, the lock item of the release
summary and the new limits of ``scripts/check_floorplan.py`` and
``scripts/utilization``. The flow took 1 h 53 min to the GDS after the
second ECO round, the sign-off 1 h 38 min and the project's scripts
19 min, on the same pinned thread counts as r23, with the proofs of
run r26 and a CI run on the same machine for part of the time.

Layout
------

The ECO rounds logged what r23's did::

  [INFO FLW-0977] 9 of 16 port leaf nets buffered; before, the earliest port register lay 459 ps ahead of the mean 3.583 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0977] 5 of 16 port leaf nets buffered; before, the earliest port register lay 368 ps ahead of the mean 3.586 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 38 hold buffers.

r23's build folder was kept, so the results were compared with it. The
GDS and database files differ in their checksums, but only through two
things that are not layout. Synthesis writes the absolute path of each
source file into some net names (``booth_term$func$/var/cache/.../de3609d/rtl/fwp_filter.v:225$...``),
so the clone's folder name, the commit's short hash, stands in them. The
GDS also holds the date of writing in its BGNLIB and BGNSTR records. With
``de3609d`` replaced by ``70cb424`` in r23's files:

.. list-table::
   :header-rows: 1

   * - File
     - Compared
     - Result
   * - ``eco/6_final.gds``, ``base/6_final.gds``
     - every GDS record
     - 8,820,165 and 8,817,409 records, equal apart from the dates of 301
       BGNLIB and BGNSTR records each
   * - ``eco/6_final.odb``
     - DEF written from each database by OpenROAD
     - 794,479 lines, equal
   * - ``base/6_final.def``, ``eco/6_final.v``
     - the files themselves
     - equal
   * - ``eco/6_final.spef``
     - the file itself
     - equal apart from its date line
   * - ``eco/6_final.odb``, ``base/6_final.odb``
     - the files themselves
     - 1,001 bytes differ, in the order of a table of names

The layout picture drawn from r25's database is byte for byte r23's
(``runs/r25_route.png``, renamed from ``r23_route.png``).

Sign-off
--------

::

  PASS  slack        57 of 57 items passed, 510 s
  PASS  clocks       18 of 18 items passed, 1321 s
  PASS  electrical   28 of 28 items passed, 505 s
  PASS  power        5 of 5 items passed, 649 s
  PASS  ir           2 of 2 items passed, 2762 s
  PASS  drc          3 of 3 items passed, 5538 s
  PASS  lvs          24 of 24 items passed, 1156 s
  PASS  bench        17 of 17 items passed, 2706 s
  PASS  gatesim      24 of 24 items passed, 3461 s
  OPEN  mutants      1 of 2 items passed, 3973 s
  OPEN  routing      5 of 6 items passed, 608 s
  ERROR faults       16 of 18 items passed, 224 s
          error unset_clock_arcs: the command fails without the fault: make[1]: *** [Makefile:169: views] Error 1
          error missing_spef: the command fails without the fault: make[1]: *** [Makefile:169: views] Error 1
  PASS  record       20 of 20 items passed, 0 s
  N/A   lock         there is no ../shared/lock, so nothing was compared
  SIGNOFF FAIL sopron_fwp (not signed off): 27 passed; failed: faults; open: mutants,
  routing; not applicable: lock, frozen, rebuilt, levels

The faults item failed, and the fault is the project's. The two faults of
the hand-off views ran ``make views`` on the first ECO round's layout with
the sign-off's extraction in ``build/signoff/eco_input/2``. The sign-off's
copy of the build lacked those files, although the faults named them in
their needs, so the views command failed on the clean copy already
(``write_views: missing
build/signoff/eco_input/2/parasitics/slow_1p08V_125C.spef``). That folder
is the output of an earlier sign-off run and holds its ``report.json``. In
r24 the same SPEF files had been copied by hand into a folder without such
a report, and they were copied there. Which rule of the sign-off leaves
them out was not found. The other 16 faults were
caught as in r24. Commit 9a486d0 gives the two views faults the flow's
extraction of the first ECO round for every corner. Run r27, ``signoff run
signoff/sopron_fwp.toml --only faults -j 4`` of that commit in a fresh
clone whose build folder is a link to r25's, then gave::

  PASS  faults       18 of 18 items passed, 542 s
          pass missing_spef: the command exited with 2 and printed 'write_views: missing build/fault_spef/typ_1p20V_25C.spef'
          pass unset_clock_arcs: the command exited with 2 and printed "the sign-off's timing has no path rpt_clk adc_clk fall rise"

A whole run of the faults item with the rest of the sign-off has not been
made on that commit.

Every other item repeated r23. All 109 figures of ``report.json`` equal
r23's apart from the RTL simulation's run time (16.875 s against 16.959 s),
and the record item passed against ``runs/signoff.csv``, which was not
renewed. The eight surviving mutants are r23's (3, 4, 6, 7, 8, 13, 22 and
31), with 22 of 30 caught: the sign-off's bounded proof of mutant 4 did not
finish within its limit in this run either. The twelve bench logs equal
r23's apart from the clone's folder name and the simulator's wall time.
The routing item's ``top_layer`` row fails as before, on the 52 signal port
pins on the bond pads.

Own scripts
-----------

Every item of the release script passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - lock
     - pass, ``signoff lock`` in the working checkout
   * - views
     - pass; LEF (56 pins), three Liberty models (56 pins, 90 arc sets),
       both netlists (128,518 instances) read back; every clock-to-output
       arc of the models within 0.402%, 0.482% and 0.564% at the slow, typical and fast corner of the layout's timing
   * - scan shift simulation
     - pass, 8 chains of 660 or 661 flops
   * - four-state, final netlist
     - pass
   * - utilization
     - pass, 51.9%, under the 52% target
   * - signal layers
     - pass, 0 nets with wire above Metal5; 52 bond pad pins listed
   * - idle ratio
     - pass, 9.1%
   * - IR maps
     - pass; virus VDD 4.53 mV, VSS 4.91 mV; at 1.25 times the power 5.66
       and 6.14 mV against 24 mV
   * - port skew (DR-18)
     - pass; 258 ps at the slow corner (report and rpt_ready), 107 ps at
       the fast corner (adc_shot), against 300 ps
   * - macro slew
     - pass, worst margin +0.258 ns
   * - correlation
     - grt against signoff -0.085 ns on average (max +0.098 ns), routed
       against signoff +0.265 ns

``make views`` compared every clock-to-output arc of each model, timed as
a black box at the 10 pF board load, with the layout timed on the
sign-off's libraries and parasitics (``views/logs/compare_CORNER.txt``).
rpt_data[3] is the slowest bit of the report bus. In ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Model
     - Layout
     - Difference
   * - slow
     - rpt_clk, adc_clk rise to rise
     - 5.7553
     - 5.7439
     - +0.199%
   * - slow
     - rpt_clk, adc_clk fall to fall
     - 6.1571
     - 6.1469
     - +0.165%
   * - slow
     - rpt_data[3], adc_clk rise to rise / fall
     - 10.7824 / 10.6454
     - 10.7422 / 10.6051
     - +0.374% / +0.380%
   * - typical
     - rpt_clk, rise to rise
     - 3.5504
     - 3.5417
     - +0.245%
   * - typical
     - rpt_clk, fall to fall
     - 3.5822
     - 3.5748
     - +0.206%
   * - typical
     - rpt_data[3], rise to rise / fall
     - 6.7357 / 6.4187
     - 6.7049 / 6.3888
     - +0.459% / +0.467%
   * - fast
     - rpt_clk, rise to rise
     - 2.4859
     - 2.4787
     - +0.290%
   * - fast
     - rpt_clk, fall to fall
     - 2.3470
     - 2.3400
     - +0.298%
   * - fast
     - rpt_data[3], rise to rise / fall
     - 4.6347 / 4.2814
     - 4.6103 / 4.2580
     - +0.529% / +0.549%

The model is slower by a few tenths of a percent everywhere. It is written
with the kit's standard cell Liberty, and the layout is timed with the
flow's copy of it, whose pin capacitance ranges differ. The layout's
timing here leaves out the board's driving cell on adc_clk and the
derates, as the model does. Two checks were made by hand on r23's layout,
which r25 built again: with the kit's copy on both sides the two agree to
within 1e-6 ns, and with the driving cell and derates restored the layout's
timing gave the sign-off's own setup report at the slow corner
(rpt_data[3] 11.5959 ns, rpt_clk 5.6867 to 6.3476 ns).

The Liberty models now hold 90 arc sets where r23's held 91: rpt_clk has
one combinational arc from adc_clk in place of its two clock arcs. The LEF,
both netlists, the SPEF and the SDC are as r23 wrote them.
The logs of port skew, macro slew and correlation equal r23's apart from
the clone's folder name, and so do the four drop maps, byte for byte.
``doc/pinout.rst`` was written again from r25's database and differs from
r23's only in its run name.
