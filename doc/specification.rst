Sopron-FWP specification
========================

Sopron-FWP is the digital die of a four-channel full-waveform lidar receiver.
It takes four 8-bit sample streams from a quad ADC, sums 512-bin records over
4 to 256 shots, filters every finished frame with one shared matched filter,
finds up to eight echoes per channel, refines each echo to 1/64 bin and sends
64-bit echo records on a byte-wide valid/ready bus. A serial register ring on
its own clock configures the die. The die is built flat as ``sopron_fwp`` in
IHP SG13G2 with the kit's standard cells, I/O cells and ten
RM_IHPSG13_2P_256x32_c2_bm_bist macros.

The ports and registers are specified in the interface specification, which
also gives the outcome of every collision on one address or resource.

Data flow
---------

.. code-block:: text

   adc_ch0..3 -> fwp_capture x4 -> fwp_sample_fifo x4 -> fwp_accumulate x4
                 (adc_clk)         (adc to core)         (banks, core_clk)
                                                               |
   rpt_data <- fwp_report_tx <- fwp_report_fifo <- fwp_refine <- fwp_detect <- fwp_filter
               (adc_clk)        (core to adc)       (core_clk)

   ring_in -> fwp_ring (ring_clk) -> fwp_registers (core_clk) ; ring_out

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Contents
   * - core_clk
     - pad, north
     - 7.142 ns
     - 210 / 50 ps
     - accumulation, filter, detection, refinement, registers, report FIFO write
   * - adc_clk
     - pad, west
     - 10.0 ns
     - 300 / 50 ps
     - capture, sample FIFO write, report FIFO read, report transmitter
   * - rpt_clk
     - adc_clk forwarded on the rpt_clk output
     - 10.0 ns
     - 300 / 50 ps
     - forwarded clock of the report bus
   * - ring_clk
     - pad, north
     - 100 ns
     - 3 ns / 50 ps
     - ring shift register and frame logic

The three pad clocks are asynchronous to each other. Every crossing is a
two-flop synchronizer (fwp_sync), a Gray-coded pointer or counter, or data held
stable under a synchronized request. Each crossing is bounded by a maximum
delay of 7.0 ns.

The adc_clk tree has two branches with no timed path between them. The capture
branch (west and south pads) clocks capture and the sample FIFO write sides.
The report branch (east pads) clocks the report FIFO read side and the
transmitter, and drives rpt_clk ahead of the transmitter's clock gate.

Root clock gates
~~~~~~~~~~~~~~~~

Each gate is an sg13g2_slgcp_1 behind fwp_clock_gate, with its test enable on
scan_en. Every enable is computed from registers on the ungated clock of its
domain, so a gated unit can always be woken.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Open while
   * - capture
     - adc_clk, capture branch
     - a record is open or a strobe is being taken, the capture reset is
       asserted, or a sample FIFO reset handshake is in progress
   * - accumulation
     - core_clk
     - any sample FIFO holds data, any bank write is in flight, the filter
       reads the banks, the pipeline reset is asserted, or a sample FIFO reset
       handshake is in progress
   * - processing
     - core_clk
     - a frame is waiting or being processed, a record is in the refinement
       pipeline, the pipeline reset is asserted, or a report FIFO reset
       handshake is in progress
   * - registers
     - core_clk
     - a ring write is pending
   * - transmitter
     - adc_clk, report branch
     - the report FIFO is not empty, a record is in the transmitter, or the
       report reset is asserted

The adc_shot register, the pad input registers, the report FIFO read pointer
and its synchronizers, the write pointer synchronizers of the sample FIFOs and
the ring handshake stay on ungated clocks. The macros' clock pins are on the
accumulation clock (banks) and on the processing and transmitter clocks
(report FIFO write and read ports).

Resets
------

rst_n is asserted asynchronously and released through one fwp_sync per clock
tree branch: core, ring, adc capture and adc report. Two soft reset bits in
the CONTROL register act in their own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Records in flight
   * - rst_n
     - every flop
     - every record and partial sum is lost
   * - core soft reset (CONTROL.core_reset)
     - accumulation, filter, detection, refinement, the core-side status
       counters, and through the reset handshake every sample FIFO and the
       report FIFO as a whole
     - partial sums, the frame in processing and every record not yet in the
       transmitter are lost; the record on the bus and the one the transmitter has
       prefetched are sent whole
   * - ADC soft reset (CONTROL.adc_reset)
     - capture and the LATE_STROBES counter, and through the reset handshake
       every sample FIFO; at the next record boundary of the report bus, the
       transmitter and the report FIFO as a whole
     - the open record is cut; the accumulators restart their frame at shot 1
       with the next record (see Accumulation); records in the report FIFO are
       lost
   * - ring domain and register file
     - reset by rst_n alone
     - a ring frame in progress is lost

Soft resets are applied through the asynchronous clear pins of the affected
flops, driven from a flop on the domain's own ungated clock, so that assertion
and release are both synchronous to that clock. Because the clear does not
wait for a clock edge, a unit whose clock is gated off is reset as well. Each
gate enable also includes its domain's reset, so that the unit sees clock
edges as soon as the reset is released. The ADC soft reset reaches the
report branch through its own fwp_sync, and the transmitter applies it only
between records. The transmitter holds the request in reset_request until its
reset has been applied, so a receiver that stalls a record for longer than
the bit stays set still sees the reset at that record's end.

