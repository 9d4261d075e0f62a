r59: the spare stage and the spare level in the working checkout
================================================================

Run r59 is ``make spare160`` in the working checkout on release 1.2's final
database of the 160 part (``speed160_eco/6_final.odb`` of the working
build, whose DEF equals run r53's apart from the clone's folder in net
names), with the code of commit 9d7bdcc, 15 min at 4 threads, then the
spare map, the project's scripts and the level's sign-off
(``signoff run signoff/sopron_fwp_160s.toml -j 3``) on its result. Earlier
rounds of the same stage, which found the faults listed under Rounds, ran
on the same database.

The spare stage
---------------

``spare160/spares.py``::

  spares: grid 9 x 9 at 200 um from (419.68, 419.05) um: 41 free points, 40 on a macro or its halo
  spares: point (419.7, 2019.1) lies 250.9 um from the nearest register; moved to (513.5, 2012.0)
  spares: point (1619.7, 2019.1) lies 160.8 um from the nearest register; moved to (1623.7, 2012.3)
  spares: 41 points kept, 21 dropped, 19 moved, 1 pairs of moved points within 100 um merged: 59 clusters
  spares: 407371 Metal2 shapes of the start nets kept clear
  spares: cluster c12 at (1219.7, 819.1) shifted by (-40, 0) um for room
  ... (ten clusters shifted by 40 um, c12, c21, c27, c37, c38, c42, c45, c49, c54 and c55)
  spares: 59 clusters, 944 spare cells and 472 tie cells placed

``spare160/route_nets.py``, the tie nets in a scratch session from the
placed DEF, every start net held as special wiring near them::

  route_nets: 107949 cells far from the nets to route left out of the scratch session
  route_nets: 41791 nets held as special wiring (286128 shapes within 40 um of the nets to route), 472 nets to route
  route_nets: 472 nets routed, no violation

``spare160/splice.py`` copied the 472 tie nets' wiring into the placed
database; the flow's final report, the GDS and the seal ring and fill
followed. ``scripts/compare_wiring`` between release 1.2's final DEF and the
spare level's::

  start: 41791 nets, 41471 with wiring (249017 segments, 279724 vias), 56 special nets
  final: 42263 nets, 56 special nets
  nets added: 472 spare_*
  start nets rewired: 0, missing: 0, special nets rewired: 0
  compare_wiring: PASS

The spare map
-------------

``make spare160-map`` (``build/views_160s/spare_map.txt``)::

  clusters 59, complete 59, cells a cluster 24 (16 spares, 8 tie cells)
  spares by cell: sg13g2_a21oi_1 59, sg13g2_antennanp 59, sg13g2_buf_4 118, sg13g2_dlygate4sd3_1 118, sg13g2_inv_2 118, sg13g2_mux2_1 59, sg13g2_nand2_1 118, sg13g2_nor2_1 118, sg13g2_o21ai_1 59, sg13g2_sdfrbpq_1 59, sg13g2_xor2_1 59
  spare cells 944, tie cells 472, all 1416
  registers 5556, farthest from a complete cluster 230.5 um (u_core.u_refine.g_divide\[4\].info\[7\]$_DFF_PN0_)
  spare_map: PASS

