# Sopron-FWP

Sopron-FWP is the digital die of a four-channel full-waveform lidar receiver,
built in IHP SG13G2 as one flat level, `sopron_fwp`, with its 72 pads. It
captures four 8-bit ADC streams at 100 MS/s, sums 512-bin records over 4 to
256 shots in ten 2-port SRAM macros, runs one shared matched filter over each
finished frame at 140 MHz, finds up to eight echoes per channel, refines each
to 1/64 bin and sends 64-bit echo records on a byte-wide valid/ready bus. A
serial register ring on its own clock configures it.

![Routed layout](runs/r19_route.png)

Routed layout of run r19, `make signoff` on commit af8dd4d (standard and
filler cells blue, scan flops dark blue, macros dark grey, pads and bond
pads around the core, grid straps on Metal5, TopMetal1 and TopMetal2).

## Status

The design is **not signed off**, and release 1.0 has not been made. The RTL
is frozen at commit dd34ea2, and the floorplan is built to the frozen
outline: a core of 1,719.36 x 1,719.90 um at 52% utilization of the scan
netlist, in a die of 2,440 um square (die_area_um2 5,953,600).

The figures below come from run r19: `make signoff` on commit af8dd4d, which
built the design from a fresh clone to GDS, repaired it on the routed
database in two ECO rounds, and ran the whole sign-off and the project's own
scripts. The flow's estimates now use the kit's wire values, so the routed
layout met setup by the sign-off's extraction before any repair (-0.010 ns,
against -2.155 ns in r12), and the ECO was left with one long net and 65
hold buffers. Setup, hold, electrical limits, DRC, LVS, static drop, the
bench, gate-level simulation, equivalence and coverage pass.

Open after r19, each in `signoff/pending` with its figure:

- clock slew at the typical corner, 162.5 ps on 2 of 5,318 register clock
  pins against 150 ps: two synchronizer registers just inside the distance
  at which the tree step buffers distant sinks. That distance is now 200 um
  (commit ad3679d), which the tree step on r19's placement showed to cover
  them; it has not been routed or signed off;
- the adc_clk port registers against the clock's mean (DR-18), by the
  project's own script: up to 383 ps against 300 ps at the slow corner,
  although the tree step left them within 74 ps by its own estimate;
- the mutant figure, 22 of 30 against 85% (the control draw is 20 of 20),
  with the reason for each of the eight survivors;
- the routing item's `tool:` row, described below.

