r69 and r70: the ECO level's sign-off with the mend, and the bench's third DR-14 pass
=====================================================================================

Run r69 judges the base part's ECO level (``sopron_fwp_eco1``) on the
database that r65's ``make eco1-fix eco1-repair`` rebuilt with
``eco/report_tx.tcl`` of commit ee53442, runs the project's measurements on
it, and runs the bench, gate simulation, coverage and mutants of both 160
levels again with the bench of commit 58fcdce. All of it ran in the working
checkout on this machine's build folder. r70 is CI from a fresh clone of
48ad1e1. No release run from a fresh clone was made.

Seal ring and fill
------------------

The first sign-off of the rebuilt database failed DRC on the global and
800 um density rules (AFil.g, GFil.g, M1.j, M2.j and M1Fil.h to M4Fil.h).
Its 6_final.gds was the same size as 6_1_merged.gds, byte count 90,539,320:
r65's run had been cut while ``flow/seal_fill.py`` was writing the filled
GDS. The last command of ``make eco1-repair`` was run again alone (12 min)::

  layer 8: 28.3% drawn, 13.9% filled, 8 tiles filled in full
  layer 134: 30.9% drawn, 6.7% filled, 4 tiles filled in full

and the sign-off was started again on the filled GDS (98,296,154 bytes).
The database itself was not changed.

Sign-off of the ECO level
-------------------------

``signoff run signoff/sopron_fwp_eco1.toml -j 8 --record --out
build/signoff/eco1_full``::

  SIGNOFF OPEN sopron_fwp_eco1 (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, record

Both open items are the listed ``tool:`` rows that releases 1.1 to 1.3 carry
(the bounded proofs' survivors, and the port pins on the bond pads). Every
recorded figure lies within 2% of the one it replaced in
``runs/signoff.csv`` (synthesized cells 38,787 against 38,193, +1.6%, the
largest change).

.. list-table::
   :header-rows: 1

   * - Figure
     - r39 (release 1.1)
     - r69 (with the mend)
   * - Setup, every mode and corner
     - +0.031 ns (rpt_data)
     - +0.031 ns (rpt_data[3], 0.030572)
   * - By clock (func, slow, ``scripts/clock_slack``)
     - core_clk +0.150, adc_clk +0.916, rpt_clk +0.031, ring_clk +5.992 ns
     - core_clk +0.150, adc_clk +0.913, rpt_clk +0.031, ring_clk +5.992 ns
   * - Hold, every mode and corner
     - +0.080 ns (fast)
     - +0.080 ns (fast)
   * - Cells added (goal at most 700)
     - 625
     - 632; none moved; 1,185 nets routed again
   * - Drop at the virus (sign-off)
     - VDD 4.47 mV, VSS 4.84 mV
     - VDD 4.47 mV (0.37%), VSS 4.84 mV (0.40%)
   * - Power (sign-off, typical)
     - 94.76 mW
     - 94.76 mW
   * - Bench, gate simulation
     - 17 of 17, 24 of 24
     - 17 of 17, 24 of 24
   * - Coverage
     - lines 100%, branches 97.8%
     - lines 100% (780 of 780), branches 97.8% (364 of 372)
   * - Mutants
     - 23 of 30, control 20 of 20
     - 23 of 30 (3 others proved equivalent), the same survivors 3, 6, 7, 8,
       13, 22 and 32; control 20 of 20
   * - DRC, LVS
     - 0 markers, match
     - 0 markers in 863 rules and density; 128,536 instances, 40,909 nets
       and 56 ports compared
   * - Wire length
     - 2,423,430 um
     - 2,423,890 um

The bench of this run is that of 58fcdce, with the third DR-14 pass below;
DR-14's trial emptied the FIFO in 13 of 13 resets in each pass at 7.14 ns.

Project measurements on the ECO level
-------------------------------------

On ``build/flow/results/ihp-sg13g2/sopron_fwp/eco1/6_final.odb``, with the
sign-off's parasitics, the commands of ``scripts/release``'s ECO items:

- ``scripts/scan_shift_sim`` with ``eco1_fix/eco1_scan_chains.rpt``: all 8
  chains of 669 or 670 flops shift, 734 bits each;
- four-state simulation of the final netlist: pass;
- ``scripts/utilization``: 56.56%, over the 52% target (listed row
  utilization-eco1);
- ``scripts/signal_layers``: 0 nets with wires above Metal5, 52 port pins on
  bond pads not judged;
- ``scripts/idle_ratio``: 9.2% (5.955 of 64.788 mW);
- ``scripts/ir_maps``: at 1.25 times the virus VDD 5.66 mV, VSS 6.14 mV
  (limit 24 mV);
- ``scripts/port_skew`` with the ECO's cells as new sinks: report and
  rpt_ready registers 272 ps from the adc_clk mean at the slow corner, 109 ps
  at the fast corner, within DR-18's 300 ps; reset_request lies on its leaf
  net's arrival, and ECO 1's 67 registers at most 11 ps from theirs;
- ``scripts/macro_slew``: worst SRAM input slew margin +0.258 ns;
- ``scripts/macro_offset`` (func.sdc, 300 to 900 ps): lead 0.379 to
  0.613 ns, mean 0.523 ns, over the 8 bank macros, as in r39;
- ``make views``: every view read back, the models' 22 clock-to-output
  arcs within 0.56% of the sign-off's timing;
- ``scripts/pinout_compare``: 72 pads, 0 differences from doc/pinout.rst;
- ``scripts/layout_picture`` with the ECO's cells: ``runs/r69_eco1.png``.

Mutant survivor 2 of the 160 part
---------------------------------

Survivor 2 of the 160 draw in r66 keeps the report FIFO's read-side request
for one cycle only (``rd_request`` cleared on the first cycle after the
read side's reset, without waiting for the write side's acknowledge). With
the mend, an ADC reset taken after the bit has cleared holds the read side
in reset for two adc_clk cycles. At core_clk 7.14, 6.25 or 9.5 ns the write
side clears its pointer before the read side's synchronizer first samples
it, so the bench could not tell the mutant apart. By the handshake's
timing, at a core period above about 10 ns the read side can sample the
write pointer before it is cleared and, no longer blocked, read stale
records.

The DR-14 trial now has a third pass in which core_clk runs at 25 ns from the
time the frame's records wait in the report FIFO until the trial is judged
(the frame itself is processed at the part's period). On the mutant the
pass failed 7 of 13 trials, for example::

  check ADC reset with byte 3 of record 2 offered, stall ended 20 ns after the clearing write: 110 of the frame's 20 records sent, some stale or repeated (3): FAIL
  check report FIFO emptied by 6 of 13 ADC resets, core_clk 25.00 ns while the records wait: FAIL

and passed 13 of 13 on the 160 part's and release 1.1's RTL with the mend.
In r69 the mutants item of both 160 levels (``--only
bench,gatesim,coverage,mutants``) caught survivor 2 by test=adc_reset: 25 of
30 caught (83.3%, bar 85%), the survivors 7, 8, 9, 14 and 22 of releases 1.2
and 1.3; bench 17 of 17, gate simulation 24 of 24, lines 100% and branches
98.0% at both levels.

CI
--

r70: ``.ci/run`` from a fresh clone of 48ad1e1 with an empty HOME passed in
12 min 34 s.

Not done
--------

The 160 part's report bus port skew (324 ps, rows port-skew-160 and
port-skew-160s) was not mended. The release scripts were not run; their
``released`` and ``released-levels`` items compare with release 1.1's
commit 499c94e and run r39's summary, which the mend changes.
