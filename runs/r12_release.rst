r12: make signoff on commit 322bf89, from a fresh clone
=========================================================

``make signoff`` (scripts/release) cloned commit 322bf89 into
build/release/322bf89 with an empty build folder, ran the flow to GDS, the
routed-database ECO (``make eco``, with the sign-off's own parasitics of the
flow's layout), the whole sign-off run and the project's own scripts. It is
the first end-to-end run of make signoff through the ECO. Started 18:33,
flow and ECO done at 20:21, sign-off done at 21:24 (63 minutes).

Flow stage times (s): synthesis 49, floorplan 58, global placement 249,
resizing 150, detailed placement 112, clock tree 552, global routing 1,185,
detailed routing 1,375, final report 232. Global routing overflow 0;
detailed routing ended with 0 violations and no antenna violation.

The ECO started at -2.155 ns of setup and -0.029 ns of hold (the sign-off's
extraction), buffered 41 long nets at their drivers, resized 54 gates,
swapped 23 pin pairs and added 61 hold buffers; 305 nets were routed again.
These ECO figures, and the slack and clock figures below, equal those of the
working build's run r11.

Sign-off
--------

Verdict: SIGNOFF FAIL, 22 checks passed; failed clocks (only on its pending
row, which named a miss that no longer occurs), electrical and record; open
mutants, routing, drc and slack.

.. list-table::
   :header-rows: 1

   * - Item
     - r09
     - r12
   * - setup, worst (func, slow)
     - -0.288 ns, 35 endpoints
     - +0.120 ns
   * - hold, worst
     - -0.229 ns (shift and capture, slow)
     - -0.011 ns, 1 endpoint (fast, every mode)
   * - clock slew at typical
     - 309 ps on 17 pins
     - 149.6 ps at most (limit 150), 0 of 5,316 pins over
   * - port skew items
     - pass
     - pass
   * - electrical
     - pass
     - 1 pin over its slew limit at the slow corner: report_hi A_DIN[19],
       0.627 ns against the SRAM's 0.595 ns
   * - DRC (kit deck)
     - 4 markers in 3 rules (density)
     - 1,271 markers in TM2Fil.b (TopMetal2 fill spacing); every density
       rule passed
   * - LVS
     - pass
     - pass
   * - static drop at the virus workload
     - VDD 1.78 mV, VSS 1.88 mV
     - VDD 1.71 mV (0.143%), VSS 1.83 mV (0.152%)
   * - power at the virus workload
     - 33.5 mW
     - 33.5 mW
   * - standard cell area
     - 706,150 um2
     - 694,924 um2
   * - wire length, vias
     - 2,399,400 um
     - 2,370,872 um (Metal4 473,146, Metal5 538,433), 270,013 vias
   * - coverage
     - pass
     - lines 100%, branches 97.5%
   * - mutants
     - 22 of 30, control 19 of 20
     - the same

Worst slack by mode and corner (ns), setup / hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow
     - typical
     - fast
   * - func
     - +0.120 / +0.149
     - +2.286 / +0.103
     - +3.312 / -0.011
   * - shift
     - +1.390 / +0.149
     - +3.667 / +0.101
     - +4.915 / -0.011
   * - capture
     - +1.390 / +0.149
     - +3.667 / +0.101
     - +4.915 / -0.011

In shift and capture the worst recovery check (rst_n to the filter's
resets, +0.828 ns at the slow corner) lies below the setup figure given
here; an earlier version of this table gave the recovery figures in place of
setup. The hold miss is one scan path, u_filter.tap_values[95] to accumulator 0's
read_data0[27] SCD; the ECO's hold repair had read +0.051 ns for it in its
session. A second ECO round from the first round's sign-off parasitics, hold
only with a 0.08 ns margin, was tried on the working build (52 hold
buffers, 130 nets routed again) and read setup +0.120 ns and hold
+0.047 ns in the sign-off's slack item; it is not part of make eco yet.

The TopMetal2 markers come from the fill: where the window-aware fill of
commit 322bf89 fills a tile in full, it picks 8.8 um squares on the 11 um
grid, 2.2 um apart against the 3.0 um the kit asks. flow/seal_fill.py now
leaves out squares that break a layer's spacing; run r13 checks that.

The record item failed because runs/signoff.csv still held r09's figures.

The project's own scripts
-------------------------

Run by make signoff on the r12 database, with the results in the clone's
build/checks:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift (final database)
     - pass: 8 chains, 5,286 registers, 660 or 661 each
   * - four-state simulation (final netlist)
     - pass: no control output unknown after reset; 32 bytes moved on the
       report bus by 45.9 us
   * - utilization (scan netlist)
     - pass: 51.9%
   * - signal layers
     - pass: 0 of 39,671 routed nets with wire above Metal5; 52 bond pad
       pins listed
   * - idle ratio (final SPEF, typical corner)
     - pass: 9.2% (standard cells 5.86 mW idle against 63.71 mW at the
       virus window; macros and pads left out)
   * - IR maps (kit resistances, typical corner)
     - pass: virus window 74.6 mW, VDD 4.13 mV (0.34%), VSS 4.52 mV (0.38%);
       idle 5.93 mW, 1.27 and 1.36 mV
   * - port skew (sign-off parasitics)
     - FAIL at the slow corner: adc_ch2, adc_ch3, adc_shot, report and
       rpt_ready 351 to 370 ps from the mean arrival of all 723 adc_clk
       registers (limit 300 ps, DR-18); pass at the fast corner, 179 ps at
       most

The port skew script measures each port group against the mean of every
register of its clock, as DR-18 states it. The capture pad registers and the
report registers sit at about 2.60 ns at the slow corner, while the clock's
registers average 2.97 ns; r09 had 157 ps at most. The tree step balances the
capture branch against the report branch (84 ps apart) but not against the
clock's mean. Which of this landing's tree changes moved the mean was not
analysed; the buffers ahead of distant sinks are the first suspect, since
many of the adc_clk registers that they drive are far from the pads. The sign-off's own port skew
items measure against the mean of the 43 port registers, with a limit of
0.5 ns, and pass.

