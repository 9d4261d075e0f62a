FLOW_HOME ?= /opt/orfs/flow
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/base

# yosys writes its temporary files here
export TMPDIR = /tmp

SIGNOFF_CONFIG = signoff/sopron_fwp.toml

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME)

.PHONY: synth floorplan place cts grt route final elapsed check-floorplan check-flow clean-flow

# each stage runs the stages before it when their inputs have changed
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# global routing alone, to judge overflow and timing before detailed routing
grt:
	$(ORFS) grt

route:
	$(ORFS) route

# The seal ring and the fill are drawn into the merged layout, and the result
# replaces the stream that the flow copies to 6_final.gds.
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	klayout -n sg13g2 -zz

final:
	$(ORFS) finish
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(RESULTS)/6_1_merged.gds \
		-rd output=$(RESULTS)/6_final.gds

# Timing repair on the routed database (flow/eco.tcl) in two rounds, each a
# variant of its own, then the final report, the layout and the seal ring and
# fill again. Each round reads the sign-off's own extraction of the layout
# before it, one SPEF for each corner, and the flow's constraints, in which
# the test clock stands for shift and capture. The second round, with a hold
# margin of 0.08 ns, finds what the first could not judge, its own new nets
# having had no parasitics: one hold miss of 11 ps after the first round
# (run r12), none after the second (+0.047 ns, run r14).
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(ECO_VARIANT)
ECO1_RESULTS = $(ECO_RESULTS)_1
ECO_INPUT = build/signoff/eco_input
ECO_SETTINGS = ECO_SETUP_MARGIN=0.10 ECO_DRIVER_SLEW=0.50 ECO_PORT_TARGET=0.25
ECO_ROUND = $(ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

.PHONY: eco eco-parasitics

eco-parasitics: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=base --out $(ECO_INPUT)/1
	test -s $(ECO_INPUT)/1/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_INPUT)/1/parasitics/fast_1p32V_m40C.spef

eco: eco-parasitics
	rm -rf $(ECO1_RESULTS) $(ECO_RESULTS) && mkdir -p $(ECO1_RESULTS) $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_routed.sdc
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO_ROUND) FLOW_VARIANT=$(ECO_VARIANT)_1 ECO_HOLD_MARGIN=0.05 ECO_SPEF_DIR=$(CURDIR)/$(ECO_INPUT)/1/parasitics
	test -s $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_1 do-6_report
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(ECO_VARIANT)_1 --out $(ECO_INPUT)/2
	test -s $(ECO_INPUT)/2/parasitics/fast_1p32V_m40C.spef
	cp $(ECO1_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ROUND) FLOW_VARIANT=$(ECO_VARIANT) ECO_HOLD_MARGIN=0.08 ECO_SPEF_DIR=$(CURDIR)/$(ECO_INPUT)/2/parasitics
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(ECO_RESULTS)/6_1_merged.gds \
		-rd output=$(ECO_RESULTS)/6_final.gds

$(RESULTS)/6_final.gds:
	$(MAKE) final

# run time of every step so far
elapsed:
	$(ORFS) elapsed

check-floorplan: place
	openroad -exit -no_init -python scripts/check_floorplan.py $(RESULTS)/3_place.odb

.PHONY: scan-sim

# shift through every scan chain of the placed netlist
scan-sim: place
	scripts/scan_shift_sim $(RESULTS)/3_place.odb \
		$(WORK_HOME)/reports/ihp-sg13g2/sopron_fwp/base/3_scan_chains.rpt build/scan/sim

# unconstrained endpoints, SDC names that match nothing, illegal macros and
# unconnected supplies in the placed database
check-flow: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
		CHECK_ODB=3_place.odb CHECK_SDC=$(CURDIR)/constraints/flow.sdc > /dev/null
	python3 scripts/check_flow_log.py $(WORK_HOME)/logs/ihp-sg13g2/sopron_fwp/base/check_flow.log

clean-flow:
	rm -rf $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports $(WORK_HOME)/results

# continuous integration: bench, mutants, flow through placement, its checks
# and the scan shift

.PHONY: ci ci-function ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/ci/early

ci: ci-function check-flow check-floorplan ci-early scan-sim

# the project's own proofs of the mutant survivors, and each proof on a
# mutant that reaches a pin, which it must fail to prove
.PHONY: proofs proofs-reaching

proofs:
	formal/run build/formal

proofs-reaching:
	formal/run build/formal reaching

# project measurements that the sign-off run does not make
.PHONY: four-state utilization idle-ratio ir-maps

# RTL by default, or the netlist in NETLIST
four-state:
	scripts/four_state_sim $(NETLIST)

# on the scan netlist by default
ODB ?= $(RESULTS)/2_1_floorplan.odb

utilization:
	timeout 600 scripts/utilization $(ODB)

# the latest database of the flow; CASES names other test cases if its TAPS differs
POWER_ODB ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

idle-ratio:
	scripts/idle_ratio $(or $(POWER_ODB),$(error no database in $(RESULTS)))

ir-maps:
	scripts/ir_maps $(or $(POWER_ODB),$(error no database in $(RESULTS)))

# register clock arrival at the ports, on the final layout with the sign-off's
# parasitics of the slow and the fast corner
SIGNOFF_OUT ?= build/signoff/sopron_fwp

.PHONY: port-skew

port-skew:
	scripts/port_skew $(ECO_RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# hand-off views of the final layout (LEF abstract, Liberty models, netlists,
# SPEF and SDC), each read back once, and the pinout document
FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_DIR ?= build/views

.PHONY: views pinout

views:
	scripts/write_views $(FINAL_ODB) $(SPEF_DIR) $(VIEWS_DIR)

# RUN_NAME is the run that built the database, as in make pinout RUN_NAME=r12
pinout:
	scripts/pinout $(FINAL_ODB) $(or $(RUN_NAME),$(error RUN_NAME names no run)) doc/pinout.rst

# HEAD from a fresh clone in build/release: the flow to GDS, the sign-off and
# the measurements above, with a summary of every item in its build/checks
.PHONY: signoff

signoff:
	scripts/release
