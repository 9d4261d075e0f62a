r62: the spare level built again in the working checkout, and its figures recorded
===================================================================================

Run r62 is ``make spare160`` in the working checkout with the code of commit
89d781b, from an empty build folder (the build folder of r59 was gone), then
``signoff run signoff/sopron_fwp_160s.toml --record -j 8 --out
build/signoff/spare160_rec`` on its result. Its only purpose was the spare
level's rows of ``runs/signoff.csv``, which r59 had not written; they landed
in commit 7dc27a7, from which the release run r63 started.

- ``make spare160`` built the 160 part (``make speed160``, flow at 8
  threads) and then the spare stage, 21:06 to 22:19 UTC. The spare stage
  printed the same lines as r59's (``runs/r59_spare_stage.rst``): 59
  clusters, the same ten clusters shifted by 40 um, 944 spare cells and 472
  tie cells, 472 nets routed with no violation, and ``scripts/compare_wiring``
  0 start nets rewired of 41,791.
- ``make spare160-map``: 59 complete clusters, 1,416 cells, spare_map: PASS.
- The sign-off, 40 min at ``-j 8``::

    SIGNOFF OPEN sopron_fwp_160s (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, levels, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

  Its figures equal r59's: setup +0.046203 ns and hold +0.081168 ns (worst
  of every mode and corner), power 97.571 mW, static drop 5.039 mV (0.42%),
  1,357 cells added, none moved, 472 nets rerouted, utilisation 57.73%,
  mutants 25 of 30 (the listed ``tool:`` row), routing top_layer 52 pins on
  the bond pads (the listed ``tool:`` row), faults 5 of 5.
