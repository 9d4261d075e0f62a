r57: the 160 RTL synthesized with the flow's speed script
=========================================================

The 160 part is synthesized with the flow's area script, since
``flow/config.mk`` sets ``ABC_AREA = 1``, which ``speed160/config.mk``
includes. That script (strash, dch, ``map -B 0.9``, then buffering and
sizing) maps with the period that ``ABC_CLOCK_PERIOD_IN_PS`` gives, so it does
take a delay target. The speed script (``ABC_AREA = 0``), five rounds of
``&syn2``, ``&if -g -K 6``, ``&synch2`` and ``&nf``, also takes the period.
The area script has stood since release 1.0.1, where the core clock closed
with it; the sign-off's closing notes also report that on this kit the
flow's default script gave slower logic than ``ABC_AREA = 1``.

Run r57 is ``make speed160-abc-speed-trial`` in the working checkout on
commit b934771's flow inputs: the 160 RTL (``make speed160-sources``) with
``ABC_AREA = 0`` on the flow's command line, through the clock tree at
6.25 ns with the flow's own settings, at 4 threads (r48's trial tree ran at
8), then ``speed160/timing_classes.tcl`` on the tree's database as in
records r43 to r48. It is a record only: release 1.2 and its level stay as
released, synthesized with the area script.

Worst setup slack by class at the slow corner, placement parasitics, in ns
(failing endpoints in brackets where there are any):

.. list-table::
   :header-rows: 1

   * - Class
     - r48, area script (released)
     - r57, speed script
   * - accumulation add
     - +0.506
     - +0.496
   * - macro reads
     - +0.548
     - +0.599
   * - macro inputs
     - +0.776
     - +0.726
   * - filter
     - +0.145
     - +0.268
   * - detection threshold
     - +0.329
     - +0.167
   * - refinement divider
     - +0.174
     - +0.154
   * - clock-gate enables
     - +0.116
     - +0.393
   * - report FIFO write
     - >1.0
     - >1.0
   * - crossings
     - +0.531
     - +0.603
   * - rst_n, shift and capture
     - >1.0
     - >1.0
   * - rst_n, functional
     - +0.720
     - +0.672
   * - other
     - +0.752
     - +0.169 (the ring's read_hold from core_addr)

No class fails with either script. The repair after the tree ended at
+0.152 ns (r57, on refinement's quotient) against +0.154 ns (r48, on the
filter's tap_triple), and both trees' hold repair stopped on the report
transmitter's skid register with several corners loaded (-2.349 ns in r57,
-2.245 ns in r48), the mixing that the sign-off, one corner at a time, does
not see.

Cells and area, standard cells only (pads, macros and fillers left out):

.. list-table::
   :header-rows: 1

   * - Stage
     - r48, area script
     - r57, speed script
   * - floorplan, before scan (cell area from the flow's log)
     - 33,621 cells, 522,244 um2
     - 31,167 cells, 546,710 um2
   * - clock tree (``4_cts.odb``)
     - 40,693 cells, 718,664 um2
     - 38,507 cells, 746,718 um2

The speed script gave 7% fewer cells and 4.7% more cell area at the
floorplan (3.9% more after the tree), with the same classes passing. The
utilization of the frozen core would rise with it, which is already over its
52% target with the area script (52.93%, an open row).

The cell counts come from ``2_1_floorplan.odb`` and ``4_cts.odb`` of each
run; the areas at the floorplan are the flow log's design area less the ten
macros' 962,666 um2. r48's figures are from release 1.2's own build (run
r53's clone), which repeats r48.

Not run: the layout past the tree, the sign-off and the ECO rounds with
the speed script.
