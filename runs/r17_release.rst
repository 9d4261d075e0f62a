r17: make signoff on 1babed1, two-round ECO and the virus power window
======================================================================

Run r17 is ``make signoff`` on commit 1babed1, built from a fresh clone in
``build/release/1babed1``. It is r12's flow with two changes: ``make eco``
repairs in two rounds (the second from the sign-off's extraction of the
first, hold margin 0.08 ns), and the sign-off takes power and static drop
over the bench's virus window (``virus_from_ns`` to ``virus_to_ns``, 357,308
to 418,808 ns) instead of the whole ``test=virus`` run.

The build up to the first ECO round repeated r12's: the round started from
-2.155 ns of setup and -0.029 ns of hold by the sign-off's extraction,
buffered 41 long nets, added 61 hold buffers and routed 305 nets again. The
second round started from +0.120 and -0.011 ns, added 52 hold buffers and
routed 130 nets again.

Sign-off
--------

::

  FAIL  slack        57 of 58 items passed, 1064 s
          fail pending/*: nothing fails under the pending row sopron_fwp:slack: remove the row
  FAIL  record       19 of 20 items passed, 0 s
          fail power_mw: 93.735, recorded as 33.502 (within 0.67)
  SIGNOFF FAIL sopron_fwp (not signed off): 24 passed; failed: slack, record;
  open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every timing item passed. The slack check failed only on its pending row,
written for r12's hold miss, and the record check on the power figure,
which is now the window's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (one ECO round, whole run)
     - r17
   * - setup, func slow
     - +0.120 ns
     - +0.120 ns
   * - hold, fast (every mode)
     - -0.011 ns, 1 endpoint
     - +0.047 ns
   * - hold, slow
     - +0.149 ns
     - +0.168 ns
   * - power (typical corner)
     - 33.5 mW
     - 93.7 mW (cells 62.8, SRAM 10.8, pads 20.1)
   * - static drop VDD / VSS
     - 1.71 / 1.83 mV
     - 4.07 / 4.45 mV (0.34% / 0.37%), at clkbuf_5_4_0_u_core.acc_clk (852, 929)
   * - DRC (kit deck, 863 rules and density)
     - 1,271 markers (TM2Fil.b)
     - 0
   * - LVS
     - pass
     - pass (128,511 instances, 40,112 nets, 56 ports)
   * - clock slew, typical
     - 149.6 ps
     - 149.6 ps
   * - SRAM input slew, slow
     - 0.627 ns (limit 0.595)
     - 0.627 ns
   * - mutants (all / control)
     - 22 of 30 / 19 of 20
     - 22 of 30 / 19 of 20
   * - cell area, wire length
     - 694,924 um2, 2,370,872 um
     - 695,986 um2, 2,371,312 um

The drop at the window stays far inside the limit of 1.6% (19.2 mV), and
at 1.25 times the window's power the same grid gives about 5.6 mV against
the specification's 24 mV (``scripts/ir_maps``, r12's database, which
differs from r17's only by the second ECO round's 52 hold buffers).

Own scripts
-----------

The scan shift simulation, the four-state simulation of the final netlist,
utilization (51.9%) and the signal layer check passed. The idle ratio, IR
map and port skew scripts ran as in r12 and are recorded with r19, whose
layout supersedes this one.

Open after r17
--------------

The SRAM input slew and the port registers against the adc_clk mean were
unchanged, since r17 carries no change to the tree; both are addressed in
r18 and r19. The pending row for slack no longer describes a miss.
