r71 to r73: the 160 part's report registers back within DR-18
==============================================================

Runs r71 and r72 lay out the 160 part's repair rounds (``make
speed160-eco``) and the spare stage (``make spare160``) again, with two new
steps in ``flow/eco.tcl``, and sign off both 160 levels. Both ran in the
working checkout on this machine's build folder, from the 160 part's
routed database with the mend (``make speed160-final`` in run r66), which
is not rebuilt. r72 differs from r71 only in the
second round's hold margin. No release run from a fresh clone was made.

Cause
-----

On r66's layout ``scripts/port_skew`` read the report and rpt_ready
registers 324 ps after the mean adc_clk arrival at the slow corner::

  report    adc_clk     9    2.924    2.995    3.090    0.324   FAIL
  rpt_ready adc_clk    10    2.924    2.988    3.090    0.324   FAIL

byte_out[4] to [7] sit by their pads about 400 um north of the transmitter's
other registers. The tree step gave them distant-sink buffers
(clkbuf_far14196 for three, clkbuf_far14197 for byte_out[7], both
sg13g2_buf_4), which added 150 ps behind the leaf buffers, while the repair
rounds' port step only buffered leaf nets that lay early.

Fix
---

The first step below is the mend of the cause, and the second holds the
report bus hold that it costs. Both are in ``flow/eco.tcl``:

- late port registers: a port leaf net whose latest register lies more than
  ECO_PORT_TARGET (0.25 ns) after the mean, behind a ``clkbuf_far``
  buffer, has its port registers moved back to that buffer's input net, and
  a buffer left without loads is removed;
- report bus hold: each report output whose fast-corner hold, estimated as
  in ``flow/post_cts.tcl``, is short of HOLD_SLACK_MARGIN gets a
  sg13g2_dlygate4sd1_1 ahead of its pad, one a pass. On r66's layout the
  estimate read 78 ps below the sign-off's slack on every report output
  (rpt_data[5] 0.0138 against 0.0919 ns).

Round 1 of both runs::

  [INFO FLW-0968] Port registers on clknet_far14195 lie 337 ps after the adc_clk mean: 3 moved to clknet_5_31__leaf_u_core.tx_clk ahead of clkbuf_far14196.
  [INFO FLW-0968] Port registers on clknet_far14196 lie 354 ps after the adc_clk mean: 1 moved to clknet_5_30__leaf_u_core.tx_clk ahead of clkbuf_far14197, which is removed.
  [INFO FLW-0970] Pass 0: rpt_data[5] 102 ps short of hold at the fast corner, one delay cell.
  [INFO FLW-0972] 5 delay cells on the report bus outputs.

Round 2 found the latest port register 220 ps after the mean by its own
measure and left the ports alone. In r71 the message for the removed buffer
printed a freed name, and only that message was changed before r72, whose
first round logged the same steps, repairs and routing.

Both steps were run on the stored inputs of the base part's two rounds of
``make eco`` (release 1.0.1's final database and the first round's result,
each with the sign-off's extraction of it). In both rounds they changed
nothing (``0 late port leaf nets moved``, ``0 delay cells on the report bus
outputs``; the smallest estimated report hold was 0.061 ns against 0.05), so
the base part's ECO and release 1.1's layouts built on it are unchanged. They were not rebuilt.

r71 signed off the 160 part with SIGNOFF OPEN (28 passed; open: mutants,
routing) and port skew 196 ps slow, 42 ps fast. Its spare level's sign-off
was stopped part way once r72 was started. Its hold was +0.0800 ns,
the second round's margin, under release 1.2's +0.0812 ns. r72 raises that
round's margin to 0.09 ns (``speed160/rules.mk``; 75 hold endpoints
repaired against 50), and every figure below is r72's.

Sign-off
--------

