r09: timing repair on the routed database, second whole sign-off run
=====================================================================

The flow runs no timing repair after detailed routing, and r08's sign-off
found the slack that the routed wires cost: -1.160 ns in functional mode at
the slow corner, on paths through long wires driven by small gates. ``make
eco`` repairs the routed database of r08 with flow/eco.tcl as the flow
variant eco, writes its final report and GDS, and draws the seal ring and
fill again. The whole sign-off run was then made on that variant.

The script
----------

flow/eco.tcl reads the routed database with the flow's constraints (the test
clock standing for shift and capture, the report bus left out as in the
clock tree hook) and the final report's SPEF. Two copies of the SPEF carry
the sign-off's capacitance scaling, 1.12 at the slow corner and 0.88 at the
fast one. Its starting slack equalled the sign-off's: -1.160 ns setup and
-0.029 ns hold. Then, with the fillers removed and incremental global routing
open:

1. A buf_8 at the centre of the sinks of each clock net whose sinks see a
   slow-corner slew over 0.20 ns (8 nets).
2. A buf_8 beside each driver on a failing path whose output slew exceeds
   0.50 ns (19 nets).
3. repair_timing for setup (margin 0.10 ns) and hold (margin 0.05 ns): 34
   gates resized, 18 pin swaps, 44 hold buffers.
4. Detailed placement, the wires of the 432 nets on new, resized or moved
   cells destroyed, global routing closed, detailed routing, one round of
   antenna repair, fillers.

The repair estimated -0.621 ns for setup at the end: new nets have no
parasitics in the session (EST-0027, wire load models), so the buffering
moves could not be judged (RSZ-0075 on the long nets).

A second round, on a fresh extraction of the first round's routing, was
tried as the variant eco2 and did not finish: global routing's incremental
mode then refused a rerouted net (``RSZ-0074 Failed to build tree from
global routes``), and with global routing made afresh first, repair_timing
stopped with a segmentation fault. It is not part of the script.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - r08 (flow)
     - r09 (eco)
   * - setup/func/slow
     - -1.160 ns, 56 endpoints, TNS -18.88 ns
     - -0.288 ns, 35 endpoints, TNS -2.67 ns
   * - hold, worst
     - -0.029 ns (fast), 7 endpoints
     - -0.229 ns (shift and capture, slow), -0.178 ns (func, fast), 50
       endpoints
   * - clocks/slew at typical
     - 293 ps, 23 pins
     - 309 ps, 17 pins
   * - static drop at the virus workload
     - VDD 1.68 mV, VSS 1.81 mV
     - VDD 1.78 mV (0.15%), VSS 1.88 mV (0.16%)
   * - power at the virus workload
     - 33.4 mW
     - 33.5 mW
   * - LVS
     - pass
     - pass
   * - DRC (kit deck)
     - 9 rules, about 190,000 markers, all in the fill
     - 3 rules, 4 markers, all in the fill

Worst slack by clock, mode and corner (ns), from the sign-off's reports; a
dash marks a clock that the mode does not define. TNS is given where the
item failed, over all clocks of the mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core_clk setup / hold
     - adc_clk setup / hold
     - rpt_clk setup / hold
     - ring_clk setup / hold
     - TNS setup / hold
   * - func, slow
     - -0.288 / -0.157
     - 0.581 / 0.036
     - 0.314 / 2.257
     - 45.755 / 0.397
     - -2.67 / -0.51
   * - func, typical
     - 2.623 / -0.164
     - 2.916 / -0.018
     - 2.311 / 0.838
     - 47.184 / 0.226
     - 0 / -0.73
   * - func, fast
     - 3.343 / -0.178
     - 3.703 / -0.055
     - 3.418 / 0.074
     - 47.120 / 0.134
     - 0 / -3.19
   * - shift, slow
     - 7.882 / -0.229
     - -
     - -
     - -
     - 0 / -0.74
   * - shift, typical
     - 10.724 / -0.164
     - -
     - -
     - -
     - 0 / -0.86
   * - shift, fast
     - 12.093 / -0.178
     - -
     - -
     - -
     - 0 / -3.29
   * - capture, slow, typical, fast
     - as shift
     - -
     - -
     - -
     - as shift

