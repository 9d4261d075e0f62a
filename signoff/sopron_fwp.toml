include = ["signoff/sopron_fwp.limits.toml", "signoff/sopron_fwp_die.toml"]
design = "design.json"
patience = 2

# the layout after the timing repair on the routed database (make eco);
# -D variant=base judges the flow's own result
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/sopron_fwp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sopron_fwp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sopron_fwp/$variant/6_final.gds"

# faults that the project's own checks must catch; the checks that need
# parasitics read the flow's extraction, since a fault's copy of the build
# lacked the sign-off's extraction of the ECO rounds in r25

[[fault]]
name = "unconstrained_ring_out"
patch = "tests/faults/unconstrained_ring_out.patch"
command = "make -o place check-flow NUM_CORES=2"
says = "unconstrained endpoints, first ring_out"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"]

[[fault]]
name = "unmatched_sdc_name"
patch = "tests/faults/unmatched_sdc_name.patch"
command = "make -o place check-flow NUM_CORES=2"
says = "port 'rpt_date*' not found"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"]

[[fault]]
name = "turned_macro_flow"
build = "openroad -exit -no_init -threads 1 -python tests/faults/turn_macro.py build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"
command = "make -o place check-flow NUM_CORES=2"
says = "macro u_core.u_bank_c0_p0.u_macro has orientation R180"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"]

[[fault]]
name = "unconnected_supply"
build = "openroad -exit -no_init -threads 1 -python tests/faults/drop_supply.py build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"
command = "make -o place check-flow NUM_CORES=2"
says = "/VDD is unconnected"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"]

[[fault]]
name = "turned_macro_floorplan"
build = "openroad -exit -no_init -threads 1 -python tests/faults/turn_macro.py build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"
command = "make -o place check-floorplan"
says = "u_core.u_bank_c0_p0.u_macro has orientation R180, only R0 and MX are allowed"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"]

[[fault]]
name = "moved_outline"
build = "openroad -exit -no_init -threads 1 -python tests/faults/move_outline.py build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"
command = "make -o place check-floorplan"
says = "die is 100 0 2540 2440 um"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"]

[[fault]]
name = "no_core_area"
build = "openroad -exit -no_init -threads 1 -python tests/faults/clear_core.py build/flow/results/ihp-sg13g2/sopron_fwp/base/2_1_floorplan.odb"
command = "make utilization"
says = "the database has no core area"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/2_1_floorplan.odb"]

[[fault]]
name = "narrow_core"
build = "openroad -exit -no_init -threads 1 -python tests/faults/shrink_core.py build/flow/results/ihp-sg13g2/sopron_fwp/base/2_1_floorplan.odb"
command = "make utilization"
says = "over the 52% target"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/2_1_floorplan.odb"]

[[fault]]
name = "broken_chain"
build = "openroad -exit -no_init -threads 1 -python tests/faults/break_chain.py build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb build/flow/reports/ihp-sg13g2/sopron_fwp/base/3_scan_chains.rpt"
command = "make -o place scan-sim"
says = "chain 2: FAIL"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/base/3_place.odb"]

[[fault]]
name = "unreset_rpt_valid"
patch = "tests/faults/unreset_rpt_valid.patch"
command = "scripts/four_state_sim"
says = "control output unknown"

[[fault]]
name = "frame_cycles_low"
patch = "tests/faults/frame_cycles_low.patch"
fails = "bench"

[[fault]]
name = "pinout_swapped_sides"
patch = "tests/faults/pinout_swapped_sides.patch"
command = "scripts/pinout build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb faults build/pinout.rst"
says = "adc_shot is on the south side, the interface specification puts it north"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb"]

[[fault]]
name = "swapped_pads"
build = "openroad -exit -no_init -threads 1 tests/faults/swapped_pads.tcl"
command = "scripts/pinout build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb faults build/pinout.rst"
says = "in the database, u_pad_adc_ch0_0 in the pad script"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb"]

[[fault]]
name = "port_skew_tight_limit"
patch = "tests/faults/port_skew_tight_limit.patch"
command = "scripts/port_skew build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef"
says = "port_skew: slow FAIL"
needs = [
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb",
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef",
]

[[fault]]
name = "port_skew_no_spef"
build = "rm -f build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef"
command = "scripts/port_skew build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef"
says = "port_skew: missing build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef"
needs = [
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb",
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef",
]

[[fault]]
name = "heavy_macro_nets"
build = "python3 tests/faults/heavy_macro_nets.py"
command = "scripts/macro_slew build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef"
says = "macro_slew: FAIL"
needs = [
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.odb",
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef",
]

[[fault]]
name = "unset_clock_arcs"
patch = "tests/faults/unset_clock_arcs.patch"
command = "sh tests/faults/views_from_flow.sh"
says = "the sign-off's timing has no path rpt_clk adc_clk fall rise"
needs = [
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco_1/6_final.odb",
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco_1/6_final.spef",
]

[[fault]]
name = "missing_spef"
build = "mkdir -p build/fault_spef && touch build/fault_spef/typ_1p20V_25C.dropped"
command = "sh tests/faults/views_from_flow.sh"
says = "write_views: missing build/fault_spef/typ_1p20V_25C.spef"
needs = [
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco_1/6_final.odb",
  "build/flow/results/ihp-sg13g2/sopron_fwp/eco_1/6_final.spef",
]
