Sopron-FWP design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: normal operation, limits, errors, mode changes and the timing and
power budgets. Each finding below has a failing case, a fix and the test or run
that covers it. Bench runs are named by their plusargs (``+test=NAME``).

The last column gives what the repository shows today. Bench runs and checks
are those of run r25 (``make signoff`` on commit 70cb424, from a fresh clone),
the run of the candidate for release 1.0.1, which built the layout of release
1.0 again. Run r31, the release run of 1.0.1 on commit 5b73669, passed the
same bench runs, netlist runs and scripts with the same figures. All twelve bench runs passed on the RTL. With no cell delays, the
same twelve passed on the synthesized and on the final netlist, each from four
initial states (all ones and three random seeds), and these 96 netlist runs
printed the same checks and figures as the RTL runs. Sign-off checks are named
by their item, and project scripts by their path. The scripts ran on r25's
final database. r25's sign-off failed on its faults item, where two faults of
the project's configuration could not run (fixed, and passed in r27), and left
the mutants and routing items open. r31's sign-off caught all 18 faults and
ended in SIGNOFF OPEN with only the mutants and routing items open. No row
below rests on those two. The
project's own checks were each seen to fail on a bad input (records r24 and
r27), and the proofs of the mutant survivors are recorded in r26. A row that
no run covers says so.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 6 17 17 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Evidence
   * - DR-1
     - rpt_ready can't be taken in one adc_clk cycle: rpt_clk leaves about
       4.3 ns after adc_clk at the slow corner, the receiver answers up to
       4.5 ns later and the input pad adds 0.8 ns, leaving -0.25 ns for a bare
       flop.
     - high
     - rpt_ready budget of 3.0 ns after rpt_clk at the pin; transmitter at the
       east pads with only a two-input select behind rpt_ready.
     - slow-corner setup on rpt_ready paths in every placed run;
       ``+test=backpressure`` toggles rpt_ready every cycle and checks each
       byte moves once.
     - Run r25, slack item: the rpt_ready paths keep +0.923 ns of setup at
       the slow corner (to u_report_tx.byte_out[3]). On that path rpt_clk
       reached its pin 6.35 ns after adc_clk, later than the 4.3 ns
       estimated above. ``+test=backpressure`` passed in r25 with rpt_ready
       toggled every cycle (128 records of 128 in order). The testbench's pin monitor
       fails an offered byte that is withdrawn before it moves, and a byte
       taken twice would break the record comparison.
   * - DR-2
     - The pre-trigger window held the filter's fill, so floor and spread were
       wrong by thousands of counts and echoes were missed or invented.
     - high
     - Window at filtered bins TAPS-1 to TAPS-2+W, search from TAPS-1+W; the
       laser must fire after that bin.
     - ``+test=peaks`` with the window case (W = 16, DC offset, one echo one
       count above and one at the model's threshold).
     - ``+test=peaks`` passed in r25 with the window case: W = 16, DC
       levels of 64, 30, 150 and 100 codes, and an echo tuned by the case
       generator (model/make_cases.py) to one count above the threshold on
       two channels and exactly on it on the other two. 12 records of 12
       arrived in order.
   * - DR-3
     - A reset of one domain in mid-record left every later record offset in
       bins.
     - high
     - Start and end flags in each sample FIFO entry; after an ADC reset
       capture writes nothing until the next strobe; after either reset the
       accumulator discards samples until a start flag and restarts the
       frame at shot 1 when a record is cut.
     - ``+test=core_reset`` and ``+test=adc_reset``, each followed by frames
       that match the model bin for bin, with an access in the first cycle
       after the reset.
     - ``+test=core_reset`` and ``+test=adc_reset`` passed in r25: each
       reset was set and cleared between bins 239 and 245 of a record, the
       first ring access after it read FRAMES or LATE_STROBES as zero, and
       60 records of 60 followed. Strobe trials on early adc_clk edges
       found the first record opened on edge 9 after the core reset and on
       edge 12 after the ADC reset, each frame whole.
   * - DR-4
     - The transmitter's gate closed with rpt_valid high once the FIFO read
       empty, so a record stalled or byte 0 repeated.
     - high
     - Gate open while the FIFO is not empty or a record is in the
       transmitter; enable and read pointer on the ungated clock; rpt_clk taken
       ahead of the gate.
     - ``+test=backpressure`` with a FIFO that empties in every frame.
     - ``+test=backpressure`` passed in r25 with random rpt_ready and the
       report FIFO empty between frames (128 records of 128), and the pin
       monitor saw no rpt_valid drop inside a record.
   * - DR-5
     - The first sample of frame F+1 reached a bank before a global swap and
       was written into the bank being filtered.
     - high
     - Per-channel bank select toggled after the channel's own last write and
       carried with each sample; filter starts when all four have changed.
     - ``+test=virus`` (back-to-back shots at N = 4, every record checked).
     - ``+test=virus`` passed in r25: four frames of N = 4 with no gap
       between shots, 128 records of 128 in order.
   * - DR-6
     - Status counters in a gated register file never counted.
     - medium
     - Each counter in the unit that raises its event, on that unit's clock.
     - ``+test=backpressure`` reads DROPPED, EXTRA_PEAKS and LATE_STROBES.
     - ``+test=backpressure`` passed in r25 and read DROPPED 126,
       LATE_STROBES 9 and EXTRA_PEAKS 0 as due. Each soft reset cleared only
       its own counters. A nonzero EXTRA_PEAKS is read in ``+test=peaks``
       (8, as due).
   * - DR-7
     - 10 pF board load exceeds the output pads' max_capacitance at every
       corner and their slew limit at slow and typical.
     - high
     - Outside pins of the eleven output pads listed under
       ``[[timing.macro_pin]]``, held to their tables' range.
     - electrical check of the sign-off run.
     - Partly covered. The electrical item of r25 holds the eleven pins to
       the 30 pF range of their delay tables (10 pF, pass) and does not judge
       their slew. The pad's tables give 2.44 and 2.54 ns (rise, fall) at
       10 pF at the slow corner, 1.62 and 1.67 ns at the typical and 1.18
       and 1.22 ns at the fast corner, against the 1.2 ns limit of its
       library, and the written reason of ``[[timing.macro_pin]]`` gives
       these figures. The board side is not covered by any run, and the
       integration notes, section Output pads at board load, state what it
       needs.
   * - DR-8
     - About 500 driven macro inputs need delay cells for the macros' input
       hold.
     - medium
     - Pair channels sized for them; macro clock pins balanced with the
       channel flops.
     - hold repair count and channel congestion of the first routed run.
     - Run r05, third pass (first routed trial): 586 hold buffers and 42
       report bus delay cells with no global routing overflow. Run r08: 636
       hold buffers, overflow 0. In r25 global routing ended with no
       overflow, and macro input hold is met at every corner (worst
       +0.080 ns at u_bank_c2_p0 B_DIN[17], fast). Congestion
       was judged as overflow of the whole die, and no run measured the pair
       channels alone.
   * - DR-9
     - Macros flush with the west and south edges left no room for capture
       registers at their pads.
     - medium
     - Band about 60 um deep kept free of macros along the west, south and
       east core edges.
     - floorplan check in CI.
     - scripts/check_floorplan.py (``make check-floorplan``, part of
       ``make ci``) fails a macro inside the 60 um band. It passes in every
       CI run, and the faults item of r25 planted a turned macro and a moved
       die outline in copies of the placed database, both of which it
       rejected (record r24).
   * - DR-10
     - A clipped echo's plateau is missed by a strict maximum and gives a zero
       denominator with a loose one.
     - medium
     - Rising strictly, then a fall after any run of equal bins; offset 0 for a
       zero denominator.
     - ``+test=peaks`` (clipped echo).
     - ``+test=peaks`` passed in r25 with a clipped echo of five bins
       at 2040 on channel 2, reported once (46 records of 46). Not covered:
       the offset 0 for a zero denominator, which no echo reaches under the
       peak rule. r25's branch coverage counts the line as reached, but no
       record showed it.
   * - DR-11
     - A peak at bin 511 has no right neighbour.
     - low
     - Search ends at bin 510; a plateau reaching bin 511 is dropped.
     - ``+test=peaks`` (echo at the end of the record).
     - ``+test=peaks`` passed in r25: a peak on bin 510 of channel 2 is
       reported, and a plateau (channel 1) and a rise (channel 3) that run
       into bin 511 are dropped.
   * - DR-12
     - Clearing the acknowledge during reset would lock the soft reset bits.
     - medium
     - Register file reset by rst_n alone.
     - ``+test=ring`` and ``+test=core_reset`` set and clear each soft reset.
     - ``+test=ring`` passed in r25: CONTROL written with 0003, 0002,
       0001 and 0000, each write acknowledged and read back, the read of 0003
       with both soft resets held. ``+test=core_reset`` and
       ``+test=adc_reset`` set and cleared each bit in mid-record.
   * - DR-13
     - A write landing on the read's own edge must count as in flight.
     - medium
     - Forwarding from the writes of the two edges before the add.
     - ``+test=spacing`` (other ADC rates give one-cycle bubbles inside a
       word).
     - ``+test=spacing`` passed in r25 with adc_clk at 9.1, 7.4 and
       14.3 ns and 0.2 to 0.6 ns of jitter, 26 records of 26 at each rate, and
       r25's branch coverage leaves no branch of the accumulator unreached.
       The bench does not report at which samples a write met a read on
       one edge.
   * - DR-14
     - An asynchronous ADC soft reset could cut a record on the bus.
     - medium
     - Soft resets applied synchronously; the ADC reset reaches the report
       side only between records.
     - ``+test=adc_reset`` resets during a transfer.
     - ``+test=adc_reset`` sets and clears the reset in consecutive ring
       frames with a record stalled on the bus, and releases the stall from
       60 ns before to 5 us after the clearing write. A trial passes only if
       the record on the bus is sent and nothing after it. It passed in r69
       on release 1.1's and the 160 part's RTL with the report transmitter's
       mend, emptying the FIFO in 13 of 13 trials in each of three passes:
       core_clk at 7.14 (6.25) ns, at 9.5 ns, and at 25 ns from the time the
       records wait in the FIFO; and with the stall at bytes 0 to 7.
       Release 1.0.1's RTL fails it (r65: 4 of 13 emptied at 7.14 ns, 6 of
       13 at 9.5 ns), an open row.
   * - DR-15
     - Soft reset bits are scan flops and would reset flops while shifting.
     - medium
     - With test_mode high every clear comes from rst_n.
     - scan shift simulation with those bits toggling.
     - scripts/scan_shift_sim passed on r25's final database: with
       test_mode and scan_en high, pseudo-random streams through all 8 chains
       toggle control[1] and control[0] (registers 308 and 309 of chain 5),
       and every bit arrived after exactly its chain's length.
   * - DR-16
     - One adc_clk reset synchronizer feeding both branches makes a timed
       recovery path between them.
     - low
     - One synchronizer per branch.
     - crossings and timing checks of the sign-off run.
     - Run r25, crossings item reset/rst_n: 8 crossings, the two stages
       of each of the four release synchronizers (core, ring, adc capture,
       adc report). The recovery and removal items pass at every corner
       (worst removal +0.160 ns, fast). No check shows on its own that no
       timed path joins the two adc_clk branches.
   * - DR-17
     - Gating capture outside records must not gate the adc_shot and pad
       registers.
     - medium
     - Pad and strobe registers on the ungated capture branch.
     - ``+test=idle`` ends with a shot that must open a record.
     - ``+test=idle`` passed in r25: 40 us with idle ADC codes and no
       shot, then the case's shots, 26 records of 26, so the first shot after
       the idle time opened its record.
   * - DR-18
     - adc_clk port registers on three branches must lie within 300 ps of the
       clock's mean arrival.
     - medium
     - Port registers balanced to the mean on the sign-off's own
       extraction by the repair rounds on the routed database (flow/eco.tcl).
       A leaf net whose port registers lie more than 250 ps ahead of the mean
       gets a buffer ahead of them, and port registers more than 250 ps after
       it behind a distant-sink buffer move back to that buffer's input net.
     - scripts/port_skew in ``make signoff``, with the sign-off's
       parasitics.
     - **Met** at every level. The report and rpt_ready registers are the
       worst groups: 258 ps at the slow corner and 107 ps at the fast corner
       on ``sopron_fwp`` (r25), 272 ps and 109 ps on ``sopron_fwp_eco1``
       (r69), and 196 ps and 42 ps on ``sopron_fwp_160`` and
       ``sopron_fwp_160s`` (r72), against the mean of 723 or 724 adc_clk
       registers. The sign-off's clocks item measures the port registers
       against 0.5 ns and does not judge this row's 300 ps.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 6 17 17 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Evidence
   * - DR-19
     - Filtered bins 400, 900, 900, 1300, 700 gave two peaks under the plan's
       rule (the first 900 rises and is not lower than its right neighbour),
       so one pulse made a false echo and could push a real one past the
       eighth.
     - high
     - A rise followed by equal bins is only a candidate; it is reported when
       the next different bin is lower and dropped when it is higher.
     - ``+test=peaks`` (the same bins, one echo expected); the reference model
       follows the rule.
     - ``+test=peaks`` passed in r25. Channel 2 of the peaks case holds
       these bins with TAP 0 = 1 and the other taps zero, so the filtered
       bins are the sums. The case generator asserts one peak, at the 1300
       bin. model/test_model.py holds the same example, but neither CI nor a
       recorded run runs it.
   * - DR-20
     - A synchronous soft reset never reached accumulators whose clock gate
       was closed between spaced shots, so the next record was added to the
       old frame as shot 3.
     - high
     - Soft resets act through the flops' asynchronous clears from a flop on
       the ungated clock, and every gate enable includes its domain's reset.
     - ``+test=core_reset`` with shots spaced far apart.
     - ``+test=core_reset`` passed in r25: two shots 300 adc_clk cycles
       apart, a core reset after them, then the case with 300-cycle gaps,
       60 records of 60 from shot 1. The bench does not observe that the
       accumulation gate was closed when the reset came.
   * - DR-21
     - A ring receiver released from reset in the middle of another die's
       frame took a data bit as a start bit, decoded a write and changed the
       passing bits.
     - high
     - After reset a die forwards the stream unchanged and decodes nothing
       until it has seen 43 zero bits; the host sends that idle run after
       reset.
     - ``+test=rst_n`` sends a frame for the next die across the release.
     - ``+test=rst_n`` passed in r25: a hop-1 frame sent across the
       release passed on with 2 leading bits lost (up to 3 allowed), hop-0
       and hop-1 frames before the idle run passed on unchanged and were not
       decoded, and a write on bit 47 after the release was acknowledged.
   * - DR-22
     - Resetting one side of an asynchronous FIFO let the other side compare a
       cleared pointer with a stale one and send an old record.
     - high
     - Reset handshake: both sides block, clear their pointers and unblock only
       when request and acknowledge have returned low, after each side has
       seen the other's pointer at zero.
     - ``+test=core_reset`` resets with an empty report FIFO after many
       records; the outcome of the synchronizers' resolution is not shown by
       an RTL simulation.
     - ``+test=core_reset`` passed in r25 (no record after a core reset of
       the empty report FIFO), and ``+test=adc_reset`` cleared the ADC reset
       in 13 trials around a record boundary in each of three passes, none
       giving a stale or repeated record (r69, DR-14). In the pass with
       core_clk at 25 ns the read side's reset of two adc_clk cycles ends
       before the write side can have taken its request, so the read side
       must stay blocked until the write side answers; with the read
       side's request cleared on the first cycle (mutant survivor 2 of the
       160 part's draw) that pass sent stale records in 7 of 13 trials.
       Not covered: the
       synchronizers' resolution, which neither RTL nor gate-level
       simulation (no delays) can show. No MTBF figure exists.

