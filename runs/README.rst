Runs
====

Each run is recorded in its own file. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specified uncertainties, in ns; "ideal"
means before the clock tree, with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS / TNS
     - adc_clk WNS
     - rpt_clk WNS
     - ring_clk WNS
     - Hold
     - Overflow
     - DRC
     - Std cell area (um2)
   * - r01
     - before 8b5b4bc, TAPS 16
     - placement, global route
     - -0.41 / -0.41 (ideal)
     - +2.91
     - +0.23
     - +46.3
     - not judged
     - 0
     - not run
     - 651,758
   * - r02
     - 73ace7c with 2703e5a
     - placement, chains stitched
     - -0.345 / -4.87 (ideal)
     - +2.91
     - -0.081
     - +45.78
     - not judged
     - not run
     - not run
     - not recorded
   * - r03
     - 3d6544d with 4ba7e07
     - placement
     - -0.451 / -2.45 (ideal)
     - 0
     - 0
     - 0
     - not judged
     - not run
     - not run
     - not recorded
   * - r04
     - 9abf75e
     - placement
     - -0.133 / -0.44 (ideal)
     - 0
     - -0.029
     - 0
     - not judged
     - not run
     - not run
     - 585,630
   * - r05
     - 9aa22e4, chains not stitched
     - routed, GDS with seal ring and fill; sign-off timing and layout
     - -0.398 (func, slow, extracted)
     - met
     - met
     - met
     - -0.080 func fast; -2.27 shift
     - 0
     - 0 (router)
     - 646,745
   * - r06
     - 254b7a4
     - placement; clock tree stopped in the hook under development
     - -0.368 / -3.71 (ideal)
     - 0
     - -0.121
     - 0
     - not judged
     - not run
     - not run
     - not recorded
   * - r07
     - d8d4142, clean checkout
     - placement with the rebuilt grid; check-flow and check-floorplan pass
     - -0.173 / -0.70 (ideal)
     - 0
     - -0.029
     - 0
     - not judged
     - not run
     - not run
     - 589,604
   * - r08
     - 22f114a (RTL frozen at dd34ea2)
     - routed, GDS with seal ring and fill; whole sign-off run
     - -1.160 / -18.88 (func, slow, extracted)
     - met
     - met
     - met
     - -0.029 func fast; -0.025 shift and capture slow
     - 0
     - 0 (router); kit deck: 9 rules in the fill
     - 704,620
   * - r09
     - 6ed8121 with flow/eco.tcl of the landing
     - ECO on the routed r08 database; whole sign-off run
     - -0.288 / -2.67 (func, slow, extracted)
     - met
     - met
     - met
     - -0.229 shift and capture slow; -0.178 func fast
     - 0
     - see r09
     - see r09
   * - r10
     - 648d147 on r08's routed database
     - ECO trial; sign-off slack item only
     - +0.007 (func, slow, extracted)
     - met
     - met
     - met
     - +0.042 (fast)
     - 0
     - not run
     - not recorded
   * - r11
     - d0ce60b and 322bf89 in the working build, on r08's placement
     - clock tree to GDS, ECO; sign-off slack and clocks items
     - +0.120 (func, slow, extracted)
     - met
     - met
     - met
     - -0.011 fast, 1 endpoint
     - 0
     - 0 (router)
     - not recorded
   * - r12
     - 322bf89, fresh clone (make signoff)
     - GDS with seal ring and fill after the ECO; whole sign-off run; own scripts
     - +0.120 / 0 (func, slow, extracted)
     - met
     - met
     - met
     - -0.011 fast, 1 endpoint
     - 0
     - 0 (router); kit deck: 1,271 TM2Fil.b in the fill
     - 694,924
   * - r13
     - seal_fill.py of this landing on r12's merged layout
     - seal ring and fill; sign-off DRC check only
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - kit deck: 0
     - as r12
   * - r14
     - second ECO round (648d147) on r11's result
     - ECO; sign-off slack, clocks and electrical items
     - +0.120 (func, slow, extracted)
     - met
     - met
     - met
     - +0.047 (fast)
     - 0
     - 0 (router)
     - not recorded
   * - r15
     - repair_design in the ECO, on r11's routed database
     - stopped after the first ECO round
     - -1.952 (sign-off extraction of the first round)
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not recorded
   * - r16
     - make eco of e50a45c, two rounds, on r11's routed database
     - ECO in two rounds, GDS; sign-off slack, clocks and electrical items
     - +0.120 (func, slow, extracted)
     - met
     - met
     - met
     - +0.047 (fast)
     - 0
     - 0 (router)
     - not recorded
   * - r17
     - 1babed1, fresh clone (make signoff)
     - two ECO rounds, GDS with seal ring and fill; whole sign-off run; own scripts
     - +0.120 / 0 (func, slow, extracted)
     - met
     - met
     - met
     - +0.047 (fast)
     - 0
     - 0 (router); kit deck: 0
     - 695,986
   * - r18
     - r12's databases; trials from r12's placement with the changes of af8dd4d
     - comparison of estimates; clock tree; global routing
     - -0.486 (global routing, kit wire values, estimate)
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not recorded
   * - r19
     - af8dd4d, fresh clone (make signoff)
     - two ECO rounds, GDS with seal ring and fill; whole sign-off run; own scripts; views
     - +0.115 / 0 (func, slow, extracted)
     - met
     - met
     - met
     - +0.076 (fast)
     - 0
     - 0 (router); kit deck: 0
     - 700,083
   * - r20
     - ffd434c's ECO round 1 on r19's routed database
     - one ECO round, the sign-off's extraction of its result; port skew
     - not judged
     - not judged
     - +0.16 (rpt_data[3], OpenSTA)
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - r21
     - ffd434c, fresh clone (make signoff)
     - two ECO rounds, GDS with seal ring and fill; whole sign-off run; own scripts; views
     - +0.150 / 0 (func, slow, extracted)
     - +0.923
     - +0.025
     - +45.68
     - +0.080 (fast)
     - 0
     - 0 (router); kit deck: 0
     - 699,591
   * - r22
     - ffd434c, a second fresh clone (make signoff)
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
     - 0
     - 0 (router); kit deck: 0
     - 699,591
   * - r23
     - de3609d, fresh clone (make signoff), release 1.0
     - as r21, sign-off verdict SIGNOFF OPEN (mutants, routing)
     - +0.150 / 0 (func, slow, extracted)
     - +0.923
     - +0.025
     - +45.68
     - +0.080 (fast)
     - 0
     - 0 (router); kit deck: 0
     - 699,591
   * - r24
     - d2eaf63 on copies of r23's files
     - own checks on bad inputs (sign-off faults item, 18 of 18 caught)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r25
     - 70cb424, fresh clone (make signoff), candidate for release 1.0.1
     - as r23, sign-off verdict SIGNOFF FAIL (faults; mutants and routing open)
     - +0.150 / 0 (func, slow, extracted)
     - +0.923
     - +0.025
     - +45.68
     - +0.080 (fast)
     - 0
     - 0 (router); kit deck: 0
     - 699,591
   * - r26
     - 37d758b, fresh clone
     - proofs of the mutant survivors (5 of 8 proved)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r27
     - 9a486d0 on r25's build
     - sign-off faults item alone, 18 of 18 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r28
     - 5b73669, fresh clone (make signoff), earlier machine
     - flow to GDS; stopped during sign-off with the workplace, files not kept
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r29
     - 5b73669, clone with longer proof limits
     - mutant 8 proof: quiet proofs passed, report-side comparison timed out at 90 min
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r30
     - r25's GDS
     - stricter antenna deck: 0 markers (11,113 with the Ant.b limit at a quarter)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r31
     - 5b73669, fresh clone (make signoff), release 1.0.1
     - as r23 and r25, sign-off verdict SIGNOFF OPEN (mutants and routing open)
     - not read by clock
     - not read by clock
     - not read by clock
     - not read by clock
     - +0.080 (fast); worst setup of all clocks +0.025
     - not read
     - 0 (router); kit deck: 0
     - 699,591
   * - r32
     - 5b73669, clone with longer proof limits
     - as r29 on this machine, 5,816 s, mutant 8 undecided
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r33
     - r31's GDS
     - stricter antenna deck: 0 markers, 37 min 30 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r34
     - 5b73669, fresh clone
     - .ci/run with an empty HOME, passed in 17 min 32 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r35
     - 698571a, working checkout, sopron_fwp (make eco)
     - as r31, sign-off SIGNOFF FAIL on faults alone (16 of 18; 18 of 18 after ee646ba)
     - +0.150 / 0
     - +0.923
     - +0.025
     - +6.010
     - +0.080 (fast)
     - 0 (global route of the base flow)
     - 0 (router); kit deck: 0
     - 699,591
   * - r36
     - 698571a, working checkout, sopron_fwp_eco1 (make eco1)
     - ECO trials; first ECO level sign-off SIGNOFF FAIL on electrical (fanout 10 on ECO buffers)
     - +0.150 (core_clk not read apart); worst setup +0.032
     - not read
     - not read
     - not read
     - +0.080 (fast)
     - none reported
     - 0 (router); kit deck: 0
     - 709,686
   * - r37
     - ee646ba, working checkout, sopron_fwp_eco1 (make eco1)
     - GDS, sign-off SIGNOFF OPEN (mutants and routing open)
     - +0.150 / 0
     - +0.916
     - +0.031
     - +5.992
     - +0.080 (fast)
     - none reported by the incremental global routes
     - 0 (router); kit deck: 0
     - 709,739
   * - r38
     - ee646ba, fresh clone
     - .ci/run with an empty HOME, passed in 10 min 0 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r39
     - 499c94e, fresh clone (make signoff), release 1.1, sopron_fwp
     - as r31, sign-off SIGNOFF OPEN (mutants and routing open)
     - +0.150 / 0
     - +0.923
     - +0.025
     - +6.010
     - +0.080 (fast)
     - 0 (global route of the base flow)
     - 0 (router); kit deck: 0
     - 699,591
   * - r39
     - 499c94e, fresh clone (make signoff), release 1.1, sopron_fwp_eco1
     - as r37, sign-off SIGNOFF OPEN (mutants and routing open)
     - +0.150 / 0
     - +0.916
     - +0.031
     - +5.992
     - +0.080 (fast)
     - none reported by the incremental global routes
     - 0 (router); kit deck: 0
     - 709,739
   * - r40
     - r37's and r39's ECO GDS
     - stricter antenna deck: 0 markers on each
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r41
     - 499c94e with eco/rtl.patch, clone
     - formal/run on the patched RTL: 13 and 4 proved, 3, 6, 22 and 31 undecided, 7 and 8 as on 1.0.1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r42
     - 324ac77, fresh clone
     - .ci/run with an empty HOME, passed in 8 min 49 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r43
     - 499c94e with eco/rtl.patch, working checkout
     - trial clock tree of release 1.1's RTL at 6.25 ns (record r43)
     - -0.478 / not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r44
     - ff8d3ac
     - trial clock tree of a round of the retimed RTL (record r43)
     - -0.444 / not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r45
     - working changes after ff8d3ac
     - trial clock tree of a round of the retimed RTL (record r43)
     - -1.304 / not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r46
     - working changes after ff8d3ac
     - trial clock tree of a round of the retimed RTL (record r43)
     - -0.112 / not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r47
     - working changes after ff8d3ac
     - trial clock tree of a round of the retimed RTL (record r43)
     - -0.392 / not read
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r48
     - flow of 910cdf5, sign-off configuration of 535cac8, working checkout
     - make speed160 to the GDS after the second ECO round, sign-off of sopron_fwp_160 (record r48)
     - +0.046 / 0
     - +0.759
     - +0.133
     - +4.825
     - +0.081 (fast)
     - 0 (global route)
     - 0 (router)
     - 727,897
   * - r49
     - af4c210, fresh clone (make signoff LEVEL=160), release 1.2, sopron_fwp_160
     - as r48, sign-off SIGNOFF OPEN (mutants and routing open), record 20 of 20
     - +0.046 / 0
     - +0.759
     - +0.133
     - +4.825
     - +0.081 (fast)
     - 0 (global route)
     - 0 (router); kit deck: 0
     - 727,897
   * - r50
     - 6e9a83f, scratch folders
     - formal/run on release 1.0.1, 1.1 and the 160 RTL (record r50)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r51
     - 50731b2 with r39's build folder
     - faults of sopron_fwp (18 of 18) and sopron_fwp_eco1 (3 of 3) with HEAD's scripts
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r52
     - 50731b2 and 61af3e8, fresh clones
     - .ci/run with an empty HOME: stopped in the 160 placement on 50731b2, passed in 8 min 38 s on 61af3e8 and 7 min 28 s on c828052
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r53
     - 755c9e9, fresh clones (make signoff LEVEL=160), release 1.2, sopron_fwp_160 with sopron_fwp and sopron_fwp_eco1 built again beside it
     - as r49 for the 160 part, and as r39 for the released levels (same DEFs, sign-off figures and script logs), each SIGNOFF OPEN (mutants and routing open)
     - +0.046 / 0
     - +0.759
     - +0.133
     - +4.825
     - +0.081 (fast)
     - 0 (global route)
     - 0 (router); kit deck: 0
     - 727,897
   * - r54
     - r49's GDS of the 160 part
     - stricter antenna deck: 0 markers, 16 min 47 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r55
     - 755c9e9, scratch clone with wrong stage offsets
     - the timeline rules of 7 and 22 on the 160 RTL, each stage offset one short: not proved, and failing from reset in step 10 or 46
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r56
     - 4508882, fresh clone
     - .ci/run with an empty HOME: passed in 7 min 17 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r57
     - b934771's flow inputs, working checkout, ABC_AREA = 0
     - the 160 RTL with the flow's speed script through the trial clock tree: every class passes, 31,167 cells and 546,710 um2 at the floorplan
     - +0.152 (repair after the tree)
     - not run
     - not run
     - not run
     - not judged
     - not run
     - not run
     - 746,718 (clock tree)
   * - r58
     - 56013fb's formal/offsets, working checkout
     - make proofs-offsets: the timeline rules of 7 and 22 with either offset one stage short do not prove on the 160 RTL; the target fails on release 1.1's RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r59
     - 9d7bdcc, working checkout, on release 1.2's database
     - make spare160: 59 clusters, 472 tie nets routed, no start net rewired; spare map and scripts pass; sign-off of sopron_fwp_160s (see r59_spare_stage.rst)
     - +0.046 / 0
     - +0.759
     - +0.133
     - +4.825
     - +0.081 (fast)
     - not run (tie nets only)
     - 0 (router); kit deck: 0
     - 744,597
   * - r61
     - 9d7bdcc, fresh clone
     - .ci/run with an empty HOME: passed in 14 min, beside r59 and r60
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r60
     - 9d7bdcc, fresh clones (make signoff LEVEL=160s)
     - started 18:52 UTC; stopped with the session, and its build folder did not last to the next session, so nothing of it was read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - r62
     - 89d781b, working checkout, empty build folder
     - make spare160 (the 160 part, then the spare stage, as r59) and the spare level's sign-off with --record, SIGNOFF OPEN; rows of runs/signoff.csv landed in 7dc27a7 (see r62_record.rst)
     - +0.046 / 0
     - +0.759
     - +0.133
     - +4.825
     - +0.081 (fast)
     - not run (tie nets only)
     - 0 (router); kit deck: 0
     - 744,597
   * - r63
     - 7dc27a7, fresh clones (make signoff LEVEL=160s)
     - release 1.3: the 160 part, the spare stage and the spare level, SIGNOFF OPEN with only listed rows; the 160 part and releases 1.0.1 and 1.1 rebuilt beside it (see r63_release.rst)
     - +0.046 / 0
     - +0.759
     - +0.133
     - +4.825
     - +0.081 (fast)
     - not run (tie nets only)
     - 0 (router); kit deck: 0
     - 744,597
   * - r64
     - 7dc27a7, fresh clone
     - .ci/run with an empty HOME: passed in 10 min 9 s, beside r63
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r65
     - 5514bfa, working checkout
     - base part: make eco (release 1.0.1, as r39) and make eco1 with the report transmitter's mend, to the GDS; sopron_fwp signed off (FAIL on the listed rows of the new trials)
     - +0.150 / 0 (1.0.1)
     - +0.923 (1.0.1)
     - +0.025 (1.0.1)
     - +6.010 (1.0.1)
     - +0.080 (fast, 1.0.1)
     - not read
     - 0 (kit deck, 1.0.1)
     - 699,590 (1.0.1)
   * - r66
     - 5514bfa, working checkout
     - 160 part afresh with the mend (make speed160), spare stage (make spare160); both levels signed off (FAIL on record alone)
     - +0.097 / 0
     - +0.680
     - +0.283
     - +4.890
     - +0.080 (fast)
     - not read
     - 0 (kit deck)
     - 731,010 (160s: 748,560)
   * - r68
     - d162ba8, working checkout
     - signoff run --record of sopron_fwp_160 and sopron_fwp_160s on r66's databases: SIGNOFF OPEN with only the mutants and routing rows open, figures written to runs/signoff.csv
     - +0.097 / 0
     - +0.680
     - +0.283
     - +4.890
     - +0.080 (fast)
     - not read
     - 0 (kit deck)
     - 731,010 (160s: 748,560)
   * - r67
     - d162ba8, fresh clone
     - .ci/run with an empty HOME: passed in 30 min 42 s beside r65 and r66
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r69
     - 58fcdce and 48ad1e1, working checkout
     - sign-off of the ECO level rebuilt in r65 (seal and fill written again): SIGNOFF OPEN with only the mutants and routing rows open, figures recorded; the project's measurements on it; bench, gatesim, coverage and mutants of both 160 levels with the bench's third DR-14 pass (25 of 30)
     - +0.150 / 0
     - +0.913
     - +0.031
     - +5.992
     - +0.080 (fast)
     - not read
     - 0 (kit deck)
     - 709,884
   * - r70
     - 48ad1e1, fresh clone
     - .ci/run with an empty HOME: passed in 12 min 34 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r71
     - b836346 (13c645d changes documents only), working checkout with the late port step in flow/eco.tcl
     - 160 part's repair rounds again (make speed160-eco) and the spare stage; 160 part signed off (SIGNOFF OPEN, hold at the round's 0.08 ns margin); port skew 196 ps
     - +0.093 / 0
     - +0.666
     - +0.324
     - +4.890
     - +0.080 (fast)
     - not read
     - 0 (kit deck)
     - 731,065
   * - r72
     - 13c645d, working checkout with the late port step and a 0.09 ns second-round hold margin
     - 160 part's repair rounds and spare stage again; both levels signed off with --record (SIGNOFF OPEN, only the mutants and routing rows open); the project's measurements, port skew 196 ps slow and 42 ps fast
     - +0.093 / 0
     - +0.666
     - +0.324
     - +4.890
     - +0.089 (fast)
     - not read
     - 0 (kit deck)
     - 731,474 (160s: 749,022)
   * - r73
     - e96bb9a, fresh clone
     - .ci/run with an empty HOME: passed in 7 min 25 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

