Sopron-FWP static IR drop
=========================

The core of ``sopron_fwp`` runs from one 1.2 V supply, VDD and VSS, on the
grid described in the specification, section Power grid, which also sets
the drop limits at the power virus's own power and at 1.25 times that power.
This section gives the static drop of both rails at the power virus and at
idle on the final layout.

The figures and maps were made by ``scripts/ir_maps`` on the final database
of run r21, which is that of commit ffd434c (``flow/results/ihp-
sg13g2/sopron_fwp/eco/6_final.odb`` of its release build). Run r23, the
release run of 1.0 on commit de3609d, and run r25, the run of the candidate
for 1.0.1 on commit 70cb424, and run r31, the release run of 1.0.1 on
commit 5b73669, gave the same figures and maps, byte for byte.

Feeding the grid
----------------

Each rail is fed at its own block pins, five pin shapes on TopMetal2, which
lie on the five VDD and the five VSS pads. These are the points at which the
sign-off feeds the grid. The pins are ideal sources at 1.2 V and 0 V, so
nothing is lost between the pads and the board. The script stops if a supply
pin lies outside a pad or if a cell has a supply pin on no net.

Method
------

The activity comes from the bench's runs ``test=virus`` and ``test=idle`` on
the netlist of the database. ``scripts/activity`` traces SAIF over the window
that each run prints in its FIGURE lines (``virus_from_ns`` to
``virus_to_ns``, ``idle_from_ns`` to ``idle_to_ns``), with core_clk at
7.142 ns. In run r21 the virus window is 357,308 to 418,808 ns and the idle
window 354,723 to 394,723 ns.

OpenSTA computes the power of every instance from the typical Liberty models
(1.20 V, 25 C) of the standard cells, the I/O pads and the SRAM macro, with
the flow's SPEF beside the database. OpenROAD's ``analyze_power_grid`` then
draws each instance's power divided by 1.2 V evenly from its supply pins. The
pads take their current from the pad ring, so their pins are given no
activity. Pads and cells without signal pins (fillers) are left out of the
worst point.

The grid resistances are the RESISTANCE entries of the technology LEF of the
kit's standard cell library. The database holds the platform's fitted values
instead, which are replaced before the analysis.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
   * - Metal1
     - 0.135 ohm/sq
   * - Metal2 to Metal5
     - 0.103 ohm/sq
   * - TopMetal1
     - 0.021 ohm/sq
   * - TopMetal2
     - 0.0145 ohm/sq
   * - Via1 to Via4
     - 20 ohm a cut
   * - TopVia1
     - 4 ohm a cut
   * - TopVia2
     - 2.2 ohm a cut

Four analyses are run on each rail.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Loads
   * - virus
     - activity of the virus window
   * - virus x1.25
     - as virus, with a quarter of its own power added to every load
   * - virus, no SRAM
     - as virus, with the macros' pins given no activity
   * - idle
     - activity of the idle window

The drop at 1.25 times the virus power is computed by OpenROAD in a second
analysis, not scaled by hand. Every load gets a quarter of its own virus power
on top through ``set_pdnsim_inst_power``, which keeps the virus's distribution
of current. The script checks that the added power is a quarter of the loads'
power and that the worst drop comes out 1.25 times the first within 0.5%, as
it must on a resistive grid. Note that in this analysis the "Total power" line
of the tool's report gives only the added power.

The macros' power is the internal power of the SRAM's Liberty model at the
traced activity, and nothing else here checks it. Every figure that includes
it is therefore given beside the same figure without it (the SRAM column and
the row "virus, no SRAM").

Results
-------

Powers are in mW and drops in mV. The limit column is the specification's.

