r23: make signoff on de3609d, release 1.0
=========================================

Run r23 is ``make signoff`` on commit de3609d, built from a fresh clone in
``build/release/de3609d`` into an empty build folder. It judges release 1.0.
Commit de3609d holds the flow, constraints and RTL of ffd434c (run r21)
unchanged, and ``runs/signoff.csv`` recorded from r21's database. The flow
took 2 h to the GDS after the second ECO round, the sign-off 1 h 14 min and
the project's scripts 30 min, on the same pinned thread counts as r21.

Flow
----

The ECO rounds logged what r21's did::

  [INFO FLW-0977] 9 of 16 port leaf nets buffered; before, the earliest port register lay 459 ps ahead of the mean 3.583 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0977] 5 of 16 port leaf nets buffered; before, the earliest port register lay 368 ps ahead of the mean 3.586 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 38 hold buffers.

Sign-off
--------

::

  PASS  slack        57 of 57 items passed, 733 s
  PASS  clocks       18 of 18 items passed, 1891 s
  PASS  electrical   28 of 28 items passed, 732 s
  PASS  power        5 of 5 items passed, 1441 s
  PASS  ir           2 of 2 items passed, 1728 s
  PASS  drc          3 of 3 items passed, 4418 s
  PASS  lvs          24 of 24 items passed, 1116 s
  PASS  bench        17 of 17 items passed, 1510 s
  PASS  gatesim      24 of 24 items passed, 3643 s
  OPEN  mutants      1 of 2 items passed, 4159 s
  OPEN  routing      5 of 6 items passed, 621 s
  PASS  record       20 of 20 items passed, 0 s
  N/A   lock         there is no ../shared/lock, so nothing was compared
  SIGNOFF OPEN sopron_fwp (not signed off): 27 passed; open: mutants, routing;
  not applicable: lock, frozen, rebuilt, levels, faults

The record item now passes: all 18 recorded figures equal those written
from r21's database. The other figures of ``report.json`` were compared with
those that r21's record and the README quote (below), and are equal; r21's
own ``report.json`` is gone, so no whole comparison was made. The eight
surviving mutants are
those of r21 (numbers 3, 4, 6, 7, 8, 13, 22 and 31). The routing item's
``top_layer`` row fails as before, on the 52 signal port pins on the bond
pads, and stays under its ``tool:`` pending row. The lock item is not
applicable in the clone, which lies outside the project's folder tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r23
   * - setup, func slow
     - +0.025 ns (rpt_data[3])
     - +0.025 ns (rpt_data[3])
   * - hold, fast
     - +0.080 ns
     - +0.080 ns
   * - clock slew, typical
     - 84.9 ps
     - 84.9 ps
   * - power at the virus window
     - 94.44 mW
     - 94.44 mW
   * - static drop VDD / VSS
     - 4.46 / 4.84 mV
     - 4.46 / 4.84 mV
   * - DRC / LVS
     - 0 / pass
     - 0 / pass
   * - mutants, all / control
     - 22 of 30 / 20 of 20
     - 22 of 30 / 20 of 20
   * - excepted endpoints
     - 21,622
     - 21,622
   * - cell area, wire length
     - 699,591 um2, 2,360,072 um
     - 699,591 um2, 2,360,072 um

Own scripts
-----------

Every item of the release script passed, with r21's results:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - views
     - pass; LEF (56 pins), three Liberty models (56 pins, 91 arc sets),
       both netlists (128,518 instances) read back
   * - scan shift simulation
     - pass, 8 chains of 660 or 661 flops
   * - four-state, final netlist
     - pass
   * - utilization
     - pass, 51.9%
   * - signal layers
     - pass, 0 nets with wire above Metal5; 52 bond pad pins listed
   * - idle ratio
     - pass, 9.1%
   * - IR maps
     - pass; virus VDD 4.53 mV, VSS 4.91 mV; at 1.25 times the power 5.66
       and 6.14 mV against 24 mV
   * - port skew (DR-18)
     - pass; 258 ps at the slow corner (report and rpt_ready), 107 ps at
       the fast corner, against 300 ps
   * - macro slew
     - pass, worst margin +0.258 ns (report FIFO A_ADDR[0])
   * - correlation
     - grt against signoff -0.085 ns on average (max +0.098 ns), routed
       against signoff +0.265 ns

The layout picture (``runs/r23_route.png``, now ``runs/r25_route.png``)
and the four drop maps are byte for byte those of r21. ``doc/pinout.rst`` was written again from r23's
database and differs from r21's only in its run name. The database and GDS
checksums were not compared with r21's, whose build folder is gone.