With test_mode high every flop's clear comes from rst_n directly, so that
neither the synchronizers nor the soft reset bits can clear flops during a
shift.

After any reset, capture writes nothing into the sample FIFOs until the next
shot strobe. After rst_n or the core soft reset each accumulator discards
samples until it sees a start-of-record flag and then begins a new frame at
shot 1. After an ADC soft reset the frame restarts only if the reset cut a
record (see Shots and frames). No port accepts a transfer while the logic
behind it is in reset: rpt_valid is low, the sample pads are ignored, and a
ring access that reaches the register file before the core reset synchronizer
has released returns with its acknowledge bit clear.

Asynchronous FIFO reset
~~~~~~~~~~~~~~~~~~~~~~~

Each sample FIFO and the report FIFO is reset as a whole by a handshake, so
that neither side can compare a cleared pointer with a stale one. When either
side's reset asserts, that side blocks its own reads or writes, clears its
pointer and raises a request level towards the other side. The other side,
seeing the request through fwp_sync, blocks its own operations, clears its
pointer, waits until it has seen the first side's pointer as zero through the
pointer synchronizers, and then raises an acknowledge level. The first side
drops its request once its own reset has ended and the acknowledge is seen,
and the acknowledge then drops. Each side unblocks only when its own reset is
released and both request and acknowledge are low in both directions. A side
that is blocked reads as empty (reader) or full (writer), and holds its
pointer at zero.

First strobe after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture takes a strobe only if the write side of its sample FIFO accepts bin
0 on the next edge, and the write side refuses writes until the FIFO's reset
handshake has ended. The first strobe that is always taken therefore lies on
the adc_clk edge on which the last handshake level seen by the write side
falls, at the end of the longest chain of synchronizers from the end of the
reset. Depending on the phases of the clocks the handshake can end sooner,
and an earlier strobe is then taken whole. An earlier strobe that is ignored
is counted in LATE_STROBES only if a record is open. A strobe lies on the edge
that first samples adc_shot high.
Edges are counted after rst_n rises at the pin or, for a soft reset, after
the ring_clk edge on which the die samples the last data bit of the clearing
write.

The edges are derived at the registers, at the rated periods (Tc is 7.142 ns
on the base part and 6.25 ns on the 160 part, and adc_clk is 10 ns) and at
the worst phase of the three clocks. A signal that enters a clock domain is
first sampled up to one period of that clock later, or one edge after that
when the first stage of its synchronizer resolves late. The delays of the
pads, clock trees and wires are not counted. A crossing whose path nears its
bound (7.0 ns on the base part, 6.0 ns on the 160 part) can be sampled one
edge later, and a chain holds up to three crossings, so a host that sends its
first strobe three edges after the figure below is clear of every path
delay. Where a chain gives two figures, the first is the base part's.

.. list-table::
   :header-rows: 1

   * - Reset
     - Longest chain
     - Base part
     - 160 part
   * - rst_n
     - Capture's reset synchronizer first samples rst_n high on the 1st edge,
       or the 2nd if it resolves late. Capture leaves reset 2 edges later, and
       the write side raises its acknowledge 3 edges after that, on the 7th
       edge at most. The read side drops its request within 3 Tc of that
       edge, and the write side drops its acknowledge 2 edges after it first
       samples the drop, on the 12th or 11th edge. On the other chain the read side raises its
       acknowledge at most 6 Tc after rst_n (42.9 or 37.5 ns), and the write
       side drops its request 2 edges after it first samples the
       acknowledge. The read side's acknowledge then falls within 3 Tc, and
       the write side sees it fall on the 12th or 10th edge.
     - 12th
     - 11th
   * - core soft reset
     - The core writes CONTROL at most 4 Tc after the event (a period and an
       edge for the ring's request synchronizer, one edge for the request
       register and one for the write), and the pipeline reset ends on the
       next edge. The read side drops its request 3 edges later, at most 8 Tc
       after the event (57.1 or 50.0 ns), once the acknowledge that the write
       side has held through the reset has passed its synchronizer. The
       write side first samples the drop on the 7th edge at most and drops
       its acknowledge 2 edges later. On the 160 part 8 Tc is exactly five
       adc_clk periods, so the 7th edge needs a first stage that resolves
       late.
     - 9th
     - 9th
   * - ADC soft reset
     - CONTROL.adc_reset clears at most 4 Tc after the event (28.6 or
       25.0 ns) and is first sampled on the 4th edge at most. Capture and the
       write side leave reset 2 edges later. The write side drops its request
       3 edges after that, on the 9th edge, once the acknowledge that the
       read side has held through the reset has passed its synchronizer. The
       read side drops its acknowledge within 3 Tc, the write side first
       samples the fall within one more adc_clk period, and the level falls
       on the next edge.
     - 13th
     - 12th

Capture
-------

