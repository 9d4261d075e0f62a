Sopron-FWP integration notes
============================

Sopron-FWP is a flat digital die in IHP SG13G2, 2,440 um square, with its
core at 1.2 V and its pad ring at 3.3 V. It has 72 pads from the kit's I/O
library: 41 inputs (sg13g2_IOPadIn), 11 outputs (sg13g2_IOPadOut30mA) and
five pads each of VDD, VSS, IOVDD and IOVSS. Every pad has a 70 um bond pad
outside its 180 um pad row, and each signal port's pin lies on its bond pad
in TopMetal2. The pads stand at an 84 um pitch on the west, south and east
sides and at 120 um on the north side.

The die is not signed off. Release 1.0.1, commit 5b73669, is judged by run
r31 (``make signoff``, built from a fresh clone), whose sign-off ended in::

  SIGNOFF OPEN sopron_fwp (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels

Release 1.0 (commit de3609d) was judged by run r23.

Timing passed in every mode and at every corner, and so did DRC, LVS and the
electrical, power and static drop checks. Two items stay open under pending
rows. The mutation check caught 22 of 30 mutants (73.3%, against a bar of
85%), and five of the eight survivors are proved by the project to change
no pin from reset (run r26). The routing check counts the 52 signal port
pins on the bond pads (TopMetal2) as nets above Metal5, although no signal
or clock wire is routed there (scripts/signal_layers, 0 of 39,901 routed
nets). The skew of the port registers (DR-18) passed at both corners
(scripts/port_skew, worst 258 ps at the slow corner against 300 ps).

Unless a figure names another run, it comes from run r21 (``make signoff``
on commit ffd434c), whose layout, sign-off figures and script results r23
(release 1.0), r25 (the candidate for 1.0.1) and r31 (release 1.0.1)
repeated. Release 1.0.1
builds the same layout and changes the Liberty models' rpt_clk arc, the
project's own checks and documents. Release 1.1 adds one register by ECO on
the routed database of release 1.0.1 (see Release 1.1). It was built and
signed off in run r37 in the working checkout and in run r39, its release
run (``make signoff`` on commit 499c94e from a fresh clone), with the same
figures. Release 1.2 adds Sopron-FWP-160 (see Speed grade 160), built and
signed off in run r48 in the working checkout and in r53, its release run
(``make signoff LEVEL=160`` on commit 755c9e9), with SIGNOFF OPEN on the
same two rows. The figures in these notes are of release 1.0.1 unless they
name r37, r39, r48, r49 or r53.

Release 1.1
-----------

Release 1.1 differs from release 1.0.1 in one register. THRESHOLD_MIN, at
address 0x05, sets a minimum height of the detection threshold above the
noise floor, so that a quiet channel does not report background steps or the
side lobes of a strong echo as echoes. The rule is given in the
specification, section Threshold, and the register in the interface
specification, section Registers.

The release is made by ECO on the final routed database of release 1.0.1,
and no cell of that database moves. The port list, pins, pad order and
outline are unchanged, so the package, bond diagram and board connections of
release 1.0.1 serve release 1.1 as they are, and the hand-off views keep
their names. The new flops are scan flops stitched into the existing eight
chains, which stay balanced within one flop (669 or 670 registers in r37 and r39).
In r37 and r39 the ECO added 625 cells, among them 67 scan flops and 22 hold delay
cells, and the static drop, idle power and port register skew stayed within
0.01 mV, 0.1 points and 5 ps of release 1.0.1's.

THRESHOLD_MIN resets to zero, and with M = 0 the die detects echoes exactly
as release 1.0 does, so software that does not write the register sees no
change. Software tells the releases apart by writing a non-zero value to
0x05 and reading it back. Release 1.1 returns the value written, and
releases 1.0 and 1.0.1 return zero.

Speed grade 160
---------------

Sopron-FWP-160 (release 1.2) is a second part on the same die, whose core
clock runs at up to 160 MHz (6.25 ns) where the base part's runs at up to
140 MHz. A frame's processing budget stays 2,200 core cycles, which is
13.75 us at 160 MHz. The register map, reset values, pinout, pad cells,
package and board connections are release 1.1's, so software and boards
made for release 1.1 serve the 160 part unchanged. The pads' order and
places on the final layout are compared with the pinout of release 1.1 by
``scripts/pinout_compare``. ADC, report bus and ring timing are those of the
base part. Every crossing and the bound on rst_n in scan shift and capture
are 6.0 ns, below the core period. In r48 setup held by +0.046 ns and hold
by +0.081 ns in every mode and corner, the static drop at 1.25 times the
virus power was 6.37 mV on VDD and 6.25 mV on VSS against 24 mV, the power
over the virus window 97.6 mW at the typical corner (94.8 mW for release
1.1), and the port registers lay within 226 ps of their clock's mean.

The part reads back the value written to THRESHOLD_MIN, as release 1.1 does.
ID reads the same value on both parts, so the registers do not tell them
apart, and the part is known from its marking.

Spare cells (release 1.3)
-------------------------

Release 1.3 is the 160 part with spare cells (level ``sopron_fwp_160s``):
62 clusters of 16 spare cells and their tie cells, spread over the core, so
that a later functional fix can be made in metal and vias alone (the
specification, section Spare cells). Nothing changes for the board: the
pinout, pad cells, register map, reset values, clocks, timing budgets and
supplies are release 1.2's, and so are every functional cell and wire.

The ECO team receives the spare map (``spare_map.txt`` among the spare
level's hand-off views): for each cluster its grid point, centre, cells with
their instance names and places, and tie nets, and the nearest clock leaf,
reset and scan-enable nets that have a load to spare, with their distance.
A fix cuts a spare's inputs from its tie net and joins them and its output
in metal; a spare flop joins one of those nets. The spares add leakage
alone, since none switches.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Slow / typical / fast corner
     - Pads (kit cell)
     - Supplies
   * - VDD
     - 1.20 V
     - 1.08 / 1.20 / 1.32 V
     - 5 (sg13g2_IOPadVdd)
     - standard cells, SRAM macros and the core side of every pad
   * - VSS
     - 0 V
     -
     - 5 (sg13g2_IOPadVss)
     - ground of the above
   * - IOVDD
     - 3.3 V
     - 3.0 / 3.3 / 3.6 V
     - 5 (sg13g2_IOPadIOVdd)
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     -
     - 5 (sg13g2_IOPadIOVss)
     - ground of the above

The corners are 125 C, 25 C and -40 C. The supply pads are placed as
follows.

.. list-table::
   :header-rows: 1

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - West
     - u_pad_vdd_w
     - u_pad_vss_w
     - u_pad_iovdd_w
     - u_pad_iovss_w
   * - South
     - u_pad_vdd_s
     - u_pad_vss_s
     - u_pad_iovdd_s
     - u_pad_iovss_s
   * - East
     - u_pad_vdd_e
     - u_pad_vss_e
     - u_pad_iovdd_e0, u_pad_iovdd_e1
     - u_pad_iovss_e0, u_pad_iovss_e1
   * - North
     - u_pad_vdd_n0, u_pad_vdd_n1
     - u_pad_vss_n0, u_pad_vss_n1
     - u_pad_iovdd_n
     - u_pad_iovss_n

Each VDD and VSS pad joins the core ring (TopMetal1 and TopMetal2, 10 um
wide) by a 20 um stub of its own. IOVDD and IOVSS run in the pad ring, which
is closed by abutment and by I/O filler cells in every gap. The grid is
described in the specification, section Power grid.

Load currents
~~~~~~~~~~~~~

The virus window is the part of the bench run ``+test=virus`` from 357.3 to
418.8 us (61.5 us), in which all four channels run back-to-back frames with
eight echoes each. The idle window is 354.7 to 394.7 us of ``+test=idle``.
Every figure below is at the typical corner, and currents are the power
divided by 1.2 V.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - VDD current
     - Run, source
   * - Standard cells and macros, virus window
     - 75.3 mW
     - 62.7 mA
     - r21, scripts/ir_maps
   * - of which standard cells
     - 64.5 mW
     -
     - r21, scripts/idle_ratio
   * - of which macros
     - 10.8 mW
     -
     - r21, scripts/idle_ratio
   * - Standard cells and macros, idle window
     - 5.89 mW
     - 4.9 mA
     - r21, scripts/ir_maps
   * - Pads, virus window
     - 20.1 mW
     - not split between VDD and IOVDD
     - r21, scripts/idle_ratio
   * - Sign-off power, whole ``+test=virus`` run (474.7 us), pads included
     - 33.5 mW, of which pads 16.8 mW
     -
     - r12, sign-off power item
   * - Sign-off power, virus window, pads included
     - 94.4 mW, of which pads 20.1 mW
     - 62.0 mA without the pads
     - r21, sign-off power item
   * - IOVDD and IOVSS
     - not measured
     - not measured
     -

Shared evenly, the five VDD pads would carry about 12.5 mA each in the virus
window. The split between the pads was not measured, and neither was any
current on IOVDD. The pad power above is the timer's figure for the pad
cells with their 10 pF loads, which it does not assign to a supply.

The sign-off's power figure includes the pads' own power (r21: 20.1 mW of
94.4 mW), while its static drop check leaves the pads' current out and does
not analyse IOVDD and IOVSS, since they feed no logic cell or macro. The
project's scripts leave the pads out of both power and drop.

Static drop
~~~~~~~~~~~

The limit is 1.6% (19.2 mV) on each rail at the virus power.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Run
   * - Sign-off, at the whole-run power (16.7 mW without pads)
     - 1.71 mV (0.143%)
     - 1.83 mV (0.152%)
     - r12
   * - scripts/ir_maps, virus window (75.3 mW)
     - 4.53 mV (0.38%)
     - 4.91 mV (0.41%)
     - r21
   * - scripts/ir_maps, idle window (5.89 mW)
     - 1.25 mV
     - 1.21 mV
     - r21
   * - Sign-off, virus window (74.3 mW without pads)
     - 4.46 mV (0.37%)
     - 4.84 mV (0.40%)
     - r21

Both feed VDD and VSS at the five pad pins of each net on TopMetal2, with
the kit's layer resistances.

Power-up and reset
------------------

No order between VDD and IOVDD has been specified or simulated for this die,
and the testbenches model no supplies.

rst_n is asserted asynchronously and clears every flop without a clock edge.
It is released through one two-stage synchronizer (fwp_sync) in each clock
tree branch: core, ring, adc capture and adc report. Each branch therefore
leaves reset on edges of its own clock, and core_clk, adc_clk and ring_clk
must run when rst_n rises, with test_mode and scan_en low. rpt_valid falls as
soon as rst_n is asserted. The four-state simulation of r21's final netlist
(scripts/four_state_sim) found no control output unknown after reset.

After rst_n rises the host brings the die up in this order:

1. At least 46 zero bits on ring_in, the 43-bit idle run that aligns the
   ring receiver and three ring cycles for its reset synchronizer (the
   specification, section Alignment after reset). A frame sent earlier is
   passed on and not decoded, and a frame that crosses the release can lose
   up to three leading bits (two in r21's ``+test=rst_n``).
2. The taps (TAP 0 to 11, as ID reads 0xF50C), the walk table, SHOTS,
   WINDOW, THRESHOLD and, on release 1.1, THRESHOLD_MIN. The taps and the
   walk table reset to zero, and with zero taps no echo is found.
3. Shots. A strobe is always taken from the 15th adc_clk edge after rst_n
   rises, or the 14th on Sopron-FWP-160. An earlier strobe is taken or
   ignored, depending on the phases of the clocks, and is not counted when it
   is ignored. These edges are counted at the pins, as given in the interface
   specification, section Sample interface.

Laser timing
~~~~~~~~~~~~

The pre-trigger window holds filtered bins T-1 to T-2+W of each record, and
the search for echoes starts at bin T-1+W (the specification, section
Detection). The laser must therefore fire after bin T-1+W of the record. With
this die's 12 taps that is bin 27, 43 or 75 for a window of 16, 32 or 64
bins, which at 100 MS/s is 270, 430 or 750 ns after the adc_clk edge that
samples the first high adc_shot.

Soft resets
~~~~~~~~~~~

The two soft reset bits of CONTROL hold their domain in reset while set.
The register file and the ring are reset by rst_n alone, and ring accesses
are done and acknowledged while a soft reset is set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Resets
     - Records in flight
     - First strobe always taken (at the pins)
   * - CONTROL[0], core_reset
     - accumulation, filter, detection, refinement, FRAME_CYCLES, DROPPED,
       EXTRA_PEAKS and FRAMES, and every FIFO through its reset handshake
     - the record on the bus and the one prefetched are sent whole, the rest
       is lost
     - 12th adc_clk edge after the die samples the last data bit of the
       write that clears the bit, on both parts
   * - CONTROL[1], adc_reset
     - capture, LATE_STROBES and the sample FIFOs, then the transmitter and
       the report FIFO at the next record boundary
     - the open record is cut and its frame restarts at shot 1, the record
       on the bus is finished and the report FIFO is emptied
     - 16th adc_clk edge (15th on Sopron-FWP-160), counted in the same way

One ring frame (43 ring cycles) of set time is enough for every unit.
LATE_STROBES should be read before adc_reset is set or after it is cleared,
because several of its Gray bits change at once when it is cleared. The
report FIFO refuses records during its reset handshake, which lasts for the
ADC reset and about 12 core cycles after a core reset, and each refused
record is counted in DROPPED. The outcome of every other collision is given
in the interface specification, section Collisions on one resource.

Clocks and board timing
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Uncertainty, setup / hold
   * - core_clk
     - north, input
     - 7.142 ns (140 MHz), 6.25 ns (160 MHz) on Sopron-FWP-160, 50 ns in
       scan test
     - 210 / 50 ps
   * - adc_clk
     - west, input
     - 10.0 ns (100 MHz)
     - 300 / 50 ps
   * - rpt_clk
     - east, output
     - adc_clk forwarded, not inverted
     - 300 / 50 ps
   * - ring_clk
     - north, input
     - 100 ns (10 MHz)
     - 3 ns / 50 ps

core_clk, adc_clk and ring_clk are asynchronous to each other. The
uncertainty is the whole allowance for the jitter of the board's clock
sources, and no separate jitter budget has been derived. The clocks were
timed with a 50% duty cycle, and adc_clk only at 10.0 ns. The RTL testbench
also ran adc_clk at 7.4 and 14.3 ns with jitter (``+test=spacing``), which no
timing run covers.

Every input is timed as driven by an sg13g2_buf_4, and every output into
10 pF. A board driver with slower edges, or a larger load, is outside what
was timed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the die's pins (functional mode)
     - Load
     - Worst slack, r21
   * - adc_ch0 to adc_ch3, adc_shot
     - input 1.0 ns min, 4.5 ns max after adc_clk
     -
     - setup +2.365 ns (slow, adc_ch2[6]), hold +1.143 ns (fast,
       adc_ch0[0])
   * - rpt_data[7:0], rpt_valid
     - output 4.0 ns max, -1.0 ns min against rpt_clk
     - 10 pF
     - setup +0.025 ns (slow, rpt_data[3]), hold +0.213 ns (fast,
       rpt_data[2])
   * - rpt_ready
     - input 1.0 ns min, 3.0 ns max after rpt_clk
     -
     - setup +0.923 ns (slow), hold +2.439 ns (fast)
   * - ring_in
     - input 0 min, 45 ns max after ring_clk
     -
     - setup +48.8 ns (slow), hold +0.466 ns (fast)
   * - ring_out
     - output 45 ns max, 0 min against ring_clk
     - 10 pF
     - setup +45.7 ns (slow), hold +1.98 ns (fast)

Times at the pins are taken at 50% of the swing, as in the kit's Liberty
files. The slacks are the worst of the three corners, with the sign-off's
extraction and clocks propagated. The report bus's setup slack is also the
worst setup slack of the whole die in functional mode.

Sample bus
~~~~~~~~~~

The ADC drives adc_ch0 to adc_ch3 and adc_shot from adc_clk, and the die
samples them on the rising edge of adc_clk in the pad input registers. A
shot strobe is a rising edge of adc_shot as sampled, and the sample taken on
that edge is bin 0 of the record.

Report bus
~~~~~~~~~~

The report bus is source-synchronous with rpt_clk. rpt_data and rpt_valid
change from 1.0 ns to 6.0 ns after a rising edge of rpt_clk at the pins, so
the receiver sees them stable from 4.0 ns before the next rising edge to
1.0 ns after it. rpt_ready may change no earlier than 1.0 ns and must be
stable by 3.0 ns after the rising edge of rpt_clk at the die's pin, a budget
that includes the board delay in both directions. The die meets these budgets
with 0.025 ns of setup and 0.21 ns of hold to spare, and nothing beyond them
is left for the board. The receiver's setup time and the board skew between
rpt_clk and the bus must fit within the 4.0 ns before the edge, and the
receiver's hold time within the 1.0 ns after it.

At the slow corner rpt_clk reached its pin 5.7 to 6.3 ns after the adc_clk
edge (early and late paths), 3.9 to 4.3 ns of it in the output pad at 10 pF.
The receiver should time the bus against rpt_clk only.

Ring
~~~~

ring_in is sampled on the rising edge of ring_clk, and ring_out changes on
the same edge, so each die adds one ring_clk cycle. Several dies in a ring
take ring_clk from one source, and the skew between their ring_clk pins
must fit inside the 45 ns budgets. No timing of more than one die has been
made.

Output pads at board load
-------------------------

The eleven outputs drive the board through sg13g2_IOPadOut30mA. The 10 pF
board load on each exceeds the pad's max_capacitance at every corner, while
the pad's delay tables reach 30 pF, so the delays below are read inside the
tables and not extrapolated.

.. list-table::
   :header-rows: 1

   * - Corner
     - max_capacitance (kit Liberty)
     - Output slew at 10 pF, 10% to 90% (r21)
     - Pad delay at 10 pF (r21)
   * - slow
     - 2.63 pF
     - 2.44 to 2.54 ns
     - 3.73 to 4.56 ns
   * - typical
     - 4.53 pF
     - 1.62 to 1.67 ns
     - 2.09 to 2.81 ns
   * - fast
     - 9.69 pF
     - 1.18 to 1.22 ns
     - 1.39 to 2.00 ns

The slews and delays were read at the pad pins of the eleven outputs in an
OpenSTA session on r21's sign-off database, extraction and functional
constraints (clocks propagated), on early and late paths and both edges.
The pad output pin has no slew limit of its own, so the library's default
of 1.2 ns applies, which the slow and typical slews exceed. The sign-off
lists the eleven pins (ring_out, rpt_clk, rpt_data[7:0] and rpt_valid) under
``[[timing.macro_pin]]``, and its electrical check then holds their load to
the 30 pF range of their tables and does not judge their slew.

For the board this means:

- The timing of the report bus and ring_out holds for at most 10 pF on each
  pin, with trace, package and receiver together.
- The receivers must accept edges of about 2.5 ns (10% to 90%), timed at 50%
  of the swing.
- The kit files that were read give no reason for the max_capacitance limit.
  Whether it bounds only the characterisation or also the reliability of the
  pad is not known, and no reliability check of the pads at 10 pF was made.
- Reflections, termination and the inductance of the package were not
  analysed.

Scan test
---------

Release 1.0.1 has 5,286 scan flops on eight chains, built by flow/scan.tcl
(scan replacement) and flow/scan_stitch.tcl (stitching). The scheme is given
in the specification, section Scan. Scan data enters on adc_ch0[7:0] and
leaves on rpt_data[7:0] through a multiplexer on test_mode beside each pad.
Chain k starts at the capture register of adc_ch0[k], ends at a core_clk
register, and has a lockup latch (sg13g2_dllrq_1) wherever it changes clock
tree.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
   * - 0
     - adc_ch0[0]
     - rpt_data[0]
     - 660
     - 3
   * - 1
     - adc_ch0[1]
     - rpt_data[1]
     - 661
     - 5
   * - 2
     - adc_ch0[2]
     - rpt_data[2]
     - 661
     - 5
   * - 3
     - adc_ch0[3]
     - rpt_data[3]
     - 661
     - 5
   * - 4
     - adc_ch0[4]
     - rpt_data[4]
     - 660
     - 5
   * - 5
     - adc_ch0[5]
     - rpt_data[5]
     - 661
     - 5
   * - 6
     - adc_ch0[6]
     - rpt_data[6]
     - 661
     - 3
   * - 7
     - adc_ch0[7]
     - rpt_data[7]
     - 661
     - 1

The lengths and latches are those of r21's stitching report. A latch adds no
shift cycle, and a chain is loaded in as many clocks as it has flops.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - test_mode
     - high
     - high
   * - scan_en
     - high
     - low
   * - core_clk
     - test clock, 50 ns (20 MHz)
     - test clock, 50 ns
   * - rst_n
     - high
     - high
   * - adc_clk, ring_clk
     - not used
     - not used
   * - rpt_ready
     - not used
     - not used

With test_mode high, the adc_clk and ring_clk roots are taken from core_clk
through clock multiplexers, rpt_clk carries core_clk out, and the report
transmitter treats the bus as ready. rst_n then drives every flop's clear
directly, past the synchronizers and the soft reset bits, so it must stay
high while shifting and capturing. It is bounded to 7.0 ns and has no hold
check. The other data ports are timed to 10 ns max and 0 min against
core_clk in both modes. The modes are constrained by constraints/shift.sdc and
constraints/capture.sdc.

What has been shown for scan:

- scripts/scan_shift_sim shifted pseudo-random streams through all eight
  chains of r21's final database, and every bit came out after exactly its
  chain's length.
- The sign-off timed shift and capture at every corner in r21, after two
  ECO rounds. Setup and hold were met in both modes, setup by +2.18 ns at
  the slow corner and hold by +0.080 ns at the fast corner (a scan path
  into the SCD pin of rd_gray[0] in channel 2's sample FIFO).

No test patterns have been generated, no capture cycle has been simulated
and no fault coverage is known. The SRAM macros' BIST ports are tied off,
so the memory arrays have no test access of their own.

Hand-off views
--------------

``make views`` writes the views of the final layout to build/views, and
``make pinout`` writes doc/pinout.rst, the table of pads with their ports and
places.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - LEF abstract of the die, pins on the bond pads
     - Placing the die in a package or on a substrate, and the bond diagram.
       The signal pins lie on the bond pads in TopMetal2, where the bond
       wires land.
   * - Liberty at the slow, typical and fast corners
     - Timing the die in a board or system analysis. Each corner is written
       in its own session and stands alone. One file is read for each corner,
       and corners are not mixed in one analysis.
   * - Verilog netlist with supply pins
     - Checks that need the supply nets, such as a netlist comparison at the
       package or system level.
   * - Verilog netlist without supply pins
     - Gate-level simulation, and static timing with the SPEF.
   * - SPEF at each corner, from the sign-off's extraction
     - Static timing of the netlist without supply pins, each SPEF with the
       Liberty files of its own corner. The extraction deck is nominal, and
       the slow and fast corners scale its capacitance by 1.12 and 0.88.
   * - SDC for each mode (func, shift, capture)
     - The constraints under which the sign-off timed the die, read with the
       netlist and the SPEF of a corner.
   * - Spare map (``spare_map.txt``, release 1.3 only)
     - A later fix in metal and vias: every spare cluster with its cells,
       instance names, places and tie nets, and the nets with a load to
       spare nearest to it.

The port budgets in the SDC are those of the table in Clocks and board
timing. A board analysis that replaces them by its own delays must keep the
10 pF load and the buf_4 input drive or time the pads again.

Not checked on this die
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - I/O supply drop
     - Not analysed. The sign-off's drop check skips IOVDD and IOVSS, and the
       pads' current is left out of every drop figure.
   * - Current density and electromigration
     - Not judged on any net, signal or supply. The sign-off writes the
       current of each grid segment and no check reads it.
   * - Simultaneous switching outputs
     - Not analysed. Nine outputs (rpt_data and rpt_valid) can switch on one
       rpt_clk edge, beside rpt_clk itself, and the nearest I/O supply pads
       are the two IOVDD and IOVSS pairs of the east side.
   * - ESD
     - Not checked. The kit's pad cells are used as they are, and DRC and LVS
       treat them as black boxes.
   * - Latch-up
     - No check beyond the rules of the kit's DRC deck, which treats the pad
       cells as black boxes. The 892 markers where a bond pad meets its I/O
       cell lie inside those black boxes and are not counted.
   * - Package and bond wires
     - Not modelled. Timing assumes a lumped 10 pF at each output pin and no
       inductance.
   * - Dynamic IR drop
     - Not analysed. Every drop figure is static, and the sign-off's power
       leaves glitches out.
   * - Signal integrity and crosstalk
     - Not analysed beyond the sign-off's extraction. No crosstalk delay or
       noise analysis was made.
   * - Antenna rules at the pads
     - Not checked at the inputs of sg13g2_IOPadOut30mA and at the bond pads,
       for want of their gate areas in the LEF.
   * - Inside the kit's cells
     - The SRAM macros, pads, corner cells and I/O fillers are black boxes to
       DRC and LVS.
   * - Supply order at power-up
     - Not specified and not simulated.
   * - Synchronizer resolution
     - No MTBF figure exists for any crossing. RTL and gate-level simulation
       (no delays) can't show a synchronizer's resolution.
   * - Scan test
     - No test patterns, no capture simulation and no fault coverage (see
       Scan test).
   * - Clocks outside their signed-off form
     - An adc_clk period other than 10.0 ns, any duty cycle other than 50%,
       and input edges slower than an sg13g2_buf_4 were not timed.
   * - More than one die on the ring
     - The testbench models one die and the host, and no timing of a ring of
       dies was made.
   * - Equivalence in test mode
     - The netlists were compared with scan_en and test_mode low only, and
       rpt_data was left out of the comparison.