The nearest clock leaf with a load to spare lies at most 151.2 um from a
cluster's centre, the nearest reset net 172.2 um and the nearest
scan-enable net 151.9 um (limit 250 um). The spares take 16,700 um2, 0.56%
of the core.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift_sim``
     - 5,526 scan registers in the netlist and on the chains, 59 spare
       flops left out of the count; all eight chains shift, 690 or 691
       registers each
   * - ``scripts/utilization``
     - 57.73% on the final database, over the 52% target (57.17% on
       release 1.2's final database); open row utilization-160s
   * - ``scripts/signal_layers``
     - no net with wire above Metal5
   * - ``scripts/pinout_compare``
     - 72 pads equal to release 1.1's pinout
   * - ``scripts/layout_picture``
     - ``runs/r59_spares.png``, the clusters in red

Checks seen to fail
-------------------

- The spare map on a copy of the database with cluster c00 taken out
  (``tests/faults/remove_cluster.py``): "cluster c00 is not complete", and
  registers of channel 2 beyond 250 um of a complete cluster (up to
  303.6 um). On a copy with spare_c00_nand2_1_0/A untied
  (``tests/faults/untie_spare_input.py``): "spare_c00_nand2_1_0/A is not
  tied by a tie cell of its cluster". Both are faults of the level's
  configuration.
- ``scripts/compare_wiring`` on a copy in which start net net9953 was routed
  again by ``spare160/route_nets.py`` with every other net held
  (``tests/faults/reroute_start_net.sh``): "start nets rewired: 1", FAIL. The
  first net chosen, _21410_, came back with the same wiring, and the
  comparison passed on it; the fault now names net9953.
- ``make proofs-offsets`` on release 1.1's RTL (record r58).

Rounds
------

- With the spares legalized by the detailed placer in free sites alone, the
  tie nets' routing ended with 824 violations (668 shorts and 156 spacing),
  every one between a tie net and a held Metal2 wire at a pin's access: the
  router cannot move a held wire. The stage now places each cell itself,
  on free sites where no start Metal2 wire crosses a site column under a
  routed pin.
- With that rule on the spares' inputs alone, 211 violations remained after
  one pass, at the tie cells' outputs; with the outputs too, 31 after six
  passes, where a pin had some clear columns and the router chose another;
  with every column under a routed pin clear, none.
- The first complete database left every spare flop's CLK unconnected: the
  stage tied only pins whose LEF use is SIGNAL, and CLK is a CLOCK pin. The
  sign-off's structure check listed the 59 pins as undriven and its
  constrained check as clock pins with no clock, and the spare map, which
  had the same blind spot, passed. The stage and the spare map now take
  CLOCK pins as inputs too; the corrected spare map fails on that database
  with 59 untied CLK pins. With CLK tied low, structure flags nothing of the
  spares and constrained passes, 26 of 26.

Timing
------

The worst setup path of each class of records r43 to r48, from the level's
sign-off timing of func at the slow corner (``scripts/path_classes
build/signoff/spare160_dev``)::

  worst setup slack by class, func at slow_1p08V_125C, from build/signoff/spare160_dev/timing/func/slow_1p08V_125C/sta.tsv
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

Every class equals r53's within 1 ps (r53: clock-gate enables +0.090, macro
inputs +0.469). Setup and hold of every mode and corner by clock, beside
r53's sign-off (``scripts/slack_compare build/signoff/spare160_dev
build/release/755c9e9-160-build/signoff/speed160_full``), change in ps::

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
  func     typ_1p20V_25C    hold  adc_clk     +0.169   +0.169      +0p
  func     typ_1p20V_25C    hold  core_clk    +0.159   +0.159      +0p
  func     typ_1p20V_25C    hold  other       +0.132   +0.132      +0p
  func     typ_1p20V_25C    hold  ring_clk    +0.226   +0.226      +0p
  func     typ_1p20V_25C    hold  rpt_clk     +1.066   +1.066      +0p
  func     typ_1p20V_25C    setup adc_clk     +3.064   +3.065      +0p
  func     typ_1p20V_25C    setup core_clk    +2.282   +2.282      +0p
  func     typ_1p20V_25C    setup other       +2.392   +2.392      +0p
  func     typ_1p20V_25C    setup ring_clk    +5.290   +5.290      +0p
  func     typ_1p20V_25C    setup rpt_clk     +2.201   +2.201      +0p
  func     fast_1p32V_m40C  hold  adc_clk     +0.082   +0.082      +0p
  func     fast_1p32V_m40C  hold  core_clk    +0.084   +0.084      +0p
  func     fast_1p32V_m40C  hold  other       +0.081   +0.081      +0p
  func     fast_1p32V_m40C  hold  ring_clk    +0.133   +0.133      +0p
  func     fast_1p32V_m40C  hold  rpt_clk     +0.219   +0.219      +0p
  func     fast_1p32V_m40C  setup adc_clk     +4.060   +4.059      +0p
  func     fast_1p32V_m40C  setup core_clk    +2.712   +2.712      +0p
  func     fast_1p32V_m40C  setup other       +3.640   +3.640      +0p
  func     fast_1p32V_m40C  setup ring_clk    +5.537   +5.537      +0p
  func     fast_1p32V_m40C  setup rpt_clk     +3.341   +3.341      +0p
  shift    slow_1p08V_125C  hold  core_clk    +0.238   +0.238      +0p
  shift    slow_1p08V_125C  hold  other       +0.128   +0.128      +0p
  shift    slow_1p08V_125C  setup core_clk    +7.815   +7.815      +0p
  shift    slow_1p08V_125C  setup other       +0.529   +0.530      +0p
  shift    typ_1p20V_25C    hold  core_clk    +0.126   +0.126      +0p
  shift    typ_1p20V_25C    hold  other       +0.132   +0.132      +0p
  shift    typ_1p20V_25C    setup core_clk   +10.689  +10.689      +0p
  shift    typ_1p20V_25C    setup other       +2.797   +2.797      +0p
  shift    fast_1p32V_m40C  hold  core_clk    +0.082   +0.082      +0p
  shift    fast_1p32V_m40C  hold  other       +0.081   +0.081      +0p
  shift    fast_1p32V_m40C  setup core_clk   +12.075  +12.075      +0p
  shift    fast_1p32V_m40C  setup other       +4.046   +4.046      +0p
  capture  slow_1p08V_125C  hold  core_clk    +0.238   +0.238      +0p
  capture  slow_1p08V_125C  hold  other       +0.128   +0.128      +0p
  capture  slow_1p08V_125C  setup core_clk    +7.815   +7.815      +0p
  capture  slow_1p08V_125C  setup other       +0.529   +0.530      +0p
  capture  typ_1p20V_25C    hold  core_clk    +0.126   +0.126      +0p
  capture  typ_1p20V_25C    hold  other       +0.132   +0.132      +0p
  capture  typ_1p20V_25C    setup core_clk   +10.689  +10.689      +0p
  capture  typ_1p20V_25C    setup other       +2.797   +2.797      +0p
  capture  fast_1p32V_m40C  hold  core_clk    +0.082   +0.082      +0p
  capture  fast_1p32V_m40C  hold  other       +0.081   +0.081      +0p
  capture  fast_1p32V_m40C  setup core_clk   +12.075  +12.075      +0p
  capture  fast_1p32V_m40C  setup other       +4.046   +4.046      +0p