``signoff run signoff/sopron_fwp_160.toml -j 4 --record`` and the same for
``sopron_fwp_160s``::

  SIGNOFF OPEN sopron_fwp_160 (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN sopron_fwp_160s (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, record

The open items are the listed ``tool:`` rows that every level carries (the
bounded proofs' survivors, and the port pins on the bond pads). Both runs
wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow unless named)
     - Release 1.2 (r63)
     - r66, the mend
     - r72, ``sopron_fwp_160``
     - r72, ``sopron_fwp_160s``
   * - Port skew, report and rpt_ready (``scripts/port_skew``)
     - 226 ps, 129 ps fast
     - 324 ps, 93 ps fast
     - 196 ps, 42 ps fast
     - 196 ps, 42 ps fast
   * - Setup, worst of every mode and corner
     - +0.046 ns
     - +0.097 ns
     - +0.093 ns
     - +0.093 ns
   * - Hold, worst of every mode and corner
     - +0.081 ns (fast)
     - +0.080 ns (fast)
     - +0.089 ns (fast)
     - +0.089 ns (fast)
   * - Setup by clock (``scripts/clock_slack``)
     - core_clk +0.046, adc_clk +0.759, rpt_clk +0.133, ring_clk +4.825 ns
     - core_clk +0.097, adc_clk +0.680, rpt_clk +0.283, ring_clk +4.890 ns
     - core_clk +0.093, adc_clk +0.666, rpt_clk +0.324, ring_clk +4.890 ns
     - the same
   * - rpt_ready input budget (the crossing class of ``scripts/path_classes``)
     - +0.759 ns (byte_out[3])
     - +0.680 ns (byte_out[0])
     - +0.666 ns (byte_out[5])
     - +0.666 ns (byte_out[5])
   * - Static drop at the virus (sign-off)
     - VDD 5.04, VSS 4.95 mV
     - 4.81 mV
     - 4.81 mV (0.40%)
     - 4.81 mV (0.40%)
   * - Static drop at 1.25 times the virus (``scripts/ir_maps``)
     - VDD 6.37, VSS 6.25 mV
     - VDD 6.11, VSS 6.06 mV
     - VDD 6.11, VSS 6.06 mV
     - VDD 6.11, VSS 6.07 mV
   * - Power (sign-off, typical)
     - 97.57 mW
     - 97.16 mW
     - 97.18 mW
     - 97.19 mW
   * - Idle ratio (``scripts/idle_ratio``)
     - 10.3%
     - 9.4%
     - 9.4% (6.445 of 68.455 mW)
     - 9.4% (6.446 of 68.463 mW)
   * - Macros' clock lead (``scripts/macro_offset``)
     - 0.460 to 0.773 ns
     - 0.412 to 0.739 ns
     - 0.414 to 0.752 ns, mean 0.596 ns
     - the same
   * - SRAM input slew margin (``scripts/macro_slew``)
     -
     - +0.202 ns
     - +0.202 ns
     - +0.202 ns
   * - Utilization, final database (``scripts/utilization``)
     - 57.17%
     - 57.27%
     - 57.29%
     - 57.88%

At both levels the views were read back, all 8 scan chains (690 or 691
flops) shift, the four-state simulation passed on the final netlist, the
pinout shows 0 differences and no signal wire lies above Metal5. The spare
stage placed 62 clusters (992 spares and 496 tie cells) and routed the 496
tie nets with no violation, and ``scripts/compare_wiring`` found none of
the start nets rewired. The spare level's frozen item (ports, pins,
placement, clock tree and netlist against the new 160 database, the prefix
``spare_`` excepted) passed 8 of 8, and its goals 5 of 5.

What is not met
---------------

The rpt_ready input budget is 14 ps under r66's and 93 ps under release
1.2's. Moving byte_out[4] to [7] 150 ps earlier made them the worst
rpt_ready endpoints (+0.666 ns to byte_out[5], against +0.680 ns to
byte_out[0], which did not move). Their select comes from one sg13g2_buf_8
about 480 um away. The rest of the loss since release 1.2 came with r66's
layout of the mended RTL. The path is the input pad (0.87 ns), a nand3b, an
and2, that buffer and the byte's mux, 1.0 ns in all. Two trials were made on
the placement estimate of r71's database, and neither went into the flow:

- a buffer beside the pad, so that the pad drives no long wire: the slack
  fell from +0.391 to +0.299, +0.334 and +0.343 ns with sg13g2_buf_4, _8
  and _16, since the pad's delay hardly falls below its table's 24 fF;
- a setup repair of these paths alone, with rpt_ready's input delay raised
  by 0.45 ns: it gained 34 ps.

A later clock at the transmitter would restore the budget and take DR-18's
margin (104 ps at the slow corner) with it.

Not run
-------

``make signoff LEVEL=160`` and ``LEVEL=160s`` (``scripts/release160`` and
``scripts/release160s``) were not run. Their ``released`` and
``released-levels`` items still compare with release 1.1's commit 499c94e
and run r39's summary, which the mend changed. The measurements above ran
item by item on the working checkout's databases, as those scripts run them.
The timing classes at the tree (``speed160/timing_classes.tcl``), the gate
wake trials and the floorplan utilization were not run again, since the
tree, the RTL and the floorplan are r66's.

r73 is ``.ci/run`` from a fresh clone of e96bb9a with an empty HOME. It
passed in 7 min 25 s.