Every sample pad and adc_shot is registered in the pad's input register on the
ungated capture branch. A shot strobe is a rising edge of the registered
adc_shot. The sample registered on the same adc_clk edge as the first high
adc_shot is bin 0 of the record, and the record holds bins 0 to 511 on 512
consecutive adc_clk cycles. A strobe that arrives while a record is open is
ignored and counted in LATE_STROBES, a 16-bit saturating Gray-coded counter on
the capture clock that the register file reads through synchronizers.

Each sample FIFO entry holds the sample, a start flag on bin 0 and an end flag
on bin 511. Each FIFO has eight entries and Gray pointers. The accumulator
takes one sample a core cycle, faster than the 100 MS/s input, so a sample
FIFO never fills in operation. A write into a full FIFO is dropped.

Accumulation
------------

A frame is N shots, with N from 4 to 256 (register SHOTS). Bin b of channel c
is held in word b/2 of bank (c, phase), the low half for even bins. The
phase that a channel writes is its active bank, and the other is the finished
bank, which the filter reads.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - a sample is taken from the FIFO; its bin, word address, half, first
       shot flag and bank select are fixed; the read of the word is issued on
       port A of the active bank
   * - read
     - the macro reads the word
   * - add
     - the read data is in the read register beside the macro; the adder takes
       the operand from the newest in-flight write to the same word and bank,
       or from the read register, adds the sample to the addressed half (or
       puts the sample in its place on the first shot of a frame), and the
       word is written on port B at the end of the cycle

A write is in flight for a read when it is issued on the same edge as the
read or later. With one write register stage, the writes that can be in
flight for the sample in the add stage are those issued on the previous two
edges; the newer of the two takes priority. The add from the read register or
the forwarded word to the macro's B_DIN completes in one core cycle with no
multicycle path. The macro's own read-during-write result is never used.

The first shot of a frame writes the sample in place of the sum, so no
clearing pass is needed. The other half of a word is carried from the read or
forwarded operand, and is overwritten by its own bin's first-shot write in the
same shot. 256 shots of code 255 sum to 65,280, so a 16-bit bin never
overflows.

Shots and frames
~~~~~~~~~~~~~~~~

Each accumulator counts its own shots. A sample with the start flag opens a
record at bin 0. The sample with the end flag closes it and, on the last shot
of the frame, toggles the channel's bank select for the samples that follow.
The select is carried with each sample through the pipeline, so a sample of
the next frame can never be written into the finished bank. The channel's
frame-done flag is raised after the last write of shot N has been issued.
The filter starts once all four channels have raised frame-done, and clears
the flags as it starts.

A sample without the start flag while no record is open is discarded. A start
flag that arrives while a record is still open means that the previous record
was cut by a reset of the ADC domain: the accumulator then restarts the frame
at shot 1 with the new record, in the same bank. An ADC soft reset between
records cuts nothing, and the frame goes on with the next record. A frame whose processing has
not finished when the next frame completes is not possible in operation,
because the shortest frame (4 shots of 512 samples at 100 MS/s, 20.48 us or
2,867 core cycles) is longer than the processing budget of 2,200 cycles.

Matched filter
--------------

The filter reads the four finished banks one channel after another, channel 0
first, one bin per cycle, each word read once for its two bins. The read data
passes a register beside each pair of banks and one in front of the filter.
The taps are copied from the TAP registers into the filter when a frame's
processing starts, so a tap write affects only later frames.

The output for bin n of a channel is

.. math::

   y_n = \sum_{k=0}^{T-1} h_k \, x_{n-k}

where T is TAPS, h_k is TAP k (signed 8-bit) and x is the 16-bit unsigned
bin. y is held as a 29-bit signed number, which can't overflow since
24 x 128 x 65,535 is below 2^28. The filter is in transposed form with a
register after each product, and the partial sums run through the channel
change without a flush. Outputs y_0 to y_{T-2} of each channel mix bins of the
previous channel and are marked invalid, so the first valid output is bin T-1
and no cycle is lost at a channel change.

For a symmetric tap set, the filter output peaks (T-1)/2 bins after the
centre of the echo in the record. This is the filter's range offset, removed
in refinement.

Detection
---------

Pre-trigger window
~~~~~~~~~~~~~~~~~~

W is 16, 32 or 64 (register WINDOW). Filtered bins T-1 to T-2+W form the
pre-trigger window, so the window never holds the filter's fill. The noise
floor is the mean over the window, and the spread is the mean absolute
difference of adjacent window bins:

.. math::

   F = \left\lfloor \frac{1}{W}\sum_{n=T-1}^{T-2+W} y_n \right\rfloor , \qquad
   S = \left\lfloor \frac{1}{W}\sum_{n=T}^{T-2+W} \lvert y_n - y_{n-1}\rvert \right\rfloor

Both divisions are arithmetic right shifts by log2 W. The spread sums W-1
differences and divides by W. For white Gaussian noise of deviation sigma the
mean absolute difference of adjacent samples is 2 sigma / sqrt(pi), about
1.13 sigma, so S follows the noise deviation within a constant that K absorbs,
with one pass, no square and no root.

Threshold
~~~~~~~~~

The threshold is

