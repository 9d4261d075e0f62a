r19: make signoff on af8dd4d
============================

Run r19 is ``make signoff`` on commit af8dd4d, built from a fresh clone in
``build/release/af8dd4d``. Against r17 it brings the changes judged in r18:
the kit's wire values for the flow's estimates (``flow/layer_rc.tcl``), the
adc_clk port registers buffered towards the clock's mean after the tree,
and a buffer beside each SRAM input with a distant driver. The flow took
about 1 h 55 min to the GDS after the second ECO round, and the sign-off
1 h 10 min.

Flow
----

With the kit's values the placement changed, and the tree step found the
port registers up to 512 ps ahead of the adc_clk mean and left them within
74 ps (48 buffers on 17 leaf nets). 77 SRAM inputs got a buffer. Global
routing's repair ended at -0.123 ns by its own estimate, with 40 endpoints
left, 517 buffers inserted and 339 cells resized.

.. list-table:: Setup and hold by the sign-off's extraction, func mode
   :header-rows: 1

   * - Layout
     - r12 and r17
     - r19
   * - routed, before the ECO
     - -2.155 / -0.029 ns
     - -0.010 / +0.018 ns
   * - ECO round 1
     - 41 long nets buffered, 61 hold buffers, 305 nets routed again
     - 1 long net buffered, 15 hold buffers, 31 nets routed again
   * - after round 1
     - +0.120 / -0.011 ns
     - +0.115 / +0.045 ns
   * - ECO round 2 (hold margin 0.08 ns)
     - 52 hold buffers, 130 nets routed again
     - 50 hold buffers, 100 nets routed again
   * - after round 2, every mode
     - +0.120 / +0.047 ns (r17)
     - +0.115 / +0.076 ns

``scripts/compare_paths`` on r19's base layout, the sign-off's 100 worst
endpoints (func, slow corner)::

  grt against signoff: 100 endpoints, mean -0.107 ns, max +0.133 ns at u_core.u_filter.g_tap[9].tap_triple[12]$_DFF_PN0_/D
  routed against signoff: 100 endpoints, mean +0.261 ns, max +0.342 ns at u_core.u_filter.g_tap[9].tap_triple[11]$_DFF_PN0_/D
  grt: worst -0.1639 ns, 28 endpoints below zero of 100
  routed: worst 0.1916 ns, 0 endpoints below zero of 100
  signoff: worst -0.0101 ns, 1 endpoints below zero of 100

Global routing's estimate now lies slightly on the safe side of the
sign-off's (r12: +1.302 ns on average, up to +2.787 ns), so the repair at
global routing closed what r12 left to the ECO. The accumulator clock gate
enables, r12's worst paths before the ECO, are not among the 100 worst
endpoints. The flow's own final report still reads 0.26 ns optimistic,
because it times slow-corner cells with the typical extraction (r18).

Sign-off
--------

::

  FAIL  electrical   28 of 29 items passed, 748 s
          fail pending/*: nothing fails under the pending row sopron_fwp:electrical: remove the row
  FAIL  slack        57 of 58 items passed, 750 s
          fail pending/*: nothing fails under the pending row sopron_fwp:slack: remove the row
  FAIL  clocks       15 of 18 items passed, 2162 s
          fail slew/func/typ_1p20V_25C: 162.54 ps (at most 150), u_core.g_channel[2].u_sample_fifo.u_rd_gray_sync.stage1[3]$_DFF_PN0_/CLK; 2 of 5318 pins over
  FAIL  record       19 of 20 items passed
          fail power_mw: 94.45, recorded as 33.502 (within 0.67)
  SIGNOFF FAIL sopron_fwp (not signed off): 23 passed; failed: slack, clocks, electrical, record;
  open: mutants, routing

Every slack and electrical item passed; those two checks failed only on
pending rows written before the run. The clock slew miss is new: two
synchronizer registers of channel 2's sample FIFO, 289 and 294 um from a
buf_16 of the free capture clock whose net carries 1,189 um of wire, lie
just inside the 300 um from which the tree step buffers distant sinks. In
r12 and r17 the same synchronizer's stage 2 had read 149.6 ps, so this
net was marginal before the placement moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r19
   * - setup, func slow
     - +0.120 ns
     - +0.115 ns
   * - hold, fast
     - +0.047 ns
     - +0.076 ns
   * - clock slew, typical
     - 149.6 ps
     - 162.5 ps, 2 pins over
   * - electrical
     - 1 pin over (0.627 ns, SRAM input)
     - pass
   * - power at the virus window
     - 93.7 mW
     - 94.5 mW
   * - static drop VDD / VSS
     - 4.07 / 4.45 mV
     - 4.45 / 4.86 mV (0.37% / 0.41%)
   * - DRC / LVS
     - 0 / pass
     - 0 / pass
   * - mutants, all / control
     - 22 of 30 / 19 of 20
     - 22 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 97.5%
     - 100% / 97.8%
   * - cell area, wire length
     - 695,986 um2, 2,371,312 um
     - 700,083 um2, 2,360,672 um

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass, 8 chains of 660 or 661 flops
   * - four-state, final netlist
     - pass
   * - utilization
     - pass, 51.9%
   * - signal layers
     - pass, 0 nets with wire above Metal5; 52 bond pad pins listed
   * - idle ratio
     - pass, 9.0% (5.81 mW idle against 64.47 mW, standard cells)
   * - IR maps
     - pass; virus VDD 4.51 mV, VSS 4.93 mV; at 1.25 times the power 5.64
       and 6.17 mV against 24 mV; worst point 41 um below bank c1_p0, 21 um
       from the nearest filter cell, where the grid takes 8.8% of the Metal5
       tracks
   * - port skew (DR-18)
     - **FAIL** at the slow corner: report and rpt_ready 383 ps, adc_ch3
       315 ps ahead of the adc_clk mean (3.309 ns); pass at the fast corner
       (162 ps)
   * - macro slew
     - pass, worst margin +0.263 ns (bank c3_p0 B_ADDR[3]); r17: -0.032 ns
   * - correlation
     - ran; figures above

The tree step had left the port registers within 74 ps of the mean by the
placement estimate. After routing the mean of the 723 adc_clk registers,
most of them behind the capture clock gate with long leaf wires, lies 0.3 ns
further from the short port branches. In r12 the same drift was about
90 ps. The step's target has to allow for it, or the step has to run where
the clock wires are known; neither has been tried.

Hand-off views
--------------

``make views`` wrote and read back the LEF abstract (56 pins on the bond
pads, obstructions on Metal1 to TopMetal2), the three Liberty models (56
pins, 91 arc sets each), both netlists (128,488 instances) and copied the
sign-off's SPEF and the mode SDCs. ``doc/pinout.rst`` was written from r19's
database.

After r19
---------

The distance from which the tree step buffers distant sinks is now 200 um
(ad3679d). On r19's placement the tree step then added 58 distant-sink
buffers instead of 38 and put the two registers 14 um from a buffer of
their own; that tree was not routed.

A second whole sign-off run on r19's database, from a checkout of af8dd4d
whose pending list had lost the rows for slack and electrical limits (the
clock slew row was added after it started), wrote ``runs/signoff.csv``
(``signoff run --record``)::

  SIGNOFF FAIL sopron_fwp (not signed off): 25 passed; failed: clocks;
  open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal the release run's. The clock slew item is its only
failure, and it now stands in the pending list, so no other check of r19
fails outside that list.
