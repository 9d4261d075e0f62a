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

SUMMARY_PLACEHOLDER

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
names the locked testbench files (commit 50731b2), and passes on HEAD. Of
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
passed from a fresh clone in 8 min 38 s: lock and design of the three
levels, the 160 part's bench (17 of 17 items), coverage (lines 100%,
branches 98.0%), mutants (open, the listed row) and the three gate wake
trials, the 160 flow through placement with its flow check, floorplan check
(54.3% of the placed cells) and the scan shift of all eight chains, and the
early sign-off of each level.