.. list-table:: VDD, run r21
   :header-rows: 1

   * - Analysis
     - Cells
     - SRAM (Liberty)
     - Worst drop
     - Share of 1.2 V
     - Limit
     - Worst pin, at (x, y) um
   * - virus
     - 64.45
     - 10.83
     - 4.53
     - 0.38%
     - 19.2
     - clkbuf_5_24_0_u_core.acc_clk (990, 566)
   * - virus x1.25
     - 80.57
     - 13.53
     - 5.66
     - 0.47%
     - 24.0
     - clkbuf_5_24_0_u_core.acc_clk (990, 566)
   * - virus, no SRAM
     - 64.45
     - 0.00
     - 4.17
     - 0.35%
     -
     - clkbuf_5_24_0_u_core.acc_clk (990, 566)
   * - idle
     - 5.88
     - 0.00
     - 1.25
     - 0.10%
     - 19.2
     - clkbuf_5_4_0_core_clk_core_regs (812, 929)

.. list-table:: VSS, run r21
   :header-rows: 1

   * - Analysis
     - Cells
     - SRAM (Liberty)
     - Worst drop
     - Share of 1.2 V
     - Limit
     - Worst pin, at (x, y) um
   * - virus
     - 64.45
     - 10.83
     - 4.91
     - 0.41%
     - 19.2
     - clkbuf_5_4_0_u_core.acc_clk (846, 926)
   * - virus x1.25
     - 80.57
     - 13.53
     - 6.14
     - 0.51%
     - 24.0
     - clkbuf_5_4_0_u_core.acc_clk (846, 926)
   * - virus, no SRAM
     - 64.45
     - 0.00
     - 4.56
     - 0.38%
     -
     - clkbuf_5_4_0_u_core.acc_clk (846, 926)
   * - idle
     - 5.88
     - 0.00
     - 1.21
     - 0.10%
     - 19.2
     - clkbuf_5_4_0_core_clk_core_regs (812, 926)

In run r21, at 1.25 times the virus power, the worst drop is 5.66 mV on VDD
and 6.14 mV on VSS, about a quarter of the 24 mV limit. The SRAM's Liberty
power accounts for 0.36 mV of the worst drop on VDD and 0.35 mV on VSS.

The sign-off's own drop check of run r21 takes the same virus window, with
the pads' power left out of the drop, and reports 4.46 mV on VDD and
4.84 mV on VSS at the same worst pins. Until run r17 it averaged the power
over the whole ``test=virus`` run (r12: 33.5 mW, 1.71 and 1.83 mV).

Worst point
-----------

In run r21 the two rails have their worst pins in different places, both on
buffers in the clock tree of ``u_core.acc_clk`` in the west column.

On VDD the worst pin is ``clkbuf_5_24_0_u_core.acc_clk``. It lies in the
76 um gap between the two banks of channel 2, 7.1 um above the outline of
``u_core.u_bank_c2_p0.u_macro`` and within its span in x. The nearest cell
of the accumulation logic (``u_core.g_accumulate*`` and
``u_core.u_bank_*``) is 7.1 um away, and the nearest ``u_core.u_filter``
cell 252 um. The VDD worst pin of run r19, ``clkbuf_5_4_0_u_core.acc_clk``
at (846, 929), reads 4.52 mV in run r21, so the two points are practically
level. In run r19 they were 0.03 mV apart (4.51 against 4.48 mV).

On VSS the worst pin is ``clkbuf_5_4_0_u_core.acc_clk``, as in run r19. It
lies in the 198 um gap between the bank pairs of channels 1 and 2, 44 um
below the outline of ``u_core.u_bank_c1_p0.u_macro``, within the macros'
span in x. The nearest accumulation cell is 47 um away and the nearest
``u_core.u_filter`` cell 18 um.

The worst cluster is taken as every load pin within 5% of the worst drop in a
200 um window around the worst point. The filter's cell cloud is the box that
holds the middle 90% of the 1,364 ``u_core.u_filter`` cells in x and in y,
from (817, 822) to (1532, 2032) um.