Budgets checked without a fault
-------------------------------

The SRAM read leaves about 1.0 ns at the slow corner before skew and wire
(7.142 - 0.21 - 5.60 - 0.34 ns). The add from the read register to the
macro's write data has several nanoseconds of margin. The throughput tail is
about 45 cycles against the 152 cycles that the 2,200-cycle budget leaves
after 2,048 filter cycles. The ring has about 50 ns of margin each way, and
the scan shift at 20 MHz over 25 ns.

Run r25 measured these on the layout. The add from the read register to the
write data register is the worst setup path between registers, +0.150 ns in
functional mode at the slow corner (accumulator 0, read_data0[20] to
write_data[28]), far from the several nanoseconds estimated above. Only the
report bus output is worse (rpt_data[3], +0.025 ns). The SRAM's own
clock-to-output is 5.7 ns at the slow corner (found in run r09, recorded
with r11). The worst frame of ``+test=virus`` took 1,994 core cycles, and
FRAME_CYCLES read at most 2,059 in any bench run (``+test=adc_reset``, after
the ADC reset), within the 2,200 that the bench checks. A frame's time ends
at its last record, so a frame whose last echo lies before the end of
channel 3 reads less than the filter's 2,048 cycles (1,720 in some runs).
The bench bounds every reading by the channel and bin of the frame's last
expected record, and a frame without records by 2,048 cycles and the record
delay. The ring ports keep
+48.8 ns (ring_in) and +45.7 ns (ring_out) of setup slack at the slow corner.
The sign-off's timing of shift and capture is limited by rst_n paths
(recovery +2.181 ns at the slow corner), and its reports do not give the
margin of the scan shift paths on their own.

