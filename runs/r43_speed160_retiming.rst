r43 to r48: trial clock trees of the speed grade 160 part
==========================================================

Each run is synthesis, floorplan, placement and the clock tree at 6.25 ns
with the flow's own settings (scan flops, clock gates, the macros' clock
offset and the timing repair after the tree), made in the working checkout.
``speed160/timing_classes.tcl`` then times the tree's database at the slow
corner alone, with propagated clocks, 5% derates, the specified uncertainty
and placement parasitics from the kit's layer values, and sorts every
endpoint with less than 1.0 ns of slack into a class by the names at its
start and end. r43 is ``make speed160-trial``, release 1.1's RTL with the
160 part's constraints. r44 to r47 are ``make speed160-cts`` on four rounds
of the retimed RTL, and r48 is the clock tree step of ``make speed160`` on
the retimed RTL as released (commit 910cdf5), which went on to the layout.

Worst slack by class
--------------------

In ns, with the count of failing endpoints where there are any. ">1.0"
means that no endpoint of the class came within 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - r43, release 1.1
     - r44
     - r45
     - r46
     - r47
     - r48, released
   * - accumulation add
     - -0.156 (6)
     - +0.534
     - +0.158
     - +0.427
     - +0.457
     - +0.506
   * - macro reads
     - +0.327
     - +0.325
     - +0.350
     - +0.423
     - +0.274
     - +0.548
   * - macro inputs
     - -0.069 (1)
     - +0.650
     - +0.411
     - +0.877
     - +0.703
     - +0.776
   * - filter
     - -0.161 (56)
     - -0.123 (20)
     - -1.304 (16)
     - +0.083
     - -0.163 (14)
     - +0.145
   * - detection threshold
     - -0.478 (27)
     - -0.189 (13)
     - -0.016 (4)
     - +0.124
     - -0.392 (25)
     - +0.329
   * - refinement divider
     - -0.314 (142)
     - -0.444 (92)
     - -0.184 (21)
     - -0.112 (8)
     - -0.154 (6)
     - +0.174
   * - clock-gate enables
     - -0.186 (1)
     - +0.114
     - +0.015
     - +0.300
     - -0.011 (1)
     - +0.116
   * - report FIFO write
     - >1.0
     - >1.0
     - >1.0
     - >1.0
     - >1.0
     - >1.0
   * - crossings
     - +0.444
     - +0.472
     - +0.428
     - +0.441
     - +0.264
     - +0.531
   * - rst_n, shift and capture
     - >1.0
     - >1.0
     - >1.0
     - >1.0
     - >1.0
     - >1.0
   * - rst_n, functional
     - >1.0
     - >1.0
     - +0.907
     - >1.0
     - +0.711
     - +0.720
   * - other
     - +0.452
     - +0.426
     - +0.393
     - +0.443
     - +0.198
     - +0.752

The crossings class holds paths between clocks: the worst was rpt_ready into
the transmitter every time, and the core and adc_clk crossings under their
6.0 ns bound lay further from it. Shift and capture are timed by the flow as
test_clk at 50 ns.

Rounds
------

r43 gave the classes that the plan expected, with the accumulation add at
-0.156 ns and the threshold multiply (K x S into margin) worst at -0.478 ns.
Its clock tree took 2.6 to 2.9 ns to the leaves, and registers of one unit
were clocked up to 0.35 ns apart.

r44 made the accumulation add one adder a half word with one-hot operand
selects registered in the read stage, took the accumulators' busy flags to
the gate from one register loaded with their next value, added a product
stage to the filter and an entry stage to refinement, and split K x S over
the two cycles before the threshold load. The accumulation, macro input and
gate classes passed. The divider's step (a 31-bit subtract, then a
multiplexer driving every remainder bit) became the worst at -0.444 ns.

r45 replaced the restoring divider by a non-restoring one, which has no
multiplexer after its adder, and decoded the window size at the channel
start. Refinement rose to -0.184 ns, but the filter fell to -1.304 ns,
because placement spread tap 9's registers over 460 x 580 um, against
150 x 430 um in r43. Its worst path had 38 gates between the product and
the partial sum, a carry chain, although the flow maps adders with a
Kogge-Stone carry unit. A synthesis of r45's RTL for 2.5, 3.5 and 6.25 ns
gave the same netlist: the flow's ABC script has no delay target, and its
area recovery turns every wide add into a carry chain. (Corrected in release
1.3: the flow passes the period to ABC with either script, and the 160 part
uses the area script, ``ABC_AREA = 1`` in ``flow/config.mk``, which maps
under that period before recovering area; the same netlist at the three
periods stands as observed. Record r57 tries the speed script.)

r46 therefore carried the filter's partial sums as a sum and a carry word,
so that no carry runs along a tap, and added the divider in two halves with
carry select. Every class but refinement passed (-0.112 ns, eight
endpoints). r47 went to four carry-select blocks in the divider and added
and compared the threshold in blocks of eight bits, but the chains came
back (refinement -0.154 ns through 35 gates), and a new placement left the
filter's Booth product and detection's spread sum failing.

r48 holds each block's two sums apart with keep (``fwp_add_select``), so
that synthesis cannot fold the selects back into a carry chain, and uses it
for every wide add and compare of detection and refinement. The filter's
three Booth terms go straight into the carry-save partial sum, which takes
the pair-sum stage out again, and K x S is kept in carry-save form from the
mean load to the threshold load. The repair after the tree ended with
+0.154 ns and no failing endpoint, and every class passed::

  final |   0 |  13 |   6 |   0 |   2 |  +0.0% |   0.154 |   0.0 |   0.0 |   0 | u_core.u_filter.g_tap\[6\].tap_triple\[16\]$_DFF_PN0_

Cells and area
--------------

At the floorplan, before scan, release 1.1's RTL synthesized to 32,150
standard cells and 502,101 um2 (r43), and the released 160 RTL to 33,621
cells and 522,244 um2 (r48), 4.0% more area in the same core.

Not checked
-----------

The classes rest on placement parasitics, not on routing. Runs r44 to r47
were stopped after the tree. r48's own path lists are in its build folder
only. The hold misses that the tree step reports on rpt_ready (-2.2 ns) are
the mixing of corners that ``flow/post_cts.tcl`` describes, which the
sign-off, one corner at a time, does not see.
