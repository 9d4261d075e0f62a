Sopron-FWP interface specification
==================================

This document gives what is seen at the pins and in the registers of
``sopron_fwp``, with the outcome of every request that can meet another on one
address or resource.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Clock
     - Function
   * - adc_clk
     - in
     - west
     - own
     - forwarded ADC clock, 100 MHz
   * - adc_ch0[7:0], adc_ch1[7:0]
     - in
     - west
     - adc_clk
     - samples of channels 0 and 1; scan data in on adc_ch0 when test_mode is high
   * - adc_ch2[7:0], adc_ch3[7:0]
     - in
     - south
     - adc_clk
     - samples of channels 2 and 3
   * - adc_shot
     - in
     - south
     - adc_clk
     - shot strobe, active high
   * - rpt_clk
     - out
     - east
     - adc_clk
     - forwarded report clock, not inverted
   * - rpt_data[7:0]
     - out
     - east
     - rpt_clk
     - record byte; scan data out when test_mode is high
   * - rpt_valid
     - out
     - east
     - rpt_clk
     - a byte is offered
   * - rpt_ready
     - in
     - east
     - rpt_clk
     - the receiver takes the byte
   * - core_clk
     - in
     - north
     - own
     - core clock, 140 MHz (160 MHz on Sopron-FWP-160); test clock at 20 MHz
       in scan modes
   * - rst_n
     - in
     - north
     - async
     - reset, active low
   * - ring_clk
     - in
     - north
     - own
     - ring clock, 10 MHz
   * - ring_in
     - in
     - north
     - ring_clk
     - ring data from the previous die or the host
   * - ring_out
     - out
     - north
     - ring_clk
     - ring data to the next die or the host
   * - scan_en
     - in
     - north
     - static
     - scan shift enable
   * - test_mode
     - in
     - north
     - static
     - scan mode select

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in functional mode
     - Load
   * - adc_ch*, adc_shot
     - input delay 1.0 ns min, 4.5 ns max against adc_clk
     -
   * - rpt_data*, rpt_valid
     - output delay 4.0 ns max, hold 1.0 ns, against rpt_clk at the pin
     - 10 pF
   * - rpt_ready
     - input delay 1.0 ns min, 3.0 ns max against rpt_clk at the pin
     -
   * - ring_in, ring_out
     - 45 ns max, 0 min, against ring_clk
     - ring_out 10 pF
   * - every input
     - driven by sg13g2_buf_4
     -

In shift and capture every port with a delay is held to 10 ns max and 0 min
against core_clk.

Sample interface
----------------

The sample pads and adc_shot are sampled on the rising edge of adc_clk. A shot
strobe is a rising edge of adc_shot as sampled. The sample taken on the same
edge as the first high adc_shot is bin 0 of the record, and the samples of the
next 511 edges are bins 1 to 511. adc_shot may stay high for any number of
cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - strobe while a record is open
     - ignored; LATE_STROBES counts it
   * - strobe on the edge after a record's bin 511
     - opens the next record (back-to-back shots)
   * - strobe during the capture reset (rst_n or adc_reset)
     - ignored and not counted
   * - strobe after a reset, with no record open
     - always taken from the 15th adc_clk edge after rst_n rises (14th on
       Sopron-FWP-160), from the 12th after the die samples the last data bit
       of the write that clears core_reset, and from the 16th (15th on
       Sopron-FWP-160) after that of the write that clears adc_reset. An
       earlier strobe is taken or ignored, depending on the phases of the
       clocks, and is not counted when it is ignored.
   * - adc_shot high when the capture reset ends
     - no strobe until adc_shot has been sampled low

The edges after a reset are counted at the pins (rst_n, ring_clk and
adc_clk). The specification, section First strobe after a reset, derives them
at the registers, and the figures above lie three edges later to cover the
delays of the pads, clock trees and wires.

Report interface
----------------

A record is sent as eight bytes, bits 7:0 first. A byte moves on a rising
edge of rpt_clk where rpt_valid and rpt_ready are both high. rpt_data and
rpt_valid change on the rising edge of rpt_clk only. rpt_valid rises with
byte 0 and stays high until byte 7 has moved. It then falls for at least two
rpt_clk cycles, because the transmitter starts a record only once every byte
of the one before has moved. rpt_ready may change on any cycle, and the die
accepts it low for any time.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - rpt_ready low while records are produced
     - up to 258 records wait: one on the bus, one prefetched by the
       transmitter and 256 in the report FIFO; once the FIFO is full, each
       new record is dropped and DROPPED counts it; no record is sent in part
   * - record written into the FIFO in the cycle it becomes full
     - that write is the 256th and is kept; the next is dropped
   * - ADC soft reset during a record on the bus
     - the record is finished; the reset then takes effect, and records still
       in the report FIFO are lost, also when the bit was cleared before the
       record ended
   * - core soft reset during a record on the bus
     - the record on the bus and the one prefetched by the transmitter are
       sent whole; records in the FIFO are lost
   * - rst_n
     - rpt_valid falls at once; a record on the bus is cut

Echo record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - range
     - echo range in 1/64 bin, two's complement
   * - 39:16
     - amplitude
     - (peak - noise floor) / 16, saturated at 0xFFFFFF
   * - 45:40
     - class
     - amplitude class, index of the walk table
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
     - the amplitude field is saturated
   * - 55:53
     - reserved
     - zero
   * - 63:56
     - frame
     - frame number modulo 256, from 0 after the core reset