.. list-table:: Worst cluster at the virus power, run r21
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - pins in the cluster
     - 23
     - 14
   * - extent, um
     - (960, 566) to (1013, 568)
     - (773, 926) to (889, 927)
   * - clock buffers, filter, accumulation, other cells
     - 2, 0, 21, 0
     - 8, 0, 0, 6
   * - pins within 5% outside the window
     - 22
     - 0
   * - filter cells in the window
     - 0
     - 31
   * - filter cell density against the cloud's mean
     - 0.00
     - 0.61
   * - Metal5 straps in the window
     - 6, 12.0 um wide (6.0%)
     - 7, 12.2 um wide (6.1%)
   * - Metal5 tracks taken by the grid
     - 42 of 476 (8.8%)
     - 44 of 477 (9.2%)

On VDD the worst point lies outside the filter's box, about 256 um below its
south edge, and no filter cell is in the window. The cluster is the two
clock buffers ``clkbuf_5_24_0_u_core.acc_clk`` and
``clkbuf_5_25_0_u_core.acc_clk`` with a row of 21 tie cells along the top
edge of ``u_core.u_bank_c2_p0.u_macro``. The tie cells count as accumulation
logic by their names (``u_core.u_bank_c2_p0.u_macro_*``). They drive the
macro's constant inputs and draw next to no current of their own.

On VSS the worst point lies inside the filter's box, 29 um from its west edge
and 104 um above its south edge, but not in the filter's cell cloud proper.
The cluster holds no filter cell, and the filter's cells around it are about
0.6 times as dense as over the box. The cluster is a row of clock buffers of
``u_core.acc_clk``, ``core_clk`` and ``u_core.cap_clk`` with six other cells,
in the standard cell row between the two bank pairs.

A Metal5 track counts as taken where a wire of minimum width on it would be
closer to a VDD or VSS strap than the minimum spacing. In the database of
run r21 the Metal5 straps are 2 um wide at a 60.9 um pitch for each net, so
the grid takes about a tenth of the Metal5 tracks over either cluster.

Idle power
----------

At idle the standard cells take 5.88 mW against 64.45 mW at the power virus,
a ratio of 9.1%. The macros take less than 0.01 mW at idle. The ratio counts
the standard cells alone, as ``scripts/idle_ratio`` does, and that script
gives the same 9.1% on run r21.

Maps
----

Each map shows the worst supply pin drop in every 10 um square, from blue at
0 mV to red at the map's own worst drop, so the scales differ between maps.
White outlines are the macros, the dashed outline is the filter's cell cloud,
and the ring marks the worst load pin. Dark grey squares hold no supply pin.
The four maps come from run r21.

.. figure:: images/ir_VDD_virus.png

   VDD at the power virus, run r21.

.. figure:: images/ir_VSS_virus.png

   VSS at the power virus, run r21.

.. figure:: images/ir_VDD_idle.png

   VDD at idle, run r21.

.. figure:: images/ir_VSS_idle.png

   VSS at idle, run r21.

The script writes the maps into its map folder. The release build runs it as
its ir-maps item, which leaves them in ``ir_maps`` of the release build
folder, and they are copied into the documents with

.. code-block:: sh

   for map in VDD_virus VSS_virus VDD_idle VSS_idle; do
     cp build/release/HASH-build/ir_maps/$map.png doc/images/ir_$map.png
   done

where HASH is the commit of the run. The pictures above were made by the
script on the database of run r21 in the same way.

Not modelled
------------

The analysis leaves out the following.

* The I/O supply (IOVDD, IOVSS) and its drop, and the pads' own current.
* The pads, bond wires, package and board, since the sources are ideal at the
  pad pins.
* Current density and electromigration in the straps and vias.
* Dynamic drop. The current is the average over each window, with no
  decoupling and no peaks within a clock cycle.
* Any corner other than typical, 1.20 V, 25 C.
* The current distribution inside the macros, which draw their power evenly
  from their supply pins.

The filter and the accumulation logic are recognised by instance name only.
Most of the synthesised logic carries no hierarchical name, so the named
cells (mostly registers) stand for their blocks.