The bounded crossing paths (set_max_delay) have 0.727 ns left at the slow
corner in shift and capture and 3.871 ns in functional mode. Global routing
overflow was 0 in r08, and the ECO's routing ended with 0 violations. The
sign-off counts 706,150 um2 of standard cells after the ECO (704,620 in r08).

The setup repair worked where it was aimed: the accumulator clock gate enable
and the spread sum left the list of worst paths, and the worst is now an SRAM
read (u_bank_c2_p1 A_DOUT[16] to accumulator 2's read_data1). The clock net
step did harm. It buffered four leaf nets of the accumulator tree whose slews
passed at the typical corner, and the new sinks' later clock shows as hold
misses into those registers (add_bank to bin_next[8] SCD, 50 endpoints at the
fast corner) and as 309 ps of slew at accumulator 1's write_addr. The
repair's hold pass could not see them, because the new clock nets had no
parasitics. The slew of the free capture tree's leaves, which it was meant
to mend, is no longer among the worst.

DRC
---

With the fill of commit 6ed8121 (cells on the 5 nm grid from the die origin,
top metal squares of 5 um and more, GatPoly drawn apart from Activ, and the
SRAMs' own metal not counted towards a window) the deck found 4 markers in 3
rules, against about 190,000 in 9 rules for r08:

::

    fail rule/GFil.g: 1 of 'Min. global GatPoly density [%]: 15.00.'
    fail rule/M2Fil.h: 2 of 'Min. Metal2 and Metal2:filler coverage ratio
      for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1600.00),
      (1600.00, 1600.00)
    fail rule/M3Fil.h: 1 of the same for Metal3 at (1600.00, 1600.00)

The GatPoly fill strips (3.4 x 1.2 um in each 5.0 x 7.0 um cell) hold less
poly than the overlapping squares did, and the global density fell under
15%. The two windows still short on Metal2 and Metal3 lie over the north
part of the east column and the north band, where routing leaves little room
for 1 um squares at 0.5 um spacing. The deck finished 57 minutes into the
run.

The project's own scripts
-------------------------

Run on the r09 database (variant eco) after the sign-off:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/signal_layers
     - pass: 0 of 40,241 routed signal and clock nets with wire above Metal5;
       52 port pins on bond pads listed. Seen to fail with Metal4 as the top
       layer.
   * - scripts/port_skew (sign-off parasitics)
     - pass: every adc_clk port group within 300 ps of the clock's mean at
       the slow and the fast corner, worst 157 ps (rpt_ready group)
   * - scripts/ir_maps (kit resistances, typical corner)
     - pass: virus window 75.1 mW, VDD 4.51 mV (0.38%), VSS 4.85 mV (0.40%);
       idle 5.84 mW, 1.23 and 1.31 mV
   * - scripts/idle_ratio (final SPEF, typical corner)
     - pass: 9.0% (standard cells 5.77 mW idle against 64.25 mW in the
       virus window; macros and pads left out)
   * - scripts/scan_shift_sim
     - pass on the placed database of r08 (8 chains); not run on r09
   * - four-state simulation
     - run by ``make signoff`` on a trial of commit 22f114a (pass); not run
       on r09

The own IR script reads more than twice the sign-off's drop because it
loads the 61.5 us virus window of the bench, while the sign-off averages
power over the whole bench run (33.5 mW). Fed the sign-off's instance powers, the script's
grid model gave the sign-off's 1.68 mV on r08.

Next
----

Clock slew: judge the leaf nets at the typical corner, as the sign-off does,
or mend the free capture tree in the clock tree hook, where the hold repair
still follows. Setup: the hold and setup repair after the ECO need the new
nets' parasitics, so a further ECO round should start from a new extraction
in a fresh session (the final report's SPEF of this variant) rather than in
the session that made the changes.