Records of a frame are sent in channel order, each channel's echoes in range
order.

Ring interface
--------------

Frames are 43 bits, each field least significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - start, 1
   * - 1 to 4
     - hop count
   * - 5
     - write
   * - 6 to 13
     - address
   * - 14 to 19
     - gap A, zero
   * - 20 to 35
     - data
   * - 36 to 41
     - gap B, zero
   * - 42
     - acknowledge

Each die adds one ring_clk cycle of delay. A die that receives a hop count of
zero is the target; every aligned die passes the count on decremented by one.
The target of a read replaces the data field with the register's value; the
target of a write takes the data field. The target sets the acknowledge bit
when the access was done. With the acknowledge clear, a read's data field is
passed on as received and a write was not done.

The host must send at least 46 zero bits after releasing rst_n before its
first frame: the 43-bit idle run, and three ring cycles for the ring's reset
synchronizer, during which the die sees nothing. Frames may follow each other with no idle bit between them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - access before the core reset synchronizer has released after rst_n
     - acknowledge clear; nothing is written
   * - access during a core or ADC soft reset
     - done and acknowledged; the register file is not reset by them
   * - a 1 bit received before the 43-bit idle run after rst_n
     - passed on unchanged and not decoded
   * - write to a read-only or unmapped address
     - ignored, acknowledged
   * - read of an unmapped address
     - returns zero, acknowledged

Registers
---------

Registers are 16 bits wide. Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x0000
     - [0] core_reset, [1] adc_reset; each holds its domain in reset while set
   * - 0x01
     - SHOTS
     - RW
     - 0x0003
     - [7:0] shots per frame minus one; a written value below 3 is stored as 3
   * - 0x02
     - WINDOW
     - RW
     - 0x0000
     - [1:0] pre-trigger window: 0 for 16 bins, 1 for 32, 2 and 3 for 64
   * - 0x03
     - THRESHOLD
     - RW
     - 0x0030
     - [7:0] K, unsigned 4.4
   * - 0x04
     - ID
     - RO
     - 0xF500 + TAPS
     - [15:8] 0xF5, [7:0] number of filter taps
   * - 0x05
     - THRESHOLD_MIN
     - RW
     - 0x0000
     - [15:0] M, unsigned, minimum height of the detection threshold above the
       noise floor, in units of 16 filter output LSBs (one amplitude LSB)
   * - 0x08
     - FRAME_CYCLES
     - RO
     - 0x0000
     - worst frame processing time since the core reset, in core cycles, saturating
   * - 0x09
     - DROPPED
     - RO
     - 0x0000
     - records dropped at a full report FIFO, saturating
   * - 0x0A
     - EXTRA_PEAKS
     - RO
     - 0x0000
     - peaks beyond the eighth of a channel, all channels, saturating
   * - 0x0B
     - LATE_STROBES
     - RO
     - 0x0000
     - shot strobes during a record, saturating
   * - 0x0C
     - FRAMES
     - RO
     - 0x0000
     - frames processed since the core reset, modulo 2^16
   * - 0x20 + k
     - TAP k, k below TAPS
     - RW
     - 0x0000
     - [7:0] signed tap; bits 15:8 read as the sign extension
   * - 0x40 + i
     - WALK i, i below 64
     - RW
     - 0x0000
     - [7:0] signed walk correction in 1/64 bin; bits 15:8 read as the sign extension

FRAME_CYCLES, DROPPED, EXTRA_PEAKS and FRAMES are cleared by the core reset
and LATE_STROBES by the ADC reset. CONTROL, SHOTS, WINDOW, THRESHOLD,
THRESHOLD_MIN, the taps and the walk table are cleared by rst_n alone, and
the core and ADC soft resets leave them as they are.

THRESHOLD_MIN is added in release 1.1, and its reset value gives the
threshold of release 1.0. Releases 1.0 and 1.0.1 map nothing at 0x05, so a
read there returns zero and a write is ignored.

Collisions on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write to a TAP register while a frame is filtered
     - the register takes the value at once; the filter copied the taps at the
       start of the frame and uses the new value from the next frame
   * - ring write to a WALK entry while refinement reads it
     - a record refined in the same core cycle as the write may use the old or
       the new entry (order free); later records use the new one
   * - ring write to SHOTS or WINDOW or THRESHOLD during a frame
     - SHOTS is read by each accumulator at the first shot of a frame, WINDOW
       and THRESHOLD at the start of each channel's detection; a change
       applies from the next such point
   * - ring write to THRESHOLD_MIN during a frame
     - the channel in detection keeps the M it took at its start, and the
       next channel to start detection takes the new value
   * - two samples on one bank word in consecutive cycles or one cycle apart
     - the second add takes the first write's data by forwarding; the sum is
       exact
   * - counter event in the cycle of a ring read of that counter
     - the read returns the value before or after the event (order free)
   * - ring read of LATE_STROBES while the ADC reset clears it
     - several Gray bits change at once, so the read may return any value;
       read it before setting or after clearing adc_reset
   * - record produced while the report FIFO is in its reset handshake
     - the FIFO refuses it as full and DROPPED counts it; this lasts for the
       ADC reset and about 12 core cycles after a core reset
   * - setting and clearing core_reset or adc_reset
     - the reset holds its domain while the bit is set; at least one ring
       frame (43 ring cycles) of set time is enough for every unit
