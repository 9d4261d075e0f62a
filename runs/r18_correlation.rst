r18: flow estimate against the sign-off, port registers, SRAM inputs
====================================================================

Run r18 covers three changes to the flow, each judged at the stage that
shows it: the wire values behind the flow's estimates (on r12's own
databases, then at global routing), the adc_clk port registers against the
clock's mean (after the tree) and the drivers of SRAM inputs (after the
tree). The trial databases were built from r12's placement (commit 322bf89)
in a working build with 4 to 6 threads, so their figures differ slightly
from a release build's. The closing run of these changes is r19.

Wire values
-----------

On r12's base layout the sign-off read -2.155 ns of setup (func, slow
corner), the flow's own extraction -1.520 ns and global routing's estimate
-0.359 ns. ``scripts/compare_paths`` timed the sign-off's 100 worst endpoints
from each source.

The sign-off's slow SPEF of that layout is the flow's ``6_final.spef`` with
``C_UNIT 1.12`` in place of 1; the bodies are the same, because both extract
with the kit's OpenRCX rules. The flow's final report therefore times
slow-corner cells with typical wires, which is worth 0.48 ns on average over
these endpoints. The routed-database ECO reads the sign-off's SPEF, so this
does not reach the repair.

Global routing's estimate was optimistic because of capacitance. The
platform's values are a fit to other designs, and 43% of the length of nets
over 500 um lies on Metal5, which the platform puts at 0.086 fF/um where this
layout extracts 0.197. Its wire resistance is pessimistic (2.54 ohm/um on
Metal2 against the kit's 0.44) and its vias optimistic (2 ohm a cut against
20), and these two nearly cancel.

.. list-table:: Slow corner, minimum width (capacitance with the sign-off's factor of 1.12)
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Kit R (ohm/um)
     - Platform C (fF/um)
     - r12 extraction C (fF/um)
   * - Metal2
     - 2.54
     - 0.44
     - 0.169
     - 0.152
   * - Metal3
     - 1.54
     - 0.44
     - 0.183
     - 0.167
   * - Metal4
     - 0.63
     - 0.44
     - 0.166
     - 0.182
   * - Metal5
     - 0.68
     - 0.44
     - 0.086
     - 0.197
   * - Via1 to Via4
     - 2 a cut
     - 20 a cut
     -
     -

The kit's resistance is the OpenRCX rules' (0.088 ohm/sq on Metal2 to
Metal5), which a fit of r12's extraction confirms (0.435 to 0.441 ohm/um,
20.0 to 20.1 ohm a cut). The capacitance column is a least-squares fit of
every net's extracted capacitance to its routed length by layer.
``flow/layer_rc.tcl`` sets these values, scaled by 1.12 at the slow corner
and 0.88 at the fast one as the sign-off scales its extraction, and the flow
reads it through ``LAYER_PARASITICS_FILE``.

.. list-table:: Setup on the sign-off's 100 worst endpoints, r12 base layout
   :header-rows: 1

   * - Source
     - Worst (ns)
     - Mean against the sign-off (ns)
     - Largest against the sign-off (ns)
   * - global routes, platform values
     - -0.359
     - +1.302
     - +2.787
   * - global routes, layer_rc.tcl
     - -2.347
     - +0.166
     - +0.608
   * - placement estimate, layer_rc.tcl
     - +0.237
     - +1.609
     - +3.929
   * - flow extraction
     - -1.520
     - +0.480
     - +0.663
   * - sign-off extraction
     - -2.155
     - 0
     - 0