.. math::

   \mathit{Th} = F + \max\left( \left\lfloor \frac{K S}{16} \right\rfloor , \; 16 M \right)

where K is the unsigned 4.4 value of register THRESHOLD and M the unsigned
16-bit value of register THRESHOLD_MIN, counted in units of 16 filter output
LSBs (one LSB of the record's amplitude). A bin is above the threshold when
it exceeds both F + floor(K x S / 16) and F + 16 M, so detection makes two
tests. The test 16 y > 16 F + K x S is that of release 1.0 and keeps its
multiplier path. The test y > F + 16 M is made beside it, with F + 16 M registered as a 30-bit
signed value when the threshold is loaded. F is 29-bit signed and 16 M is at
most 1,048,560, so the sum cannot wrap.

M keeps the threshold clear of the floor in a quiet channel. In a dark
channel, whose accumulated codes are flat, S is zero or a few filter LSBs and
the threshold lies on F. A background step of one filter LSB, or a side lobe
of a strong echo in the filter output, would then be reported as an echo.
Eight such peaks fill the channel's echo budget, and a real echo further in
range is only counted in EXTRA_PEAKS. For example, at 256 shots (SHOTS 255)
and 12 taps whose centre taps are 64, 127 and 64, a dark channel at code 8
has S = 0, and an echo of three bins at code 255 peaks 16,124,160 above F
with a side lobe of 1% at 161,242 above F. An M of 10,078 (0x275E) or more
holds back the side lobe, and the echo is reported at any M.

Releases 1.0 and 1.0.1 have no THRESHOLD_MIN and make the first test alone.
Their threshold is that of M = 0 exactly, because K and S are never negative.

The laser must fire after bin T-1+W of the record; the integration notes
state this.

Peak rule
~~~~~~~~~

Peaks are searched in bins T-1+W to 510. A bin n is a peak when y_n > Th,
y_n > y_{n-1}, and the next bin after n whose value differs from y_n is
lower than y_n. A rise followed by equal bins therefore makes bin n a
candidate that is reported only when the run of equal bins ends with a fall,
and dropped when it ends with a rise. A clipped, flat-topped echo is reported
once, at its first bin. A candidate whose run of equal bins reaches bin 511 is
dropped, since its fall is not seen inside the record. For example, the bins
400, 900, 900, 1300, 700 above the threshold give one peak, at the 1300 bin.

The first eight peaks of each channel, in range order, become echoes 0 to 7.
Further peaks are counted in EXTRA_PEAKS (16-bit, saturating).

Each echo passes to refinement with its bin n, the neighbours a = y_{n-1},
b = y_n and c = y_{n+1}, the floor F, a plateau flag (c = b), the channel and
the echo index.

Refinement
----------

Sub-bin offset
~~~~~~~~~~~~~~

The offset of the vertex of the parabola through a, b, c is
(a - c) / (2(a - 2b + c)). With D = 2b - a - c and the peak rule,
b > a and b >= c, so D > 0 and ``|c - a| <= D``. The offset in 1/64 bin is

.. math::

   o = \operatorname{trunc}\left( \frac{32\,(c - a)}{D} \right), \qquad -32 \le o \le 32

truncated towards zero. It is computed by a restoring divider of seven
pipeline stages that accepts one echo a cycle. A zero denominator can't occur
under the peak rule; should D be zero the offset is 0.

Amplitude and walk correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The amplitude is A = (b - F) >> 4, saturated to 24 bits. The amplitude class
is a logarithmic index with four steps an octave: with e the position of the
leading one of A and m the two bits below it (zeros where e < 2), the class is
4(e - 8) + m, limited to 0 to 63. Amplitudes below 256 take class 0, and
class 63 is reached at A = 0xE00000 and above. The walk correction is WALK
entry class, a signed 8-bit value in 1/64 bin.

Range
~~~~~

The range in 1/64 bin is

.. math::

   R = 64 n + o - 32 (T - 1) + \mathrm{WALK}[\mathrm{class}]

kept as a 16-bit two's complement number, so that the centre of a symmetric
echo at bin m of the record reports R = 64 m for zero walk.

Echo record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - range
     - R in 1/64 bin (bits 15:6 whole bins, 5:0 fraction)
   * - 39:16
     - amplitude
     - A, peak minus noise floor, divided by 16 and saturated
   * - 45:40
     - class
     - amplitude class used for the walk correction
   * - 48:46
     - echo
     - echo index 0 to 7 in range order
   * - 50:49
     - channel
     - 0 to 3
   * - 51
     - plateau
     - the peak bin equals its right neighbour
   * - 52
     - saturated
     - the amplitude was saturated
   * - 55:53
     - reserved
     - zero
   * - 63:56
     - frame
     - number of the frame, counted from 0 after the core reset, modulo 256

A record that finds the report FIFO full is dropped and counted in DROPPED
(16-bit, saturating).

Throughput
----------

A frame's processing time is counted in core cycles from the filter's start
on the four finished banks to the write of the frame's last record into the
report FIFO. For a frame without records it ends when the search of channel 3
ends. The worst time since the core reset is kept in FRAME_CYCLES.

The filter alone takes 4 x 512 = 2,048 cycles. The rest of the 2,200-cycle
budget covers the bank read latency (4 cycles), the filter pipeline (T + 3),
the detection delay (6) and refinement (about 12), about 45 cycles at T = 24.

Report FIFO and transmitter
---------------------------

The report FIFO holds 256 records of 64 bits in u_report_lo (bits 31:0) and
u_report_hi (bits 63:32). Port A writes on the processing clock and port B
reads on the transmitter clock. The pointers are 9-bit Gray counts.

The transmitter reads a record when the FIFO is not empty and sends it as
eight bytes, least significant first. A byte moves on a rising edge of
rpt_clk where rpt_valid and rpt_ready are both high. rpt_data and rpt_valid
come from flops at the east pads, and the only logic between rpt_ready and
those flops is a two-input select between precomputed values, so that the 3.0
ns budget after rpt_clk holds. rpt_valid stays high from the first byte of a
record to its last, while the receiver may stall with rpt_ready low for any
time. A record starts only once every byte of the one before has left the
byte path (next_byte, the skid register and the pad register), so the
transmitter holds at most one record besides the one on the bus, and
rpt_valid is low for at least two cycles between records.

Ring
----

The ring carries frames of 43 bits, least significant bit of each field
first. Each die delays the stream by exactly one ring_clk cycle: ring_in is
sampled on the rising edge of ring_clk and ring_out changes on the same edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Sent by the host
     - Changed by a die
   * - 0
     - start
     - 1
     - never
   * - 1 to 4
     - hop count
     - number of dies before the target
     - every aligned die decrements it by one
   * - 5
     - write
     - 1 for a write
     - never
   * - 6 to 13
     - address
     - register address
     - never
   * - 14 to 19
     - gap A
     - zero
     - never
   * - 20 to 35
     - data
     - write data, or zero for a read
     - the target puts its read data here
   * - 36 to 41
     - gap B
     - zero
     - never
   * - 42
     - acknowledge
     - zero
     - the target sets it when it has done the access

A die that sees a hop count of zero is the target. For a read it passes the
address to the core at the end of the address field; gap A covers the round
trip through the synchronizers (at most three ring cycles), and the read data
replaces the data field. For a write it passes address and data at the end
of the data field, and gap B covers the round trip. The acknowledge is set
only when the core has answered in time, and the core answers only when the
register file is out of reset. The bits of a frame pass unchanged through a
die that is not the target, apart from the hop count.

Alignment after reset
~~~~~~~~~~~~~~~~~~~~~

After rst_n a die forwards the stream unchanged and decodes nothing until it
has seen 43 consecutive zero bits. A frame holds at most 42 bits after its
start bit, so such a run can't lie inside a frame, and the next one is a
start bit. The ring's reset synchronizer takes up to three ring cycles after
rst_n rises, so the host must send at least 46 idle (zero) bits after
releasing rst_n before the first frame. Aligned dies accept frames back to back.

Registers
---------

The register file sits on the registers clock and is reset by rst_n alone.
The map is in the interface specification. THRESHOLD_MIN is written and read
on the same path as THRESHOLD, so it adds no clock-domain crossing. Status
counters sit in the unit that raises their event, on that unit's clock, and
are read through the register file.

Scan
----

In shift and capture only core_clk is defined, at 50 ns. The adc_clk and
ring_clk roots are taken from the core_clk pad through an fwp_clock_mux
selected by test_mode. Every flop is on one of eight chains, balanced within
one flop, with scan data in on adc_ch0[7:0] and out on rpt_data[7:0] while
test_mode is high. Release 1.0.1 has 5,286 flops in chains of 660 or 661, and
release 1.1 stitches its new scan flops into the same eight chains. Chain k
starts at the capture register of adc_ch0[k], so that the scan data stays on
the clock of its pad in functional mode, and ends at a core-domain flop. A
lockup latch (sg13g2_dllrq_1) is placed wherever a chain passes between clock
trees, and no chain segment ends on the first stage of a synchronizer.

In test mode the report transmitter treats the bus as ready. The tester
drives rpt_ready from 0 ns after the core_clk pad edge, while the report tree
clocks the transmitter 2.8 ns later, and the hold delay this would need does
not fit in the functional setup slack of the same input.

ECO 1 (release 1.1)
-------------------

Release 1.1 adds the logic of ``eco/threshold_min_logic.v`` to the final
routed database of release 1.0.1 by ECO 1 (``eco/eco1.tcl``). The logic
holds THRESHOLD_MIN and the second test of the threshold (see Threshold).
Its registers are scan flops named as in the patched RTL: core_wdata[15:8]
in the ring, minimum in the register file, and threshold_height, least_level
and stage4_least in detection. Each takes its clock, reset and scan enable
from the nearest net of the registers on its clock that has a load to spare.
The ports join the nets of release 1.0.1 below, named by their RTL registers
under u_core. Each output bit is a kit gate placed beside the register that
it joins (sg13g2_or2_2 for each bit of read_hold, sg13g2_and2_2 at
stage4_above).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Joined in release 1.0.1 to
   * - core_clk, reg_clk, proc_clk
     - in
     - the free core clock, the registers clock and the processing clock
   * - core_rst_n, pipe_rst_n
     - in
     - the core reset (ring and register file) and the pipeline reset
       (detection)
   * - settle_count[1:0], request_seen
     - in
     - u_ring.settle_count and u_ring.request_seen
   * - request_sync
     - in
     - u_ring.u_request_sync.stage2
   * - data[15:8]
     - in
     - u_ring.data[15:8], taken into core_wdata[15:8] on the core_clk edge
       where settle_count is 3 and request_sync differs from request_seen,
       the first settled cycle of a ring request
   * - core_req, core_write, core_addr[7:0]
     - in
     - the u_ring registers of those names
   * - core_wdata_low[7:0]
     - in
     - u_ring.core_wdata[7:0], the only write data bits that release 1.0.1
       keeps
   * - read_hold_next[15:0]
     - in
     - the old D nets of u_ring.read_hold, which are zero on a read of 0x05
   * - read_hold_patched[15:0]
     - out
     - the D pins of u_ring.read_hold: read_hold_next OR THRESHOLD_MIN on a
       read of 0x05, and read_hold_next otherwise
   * - y_valid, y_bin[8:0]
     - in
     - u_filter.y_valid_q and u_filter.y_index, which drive the inputs of
       those names of u_detect
   * - window_code[1:0], stage3_valid, stage3_bin[8:0], floor_held[28:0]
     - in
     - the u_detect registers of those names
   * - noise_floor_low[3:0]
     - in
     - u_detect.noise_floor[3:0]
   * - stage3_data[28:0]
     - in
     - u_detect.stage3_data, with bit 28 read from bit 27, because synthesis
       of release 1.0.1 kept one register for the two equal top bits
   * - stage4_above
     - in
     - u_detect.stage4_above
   * - stage4_clear
     - out
     - the logic loads of u_detect.stage4_above, whose scan links stay on the
       register: stage4_above AND y > F + 16 M, the second test registered
       beside stage 4, so the bin passes both tests

Speed grade 160
---------------

Sopron-FWP-160 is the same die with core_clk at 160 MHz (6.25 ns). It has
release 1.1's function and register map, the same adc_clk, rpt_clk and
ring_clk, the three modes and eight scan chains, and the 72 pads in the same
order and places on the same 2,440 um die, so it fits the package and board
of the base part. Its RTL is release 1.1's with the retiming below, kept as a
patch on release 1.1's sources (``speed160/rtl.patch``), and it is laid out
afresh as the level ``sopron_fwp_160``.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Base part
     - 160 part
   * - core_clk period
     - 7.142 ns
     - 6.25 ns
   * - core_clk setup / hold uncertainty
     - 210 / 50 ps
     - 210 / 50 ps
   * - crossing and rst_n bound, every mode
     - 7.0 ns
     - 6.0 ns
   * - lead of the bank macros' clock pins
     - 0.5 ns
     - 0.6 ns
   * - frame budget
     - 2,200 cycles, 15.7 us
     - 2,200 cycles, 13.75 us

The bank macros' read path sets the lead. At the slow corner a macro's read
data appears up to 5.57 ns after its clock, 5.85 ns with the 5% late derate,
and the read register's setup (0.35 ns) and the uncertainty (0.21 ns) bring
the path to 6.41 ns before any wire, 0.16 ns over the period. The clock pins
of each bank macro are therefore clocked ahead of the mean arrival of the
channel registers that drive and take its data, through a buffer of their
own that the clock tree step taps from the net whose arrival best meets the
target. The target lead is 0.6 ns. Release 1.1, built for a lead of 0.5 ns,
measured 0.38 to 0.61 ns across its eight bank macros, so the target leaves
the earliest macro above 0.45 ns. The writes into the macros lose the lead.
Their logic is the accumulation add, which has about 1 ns of setup to spare at
the macro's B_DIN after the retiming. The lead also adds to the hold margin
of every macro input. ``scripts/macro_offset`` measures the lead of each bank
macro on the final layout and fails outside 0.3 to 0.9 ns.

Retiming
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Base part
     - 160 part
   * - accumulation add
     - one cycle, operand and result multiplexed by half word
     - one cycle, one adder under each half of the word with its operand
       picked by one-hot selects registered in the read stage. A half on the
       first shot of a frame has no select set and adds the sample to zero.
   * - accumulation gate enable
     - the busy flags of the four accumulators
     - one register beside the gate on the free core clock, loaded with the
       accumulators' next busy value
   * - filter
     - T + 3 stages, partial sums as whole numbers
     - T + 4 stages. Each tap adds its three Booth terms into the partial
       sum, held as a sum and a carry word, with three rows of full adders,
       and the two words of tap 0 are added over two cycles at the output.
   * - detection
     - stages 1 to 5
     - stages 1 to 5. The window tests of stage 1 are made from the input
       bin a cycle early, the window size is decoded at the channel start,
       K x S is formed over the two cycles between the window's end and the
       threshold load, 16 F + K x S is registered at the threshold load, and
       the adds and compares on it work in blocks of eight bits.
   * - refinement
     - seven stages, restoring divider
     - eight stages, an entry stage for the differences and a divider that
       does not restore, adding in blocks of eight bits with carry select

The accumulation add keeps its single cycle from the read register or the
forwarded word to the macro's B_DIN and the write register, as the base part
has it. The accumulators' busy register equals the OR of their busy flags on
every edge, because while the accumulation gate is shut the flags hold zero
and their next value is zero too (a sample in a sample FIFO wakes the gate).
No clock-gate enable is registered as a whole. The stages added in the filter
and refinement lie inside the processing gate, whose enable holds the filter's
busy flag until its last output and refinement's busy flag while any of its
stages is valid.

The sum and carry words of the filter are held at the output's width and
never sign-extended, since only their total modulo 2^(24 + log2 T) is
defined, and that total is the partial sum of the base part. A non-restoring
step keeps a negative difference and adds the divisor in the next step, where
the restoring divider would restore the remainder first. Each step's
difference equals the restoring divider's trial, so the quotient bits and the
offset are those of the base part. The partial remainder is 32 bits, its top
bit the sign.

Frame time
~~~~~~~~~~

The added filter and refinement stages lengthen a frame by two cycles. The
worst frame of the testbench takes 1,996 cycles (12.5 us at 160 MHz), and the
last-record trial of ``tb/gate_wake_tb.sv``, whose last echo is channel 3's
bin 510, takes 2,067 cycles (12.9 us), both within the 2,200-cycle budget.
Each record still leaves within the testbench's 64 cycles of its bin.

Spare cells (release 1.3)
-------------------------

Release 1.3 adds spare cells to Sopron-FWP-160 so that a later functional
fix can be made in metal and vias alone. Function, register map, timing
limits, pads and outline are release 1.2's, and no cell other than filler,
and no wire, of release 1.2's layout changes. The spares are added by a
placement ECO on release 1.2's final routed database (``make spare160``),
and the result is the level ``sopron_fwp_160s``.

Clusters
~~~~~~~~

The spares stand in clusters. Each cluster holds the same cells, all named
``spare_cNN_CELL_K`` (cluster number, cell without the kit's prefix, copy),
with tie nets ``spare_cNN_lo_K`` and ``spare_cNN_hi_K``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
     - Purpose
   * - sg13g2_sdfrbpq_1 (the scan flop with reset that scan insertion uses)
     - 1
     - low (D, SCD, SCE, CLK, RESET_B)
     - a state bit, which can be stitched into a chain
   * - sg13g2_nand2_1
     - 2
     - low
     - gating and decode
   * - sg13g2_nor2_1
     - 2
     - high
     - gating and decode
   * - sg13g2_inv_2
     - 2
     - low
     - polarity
   * - sg13g2_a21oi_1
     - 1
     - low
     - and-or term
   * - sg13g2_o21ai_1
     - 1
     - high
     - or-and term
   * - sg13g2_mux2_1
     - 1
     - low
     - a select or a held value
   * - sg13g2_xor2_1
     - 1
     - low
     - a compare bit
   * - sg13g2_buf_4
     - 2
     - low
     - a long new net, or a new load on a full net
   * - sg13g2_dlygate4sd3_1
     - 2
     - low
     - hold on a short new path at the fast corner
   * - sg13g2_antennanp
     - 1
     - low
     - a long new net on Metal4 or Metal5
   * - sg13g2_tielo
     - 6
     - (drives 24 inputs)
     - the cluster's low inputs, at most four each
   * - sg13g2_tiehi
     - 2
     - (drives 7 inputs)
     - the cluster's high inputs, at most four each

A cluster thus has 16 spare cells and 8 tie cells, 283 um2. Every spare
input is tied and every spare output is left open, so no spare switches or
draws more than leakage. The tie values turn off the series stack of each
gate: the pull-down pair of the nand2 and a21oi with their inputs low, the
pull-up pair of the nor2 and o21ai with their inputs high; the other cells
are tied low. Both values stand in every cluster, so a fix finds a constant
0 and a constant 1 beside it. Each tie cell drives at most four inputs, so
that a fix cuts one short branch.

The spare flop has its clock held low, its reset held (RESET_B low), and its
D and scan inputs low. Its output is 0 from power-up on, whatever the reset
pin does, and it is on no scan chain: the eight chains keep release 1.2's 690
or 691 flops, and scripts that count chain flops leave the prefix ``spare_``
out.

Grid and count
~~~~~~~~~~~~~~

Cluster points lie on a grid of 9 x 9 points at 200 um pitch, centred on the
core, from (419.68, 419.05) um. Of the 81 points, 41 fall on free rows and
are kept, and 40 fall on a macro or its halo (20 um at the ends, 40 um at the
back and 3.5 um on the channel side of each bank macro, with 10 um of margin).
Of those 40, 19 are dropped, since every register still lies within 250 um
(Manhattan) of a cluster, and 21 are moved to the nearest free rows outside
the halos: into the channels between facing macros, the strips between the
macros and the core's edge, and the gaps between the banks. Moved points
within 100 um of each other would be merged into one, and none are. A point
that lay more than 150 um from every register would move toward the nearest
register until one lies within 150 um, so that its cluster has clock, reset
and scan-enable nets within reach. Every point lies within that distance. A
cluster that finds no room around its point shifts its point by 40 um (three
clusters, run r66).

The result is 62 clusters: 992 spare cells and 496 tie cells, 1,488 cells
and 17,546 um2 in all, 0.59% of the core. By cell: 62 each of sdfrbpq_1,
a21oi_1, o21ai_1, mux2_1, xor2_1 and antennanp, and 124 each of nand2_1,
nor2_1, inv_2, buf_4 and dlygate4sd3_1. The count is the spare map's
(``build/views_160s/spare_map.txt``, a hand-off view), which lists each
cluster's point, centre, cells with their places and tie nets.

Every cell of a cluster lies within 40 um of its point, on free sites where
no Metal2 wire of release 1.2 crosses a site column under a pin that is
routed (each spare input and each tie output). Only the tie nets are routed.
Every register of the die lies within 250 um of a cluster.

Using a spare
~~~~~~~~~~~~~

A fix in metal and vias may change only the wiring: it cuts a spare's
inputs from their tie net (the tie cell keeps its other loads), joins them
to functional nets, and joins the spare's output to the load that it takes
over, whose old driver is then cut. Nets that it does not touch keep their
wiring. For each cluster the spare map names the nearest clock leaf net, reset
net and scan-enable net that have a load to spare, that is fewer than 8 loads
(the kit's fanout limit binds the clock tree too, which is built with leaves
of 8 at most), with their distance. A spare flop that a fix uses joins its
clock pin to such a leaf net of the clock of its neighbours, its RESET_B to
such a reset net, and, if it must be tested, its SCE to such a scan-enable
net and its SCD and Q into a chain in metal. Every cluster has all three
within 250 um.

Floorplan
---------

Sizes
~~~~~

A macro is 702.83 x 136.97 um (96,267 um2); ten take 0.963 mm2. The core
is square, sized at RTL freeze so that

.. math::

   U = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{A_\mathrm{core}} = 0.52

where A_cells is the standard-cell area of the scan netlist (no fill or
tap cells) and A_core the core area inside the core ring margin.

At RTL freeze the scan netlist holds 31,772 standard cells of 574,314 um2,
which with the macros gives a side of 1,719.2 um. Rounded up to whole sites
and rows, the core is 1,719.36 x 1,719.90 um (3,582 sites of 0.48 um, 455
rows of 3.78 um), 51.98% utilized. The die adds 360 um on each side for the
core ring, the 180 um pad row, the bond pads and the seal ring, and is
2,440 um square (5.954 mm2). Its west and south sides, with 21 pads each at
an 84 um pitch, are the longest rows of the ring.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in facing pairs: the lower macro of each pair is mirrored
(MX) so that both pin rows face a horizontal channel of about 70 um holding
the pair's read registers, adders, forwarding and phase multiplexer. Macros
keep R0 or MX, since their pins are on Metal2 and their supply stripes on
Metal4.

.. list-table::
   :header-rows: 1

   * - Pair
     - Place
   * - u_bank_c0_p0, u_bank_c0_p1
     - west column, upper
   * - u_bank_c1_p0, u_bank_c1_p1
     - west column, middle
   * - u_bank_c2_p0, u_bank_c2_p1
     - west column, bottom, above the south band
   * - u_bank_c3_p0, u_bank_c3_p1
     - east column, bottom, above the south band
   * - u_report_lo, u_report_hi
     - east column, middle

A band about 60 um deep along the west, south and east core edges is kept
free of macros for the capture registers, the sample FIFO write sides, the
transmitter and their clock branches. The spine between the two columns holds
the filter, detection and refinement. The ring, register file and clock and
reset logic sit in the north band beside their pads.

Power grid
~~~~~~~~~~

Core VDD and VSS enter through five pairs of pads, each joined to a core
ring on TopMetal1 and TopMetal2 by a stub of its own. TopMetal1 carries
vertical straps 10 um wide at a 100 um pitch, with a pair centred on the
spine, and TopMetal2 horizontal straps 10 um wide with a pair over each pair
channel. Metal5 straps 2 um wide run horizontally over the whole core, one
VDD and VSS pair every 60.9 um (a ninth of the spacing of the macro pairs),
placed so that a pair lies on each pair channel. Every macro therefore has
two or three straps of each net across its Metal4 supply stripes. The straps
take about a tenth of the Metal5 routing tracks: 8.8% and 9.2% in the 200 um
windows around the worst drop points of VDD and VSS in release run r23, as
counted by ``scripts/ir_maps``. Because Metal5 runs in the direction of the
Metal1 rails, the rails are joined to it through Metal4 straps 1.2 um wide
at a 48.96 um pitch a net, each with a three-cut stack down to Metal1.

The static drop limit at the power virus's own power is 1.6% (19.2 mV) on
each rail, which is 2% at 1.25 times that power. It is split as 3 mV for the
pads and ring, 4 mV for the TopMetal mesh and 6 mV from Metal5 down to the
rails, and the rest is held as margin for the clock tree and the ADC codes
beyond the test vectors.
