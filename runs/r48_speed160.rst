r48: the speed grade 160 part in the working checkout
=====================================================

Run r48 is ``make speed160`` in the working checkout on the flow inputs of
commit 910cdf5 (the RTL patch, ``speed160/config.mk``, the SDCs and the
flow's hooks, unchanged since), from synthesis to the GDS after the second
ECO round, 58 minutes at 8 threads. Its sign-off ran with the configuration
of commit 535cac8 and ``--record``, 6 threads. A first sign-off of the same
database was stopped: the configuration's modes still named the base part's
SDCs, so it timed core_clk at 7.142 ns, and the power item failed on the
bench's period against the mode's. The project's scripts ran on the final
database beside the sign-off.

Layout
------

The clock tree step ended with +0.154 ns and no failing endpoint at the tree
(record r43). Global routing had no overflow (14.6% of the routing
resources used, 3,237,926 um of wire), and global routing's repair ended at
-0.350 ns on the filter's input (a pessimistic estimate, as on the base
part). Detailed routing and the antenna check ended clean. The first ECO
round read -0.425 ns from the sign-off's extraction on the same path
(load_index and the channels' pair registers through the bin select and the
triple into the twelve tap copies) and ended with 49 endpoints short of its
0.10 ns margin. The second round read it as::

  0* |  0 |  0 |  0 |  0 |  0 | +0.0% |  0.013 |  0.0 |  0.0 |  15 | u_core.u_filter.g_tap\[6\].tap_triple\[16\]$_DFF_PN0_/D
  final |  0 |  0 |  0 |  0 |  2 | +0.0% |  0.101 |  0.0 |  0.0 |   0 | u_core.u_filter.g_tap\[6\].tap_triple\[16\]$_DFF_PN0_/D
  [INFO RSZ-0032] Inserted 39 hold buffers.

A register at the filter's input, which would split this path at the cost
of one cycle a frame, was written (commit 3059b6b) and its flow started in a
second checkout, then stopped and the commit reverted once the ECO round had
read the path as met (commit 452b247).

Sign-off figures
----------------

Setup and hold at the slow and fast corners of func, by the sign-off's own
timing (``scripts/clock_slack``):

.. list-table::
   :header-rows: 1

   * - Clock or class
     - Worst setup (ns)
     - Endpoint
   * - core_clk
     - +0.046
     - u_core.u_filter.g_tap[6].tap_triple[16], from load_index[10]
   * - adc_clk
     - +0.759
     -
   * - rpt_clk
     - +0.133
     -
   * - ring_clk
     - +4.825
     -
   * - accumulation add
     - +0.294
     - write_data[31], from pick_high[1]
   * - macro inputs
     - +0.469
     - u_bank_c1_p1 B_DIN[15]
   * - macro reads
     - +0.489
     - read_data0[21] from u_bank_c2_p0 A_DOUT[21]
   * - clock-gate enables
     - +0.090
     - u_acc_gate GATE, from channel 3's rd_request
   * - refinement
     - +0.156
     - record[14], from walk[5]
   * - detection
     - +0.629
     - threshold[30], from low_carry[7]

Hold is +0.081 ns at the fast corner (u_bank_c2_p0 B_DIN[21]).

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/macro_offset``
     - the bank macros' clock pins lead their read registers by 0.460 to
       0.773 ns (mean 0.609 ns) at the slow corner, allowed 0.3 to 0.9 ns
   * - ``scripts/port_skew``
     - port registers within 226 ps (slow) and 129 ps (fast) of their
       clock's mean, limit 300 ps
   * - ``scripts/macro_slew``
     - worst SRAM input slew margin +0.227 ns
   * - ``scripts/scan_shift_sim``
     - all eight chains shift, 5,526 scan registers in chains of 690 or 691
   * - ``scripts/four_state_sim``
     - pass on the final netlist
   * - ``scripts/utilization``
     - 52.93% of the scan netlist at the floorplan and 57.17% on the final
       database, over the 52% target (open row)
   * - ``scripts/signal_layers``
     - no net with wire above Metal5
   * - ``scripts/idle_ratio``
     - idle over virus standard-cell power 10.3% (7.115 of 68.860 mW), at
       6.25 ns
   * - ``scripts/ir_maps``
     - at 1.25 times the virus power VDD 6.37 mV and VSS 6.25 mV (limit
       24 mV), at the virus power 5.10 and 5.00 mV
   * - ``scripts/pinout_compare``
     - 72 pads compared with release 1.1's pinout, no difference
   * - ``scripts/trial_bench``
     - the three gate wake trials pass at 6.25 ns; the last-record trial's
       frame takes 2,067 cycles

Verdict
-------

The sign-off ended in::

  SIGNOFF OPEN sopron_fwp_160 (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, record

Every item passed but the two listed rows: mutants at 25 of 30 (83.3%,
control 20 of 20), with survivors in logic that the retiming left as it
was, and routing's top_layer on the 52 port pins of the bond pads. DRC (the
kit's deck with density, 2,144 s) found no marker, LVS matched, and the
faults item caught no_forward, acc_wake_registered, moved_pad and
macro_lead_bound. The record item wrote the level's 18 figures into
``runs/signoff.csv`` (commit af4c210). Among the figures: 40,585 cells after
synthesis, 41,311 placed and 5,533 registers, standard-cell area 727,897 um2
(57.17% of the core), power 97.6 mW at the typical corner over the virus
window, static drop 5.04 mV (0.42%), clock slew 134.6 ps at the typical
corner, wire 2,480,344 um.

The mutants and coverage run beside the layout gave the same 25 of 30 on
the same RTL. ``make views`` with the 160 part's modes wrote and read back
the hand-off views into ``build/views_160``, while the sign-off ran. The
stricter antenna deck was not run.
