r65 and r66: the report transmitter's mend in both parts
========================================================

Runs r65 and r66 lay out both parts again with the report transmitter's
mend (``eco/report_tx.patch``), in the working checkout on this machine's
build folder, which was empty at the start. r65 is the base part: ``make
eco`` (release 1.0.1, unchanged) and ``make eco1``, which now adds the mend
by ``eco/report_tx.tcl`` between ECO 1's patch and its two repair rounds.
r66 is the 160 part, laid out afresh by ``make speed160`` from release 1.1's
RTL with the mend and the retiming patch, and the spare stage on it (``make
spare160``). No release run from a fresh clone was made.

Cause and mend
--------------

The byte path of ``fwp_report_tx`` (next_byte, the skid register and the pad
register) holds three bytes, and a record could start as soon as next_byte
was free, while byte 6 of the record before was still on the bus. The
prefetch register then read a third record. The report reset also looked
at the synchronized ADC reset bit only while it was set, so a bit cleared
while the receiver stalled was lost. The mend starts a record only when no
byte of the one before is left, and holds the reset request in
reset_request until report_run has fallen.

In release 1.1's layout the synchronized bit had three loads, all in the
start term of load_next and the next value of report_run. The ECO moves them
to adc_reset | reset_request | in_record, which gives both new functions::

  [INFO FLW-0944] 6 cells added, 3 loads moved from u_core.u_clock_reset.u_rpt_adc_reset_sync.q\[0\].
  [INFO FLW-0948] u_core.u_report_tx.reset_request$_DFF_PN0_ CLK on clknet_3_3__leaf_rpt_clk_core_regs from u_core.u_clock_reset.u_rpt_mux.u_mux, driver 24.7 um away.
  [INFO FLW-0952] Chain 2 takes the new register after u_core.u_report_tx.read_pending$_DFF_PN0_, 0.0 um of wire added.
  [INFO FLW-0953] 18 nets routed again.

The repair rounds then inserted 13 and 9 hold buffers, against 11 and 38 in
release 1.1's r39 (``FLW-0962``: 609 and 622 ECO cells free to change).

Tests
-----

The top-level testbench's trial of design review DR-14 now fails when the
report FIFO is left whole, and releases the stall up to 500 adc_clk cycles
after the clearing write. New trials stall the receiver at byte 6 and byte
7 (backpressure: 258 records kept, DROPPED exactly 62 of 320; core_reset:
two records after a core soft reset). On the unmended RTL of release 1.1
and of the 160 part every new check failed (backpressure 8 faults,
core_reset 4, adc_reset 28), for example::

  check stall at byte 6: DROPPED 61 of 320 records (62): FAIL
  check core reset with byte 6 offered: 3 records sent whole (2): FAIL
  check ADC reset with byte 3 of record 2 offered, stall ended 20 ns before the clearing write: 20 of the frame's 20 records sent (3): FAIL

On the mended RTL all 12 bench runs pass on both parts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r63)
     - After (r65, r66)
   * - Release 1.0.1 layout (``make eco``)
     - r39
     - the same layout picture as ``runs/r25_route.png``, byte for byte
   * - sopron_fwp (release 1.0.1) sign-off
     - OPEN, 28 passed
     - FAIL: bench 14 of 17, gatesim 18 of 24, coverage and mutants without
       a passing bench, all from the three trials of the faults that
       release 1.0.1 keeps (listed rows); setup +0.025 ns, hold +0.080 ns,
       drop 4.84 mV as in r39
   * - ECO level, cells added by the mend and repair
     - 625 (ECO 1 alone)
     - 603 + 6 + 22 = 631
   * - 160 part before its repair rounds (sign-off extraction)
     - 
     - setup -0.129 ns, hold +0.034 ns; after round 1 +0.098 / +0.051 ns
   * - sopron_fwp_160 setup / hold (sign-off, every mode and corner)
     - +0.046 / +0.081 ns
     - +0.097 / +0.080 ns
   * - sopron_fwp_160 per clock (func, slow)
     - core_clk +0.046, adc_clk +0.759, rpt_clk +0.133, ring_clk +4.825
     - core_clk +0.097, adc_clk +0.680, rpt_clk +0.283, ring_clk +4.890
   * - Drop at the virus, sign-off
     - 5.04 mV
     - 4.81 mV (0.40%)
   * - Power, sign-off
     - 97.566 mW
     - 97.164 mW
   * - Wire length
     - 2,480,300 um
     - 2,539,738 um
   * - Mutants, 160 RTL
     - 25 of 30
     - 24 of 30 (survivor 2 is new)
   * - Spare map
     - 59 clusters, 944 spares, 472 ties
     - 62 clusters, 992 spares, 496 ties (19 points dropped, 21 moved,
       none merged, 3 shifted by 40 um)
   * - Start nets rewired by the spare stage
     - 0
     - 0 (``scripts/compare_wiring``)
   * - sopron_fwp_160s setup / hold
     - +0.046 / +0.081 ns
     - +0.097 / +0.080 ns

