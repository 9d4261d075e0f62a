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

$(ECO_RESULTS)/6_final.gds:
	$(MAKE) eco

# ECO 1 (release 1.1): the patches in eco/ applied to a copy of the RTL,
# testbench and model, with the model's cases written again in that copy
ECO1_SRC = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_RTL = $(addprefix $(CURDIR)/$(ECO1_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.v))))
ECO1_SYNTH_VARIANT = eco1_synth

.PHONY: eco1-sources eco1-synth

eco1-sources:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && python3 model/make_cases.py

# the patched RTL through the release's synthesis, which the ECO level's
# equivalence is judged against
eco1-synth: eco1-sources
	$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) VERILOG_FILES="$(ECO1_RTL)" synth

# The logic that ECO 1 adds, mapped to the kit's cells for the core clock
# with the fast carry and the ABC speed script of the flow, and the release's
# driver and load. Mapped by ABC's default script, F + 16 M took 20 gates
# and missed setup by 1.4 ns at the slow corner after placement.
ECO1_LOGIC = build/eco1/logic/threshold_min_logic.blif
TAPS := $(shell sed -n 's/.*localparam TAPS = \([0-9]*\);.*/\1/p' rtl/fwp_core.v)
TYP_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ABC_PERIOD = 7142

.PHONY: eco1-logic eco1 eco1-parasitics

eco1-logic:
	mkdir -p $(dir $(ECO1_LOGIC))
	printf 'set_driving_cell sg13g2_buf_4\nset_load 6.0\n' > $(dir $(ECO1_LOGIC))abc.constr
	yosys -q -l $(dir $(ECO1_LOGIC))yosys.log -p "read_liberty -lib $(TYP_LIB); read_verilog eco/threshold_min_logic.v; \
		chparam -set TAPS $(TAPS) threshold_min_logic; \
		synth -flatten -top threshold_min_logic -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v; \
		dfflibmap -liberty $(TYP_LIB); \
		abc -script $(FLOW_HOME)/scripts/abc_speed.script -D $(ABC_PERIOD) \
			-constr $(dir $(ECO1_LOGIC))abc.constr -liberty $(TYP_LIB); \
		opt_clean -purge; \
		write_blif -buf sg13g2_buf_1 A X $(ECO1_LOGIC); tee -o $(dir $(ECO1_LOGIC))cells.txt stat"

# ECO 1 on the final database of sopron_fwp: the patch (eco/eco1.tcl), then
# two rounds of timing repair (eco/repair.tcl), each on the sign-off's
# extraction of the layout before it, as in make eco
ECO1_VARIANT ?= eco1
ECO1_PATCH_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(ECO1_VARIANT)_patch
ECO1_ROUND1_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(ECO1_VARIANT)_1
ECO1_FINAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(ECO1_VARIANT)
ECO1_FIX_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(ECO1_VARIANT)_fix
ECO1_CHAINS = $(WORK_HOME)/reports/ihp-sg13g2/sopron_fwp/$(ECO1_VARIANT)_fix/eco1_scan_chains.rpt
ECO1_INPUT = build/signoff/eco1_input
ECO1_CONFIG = signoff/sopron_fwp_eco1.toml
ECO1_REPAIR = $(ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=6_0_eco1

eco1: eco1-synth eco1-logic $(ECO_RESULTS)/6_final.gds
	rm -rf $(ECO1_PATCH_RESULTS) && mkdir -p $(ECO1_PATCH_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_PATCH_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_PATCH_RESULTS)/6_0_routed.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_PATCH_RESULTS)/6_1_fill.sdc
	$(ORFS) run FLOW_VARIANT=$(ECO1_VARIANT)_patch RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl \
		RUN_LOG_NAME_STEM=6_0_eco1_patch ECO1_LOGIC=$(CURDIR)/$(ECO1_LOGIC) \
		ECO1_CHAINS_IN=$(WORK_HOME)/reports/ihp-sg13g2/sopron_fwp/base/3_scan_chains.rpt
	test -s $(ECO1_PATCH_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT)_patch do-6_report
	$(MAKE) eco1-fix
	$(MAKE) eco1-repair

# the report transmitter's mend (eco/report_tx.patch) by eco/report_tx.tcl
# on the patched database
.PHONY: eco1-fix

eco1-fix:
	rm -rf $(ECO1_FIX_RESULTS) && mkdir -p $(ECO1_FIX_RESULTS)
	cp $(ECO1_PATCH_RESULTS)/6_final.odb $(ECO1_FIX_RESULTS)/6_0_routed.odb
	cp $(ECO1_PATCH_RESULTS)/6_1_fill.sdc $(ECO1_FIX_RESULTS)/6_0_routed.sdc
	cp $(ECO1_PATCH_RESULTS)/6_1_fill.sdc $(ECO1_FIX_RESULTS)/6_1_fill.sdc
	$(ORFS) run FLOW_VARIANT=$(ECO1_VARIANT)_fix RUN_SCRIPT=$(CURDIR)/eco/report_tx.tcl \
		RUN_LOG_NAME_STEM=6_0_report_tx FIX_CELLS_IN=$(ECO1_PATCH_RESULTS)/eco1_cells.txt \
		FIX_CHAINS_IN=$(WORK_HOME)/reports/ihp-sg13g2/sopron_fwp/$(ECO1_VARIANT)_patch/eco1_scan_chains.rpt
	test -s $(ECO1_FIX_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT)_fix do-6_report