r06 placed the RTL with the accumulator's input register. The limiting path
is again the first stage of the filter's tap products (g_tap[6].pair_sum[22],
-0.368 ns), which moved by 0.23 ns from r04 with no change to the filter: the
Booth digit selection fans each bin register out to every tap, and its
buffering depends on where placement puts the taps. Its clock tree stage
stopped in flow/post_cts.tcl, which was written for one adc_clk root and
did not yet know the separate capture and report roots (FLW-0957).

r07 is make place, make check-flow and make check-floorplan from a fresh
clone of commit d8d4142 into an empty build folder, as CI runs them (15 min).
Utilization 51.3% with 36,555 placed standard cells and 4,911 scan flops.

r08 and r09 are recorded in r08_first_full_pass.rst and r09_eco.rst, r10 in
r10_eco_trial.rst, r11 in r11_clock_tree.rst, r12 in r12_release.rst, and
r13 to r16 in r13_after_release.rst, r17 in r17_release.rst, r18 in
r18_correlation.rst, r19 in r19_release.rst, r20 in r20_port_eco.rst,
r21 and r22 in r21_release.rst, r23 in r23_release.rst, r24 in
r24_own_checks.rst, r25 and r27 in r25_release.rst, r26 in
r26_mutant_proofs.rst, r28 to r34 in r31_release.rst, r35 to r38 in
r35_eco1.rst, r39 to r42 in r39_release.rst, r43 to r47 in
r43_speed160_retiming.rst, r48 in r48_speed160.rst, r49, r51 and r52 in
r49_release.rst, r50 in r50_proofs.rst, r53 to r56 in
r53_release.rst, r57 in r57_abc_speed.rst, r58 in r58_offsets.rst, r59 in
r59_spare_stage.rst, r62 in r62_record.rst, r63 in r63_release.rst, r65 and r66 in
r65_report_tx.rst, r69 and r70 in r69_eco1_signoff.rst, and r71 to r73 in
r71_port_skew_160.rst. The clock columns of r35,
r37 and r39 are read from the sign-off's
own timing of func at the slow corner by ``scripts/clock_slack``.

