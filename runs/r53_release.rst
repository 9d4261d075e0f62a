r53: make signoff LEVEL=160 on 755c9e9, release 1.2 with the released levels rebuilt
====================================================================================

Run r53 is ``make signoff LEVEL=160`` on commit 755c9e9, the closing commit
of release 1.2's code. ``scripts/release160`` cloned the commit into
``build/release/755c9e9-160`` with an empty build folder, built and judged
the 160 part there, and from its start ran ``scripts/release`` beside it,
which cloned the same commit into ``build/release/755c9e9`` and built and
judged releases 1.0.1 and 1.1 as run r39 did. The released levels were
built again because the Makefile and three scripts that they read
(``scripts/activity``, ``scripts/power_setup.tcl`` and
``scripts/write_views``) changed since 499c94e, each by a setting for the
160 part whose default is release 1.1's. Both builds ran their flows at 8
threads and their sign-offs at 4, as in r39 and r49. The run took 2 h 54
min (08:45 to 11:39 UTC); the 160 part's items ended after 1 h 46 min, and
the released levels' part set the length. r54 and r55 ran beside it.

Summary
-------

``build/checks/summary.txt`` of the 160 clone::

  release 755c9e9 (755c9e98b9199cae06e45c7a4c4c580a3b8c832b), level sopron_fwp_160
  lock            pass  build/checks/lock.log
  released        pass  build/checks/released.log
  flow            pass  build/checks/flow.log
  classes         pass  build/checks/classes.log
  signoff         pass  build/checks/signoff.log
  trials          pass  build/checks/trials.log
  views           pass  build/checks/views.log
  scan-sim        pass  build/checks/scan-sim.log
  netlist         pass  build/checks/netlist.log
  four-state      pass  build/checks/four-state.log
  utilization-160 FAIL  build/checks/utilization-160.log
  signal-layers   pass  build/checks/signal-layers.log
  idle-ratio      pass  build/checks/idle-ratio.log
  ir-maps         pass  build/checks/ir-maps.log
  port-skew       pass  build/checks/port-skew.log
  macro-offset    pass  build/checks/macro-offset.log
  macro-slew      pass  build/checks/macro-slew.log
  pinout          pass  build/checks/pinout.log
  released-levels pass  build/checks/released-levels.log
  sign-off verdict, sopron_fwp_160: SIGNOFF OPEN sopron_fwp_160 (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels

utilization-160 fails at 52.93% of the scan netlist, the listed row. Every
other item passed.

The 160 part
------------

The final DEF equals r49's once the clone's folder in net names is taken
out (``build/release/af4c210/`` against ``build/release/755c9e9-160/``). The
sign-off's report holds the same 109 figures as r49's, apart from the
time of its RTL simulation (13.3 and 12.2 s): setup +0.046 ns and hold
+0.081 ns in every mode and corner at 6.25 ns, power 97.6 mW, static drop
5.04 mV, mutants 25 of 30 with the same five survivors (2 others proved
equivalent), faults 4 of 4, and the record item 20 of 20 against
``runs/signoff.csv``. The two open rows, mutants and routing's top_layer,
are the listed ``tool:`` rows, seen again with signoff 1.6d.

The logs of the items classes, trials, views, scan-sim, four-state,
signal-layers, idle-ratio, ir-maps, port-skew, macro-offset, macro-slew and
pinout equal r49's line for line once the clone's folder and times are
taken out, and utilization-160's differs only in the folder and a
Makefile line number. The figures are r49's: the trial tree's classes all
positive, the three gate wake trials passed, the views within 0.372%,
0.468% and 0.548% of the sign-off's timing, all eight chains shift, idle
ratio 10.3%, drop at 1.25 times the virus VDD 6.37 mV and VSS 6.25 mV,
port registers within 226 ps (slow) and 129 ps (fast), macro lead 0.460 to
0.773 ns (mean 0.609 ns), SRAM input slew margin +0.227 ns, and 72 pads
equal to release 1.1's pinout.

The released levels
-------------------

The item ``released`` listed every change since 499c94e, then the Makefile
and scripts that the released levels read (26 changed lines in the
Makefile, 12 in ``scripts/activity``, 7 in ``scripts/power_setup.tcl`` and 4
in ``scripts/write_views``; the other scripts listed are new files of the
160 part), and found no change in their RTL, locked testbench files,
model, cases, ECO patches, constraints, flow settings, design description
or sign-off configurations.

The item ``released-levels`` waited for ``scripts/release`` (exit status 1,
from ``utilization-eco1`` as in r39) and compared its summary, below the
first line, with r39's in ``runs/r39_summary.txt``: equal. Both levels end
as in r39::

  sopron_fwp       SIGNOFF OPEN (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels
  sopron_fwp_eco1  SIGNOFF OPEN (not signed off): 29 passed; open: mutants, routing; not applicable: lock, rebuilt, levels

Against r39's build folder, which the build cache still held:

- the final DEFs of the base flow (``base``), of its two ECO rounds
  (``eco``) and of ECO 1 (``eco1``) equal r39's once the clone's folder in
  net names is taken out;
- each sign-off report holds the same figures as r39's (109 for
  sopron_fwp, 114 for sopron_fwp_eco1), apart from the time of the RTL
  simulation; the items are r39's, in another order of completion, with
  faults 18 of 18 and 3 of 3 and the record item 20 of 20 at each level;
- the logs of every script item of both levels (views, scan-sim, netlist,
  four-state, utilization, signal-layers, idle-ratio, ir-maps, port-skew,
  macro-slew, correlation and their ECO 1 twins) equal r39's once the
  folder and times are taken out, and the eight drop maps equal r39's byte
  for byte; the flow logs differ in times, memory and log hashes only;
- lock.log now reads 37 locked files and the pending list, where r39 read
  2 files: the lock has grown by release 1.2's files since.

So the released levels repeat r39 with HEAD's Makefile and scripts.

r54: stricter antenna deck on the 160 part's GDS
------------------------------------------------

The stricter copy of the kit's antenna deck from the sign-off's closing
notes (diode exemption removed, as in r30 and r40) ran in KLayout on the 160
part's ``6_final.gds`` of r49, whose DEF r53 repeats (above). It found 0
markers in its 31 rule categories, in 16 min 47 s at 2.5 GB, beside r53.
The deck was seen to judge the ratios on r25's GDS in r30.

r53's ``6_final.gds`` of the 160 part equals r49's record by record, apart
from the time stamps of the library and its cells and four text labels
that carry the clone's folder (16 bytes longer); a one-off comparison of
the GDS records, not committed, read this (8,919,235 records each), and
reported a difference when the folder name was left in. The deck's result
therefore holds for r53's GDS as well.

r55: the timeline rules of 7 and 22 on the 160 RTL with wrong offsets
---------------------------------------------------------------------

The timeline rules of ``formal/mutant_7/frame_timeline.v`` and
``formal/mutant_22/timeline_rules.v`` follow the 160 part's two added stages
by the offsets ``F`` (the filter's partial stage) and ``R`` (refinement's
entry stage). In a scratch clone of 755c9e9, each offset in turn was set
one stage short in both files, and ``formal/mutant_7/prove`` and
``formal/mutant_22/prove`` ran with ``FORMAL_RTL`` on the 160 part's RTL;
the timeline's design that each wrote was then given to a bounded check
from reset (sby bmc):

.. list-table::
   :header-rows: 1

   * - Offset
     - mutant_7 prove
     - mutant_22 prove
     - bounded check from reset
   * - F = 0 (right: 1)
     - timeline not proved (induction fails)
     - timeline not proved (induction fails)
     - fails in step 10, 7 and 22 alike (depth 40)
   * - R = F (right: F + 1)
     - timeline not proved (induction fails)
     - timeline not proved (induction fails)
     - 7: fails in step 46 (depth 120; depth 40 passed); 22: fails in step 46 (depth 120)

With the right offsets the rules prove on the 160 RTL (record r50), so each
prove script's timeline step tells the two apart.

r56: CI from a fresh clone of 4508882
-------------------------------------

``.ci/run`` ran in a fresh clone of commit 4508882 (the records of r53 to
r55 on top of 755c9e9) with an empty HOME and an empty build folder, and
passed in 7 min 17 s: lock and design of the three levels, the 160 part's
bench with coverage and mutants (the listed open row), its gate wake
trials, its flow through placement with the flow and floorplan checks and
the scan shift of all eight chains, and the early sign-off of each level.