The verdict of r19's own run, SIGNOFF FAIL, also counts the pending rows for
slack and electrical limits that were written for r12 and r17 and no longer
describe a miss, and the record check, whose power figure moved when the
power window changed. A second whole sign-off run on r19's database, with
those two rows removed, failed on the clock slew alone (25 checks passed,
mutants and routing open), and wrote `runs/signoff.csv`; see
`runs/r19_release.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame processing time (virus) | at most 2,200 core cycles | 1,994 cycles | r19 (bench) |
| Setup, every mode and corner, extracted | no negative slack | +0.115 ns (func, slow) | r19 |
| Hold, every mode and corner, extracted | no negative slack | +0.076 ns (shift and capture, fast), +0.080 ns (func, fast) | r19 |
| Clock slew at register pins, typical | 150 ps | **fail**: 162.5 ps, 2 of 5,318 pins over | r19 |
| Port registers within 300 ps of their clock's mean (DR-18) | 300 ps | **fail** by the own script at the slow corner: report and rpt_ready 383 ps, adc_ch3 315 ps ahead of the mean of all 723 adc_clk registers (r12: up to 370 ps); within 162 ps at the fast corner. The sign-off's port skew items pass (0.383 ns against 0.5 ns) | r19 |
| Static IR drop at the power virus | 1.6% (19.2 mV) a rail | VDD 4.45 mV (0.37%), VSS 4.86 mV (0.41%) by the sign-off over the bench's virus window | r19 |
| Static IR drop at 1.25 times the virus power | 24 mV | VDD 5.64 mV, VSS 6.17 mV (own script, virus window, a second analysis at 1.25 times the power); the worst point lies 41 um below bank c1_p0 at the edge of the filter's cells, where the grid takes 9% of the Metal5 tracks | r19 |
| Power at the virus window | recorded | 94.5 mW (sign-off, typical corner): 63.5 mW standard cells, 10.8 mW SRAM (Liberty), 20.1 mW pads | r19 |
| Instances | about 31,000 | 31,772 standard cells in the scan netlist, 10 macros, 72 pads | r08 |
| Utilization | 52% at RTL freeze | 51.9% (scan netlist, outline rounded to whole sites and rows) | r19 |
| DRC (kit deck) | no marker | 0 markers in 863 rules and density | r19 |
| LVS | pass | pass (128,488 instances, 40,392 nets, 56 ports) | r19 |
| Electrical (slew, capacitance, fanout) | Liberty limits | pass; worst SRAM input slew margin +0.263 ns (r17: -0.032 ns) at the slow corner (`scripts/macro_slew`) | r19 |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 (own check); the sign-off item counts the ports' bond pad pins, see below | r19 |
| Testbench | all runs pass | 12 of 12 on the RTL; on the synthesized and the final netlist from three random starts and all ones (gatesim) | r19 |
| Mutants | 85% of 30 and 70% of 20 caught | 22 of 30 (73.3%) and 20 of 20 | r19 |
| Coverage | 90% lines and branches | lines 100%, branches 97.8% | r19 |
| Scan | eight balanced chains | 8 chains of 660 or 661 flops shift in simulation on the final database | r19 |
| Four-state | no control output unknown after reset | pass on the final netlist | r19 |
| Idle standard-cell power | at most 15% of the virus | 9.0% (own script, final SPEF, typical corner) | r19 |

The flow's estimates now follow the sign-off's extraction. On r19's base
layout global routing's estimate of the sign-off's 100 worst endpoints lies
0.107 ns below the sign-off's on average (largest difference +0.133 ns),
where r12's lay 1.302 ns above it (`scripts/compare_paths`, runs r18 and
r19). The flow's own final report still reads 0.26 ns optimistic, since it
times the slow corner with the typical extraction.

The records are `runs/r19_release.rst` (this run), `runs/r18_correlation.rst`
(the wire values, the port registers and the SRAM inputs, judged before
routing), `runs/r17_release.rst` (the two-round ECO and the power window on
r12's flow) and `runs/r12_release.rst`; `runs/README.rst` lists every run.

One sign-off item can't serve this design. The routing check counts every
signal port as a net above Metal5, because a port's pin lies on its bond pad
in TopMetal2, where the package connects. No signal wire is routed above
Metal5; `scripts/signal_layers` checks that on the final database and stands
in for the item, which stays open with a `tool:` reason.

## Hand-off

`make views` writes what chip integration receives into `build/views`, from
the final database and the sign-off's extraction, and reads each view back
with the tool that uses it. `make signoff` runs it; r19's views passed.

| View | Where | Read back by |
|---|---|---|
| GDS with seal ring and fill | `build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.gds` (`make eco`) | the sign-off's DRC and LVS |
| LEF abstract, pins on the bond pads | `lef/sopron_fwp.lef` | OpenROAD with the kit's technology LEF |
| Liberty models, slow, typical and fast, each from its own session | `lib/sopron_fwp_CORNER.lib` | OpenROAD |
| Verilog netlist, with and without supply pins | `verilog/sopron_fwp.v`, `verilog/sopron_fwp_pg.v` | OpenROAD, linked against the LEFs |
| SPEF of each corner, the sign-off's extraction | `spef/CORNER.spef` | copied, not read back |
| SDC of each mode (func, shift, capture) | `sdc/MODE.sdc` | copied, not read back |

The models count the report bus and rpt_clk from adc_clk, since a generated
clock on an output port gives no arc in Liberty. `make pinout
RUN_NAME=RUN` writes `doc/pinout.rst` from the final database and checks it
against the pin table, the floorplan section and `flow/pad.tcl`.
`doc/integration.rst` holds the notes for the chip and board team and
`doc/ir_drop.rst` the static drop maps at the virus and idle loads.

## Building

The repository builds from its own checkout with the tools installed on the
machine: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off is
the installed `signoff` command, which the project needs but does not
contain; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, flow through placement, its checks and the scan shift simulation (what `.ci/run` calls) |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages; `final` writes the GDS with seal ring and fill |
| `make eco` | timing repair on the routed database (`flow/eco.tcl`) in two rounds (variants `eco_1` and `eco`), each from the sign-off's extraction of the layout before it, with its own final report and GDS; the sign-off configuration judges the variant `eco` |
| `make check-flow` | fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make idle-ratio`, `make ir-maps` | idle over virus standard-cell power, and the static drop maps of VDD and VSS at both loads, on the latest database of the flow |
| `make port-skew` | clock arrival at the port registers of the final layout, with the sign-off's slow and fast parasitics from `SIGNOFF_OUT` |
| `make signoff` | builds HEAD to GDS in a fresh clone under `build/release/`, signs it off and runs the project's measurements there, with a pass or fail for each in the clone's `build/checks/summary.txt` |
| `scripts/signal_layers DATABASE.odb` | counts signal and clock wires above Metal5 |
| `make views`, `make pinout RUN_NAME=RUN` | the hand-off views in `build/views`, and `doc/pinout.rst` from the final database |
| `scripts/macro_slew DATABASE.odb SLOW.spef` | slew margin of every macro input pin at the slow corner |
| `scripts/compare_paths -o DIR LABEL=ODB,PARASITICS ...` | setup of the reference's worst endpoints from several parasitic sources (global routes, a SPEF) |
| `python3 model/make_cases.py` | rewrites the test cases from the reference model |

`build/` holds every generated file and is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | test inputs and expected records, written by the model |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, design review, integration notes, pinout, static drop maps |
| `runs/` | table of runs and a record of each run that decided something |
