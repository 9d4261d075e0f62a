# Sopron-FWP

Sopron-FWP is the digital die of a four-channel full-waveform lidar receiver,
built in IHP SG13G2 as one flat level, `sopron_fwp`, with its 72 pads. It
captures four 8-bit ADC streams at 100 MS/s, sums 512-bin records over 4 to
256 shots in ten 2-port SRAM macros, runs one shared matched filter over each
finished frame at 140 MHz, finds up to eight echoes per channel, refines each
to 1/64 bin and sends 64-bit echo records on a byte-wide valid/ready bus. A
serial register ring on its own clock configures it.

![Routed layout](runs/r08_route.png)

Routed layout of run r08, commit 22f114a (standard and filler cells blue,
scan flops dark blue, macros dark grey, pads and bond pads around the core,
grid straps on Metal5, TopMetal1 and TopMetal2).

## Status

The design is **not signed off**. The RTL is frozen at commit dd34ea2, and
the floorplan is built to the frozen outline: a core of 1,719.36 x 1,719.90 um
at 52% utilization of the scan netlist, in a die of 2,440 um square
(die_area_um2 5,953,600). Later RTL changes need a reason from a report, a
review or a failing test.

Two whole sign-off runs have been made: r08 on the flow's routed result of
commit 22f114a, and r09 on that database after the scripted timing repair
(`make eco`, with the `flow/eco.tcl` and `flow/seal_fill.py` of this
landing). The figures below are from r09 unless marked. Open: setup and hold
slack, clock slew at 17 register pins, 4 DRC markers in the fill, and the
mutant figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame processing time (virus) | at most 2,200 core cycles | 1,994 cycles | r09 (bench) |
| Setup, every mode and corner, extracted | no negative slack | func slow -0.288 ns, 35 endpoints, TNS -2.67 ns (r08: -1.160 ns) | r09 |
| Hold, every mode and corner, extracted | no negative slack | -0.229 ns (shift and capture, slow), -0.178 ns (func, fast), 50 endpoints (r08: -0.029 ns, 7 endpoints) | r09 |
| Clock slew at register pins, typical | 150 ps | 309 ps on 17 of 5,316 pins (r08: 293 ps on 23) | r09 |
| Port registers within 300 ps of their clock's mean (DR-18) | 300 ps | worst 157 ps (own script, sign-off parasitics); the clocks check's port items pass | r09 |
| Static IR drop at the power virus | 1.6% (19.2 mV) a rail | VDD 1.78 mV (0.15%), VSS 1.88 mV (0.16%) by the sign-off; the own maps at the 61.5 us virus window read 4.51 and 4.85 mV | r09 |
| Power at the virus workload | recorded | 33.5 mW (sign-off, whole bench run) | r09 |
| Instances | about 31,000 | 31,772 standard cells in the scan netlist, 10 macros, 72 pads | r08 |
| Utilization | 52% at RTL freeze | 51.98% (scan netlist, outline rounded to whole sites and rows) | r08 |
| DRC (kit deck) | no marker | 4 markers in 3 rules, all in the project's fill: global GatPoly density, Metal2 and Metal3 in two 800 um windows (r08: about 190,000 in 9 rules) | r09 |
| LVS | pass | pass | r09 |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5 (own check); the sign-off item counts the ports' bond pad pins, see below | r09 |
| Testbench | all runs pass | 12 of 12 on the RTL; on the synthesized and the final netlist from three random starts and all ones (gatesim) | r09 |
| Mutants | 85% of 30 and 70% of 20 caught | 22 of 30 (73.3%) and 19 of 20; the eight survivors are not visible at the pins (r08 record) | r09 |
| Coverage | 90% lines and branches | pass; in CI from this landing on | r09 |
| Scan | eight balanced chains | 8 chains of 660 or 661 flops shift in simulation | r08 placement |
| Idle standard-cell power | at most 15% of the virus | 9.0% (own script, final SPEF, typical corner) | r09 |

Every miss of r09 stands in `signoff/pending` with its figure: setup and
hold slack, clock slew, DRC in the fill, the mutant figure, and the routing
layer item below. The records are `runs/r08_first_full_pass.rst` and
`runs/r09_eco.rst`, and `runs/signoff.csv` holds r09's main figures.

One sign-off item can't serve this design. The routing check counts every
signal port as a net above Metal5, because a port's pin lies on its bond pad
in TopMetal2, where the package connects. No signal wire is routed above
Metal5; `scripts/signal_layers` checks that on the final database and stands
in for the item, which stays open with a `tool:` reason.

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
| `make eco` | timing repair on the routed database (`flow/eco.tcl`) as the variant `eco`, with its own final report and GDS; the sign-off configuration judges this variant |
| `make check-flow` | fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make idle-ratio`, `make ir-maps` | idle over virus standard-cell power, and the static drop maps of VDD and VSS at both loads, on the latest database of the flow |
| `make port-skew` | clock arrival at the port registers of the final layout, with the sign-off's slow and fast parasitics from `SIGNOFF_OUT` |
| `make signoff` | builds HEAD to GDS in a fresh clone under `build/release/`, signs it off and runs the project's measurements there, with a pass or fail for each in the clone's `build/checks/summary.txt` |
| `scripts/signal_layers DATABASE.odb` | counts signal and clock wires above Metal5 |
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
| `doc/` | specification, interface specification, design review |
| `runs/` | table of runs and a record of each run that decided something |