Records: r01_first_placement.rst, r02_scan_chains.rst, r03_rtl_paths.rst,
r04_trial_netlist.rst, r05_trial_route.rst, r08_first_full_pass.rst,
r09_eco.rst, r10_eco_trial.rst, r11_clock_tree.rst, r12_release.rst,
r13_after_release.rst, r17_release.rst, r18_correlation.rst,
r19_release.rst, r20_port_eco.rst, r21_release.rst, r23_release.rst,
r24_own_checks.rst, r25_release.rst, r26_mutant_proofs.rst,
r31_release.rst, r35_eco1.rst, r39_release.rst, r43_speed160_retiming.rst,
r48_speed160.rst, r49_release.rst, r50_proofs.rst, r53_release.rst,
r57_abc_speed.rst, r58_offsets.rst, r59_spare_stage.rst, r62_record.rst,
r63_release.rst, r65_report_tx.rst, r69_eco1_signoff.rst,
r71_port_skew_160.rst. runs/r53_summary.txt
holds r53's summary of the 160 part, which scripts/release160s compares with
a new build's, and r59_spares.png is the spare level's layout picture, the
clusters in red, r69_eco1.png the ECO level's layout picture with the
report transmitter's mend, its added cells in red, and r72_spares.png the
spare level's picture from r72.
