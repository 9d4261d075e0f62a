r58: the timeline rules with an added stage's offset one stage short
=====================================================================

Run r58 is ``make proofs-offsets`` in the working checkout (``formal/offsets
build/formal_offsets``), the negative checks of record r55 as a committed
target. For each of the two offsets in the timeline rules of mutants 7 and
22 (``formal/mutant_7/frame_timeline.v`` and
``formal/mutant_22/timeline_rules.v``), F for the filter's partial stage and
R for refinement's entry stage, a copy of ``formal/`` gets that offset one
stage short (F = 0 for 1, R = F for F + 1), and each prove script runs on
the 160 part's RTL (``build/speed160/src/rtl``)::

  offset F one stage short, mutant 7: the timeline does not prove, as expected
  offset F one stage short, mutant 22: the timeline does not prove, as expected
  offset R one stage short, mutant 7: the timeline does not prove, as expected
  offset R one stage short, mutant 22: the timeline does not prove, as expected
  offsets: PASS

Each prove script stopped at its timeline step ("the timeline invariants of
the original did not prove"), as in r55, where the scratch clone's edits
were made by hand.

The check was seen to fail once on a bad input: with ``FORMAL_RTL`` on
release 1.1's RTL (``build/eco1/src/rtl``), which has neither added stage, so
that the edited offsets are not used, every proof passes its timeline step
and ends undecided under the assumed spacing of finished frames, as on
release 1.1, and the target fails::

  offset F one stage short, mutant 7: FAIL, exit 1: UNDECIDED mutant 7: equivalent by induction at every output of the processing units (33 s), but only under the assumed spacing of finished frames (2,200 core cycles after a filter start), which no check here proves
  ...
  offsets: FAIL

Not run: the bounded checks from reset that r55 ran by hand (sby bmc at
depth 40 and 120) on the timeline designs; the target judges the prove
scripts' timeline step alone.