With the kit's values 82 of the 100 endpoints are within 0.2 ns. The largest
remaining differences (+0.56 to +0.61 ns at filter tap 11, +0.53 ns at
accumulator 2's take_data[1]) are long Metal4 and Metal5 nets with more
coupling than their layer's average: at the 90th percentile a net extracts
1.25 to 1.28 times its layer fit. The placement estimate stays 1.5 to 1.6 ns
optimistic with either set of values, since Steiner lengths miss the
detours around the SRAM columns (41% of two-pin nets routed over 300 um are
longer than 1.3 times their half perimeter), so repair before global
routing still sees too little.

At global routing, from one tree (the port register and SRAM input changes
below, in both trials):

.. list-table:: Global routing's repair, working build
   :header-rows: 1

   * - Layer values
     - Slew repairs
     - Setup endpoints found
     - Buffers / resized
     - WNS after repair (estimate)
     - Endpoints left
   * - platform
     - 276 (173 buffers)
     - 419
     - 465 / 411
     - -0.339
     - 51
   * - layer_rc.tcl
     - 458 (306 buffers)
     - 446
     - 320 / 319
     - -0.486
     - 14

The first estimate lies about 1.3 ns nearer the sign-off's, so the second
row's -0.486 ns is expected to hold after extraction where the first row's
-0.339 ns read about -2 ns in r12. That expectation is checked in r19
(``scripts/compare_paths`` on its base layout).

Accumulator clock gate enable
-----------------------------

r11's and r12's worst path before the ECO ran from accumulator 1's
take_valid through nine gates to u_acc_gate's GATE (sg13g2_slgcp_1). Six of
its nets, driven by the flop, an inv_1, two buf_1, a buf_4 and a nand2_2,
carry 5.35 mm of Metal4 and Metal5, each routed at 1.0 to 3.2 times its
half perimeter.

.. list-table:: Gate enable path, r12 base layout
   :header-rows: 1

   * - Source
     - Slack (ns)
     - buf_1 loads (pF)
   * - global routes, platform values
     - +0.142
     - 0.149, 0.101
   * - global routes, layer_rc.tcl
     - -2.347
     - 0.223, 0.167
   * - sign-off extraction
     - -2.155
     - 0.234, 0.200

The gate sits at the root of core_clk and its clock pin is reached 0.94 ns
after the edge, while the enable is launched at a leaf of the gated tree
2.71 ns after it. The enable therefore has 7.142 - 1.77 - 0.21 (uncertainty)
- 0.38 (setup of the gate) + 0.16 (reconvergence) = 4.94 ns from its
launching clock pin, and in r12 used 7.10 ns. The flow gives these paths no
budget of their own beyond SETUP_SLACK_MARGIN and SLEW_MARGIN. With the
platform's values global routing's repair saw +0.142 ns and left the weak
drivers in place, and the ECO closed them (r10, r12). With the kit's values
the path is no longer among the worst after global routing's repair in the
trial above (worst endpoint u_detect.spread_sum[34]).

adc_clk port registers
----------------------

In r12 the adc_clk port registers were 351 to 370 ps ahead of the mean of
all 723 adc_clk registers at the slow corner (``scripts/port_skew``, limit
300 ps). The distant-sink buffers were not the cause: their 65 registers
average 2.971 ns against the mean of 2.967 ns. The mean is set by the sample
FIFOs and capture logic behind the capture clock gate (404 FIFO registers, channel means of
3.13 to 3.24 ns), while the pad registers and the transmitter's output
registers sit on branches without a gate (2.6 ns), and the tree step had
balanced the two port groups only against each other.

``post_cts.tcl`` now buffers the port registers of each leaf net towards
the mean of every adc_clk register, one buffer first and then as many as
the measured step allows. Its first version took each register's arrival
from the first clock that reaches it, which for the transmitter's registers
was core_clk through the root multiplexer (test_mode is free in the flow's
constraints), 0.2 ns later than adc_clk, so that the report registers were
left 310 ps ahead. The step now takes adc_clk's arrivals alone.

.. list-table:: Port registers against the adc_clk mean, slow corner (ps)
   :header-rows: 1

   * - Group
     - r12, sign-off extraction
     - r18 after the tree, estimate
   * - adc_ch0
     - 267
     - 98
   * - adc_ch1
     - 192
     - 58
   * - adc_ch2
     - 355
     - 38
   * - adc_ch3
     - 370
     - 75
   * - adc_shot
     - 351
     - 43
   * - report
     - 361
     - 101
   * - rpt_ready
     - 361
     - 112

The step added 19 buffers on 16 leaf nets.

SRAM inputs
-----------

In r12 one SRAM input, report_hi A_DIN[19], read 0.627 ns of slew at the
slow corner against the SRAM's 0.595 ns, at the end of a long wire from a
buf_2. ``scripts/macro_slew`` lists every macro input pin at the slow
corner; on r12 the worst five were all report FIFO data pins (-0.032,
+0.058, +0.114, +0.125, +0.151 ns of margin) and it fails. ``post_cts.tcl``
now places a buf_2 beside each SRAM input whose driver lies over 150 um away
(103 inputs in the trial), before the repair after the tree.

Not checked
-----------

No trial was routed or extracted, so the port register and SRAM input
figures after routing and the correlation after the change come from r19.
The fast corner, hold and the shift and capture modes were not compared
for the wire values.
