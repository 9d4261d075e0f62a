r26: proofs of the mutant survivors
===================================

The sign-off's mutants check leaves eight survivors (3, 4, 6, 7, 8, 13, 22
and 31). Its own proofs of them are bounded, eight timeframes from a start
of zeros with latches and instances cut out, and either stop undecided or
report a difference from that start. Run r26 is ``make proofs`` and ``make
proofs-reaching`` on commit 37d758b, from a fresh clone into an empty build
folder. Each ``formal/mutant_N/prove`` copies ``rtl/``, applies the
survivor as a source patch, and compares the design with and without it
from reset, at the outputs of a block whose inputs are left free. Because
the rest of the die is the same in both, equal outputs of that block mean
equal pins. A proof prints PROVED only when it is unbounded (k-induction or
IC3); a bounded result, a time-out or a tool failure prints UNDECIDED.

Before the proofs, each survivor was searched for a trace from reset in
which a pin differs, within the clock periods, reset rules and ring
protocol of the specification. None was found, so no bench trial was added.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Method and block
     - Invariants and assumptions
     - ``make proofs``
   * - 3, fwp_filter.v tap 9 ``high_term[23]`` stuck at 1
     - k-induction (yices) over filter, detection and refinement in turn,
       each unit's inputs free apart from what the unit before it was
       proved to give
     - while tap 9 is not negative the mutant's filter output is exactly
       y - 2^23 with no wrap; the delay line, window sums, floor, threshold
       and candidates carry the same offset as their data; margins, spreads
       and records are equal
     - PROVED
   * - 4, fwp_refine.v ``g_divide[1].trial[28]`` stuck at 0
     - k-induction over the filter stream, detection and refinement
     - the filter gives bin after bin; detection issues only echoes with
       a < b >= c, so a trial that fits is zero; a valid first stage has a
       remainder no larger than its divisor
     - PROVED
   * - 6, fwp_registers.v ``req`` stuck at 1 in ``write_strobe``
     - k-induction, depth 4, over the clock and reset block, ring and
       register file with free clocks (``multiclock on``)
     - every flop equal except the register clock gate's latch; while the
       write flag is set and no request is pending, the addressed register
       already holds what the write would leave
     - PROVED
   * - 13, channel 0 write-Gray synchronizer stage 1 without reset
     - IC3 on channel 0's sample FIFO with free clocks, after a proof on
       the ring and register file
     - CONTROL changes at least 12 ring_clk edges apart; the write pointer
       is zero whenever the read side leaves reset. Assumed: functional
       mode, and every ring_clk period holds a core_clk and an adc_clk edge
     - PROVED
   * - 31, accumulator 2 ``add_last`` stuck at 1
     - k-induction over two cuts of fwp_core, acquisition (depth 4, free
       clocks) and processing (depth 3)
     - channels 0 and 2 hold the same control state; the mutant's
       frame-done is never below the original's; data left by the extra
       processing clock edges is flushed by the next frame before use;
       the SRAMs are cut with their inputs compared
     - PROVED
   * - 7, fwp_detect.v ``busy`` stuck at 0
     - induction over filter, detection and refinement with the processing
       gate as a clock enable
     - detection is busy only inside an open refinement frame. Assumed and
       not proved: no frame completes within 2,200 core cycles of a filter
       start (the specification's shortest frame is 2,867)
     - UNDECIDED
   * - 22, fwp_refine.v ``frame_open`` stuck at 1
     - induction over the same block, the two copies merged where their
       registers are proved equal
     - 49 timeline rules of the frame; the same assumption as mutant 7
     - UNDECIDED
   * - 8, report reset bypassing its synchronizer
     - IC3 over the first 127 adc_clk edges after rst_n
     - no register write, no record and no finished channel 0 frame in that
       window (proved); the comparison of the two report sides over the
       window timed out at 15 minutes with no counterexample
     - UNDECIDED

Five survivors are proved to change no pin from reset, and three stay
undecided.

Reaching mutants
----------------

Each proof was run once more with its ``reaching.patch``, a mutant in the
same logic that the bench catches, so that it reaches a pin. ``make
proofs-reaching`` (23 min 26 s) printed:

::

    DIFFERS mutant 13: channel 0 sample FIFO differs (storage proof) at depth 37 solver steps
    DIFFERS mutant 22: an output of the processing units differs in core cycle 0 from power-up
    UNDECIDED mutant 3: not proved: filter_group14:UNKNOWN filter_group16:UNKNOWN
    DIFFERS mutant 31: bank_a_men of the acquisition cut differs at step 0 from reset
    DIFFERS mutant 4: refine outputs differ at step 8 from reset
    DIFFERS mutant 6: shots_minus_one differs at step 171 from reset
    DIFFERS mutant 7: an output of the processing units differs in core cycle 0 from power-up
    DIFFERS mutant 8: the report side differs at its outputs at depth 255 solver steps

None of the eight proved its reaching mutant. For mutant 3 the filter's
induction fails and no trace is given, because a bounded search from reset
stalls after a few steps. The reaching mutants of 7 and 22 differ from
power-up, so they do not exercise the deeper timeline rules.

Survivor runs
-------------

``make proofs`` printed:

::

    PROVED mutant 13: channel 0 sample FIFO outputs equal in every state reachable from reset (abc pdr, 189 s)
    UNDECIDED mutant 22: equivalent by induction at every output of the processing units and at every report FIFO write (271 s), but only under the assumed spacing of finished frames (2,200 core cycles after a filter start), which no check here proves
    PROVED mutant 3: filter, detection and refinement proved in turn by k-induction, the mutant's y is y - 2^23 while tap 9 is not negative
    PROVED mutant 31: no output of the acquisition or the processing cut of fwp_core can differ (k-induction, depths 4 and 3, 384 s)
    PROVED mutant 4: refine outputs equal by k-induction, under the filter stream and peak shape proved above
    PROVED mutant 6: no output of the ring, register file or clock and reset block can differ (k-induction, depth 4, 37 s)
    UNDECIDED mutant 7: equivalent by induction at every output of the processing units (65 s), but only under the assumed spacing of finished frames (2,200 core cycles after a filter start), which no check here proves
    UNDECIDED mutant 8: the ring proof did not pass (timed out), see build/formal/mutant_8/work/ring.log
    make: *** [Makefile:133: proofs] Error 1

The run took 45 min 26 s, with release run r25 on the same machine. ``make
proofs`` fails, as it must while a survivor is undecided. Mutant 8's proof
stopped earlier here than in its trial runs: its ring proof, that no
register write lands in the window, has a limit of 10 minutes and had
passed in 574 s on a less loaded machine, where the comparison of the two
report sides then timed out at 15 minutes. Both runs leave mutant 8
undecided, and the verdict of a proof that hits its limit depends on the
machine's load.

Not covered
-----------

- Some soundness arguments rest on reading the RTL and the kit's SRAM
  model, not on a proof: the report FIFO writes its macro only with
  ``wr_en``, and the macro model does nothing on an edge with A_MEN low
  (mutants 3, 4, 22 and 31).
- Only the RTL is proved, and only in functional mode.
- The reaching patches of mutants 6 and 31 were judged to reach a pin by
  the bench, which fails on them in 11 of 12 runs; the numbers of the
  sign-off's caught mutants that they stand for were not confirmed.
- While the proofs of 7 and 22 were sought, the bench was run with a
  9.97 ns core_clk, outside the specification: frames then overlap, and the
  original design reads FRAME_CYCLES as 4 in ``+test=shots4``,
  ``+test=peaks`` and ``+test=backpressure``.