Findings on ECO 1
-----------------

Release 1.1 adds register THRESHOLD_MIN by ECO 1 on the final routed
database of release 1.0.1 (the specification, section Threshold). The plan
estimated about 62 flops and 250 to 300 cells. As built in run r37 the ECO
adds 67 scan flops: 16 for THRESHOLD_MIN, 16 for M as taken at the channel
start, 26 for F + 16 M above its low four bits (which equal the noise
floor's), 8 for the upper write data byte of the ring, which release 1.0.1
left out because no register read it, and one that registers y > F + 16 M
beside the old test. With the adder, the comparator, the enable
multiplexers, fanout buffers and 22 hold delay cells the ECO added 625
cells and moved none. The last column names the test or run that covers
each finding. Runs r35 to r37 were made in the working checkout, and run
r39, the release run of 1.1 (``make signoff`` on commit 499c94e from a fresh
clone), built the same ECO database and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - THRESHOLD_MIN counted in plain filter LSBs could not hold back a side
       lobe. At 256 shots (SHOTS 255) with TAPS 12 and centre taps 64, 127
       and 64, an echo of three bins at code 255 in a dark channel at code 8
       (S = 0) peaks 16,124,160 above F, and a side lobe of 1% stands 161,242
       above F, while M = 0xFFFF raised the threshold only 65,535 above F.
     - high
     - M in units of 16 filter LSBs, tested as y > F + 16 M, which reaches
       1,048,560 above F. F + 16 M still fits 30 bits signed.
     - A bench trial of the ECO level at 256 shots with a full-scale echo,
       whose side lobes are held back at a set M while the echo is reported
       (case review in the shots256 run). Passed in r37 and r39.
   * - ECO-2
     - The ``[frozen]`` table was to list the removed fillers as the only
       exception to placement. Fillers and decaps are physical-only cells,
       which the placement item does not judge, so the exception would match
       nothing, and the frozen check fails an exception that is not used.
     - medium
     - Placement kept with no exception. The goal on cells added bounds the
       new cells and the hold buffers.
     - The frozen item of the ECO level's sign-off run. Passed in r37 and
       r39 with no exception: 0 cells moved, removed or resized.
   * - ECO-3
     - The kit's flip-flops have no enable pin, so each new flop needs a
       multiplexer at its input, and the ECO comes to about 250 to 300 cells
       rather than the 210 first estimated.
     - low
     - Estimate raised to 250 to 300 cells, and the goal on cells added set
       from the patched synthesis.
     - The ECO log's count of cells by kind (record r35 to r37; r39's
       cell list is byte for byte r37's): 625 cells, 67 of them flops, and
       40 multiplexers.
   * - ECO-4
     - With the released design description, the rtl, bench, gatesim and
       mutants checks would judge the RTL of release 1.0.1, and rtl would
       find the new registers unmatched.
     - low
     - The ECO level has a design description of its own, which names the
       patched RTL and testbench.
     - The rtl and bench items of the ECO level. Passed in r37 and r39.
   * - ECO-5
     - One repair round on nets without parasitics left a hold miss of 11 ps
       in an earlier run of the released flow (run r12).
     - low
     - Two repair rounds, the second on the sign-off's extraction of the
       first.
     - Hold at the fast corner in the ECO level's sign-off run: +0.080 ns
       in r37 and r39. The second round's script read +0.053 ns from the
       sign-off's extraction of the first round and repaired to its 0.08 ns
       margin.

Findings on speed grade 160
---------------------------

Release 1.2 adds Sopron-FWP-160, release 1.1's function with core_clk at
6.25 ns, laid out afresh in the same outline (the specification, section
Speed grade 160). The retiming was judged on trial clock trees at 6.25 ns
with propagated clocks, scan flops, clock gates, OCV and uncertainty, timed
at the slow corner with placement parasitics: run r43 on release 1.1's RTL
and runs r44 to r47 on four rounds of the retimed RTL (record r43). Run r48
built the 160 part in the working checkout; runs r49 and r53 are release
runs, and r53, on the closing commit, also built the released levels again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - Split or pipelined, the accumulation add would change the write
       that the next sample to the same word forwards from. Unchanged, it
       missed by 0.156 ns on release 1.1's RTL at the trial tree (r43, six
       endpoints), and its write into B_DIN by 0.069 ns.
     - high
     - The add stays in one cycle, forwarding included, with one adder under
       each half of the word and its operand picked by one-hot selects
       registered in the read stage, so no half or result multiplexer
       crosses the macro.
     - The accumulation and macro input classes of the trial trees, +0.506
       and +0.776 ns in r48, and the sign-off's setup of the same paths in
       r48, +0.294 ns into write_data and +0.469 ns into B_DIN at the slow
       corner. The locked bench on the 160 RTL (bench item, r48) and the
       fault no_forward, which drops the forward of the newest write and
       fails the bench.
   * - SG-2
     - Registered as a whole, the accumulation gate's enable opens one edge
       late, and a ring write lands on a shut register file clock. A stage
       outside its gate's busy term can strand the last record.
     - medium
     - No enable is registered as a whole. The accumulators' busy flags come
       from one register loaded with their next value, which equals their
       OR on every edge. The stages added in the filter and refinement lie
       inside the processing gate's busy terms.
     - ``tb/gate_wake_tb.sv``: a frame that ends while the accumulators are
       idle, with channel 0's first bins checked against the model, ring
       writes to a gated register file with read-back (THRESHOLD_MIN
       included), and a frame whose last record is channel 3's bin 510,
       which passes every added stage. All pass on the 160 RTL at 6.25 ns,
       and the fault acc_wake_registered fails the first.
   * - SG-3
     - Judged on placement with ideal clocks, the retiming would miss the
       insertion delay that clock-gate enables lose and the macros' offset.
     - medium
     - Every round was judged on a trial clock tree at 6.25 ns with
       propagated clocks.
     - Record r43: the worst slack and count of failing endpoints of each
       class on release 1.1's RTL and after each round.