Both 160 levels ended in SIGNOFF FAIL on the record item alone (wire length
2.4% over release 1.2's recorded figure, 22,562 excepted endpoints against
22,550), every other item passing apart from the listed mutants and routing
rows. The level sopron_fwp_160s passed frozen, goals (1,426 cells added
without the 62 diodes, none moved, 496 nets routed) and faults. The grid's
Metal4 straps take 5.17% of the Metal4 track length outside the macros
(``scripts/strap_tracks`` on both floorplans), listed as the row
grid-metal4; the script stops with an error on a database without Metal4
tracks (the synthesized database).

Not done in these runs: the sign-off of the ECO level was still running at
the time of writing, and its result, the --record runs of the 160 levels and
the project's measurements on the new databases are recorded in the runs
table once they end. Survivor 2 of the mutant draw was not examined.

Later results
-------------

The ECO level's sign-off passed frozen, equivalence with the mended RTL's
synthesis, slack (rpt_clk +0.031 ns and core_clk +0.150 ns at the slow
corner), the bench (17 of 17, DR-14's trial 13 of 13 at 7.14 and 9.5 ns),
power and drop. On its database the project's scan shift simulation fails
one chain::

  chain 2: FAIL, 670 registers, 354 of 734 bits wrong, first after 680 clocks

Chain 2 holds the new register between read_pending and report_run; the
netlist that the simulation reads joins them in that order, with the clock
leaf, reset and scan enable of report_run. The cause lies elsewhere in
that chain. Of the three loads that the ECO moved from the synchronized
reset bit, one was a hold delay cell put ahead of the next register's SCD
pin by release 1.0.1's repair::

  sg13g2_dlygate4sd3_1 hold15174 (.A(report_fix_block_start), .X(net15173));
      .SCD(net15173),

so in shift that register took the new start term. Equivalence holds
scan_en low and passed. The script now leaves a buffer or delay cell whose
loads are all scan inputs on the synchronizer, and ``make eco1-fix
eco1-repair`` was started again with it; the sign-off of the ECO level
above, which was stopped before its DRC, mutants and gate simulation ended,
is that of the earlier database. On the 160 part and the spare level all eight chains
shift, the drop at 1.25 times the virus is 6.11 mV and the idle ratio 9.4%,
and the report bus registers lie 324 ps after the adc_clk mean at the slow
corner, over DR-18's 300 ps (rows port-skew-160 and port-skew-160s). r67 is
CI from a fresh clone of d162ba8, passed in 30 min 42 s.

The ECO level rebuilt with the mended script moved 2 loads, and its repair
rounds inserted 13 and 10 hold buffers (the flow's estimate before the
second round: setup +0.150 ns, hold +0.049 ns). On its final database every
chain shifts::

  chain 2: PASS, 670 registers, 734 bits out after 670 clocks each
  all 8 chains shift

Its sign-off was not run.

Its sign-off ran in r69 (``r69_eco1_signoff.rst``).
