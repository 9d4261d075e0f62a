r20: port registers balanced on the routed layout (DR-18, third attempt)
=========================================================================

Run r20 is a trial of the first ECO round of commit ffd434c on r19's routed
database (``base/6_final.odb`` of r19), with the sign-off's extraction of
that layout that r19's own first round had read. It was made from a snapshot
of the working tree in a build folder of its own, before ``make signoff`` on
ffd434c (r21) started.

Why a third attempt
-------------------

DR-18 asks that the adc_clk port registers lie within 300 ps of the clock's
mean arrival. Two attempts had missed it at the slow corner:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Judged on
     - Worst group after routing (``scripts/port_skew``, slow)
   * - 1: the tree step balances the capture branch's port registers
       against the report branch's
     - r12
     - the two branches 84 ps apart
     - 370 ps (adc_ch2, adc_ch3, adc_shot, report and rpt_ready over 351);
       the port registers were balanced against each other, not against
       the mean of every adc_clk register
   * - 2: buffers ahead of the port registers of each leaf net after the
       tree, to the mean of every adc_clk register by the placement
       estimate (``flow/post_cts.tcl``, r18)
     - r19
     - within 74 ps of the mean by the estimate
     - 383 ps (report, rpt_ready), 315 ps (adc_ch3)

The buffers ahead of distant sinks, which r12's record named as the first
suspect, were not the cause (r18: their registers average 2.971 ns against
the mean of 2.967 ns). After routing, the mean of the 723 adc_clk registers,
most of them behind the capture clock gate at the ends of long leaf wires,
moved 0.3 ns further from the port registers than the placement estimate had
put it. The third attempt therefore measures where the clock wires are
known: in the ECO, from the sign-off's own SPEF.

The step
--------

``flow/eco.tcl``, at the start of each round: the same procedures as the tree
step (now in ``flow/clock_lib.tcl``) find the port registers through the pads
and take their adc_clk arrivals at the slow corner. Each leaf net whose
earliest port register lies more than ``ECO_PORT_TARGET`` (0.25 ns) ahead of
the mean of every adc_clk register gets one ``sg13g2_buf_2`` ahead of its
port registers, at their centre. One buffer a round, because the new net has
no parasitics until the next extraction, and because the report registers
have an output budget of their own: rpt_data[3] met setup at the slow corner
by +0.25 ns in r19, and each buffer spends about 0.1 ns of it.

Result on r19's layout
----------------------

The round's log::

  [INFO FLW-0977] 8 of 17 port leaf nets buffered; before, the earliest port register
  lay 383 ps ahead of the mean 3.491 ns of 723 adc_clk registers at the slow corner.
  [INFO FLW-0973] 1 long nets on failing paths buffered at their driver.

The ECO's own mean (3.491 ns) differs from ``scripts/port_skew``'s (3.309 ns)
because the flow's constraints leave test_mode free and carry no derates;
the offsets agree (383 ps on both).

``scripts/port_skew`` on the result, with the sign-off's extraction of it
(``signoff run --only parasitics``):

.. list-table::
   :header-rows: 1

   * - Group
     - r19, slow
     - r20, slow
     - r20, fast
   * - adc_ch0
     - 182 ps
     - 192 ps
     - 72 ps
   * - adc_ch1
     - 173 ps
     - 183 ps
     - 62 ps
   * - adc_ch2
     - 300 ps
     - 193 ps
     - 96 ps
   * - adc_ch3
     - **315 ps**
     - 223 ps
     - 105 ps
   * - adc_shot
     - 268 ps
     - 179 ps
     - 90 ps
   * - report, rpt_ready
     - **383 ps**
     - 286 ps
     - 120 ps

Every group passed at both corners after the first round, the report
registers by 14 ps. The mean itself moved by 5 ps. The report bus's own
timing, by a plain OpenSTA session on the same files (func constraints,
clocks propagated): rpt_data[3] setup at the slow corner +0.16 ns (r19:
+0.25), rpt_data[2] hold at the fast corner +0.16 ns (r19: +0.12).

In a whole run the second round reads the report registers again and adds
a second buffer where they still lie over the 0.25 ns target. In r21, on a
layout whose port registers started 459 ps ahead of the mean, the two rounds
buffered 9 and 5 leaf nets and left 258 ps at the slow corner, with
rpt_data[3] at +0.025 ns of setup.

Not judged here: hold and setup elsewhere after the round (the whole run's
sign-off judges them), and the second round.