Findings on the spare cells
---------------------------

Release 1.3 adds spare cells to the 160 part by a placement ECO on release
1.2's final database (the specification, section Spare cells). Run r59 made
the spare stage and the level's sign-off in the working checkout, and the
release run r63 made both again from a fresh clone, with the same results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The scan shift script counts every scan flop in the netlist and fails
       unless the count equals the flops on the chains, so the spare flops,
       on no chain, would fail it.
     - high
     - The spares share the prefix ``spare_``; ``scripts/scan_shift_sim``
       leaves it out of its count and says how many it left out, and the
       spare map checks that every spare flop is on no chain with its scan
       inputs tied.
     - ``scripts/scan_shift_sim`` on the spare database: all eight chains
       shift with release 1.2's 690 or 691 flops each, 59 spare flops left
       out (r59, r63). The spare map's chain and tie checks (r59, r63), and its fault
       spare_input_untied.
   * - SP-2
     - The release's ECO rounds repair to a 0.10 ns margin and add hold
       cells and diodes on start nets, which the frozen netlist and the
       cells-added goal forbid; and the incremental router moves neighbouring
       wires and clock trunks, while release 1.2 has 46 ps of setup and
       81 ps of hold to spare.
     - high
     - Only the tie nets are routed, in a scratch session with every start
       net held as special wiring (``spare160/route_nets.py``), and their
       wiring is copied into the database (``spare160/splice.py``). No
       repair or antenna round runs. The spares go only where no start
       Metal2 wire crosses a column under a routed pin, so that the router
       reaches every pin without touching a start wire. A negative slack
       would move clusters.
     - ``scripts/compare_wiring`` between release 1.2's final DEF and the
       spare level's: no start net rewired (r59, r63), and its fault
       start_net_rerouted, in which one start net is routed again, fails
       it. The level's setup and hold beside r53's (r59) and beside the 160
       part's rebuild in the same release run (r63): adc_clk's setup 1 ps
       less, every other clock unchanged.
   * - SP-3
     - A used spare flop joined to the nearest clock leaf would break the
       kit's fanout limit of 8, which the tree's leaves of 8 reach, and a
       metal-only fix can add no clock buffer.
     - medium
     - The spare map names, for each cluster, the nearest clock leaf, reset
       and scan-enable nets with fewer than 8 loads and their distance, and
       fails if one lies farther than 250 um. Points in the die's empty
       corners move toward the logic for that.
     - ``scripts/spare_map.py`` on the final database (r59, r63).
   * - SP-4
     - A fix most often needs hold delay cells, fanout buffers and antenna
       diodes as well as logic (ECO 1 added 22 hold delay cells and 36
       fanout buffers), and a metal-only fix can place nothing.
     - medium
     - Each cluster has two hold delay cells, two size-4 buffers and an
       antenna diode beside its logic.
     - The spare map's completeness check (every cluster's 24 cells), and
       its fault cluster_removed.
