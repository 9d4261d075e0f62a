r63: make signoff LEVEL=160s on 7dc27a7, release 1.3
=====================================================

Run r63 is ``make signoff LEVEL=160s`` on commit 7dc27a7, whose code is
that of 9d7bdcc and which adds the spare level's rows of
``runs/signoff.csv`` (run r62). ``scripts/release160s`` cloned the commit
into ``build/release/7dc27a7-160s`` with an empty build folder and, from its
start, ran ``scripts/release160`` beside it, which cloned the same commit
into ``build/release/7dc27a7-160``, built and judged the 160 part there and,
beside that, ran ``scripts/release`` for releases 1.0.1 and 1.1 in
``build/release/7dc27a7``. The spare build took the 160 part's flow results
from its clone once that clone's flow item had passed, and added the spare
stage. Flows ran at 8 threads and sign-offs at 4, as in r53. The run
started at 22:59 UTC and its last item ended at 02:35 UTC (3 h 36 min); the
released levels' part set the length, and the spare level's items ended at
01:12. r64 (CI) ran beside it.

Summary
-------

``build/checks/summary.txt`` of the spare clone::

  release 7dc27a7 (7dc27a78558adda2a769a8d9e208faf407babf5c), level sopron_fwp_160s
  lock            pass  build/checks/lock.log
  released        pass  build/checks/released.log
  flow160         pass  build/checks/flow160.log
  spare           pass  build/checks/spare.log
  spare-map       pass  build/checks/spare-map.log
  signoff         pass  build/checks/signoff.log
  views           pass  build/checks/views.log
  scan-sim        pass  build/checks/scan-sim.log
  netlist         pass  build/checks/netlist.log
  four-state      pass  build/checks/four-state.log
  utilization-160s FAIL  build/checks/utilization-160s.log
  signal-layers   pass  build/checks/signal-layers.log
  idle-ratio      pass  build/checks/idle-ratio.log
  ir-maps         pass  build/checks/ir-maps.log
  port-skew       pass  build/checks/port-skew.log
  macro-offset    pass  build/checks/macro-offset.log
  macro-slew      pass  build/checks/macro-slew.log
  pinout          pass  build/checks/pinout.log
  picture         pass  build/checks/picture.log
  classes         pass  build/checks/classes.log
  levels          pass  build/checks/levels.log
  sign-off verdict, sopron_fwp_160s: SIGNOFF OPEN sopron_fwp_160s (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

The spare stage
---------------

The spare stage printed the same lines as r59 and r62
(``runs/r59_spare_stage.rst``): 41 grid points kept, 21 dropped, 19 moved,
one pair merged, the same ten clusters shifted by 40 um, 59 clusters of 944
spare cells and 472 tie cells; 472 tie nets routed with no violation, with
41,791 start nets held as special wiring. ``scripts/compare_wiring``::

  start: 41791 nets, 41471 with wiring (249017 segments, 279724 vias), 56 special nets
  final: 42263 nets, 56 special nets
  nets added: 472 spare_*
  start nets rewired: 0, missing: 0, special nets rewired: 0
  compare_wiring: PASS

The final DEF equals r62's apart from the clone's folder in one net name
(a name that synthesis took from the RTL's path), and the layout picture
(``build/spare160/layout.png``) equals ``runs/r59_spares.png`` byte for
byte.

The spare map (``build/views_160s/spare_map.txt``, a hand-off view)::

  clusters 59, complete 59, cells a cluster 24 (16 spares, 8 tie cells)
  spares by cell: sg13g2_a21oi_1 59, sg13g2_antennanp 59, sg13g2_buf_4 118, sg13g2_dlygate4sd3_1 118, sg13g2_inv_2 118, sg13g2_mux2_1 59, sg13g2_nand2_1 118, sg13g2_nor2_1 118, sg13g2_o21ai_1 59, sg13g2_sdfrbpq_1 59, sg13g2_xor2_1 59
  spare cells 944, tie cells 472, all 1416
  spare_map: PASS

The sign-off
------------

``signoff run signoff/sopron_fwp_160s.toml -j 4``::

  SIGNOFF OPEN sopron_fwp_160s (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

- record 20 of 20 against the rows of r62; frozen 8 of 8, structure 7 of 7,
  equiv, constrained 26 of 26, DRC, LVS, antenna, drop, power, bench,
  coverage and gatesim passed; goals 5 of 5 (1,357 cells added, none moved,
  472 nets rerouted); faults 5 of 5.
- mutants, the listed ``tool:`` row: 25 of 30 caught (83.3%, 2 others
  proved equivalent), survivors 7, 8, 9, 14 and 22, as in r59 and r62 and at
  ``sopron_fwp_160``.
- routing, the listed ``tool:`` row: 52 nets above Metal5, the signal pins
  on the bond pads; ``scripts/signal_layers`` finds no wire above Metal5.
- Setup +0.046203 ns, hold +0.081168 ns (worst of every mode and corner),
  power 97.571 mW, static drop 5.039 mV (0.42%), utilisation 57.73%.

Setup and hold beside the 160 part
----------------------------------

``scripts/slack_compare build/signoff/spare160_full`` beside the 160
clone's ``build/signoff/speed160_full`` (the 160 part of this run, whose
figures equal r53's), func at the slow corner::

  mode     corner           check clock        slack   before   change
  func     slow_1p08V_125C  hold  adc_clk     +0.302   +0.302      +0p
  func     slow_1p08V_125C  hold  core_clk    +0.277   +0.277      +0p
  func     slow_1p08V_125C  hold  other       +0.128   +0.128      +0p
  func     slow_1p08V_125C  hold  ring_clk    +0.398   +0.398      +0p
  func     slow_1p08V_125C  hold  rpt_clk     +2.655   +2.655      +0p
  func     slow_1p08V_125C  setup adc_clk     +0.759   +0.759      -1p
  func     slow_1p08V_125C  setup core_clk    +0.046   +0.046      +0p
  func     slow_1p08V_125C  setup other       +0.089   +0.090      +0p
  func     slow_1p08V_125C  setup ring_clk    +4.825   +4.825      +0p
  func     slow_1p08V_125C  setup rpt_clk     +0.133   +0.133      +0p

Of the 54 rows of every mode, corner, check and clock, only adc_clk's setup
at the slow corner changed, by 1 ps (0.6 ps in r59), and no slack fell
below zero, so no cluster was moved for timing.

The worst path of each class (the classes of record r43), from the spare
level's sign-off timing (``scripts/path_classes``)::

  worst setup slack by class, func at slow_1p08V_125C, from build/signoff/spare160_full/timing/func/slow_1p08V_125C/sta.tsv
  class                   worst endpoints  worst path
  accumulation_add       +0.294       256  u_core.g_accumulate[0].u_accumulate.pick_high[1]$_DFF_PN0_/Q -> u_core.g_accumulate[0].u_accumulate.write_data[31]$_DFF_PN0_/D
  macro_read             +0.489       320  u_core.u_bank_c2_p0.u_macro/A_DOUT[21] -> u_core.g_accumulate[2].u_accumulate.read_data0[21]$_DFF_PN0_/D
  macro_input            +0.468       416  u_core.g_accumulate[1].u_accumulate.pick_low[3]$_DFF_PN0_/Q -> u_core.u_bank_c1_p1.u_macro/B_DIN[15]
  filter                 +0.046      2528  u_core.u_filter.load_index[10]$_DFFE_PN0P_/Q -> u_core.u_filter.g_tap[6].tap_triple[16]$_DFF_PN0_/D
  detection              +0.629      1368  u_core.u_detect.low_carry[7]$_DFFE_PN0P_/Q -> u_core.u_detect.threshold[30]$_DFFE_PN0P_/D
  refinement             +0.156      1839  u_core.u_refine.walk[5]$_DFF_PN0_/Q -> u_core.u_refine.record[14]$_DFF_PN0_/D
  clock_gate_enable      +0.089         5  u_core.g_channel[3].u_sample_fifo.rd_request$_DFFE_PN1P_/Q -> u_core.u_clock_reset.u_acc_gate.u_icg/GATE
  report_fifo_write      +0.982       258  u_core.u_report_fifo.wr_gray[4]$_DFFE_PN0P_/Q -> u_core.u_report_fifo.wr_binary[4]$_DFFE_PN0P_/D
  crossing               +0.759       264  rpt_ready -> u_core.u_report_tx.byte_out[3]$_DFFE_PN0P_/D
  rst_n_func             +4.815         2  rst_n -> _57540_/A
  other                  +0.246      4397  u_core.u_ring.core_addr[0]$_DFFE_PN0P_/Q -> u_core.u_ring.read_hold[8]$_DFFE_PN0P_/D
  endpoints read 11653

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift_sim``
     - 5,526 scan registers in the netlist and on the chains, 59 spare flops
       left out of the count; all eight chains shift, 690 or 691 registers
       each
   * - ``make four-state``
     - FOUR-STATE PASS on the final netlist
   * - ``scripts/utilization``
     - 57.73%, over the 52% target (open row utilization-160s)
   * - ``scripts/signal_layers``
     - 0 nets with wire above Metal5 in 41,943 routed nets; 52 port pins on
       bond pads not judged
   * - ``scripts/idle_ratio``
     - 10.3% (7.116 of 68.866 mW; the 160 part 7.115 of 68.860 mW)
   * - ``scripts/ir_maps``
     - at 1.25 times the virus power VDD 6.37 mV and VSS 6.27 mV (limit
       24 mV; the 160 part 6.37 and 6.25 mV)
   * - ``scripts/port_skew``
     - report bus 0.226 ns at the slow corner and 0.129 ns at the fast, as
       the 160 part (DR-18)
   * - ``scripts/macro_offset``
     - lead 0.459 to 0.773 ns, mean 0.609 ns (allowed 0.300 to 0.900 ns);
       the 160 part reads 0.460 to 0.773 ns. Three macros' clock pins arrive
       1 ps later than at the 160 part (u_bank_c0_p1, u_bank_c1_p1 and
       u_bank_c2_p0). The clock tree's cells and wires are unchanged, so
       the difference comes from the extracted parasitics around them; the
       tie wires' coupling is the likely cause, which was not checked
   * - ``scripts/macro_slew``
     - pass, worst margin 0.227 ns
   * - ``scripts/pinout_compare``
     - 72 pads, 0 differences from doc/pinout.rst
   * - ``make views``
     - views of the spare level in ``build/views_160s``, clock-to-output
       within 0.372%, 0.468% and 0.548% of the sign-off's timing at the
       slow, typical and fast corners

The released levels
-------------------

``scripts/release160`` (the 160 clone) ended with its summary equal to
r53's below the first line (the item levels), and its item released-levels
found the released levels' summary equal to r39's. Verdicts::

  sign-off verdict, sopron_fwp_160: SIGNOFF OPEN sopron_fwp_160 (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels
  sign-off verdict, sopron_fwp: SIGNOFF OPEN sopron_fwp (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels
  sign-off verdict, sopron_fwp_eco1: SIGNOFF OPEN sopron_fwp_eco1 (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

Mutants: 23 of 30 at sopron_fwp and sopron_fwp_eco1, 25 of 30 at
sopron_fwp_160, as in r53. The item released (``git diff 755c9e9``) lists
the Makefile, six scripts and ``speed160/config.mk`` (a comment) as
changed files that those levels read, and no change to their RTL, bench,
model, cases, ECO files, constraints, flow settings or sign-off
configurations. Only the summaries were compared; the DEFs and pictures of
the rebuilt levels were not compared with r53's file by file.
