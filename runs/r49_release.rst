r49: make signoff LEVEL=160 on af4c210, release 1.2
===================================================

Run r49 is ``make signoff LEVEL=160`` on commit af4c210, built by
``scripts/release160`` from a fresh clone in ``build/release/af4c210`` into
an empty build folder. It builds the 160 part with ``make speed160`` (63
minutes at 8 threads), times its clock tree by class, signs it off at 4
threads and runs the project's scripts on its final database. The commits
after af4c210 changed the CI targets, the release script's check of the
released files and the records, not the flow's or the sign-off's inputs.
r50 to r52 ran beside it.

Layout
------

The clock tree step and global routing logged the same figures as r48 (the
tree's repair ended at +0.154 ns, global routing at 3,237,926 um with no
overflow), and the final DEF equals r48's apart from the clone's folder in
net names. The timing classes at the tree equal r48's (record r43).

Summary
-------

``build/checks/summary.txt`` of the clone, 1 h 49 min in all::

  release af4c210 (af4c2100371e59b035521eb267447af4edb8a817), level sopron_fwp_160
  lock            pass  build/checks/lock.log
  released        FAIL  build/checks/released.log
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
  sign-off verdict, sopron_fwp_160: SIGNOFF OPEN sopron_fwp_160 (not signed off): 28 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels

The sign-off's figures equal r48's: setup +0.046 ns and hold +0.081 ns in
every mode and corner at 6.25 ns, power 97.6 mW, static drop 5.04 mV,
mutants 25 of 30 with the same five survivors, DRC 0 markers, LVS matched,
faults 4 of 4, and the record item 20 of 20 against r48's recorded figures.
lock is not applicable in the clone, which lies where the lock can't be
reached, and the release script's lock item compared it in the checkout.

The scripts gave r48's figures as well: the views within 0.372%, 0.468% and
0.548% of the sign-off's timing at the slow, typical and fast corner, all
eight chains shift, four-state passes on the final netlist, idle ratio
10.3%, drop at 1.25 times the virus VDD 6.37 mV and VSS 6.25 mV, port
registers within 226 ps (slow) and 129 ps (fast), macro lead 0.460 to
0.773 ns (mean 0.609 ns), SRAM input slew margin +0.227 ns, and 72 pads
equal to release 1.1's pinout. utilization-160 fails at 52.93% of the scan
netlist, the listed row. released fails as described below.

The released levels
-------------------

The item ``released`` prints ``git diff --stat 499c94e HEAD`` and fails if
the released levels' files changed. In r49 it listed the whole of ``tb/``
and so failed on the new trial bench ``tb/gate_wake_tb.sv``::

   tb/gate_wake_tb.sv | 980 +++++++++++++++++++++++++++++++++++++++++++++++++++++
   1 file changed, 980 insertions(+)

No other file among the RTL, the locked testbench files, model, cases,
constraints, flow settings, ECO scripts, design descriptions and sign-off
configurations of the released levels differs from 499c94e. The check now
names the locked testbench files (commit 50731b2). It passes on HEAD, and
it failed, as it must, in a scratch clone with one line added to
rtl/fwp_sync.v and committed. Of
the scripts that the released levels' faults call, ``scripts/write_views``
changed (the environment variable VIEWS_MODES, with release 1.1's modes as
the default). The released levels were not built again. Run r51 ran their
faults items with HEAD's scripts on r39's build folder instead: sopron_fwp
caught 18 of 18 (388 s) and sopron_fwp_eco1 3 of 3 (200 s).

r51 and r52
-----------

r51 is ``signoff run --only faults`` of ``sopron_fwp`` and
``sopron_fwp_eco1`` in a clone of commit 50731b2 whose build folder is
r39's, with the results above.

r52 is ``.ci/run`` from a fresh clone with an empty HOME. On commit 50731b2
it stopped in the 160 placement, where the flow's makefile, run under the
job server of ``make -j 4``, took the floorplan's SDC for missing. Commit
61af3e8 runs the released levels' part first and the 160 part's bench and
layout side by side, with the flow's stages one at a time, and CI then
passed from a fresh clone in 8 min 38 s, and again on c828052 in 7 min 28 s: lock and design of the three
levels, the 160 part's bench (17 of 17 items), coverage (lines 100%,
branches 98.0%), mutants (open, the listed row) and the three gate wake
trials, the 160 flow through placement with its flow check, floorplan check
(54.3% of the placed cells) and the scan shift of all eight chains, and the
early sign-off of each level.
