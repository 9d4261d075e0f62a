r08: first whole sign-off run, on the frozen RTL
================================================

The frozen RTL (commit 22f114a) taken from synthesis to a GDS with seal ring
and fill by ``make final`` in one clean build folder, on the 52% outline,
then ``signoff run signoff/sopron_fwp.toml --record`` in full on the flow's
own result (variant base).

Changes that the run called for
-------------------------------

Four faults were found and mended on the way, each before the stage that
follows it was started again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seen
     - Cause and fix
   * - placement
     - core_clk -0.173 ns (r07) at the filter's tap products
     - The bin register drove the Booth selectors of all twelve taps
       through a 2.2 ns buffer tree. A kept copy for each tap: +0.10 ns.
   * - global placement
     - ``FLW-0917 Segment ending at u_ring_rst_sync.stage1 holds only first
       stages``
     - On the smaller core a strip held the ring synchronizer's first stage
       alone. scan_stitch.tcl hands such registers to the neighbouring strip.
   * - clock tree
     - ``FLW-0957 The capture pad registers share no clock branch``
     - The port register search took the chain heads' scan inputs on the
       adc_ch0 pads for capture registers. Scan pins are skipped.
   * - clock tree
     - capture hold -2.58 ns and func hold -1.46 ns at channel 0's capture
       registers; then func setup -3.22 ns into the chain heads' SCD
     - The chain heads were core registers fed from the adc_ch0 pads, so the
       7.0 ns crossing bound and the 2.8 ns of hold delay that shift asks for
       fell on one path. Chain k now starts at the capture register of
       adc_ch0[k].
   * - clock tree
     - capture hold -2.32 ns from rpt_ready, against 0.21 ns of functional
       setup slack on the same path
     - In test mode the transmitter counts the bus as ready (RTL, commit
       dd34ea2), so the pin no longer reaches its registers.

After these, every mode and corner met setup and hold after the clock tree
with estimated parasitics (worst: setup +0.02 ns func slow, hold +0.04 ns
capture fast), with 636 hold buffers.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis
     - 45 s
     - 31,772 cells in the scan netlist, 574,314 um2
   * - floorplan, placement
     - 8 min
     - utilization 53.3% placed, 5,286 scan flops in 8 chains of 660 or 661
   * - clock tree with repair
     - 4 min 27 s
     - 636 hold buffers
   * - global route with repair
     - 13 min 14 s
     - no overflow, WNS -0.77 ns on the flow's estimate
   * - detailed route
     - 27 min 51 s (8 threads)
     - 0 violations, 0 antenna violations after 19 diodes
   * - final report, GDS, seal ring and fill
     - 10 min
     -

Sign-off
--------

Lock, design, size, structure, placement, antenna, bench, grid, macros,
crossings, coverage, equiv, parasitics, electrical, corners, constrained,
exceptions, sdc, gatesim, power, ir, rtl and lvs passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup/func/slow
     - -1.160 ns, 56 endpoints, TNS -18.88 ns
     - the accumulators' clock gate enable (take_valid to u_acc_gate, an
       inverter driving 178 fF at 1.26 ns) and the detection unit's spread
       sum (gates of two drive strengths into 200 fF); no repair runs after
       detailed routing in the flow
   * - hold, every mode
     - -0.025 ns slow, -0.029 ns fast, 7 endpoints
     - refinement record register into the report FIFO's A_DIN
   * - clocks/slew at typical
     - 293 ps on 23 of 5,316 clock pins (limit 150)
     - long leaf nets of the free capture tree at the sample FIFOs
   * - routing/top_layer
     - 52 nets
     - the signal ports' pins lie on the bond pads in TopMetal2 (tool row)
   * - mutants
     - all 22 of 30 (73.3%), control 19 of 20
     - survivors below

Static drop at the virus workload: VDD 1.68 mV (0.14%), VSS 1.81 mV (0.15%)
against 19.2 mV, with the sign-off feeding each net at its five pads.

Mutant survivors
----------------

Each survivor was applied by hand to a copy of the RTL and the twelve runs
were made on it; every run passed with pin traces equal to the unmutated
design's, while a caught mutant changed the traces in eleven runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the pins don't show it
   * - 3, g_tap[9].high_term[23] stuck at 1
     - Adds -2^23 to every filter output while tap 9 is not negative. The
       floor moves with the data, so spread, threshold, peaks and refinement
       are unchanged, and no partial sum overflows at TAPS 12.
   * - 4, g_divide[1].trial[28] stuck at 0
     - The peak rule bounds the numerator by the divisor, so this trial bit
       is zero whenever it is selected.
   * - 6, req stuck at 1 in write_strobe
     - The ring's fields load only with req, so the last write is repeated
       with equal data until the next read.
   * - 7, detect busy stuck at 0
     - Feeds only the processing clock gate, whose enable the filter's busy
       and the refinement's frame_open already cover.
   * - 8, report reset mux on test_mode
     - The report branch leaves reset two edges early, while no record can
       reach the report FIFO for microseconds after the release.
   * - 13, sample FIFO synchronizer stage1 without reset
     - The read side stays blocked by its reset handshake until stage1 has
       been reloaded.
   * - 22, refine frame_open stuck at 1
     - frame_close is unchanged, and the cycle counter that runs between
       frames is restarted before it is read.
   * - 31, accumulator 2 add_last stuck at 1
     - The four accumulators run in step, and the filter starts on all four
       done flags.
   * - 109 (control), sample FIFO wr_binary[1] on the hold path
     - Acts only on a write with the FIFO full, which never happens within
       the specified clocks (no such edge in the twelve runs).

DRC
---

The kit's deck ran for 71 minutes (``drc`` 4,256 s of the run's 71 min) and
failed 9 of its 12 items, every marker in the project's own fill
(flow/seal_fill.py), none in the cells, macros, routing or pad ring:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Cause
   * - GFil.j, GatPoly filler end cap over Activ filler (0.18 um)
     - 139,968
     - Activ and GatPoly fill drawn as one square
   * - metal1, 3, 4, 5 filler off the 5 nm grid
     - 2,528, 3,684, 4,448, 4,004
     - fill_region placed each fill cell at its own offset
   * - TM1Fil.a, TM2Fil.a, TopMetal filler width 5 um
     - 11,520, 13,338
     - top metal squares from 2.2 um
   * - M2Fil.h, M3Fil.h, 25% in an 800 um window
     - 1 each, at (1600, 1600)
     - the fill counted the SRAMs' own metal, which the deck reads as black
       boxes

The 892 markers where a bond pad meets its I/O cell lie inside the kit's
black boxes and are not counted by the sign-off. Power at the virus workload
was 33.4 mW.

The project's own scripts were not run on this database.