Only adc_clk's setup at the slow corner moved, by 0.6 ps. No slack fell
below zero, so no cluster was moved for timing.

The sign-off
------------

``signoff run signoff/sopron_fwp_160s.toml -j 3 --out
build/signoff/spare160_dev`` on the stage's result, 1 h 12 min beside run r60::

  SIGNOFF FAIL sopron_fwp_160s (not signed off): 29 passed; failed: record; open: mutants, routing; not applicable: rebuilt, levels

- record fails: ``runs/signoff.csv`` has no row for the new level; a run with
  ``--record`` writes them. Not done in this run.
- mutants, the listed ``tool:`` row: 25 of 30 caught (83.3%, 2 others proved
  equivalent), survivors 7, 8, 9, 14 and 22, as at ``sopron_fwp_160``.
- routing, the listed ``tool:`` row: 52 nets above Metal5, the signal pins
  on the bond pads.
- frozen 8 of 8 (the exception allows 59 clock-tree and 1,357 netlist
  changes, the spares), structure 7 of 7 with no allow for the spares,
  constrained 26 of 26, equiv, rtl, DRC, LVS, antenna, bench, coverage and
  gatesim passed; power 97.571 mW (r53: 97.566 mW), static drop VDD 5.04 mV
  and VSS 4.95 mV (as r53); goals 5 of 5 (1,357 cells added, the antenna
  diodes not counted, at most 1,416; none moved; 472 nets routed, at most
  472); faults 5 of 5: start_cell_moved (frozen), spare_output_joined
  (structure), cluster_removed and spare_input_untied (the spare map) and
  start_net_rerouted (``scripts/compare_wiring``).

The project's scripts on the same database, idle ratio and drop maps at the
160 part's period: idle over virus standard-cell power 10.3% (7.116 of
68.866 mW; r53 7.115 of 68.860), drop at 1.25 times the virus VDD 6.37 mV
and VSS 6.27 mV (r53 6.37 and 6.25), at the virus 5.10 and 5.02 mV.

Not run here: port skew, the macros' clock offset, SRAM input slew and the
hand-off views of the spare level, which the release run makes.