# the two repair rounds and the GDS, from the patched database
.PHONY: eco1-repair

eco1-repair:
	rm -rf $(ECO1_ROUND1_RESULTS) $(ECO1_FINAL_RESULTS) $(ECO1_INPUT)
	mkdir -p $(ECO1_ROUND1_RESULTS) $(ECO1_FINAL_RESULTS)
	$(MAKE) eco1-round ROUND_FROM=$(ECO1_FIX_RESULTS) ROUND_RESULTS=$(ECO1_ROUND1_RESULTS) \
		ROUND_VARIANT=$(ECO1_VARIANT)_fix ROUND_NAME=$(ECO1_VARIANT)_1 ROUND_HOLD=0.05 ROUND_INPUT=$(ECO1_INPUT)/1
	$(MAKE) eco1-round ROUND_FROM=$(ECO1_ROUND1_RESULTS) ROUND_RESULTS=$(ECO1_FINAL_RESULTS) \
		ROUND_VARIANT=$(ECO1_VARIANT)_1 ROUND_NAME=$(ECO1_VARIANT) ROUND_HOLD=0.08 ROUND_INPUT=$(ECO1_INPUT)/2
	cp $(ECO1_FINAL_RESULTS)/6_1_fill.sdc $(ECO1_FINAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-gds
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(ECO1_FINAL_RESULTS)/6_1_merged.gds \
		-rd output=$(ECO1_FINAL_RESULTS)/6_final.gds

# one repair round: the sign-off's extraction of ROUND_VARIANT, then the
# repair into ROUND_NAME and its final report
.PHONY: eco1-round

eco1-round:
	signoff run $(ECO1_CONFIG) --only parasitics -D variant=$(ROUND_VARIANT) --out $(ROUND_INPUT)
	test -s $(ROUND_INPUT)/parasitics/slow_1p08V_125C.spef
	test -s $(ROUND_INPUT)/parasitics/fast_1p32V_m40C.spef
	cp $(ROUND_FROM)/6_final.odb $(ROUND_RESULTS)/6_0_routed.odb
	cp $(ROUND_FROM)/6_1_fill.sdc $(ROUND_RESULTS)/6_0_routed.sdc
	cp $(ROUND_FROM)/6_1_fill.sdc $(ROUND_RESULTS)/6_1_fill.sdc
	$(ECO1_REPAIR) FLOW_VARIANT=$(ROUND_NAME) ECO_HOLD_MARGIN=$(ROUND_HOLD) \
		ECO1_SPEF_DIR=$(CURDIR)/$(ROUND_INPUT)/parasitics ECO1_CELLS=$(ROUND_FROM)/eco1_cells.txt
	test -s $(ROUND_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ROUND_NAME) do-6_report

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

# continuous integration: lock and design of the four levels, the 160 part's
# bench with coverage, mutants and the gate wake trials, its flow through
# placement with its checks and scan shift, and the early sign-off of each
# level. The released levels are placed only by make signoff, so their
# synthesized netlists stand in for the early sign-off.

.PHONY: ci ci-function ci-early ci-eco1-early

ci-function: eco1-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/ci/base
	signoff run $(ECO1_CONFIG) --only lock,design --out build/ci/eco1

ci-early: synth
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/1_2_yosys.v --out build/ci/early

ci-eco1-early: eco1-synth
	signoff run $(ECO1_CONFIG) --early $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(ECO1_SYNTH_VARIANT)/1_2_yosys.v \
		--out build/ci/eco1_early

# The released levels' part runs first, since it writes release 1.1's sources
# again, and then the 160 part's bench and layout side by side.
ci:
	$(MAKE) ci-function ci-early ci-eco1-early
	$(MAKE) speed160-sources
	$(MAKE) -j 2 ci-speed160-function ci-speed160-layout
	$(MAKE) ci-spare160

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

# hand-off views of release 1.1's layout (LEF abstract, Liberty models,
# netlists, SPEF and SDC), each read back once, and the pinout document
FINAL_ODB ?= $(ECO1_FINAL_RESULTS)/6_final.odb
SPEF_DIR ?= build/signoff/sopron_fwp_eco1/parasitics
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

# LEVEL=160 builds and signs off the speed grade 160 part instead, and
# LEVEL=160s the 160 part with spare cells (release 1.3)
signoff:
	$(if $(filter 160s,$(LEVEL)),scripts/release160s,$(if $(filter 160,$(LEVEL)),scripts/release160,scripts/release))
include speed160/rules.mk
include spare160/rules.mk
