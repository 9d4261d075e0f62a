r31: make signoff on 5b73669, release 1.0.1
===========================================

Run r31 is ``make signoff`` on commit 5b73669, built from a fresh clone in
``build/release/5b73669`` into an empty build folder on a new machine. It
judges release 1.0.1. Against run r25 (commit 70cb424) the commit changes
only the two views faults of the sign-off configuration (commit 9a486d0),
the proofs in ``formal/`` and the records. The flow took 2 h 11 min to the
GDS after the second ECO round, with the proof of run r32 beside it; the
sign-off and the project's scripts ended after it, at the thread counts of
r23 and r25.

Layout
------

The ECO rounds logged what r23's and r25's did::

  [INFO FLW-0977] 9 of 16 port leaf nets buffered; before, the earliest port register lay 459 ps ahead of the mean 3.583 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0977] 5 of 16 port leaf nets buffered; before, the earliest port register lay 368 ps ahead of the mean 3.586 ns of 723 adc_clk registers at the slow corner.
  [INFO RSZ-0032] Inserted 38 hold buffers.

The build folders of r23 and r25 were not on this machine, so their GDS and
database files could not be compared. Compared instead:

- the layout picture drawn from r31's ``eco/6_final.odb`` by
  ``scripts/layout_picture`` is byte for byte ``runs/r25_route.png``;
- the four drop maps of ``scripts/ir_maps`` are byte for byte
  ``doc/images/ir_*.png``;
- the record item passed against ``runs/signoff.csv`` (20 of 20 figures).

Sign-off
--------

::

  PASS  slack        57 of 57 items passed, 480 s
  PASS  clocks       18 of 18 items passed, 2337 s
  PASS  electrical   28 of 28 items passed, 467 s
  PASS  power        5 of 5 items passed, 3062 s
  PASS  ir           2 of 2 items passed, 3208 s
  PASS  drc          3 of 3 items passed, 5384 s
  PASS  lvs          24 of 24 items passed, 1116 s
  PASS  bench        17 of 17 items passed, 209 s
  PASS  gatesim      24 of 24 items passed, 3606 s
  OPEN  mutants      1 of 2 items passed, 4069 s
  OPEN  routing      5 of 6 items passed, 1161 s
  PASS  faults       18 of 18 items passed, 527 s
  PASS  record       20 of 20 items passed, 0 s
  N/A   lock         there is no ../shared/lock, so nothing was compared
  SIGNOFF OPEN sopron_fwp (not signed off): 28 passed; open: mutants, routing;
  not applicable: lock, frozen, rebuilt, levels

The lines above are an excerpt; every other item passed, or did not apply
(frozen, rebuilt, levels). The faults item
caught all 18 bad inputs in a whole run, the two views faults included. The
mutants item read 22 of 30 (73.3%), with two others proved equivalent, and
the eight survivors of r23 and r25 (3, 4, 6, 7, 8, 13, 22 and 31): the
sign-off's bounded proof of mutant 4 did not finish within its limit. The
routing item's ``top_layer`` row fails as before, on the 52 signal port
pins on the bond pads.

Own scripts
-----------

Every item of the release summary passed: lock (``signoff lock`` in the
working checkout), flow, signoff, views, scan-sim, netlist, four-state,
utilization, signal-layers, idle-ratio, ir-maps, port-skew, macro-slew and
correlation. Their figures are r25's:

- views: every clock-to-output arc of the models within 0.402%, 0.482% and
  0.564% of the layout's timing at the slow, typical and fast corner;
- scan shift: 8 chains of 660 or 661 flops; four-state on the final netlist:
  pass;
- signal layers: 0 nets with wire above Metal5, 52 bond pad pins listed;
- idle ratio 9.1%; macro slew worst margin +0.258 ns;
- IR maps: virus VDD 4.53 mV, VSS 4.91 mV; at 1.25 times the power 5.66
  and 6.14 mV against 24 mV;
- port skew: 258 ps at the slow corner (report and rpt_ready), 107 ps at the
  fast corner (adc_shot), against 300 ps;
- correlation: global routing against the sign-off, 100 endpoints, mean
  -0.085 ns, largest +0.098 ns.

Runs beside it
--------------

r28 was the first ``make signoff`` of 5b73669, on the earlier machine. Its
flow finished, and its GDS and DEF were compared with r23's, equal apart
from dates and the clone's folder name. The workplace was stopped while its
sign-off ran, and none of its files was kept, so r31 replaces it.

r29 and r32 ran ``formal/mutant_8/prove`` in a clone of 5b73669 whose
limits were raised from 10 and 15 minutes to 60 minutes for the quiet
proofs and 90 minutes for the comparison of the two report sides. r32's
log::

  no register write: pass, no last bin: pass, no finished frame: pass, quiet pipeline: pass, report side: timed out, 5816 s
  UNDECIDED mutant 8: the compare proof did not pass (timed out)

r29 gave the same on the earlier machine (5,823 s). With the longer limits
the die's quiet window is proved, but the comparison stays undecided, so
mutant 8 stays undecided. The committed limits were not changed.

r30 and r33 ran the stricter antenna deck of the sign-off's closing notes
(the kit's antenna.drc with the diode exemption removed) in KLayout on the
GDS after the second ECO round: r30 on r25's, r33 on r31's. Both found 0
markers; r33 took 37 min 30 s and 2.4 GB. In r30 the same deck with the
Ant.b ratio limit at a quarter gave 11,113 markers (Metal2 764, Metal3
1,469, Metal4 to TopMetal2 2,220 each), so the deck does evaluate the
ratios.

r34 was ``.ci/run`` in a fresh clone of 5b73669 with an empty HOME and an
empty build folder, beside r31's sign-off. It passed in 17 min 32 s, with
the mutants item open at 22 of 30, as the configuration expects.
