# speed grade 160 (release 1.2), the level sopron_fwp_160
# The flow's stages run one at a time, also under make -j: the flow's own
# makefile took a stage's results for missing when its stages ran in parallel.
SPEED160_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/speed160/config.mk WORK_HOME=$(WORK_HOME)
SPEED160_SRC = build/speed160/src
SPEED160_CONFIG = signoff/sopron_fwp_160.toml

.PHONY: speed160-trial speed160-sources

# release 1.1's RTL at 6.25 ns through the clock tree
speed160-trial: eco1-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160_trial VERILOG_FILES="$(ECO1_RTL)" cts

# Release 1.1's RTL with the retiming patch on top. The testbench, model and
# cases are release 1.1's (make eco1-sources), which the patched bench reads
# from build/eco1/src. The RTL is written beside the copy and replaces only the
# files whose content changed, so that the flow does not run again on new
# dates alone.
speed160-sources: | $(ECO1_SRC)/tb/sopron_fwp_tb.sv
	rm -rf $(SPEED160_SRC).new && mkdir -p $(SPEED160_SRC).new $(SPEED160_SRC)
	cp -r rtl $(SPEED160_SRC).new/
	for patch in eco/rtl.patch eco/report_tx.patch speed160/rtl.patch; do patch -s -p1 -d $(SPEED160_SRC).new < $$patch || exit 1; done
	rsync -rc --delete $(SPEED160_SRC).new/ $(SPEED160_SRC)/
	rm -rf $(SPEED160_SRC).new

# release 1.1's sources, written once unless make eco1-sources writes them again
$(ECO1_SRC)/tb/sopron_fwp_tb.sv:
	$(MAKE) eco1-sources

.PHONY: speed160-synth speed160-place speed160-cts speed160-grt speed160-route

speed160-synth: speed160-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 synth

speed160-place: speed160-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 place

speed160-cts: speed160-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 cts

speed160-grt: speed160-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 grt

speed160-route: speed160-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 route

# The flow to the GDS, then two rounds of timing repair on the routed
# database, each on the sign-off's extraction of the layout before it, and
# the GDS again, as make final and make eco do for the base level. On this
# part the first round also moves the report registers that the tree step
# left behind distant-sink buffers back to their leaf nets, and gives the
# report outputs delay cells for the hold that this costs (run r71). The
# second round holds 0.09 ns, since at 0.08 ns the part's hold came out at
# +0.0800 ns, under release 1.2's +0.081 ns (run r71).
SPEED160_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/speed160
SPEED160_ECO1_RESULTS = $(SPEED160_RESULTS)_eco_1
SPEED160_ECO_RESULTS = $(SPEED160_RESULTS)_eco
SPEED160_ECO_INPUT = build/signoff/speed160_input
SPEED160_ROUND = $(SPEED160_ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

.PHONY: speed160-final speed160 speed160-eco

speed160-final: speed160-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 finish
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(SPEED160_RESULTS)/6_1_merged.gds \
		-rd output=$(SPEED160_RESULTS)/6_final.gds

speed160: speed160-final
	$(MAKE) speed160-eco

speed160-eco:
	signoff run $(SPEED160_CONFIG) --only parasitics -D variant=speed160 --out $(SPEED160_ECO_INPUT)/1
	test -s $(SPEED160_ECO_INPUT)/1/parasitics/slow_1p08V_125C.spef
	test -s $(SPEED160_ECO_INPUT)/1/parasitics/fast_1p32V_m40C.spef
	rm -rf $(SPEED160_ECO1_RESULTS) $(SPEED160_ECO_RESULTS)
	mkdir -p $(SPEED160_ECO1_RESULTS) $(SPEED160_ECO_RESULTS)
	cp $(SPEED160_RESULTS)/6_final.odb $(SPEED160_ECO1_RESULTS)/6_0_routed.odb
	cp $(SPEED160_RESULTS)/6_final.sdc $(SPEED160_ECO1_RESULTS)/6_0_routed.sdc
	cp $(SPEED160_RESULTS)/6_final.sdc $(SPEED160_ECO1_RESULTS)/6_1_fill.sdc
	$(SPEED160_ROUND) FLOW_VARIANT=speed160_eco_1 ECO_HOLD_MARGIN=0.05 \
		ECO_SPEF_DIR=$(CURDIR)/$(SPEED160_ECO_INPUT)/1/parasitics
	test -s $(SPEED160_ECO1_RESULTS)/6_1_fill.odb
	$(SPEED160_ORFS) FLOW_VARIANT=speed160_eco_1 do-6_report
	signoff run $(SPEED160_CONFIG) --only parasitics -D variant=speed160_eco_1 --out $(SPEED160_ECO_INPUT)/2
	test -s $(SPEED160_ECO_INPUT)/2/parasitics/fast_1p32V_m40C.spef
	cp $(SPEED160_ECO1_RESULTS)/6_final.odb $(SPEED160_ECO_RESULTS)/6_0_routed.odb
	cp $(SPEED160_ECO1_RESULTS)/6_1_fill.sdc $(SPEED160_ECO_RESULTS)/6_0_routed.sdc
	cp $(SPEED160_ECO1_RESULTS)/6_1_fill.sdc $(SPEED160_ECO_RESULTS)/6_1_fill.sdc
	$(SPEED160_ROUND) FLOW_VARIANT=speed160_eco ECO_HOLD_MARGIN=0.09 \
		ECO_SPEF_DIR=$(CURDIR)/$(SPEED160_ECO_INPUT)/2/parasitics
	test -s $(SPEED160_ECO_RESULTS)/6_1_fill.odb
	$(SPEED160_ORFS) FLOW_VARIANT=speed160_eco do-6_report
	cp $(SPEED160_ECO_RESULTS)/6_1_fill.sdc $(SPEED160_ECO_RESULTS)/6_final.sdc
	$(SPEED160_ORFS) FLOW_VARIANT=speed160_eco do-gds
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(SPEED160_ECO_RESULTS)/6_1_merged.gds \
		-rd output=$(SPEED160_ECO_RESULTS)/6_final.gds

# checks of the placed 160 part, as make check-flow, check-floorplan and
# scan-sim do for the base level
SPEED160_PLACED = $(SPEED160_RESULTS)/3_place.odb

.PHONY: speed160-check-flow speed160-check-floorplan speed160-scan-sim speed160-early

speed160-check-flow: speed160-sources speed160-place
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl \
		RUN_LOG_NAME_STEM=check_flow CHECK_ODB=3_place.odb CHECK_SDC=$(CURDIR)/speed160/flow.sdc > /dev/null
	python3 scripts/check_flow_log.py $(WORK_HOME)/logs/ihp-sg13g2/sopron_fwp/speed160/check_flow.log

speed160-check-floorplan: speed160-sources speed160-place
	openroad -exit -no_init -python scripts/check_floorplan.py $(SPEED160_PLACED)

speed160-scan-sim: speed160-sources speed160-place
	scripts/scan_shift_sim $(SPEED160_PLACED) \
		$(WORK_HOME)/reports/ihp-sg13g2/sopron_fwp/speed160/3_scan_chains.rpt build/scan/sim160

speed160-early: speed160-sources speed160-place
	signoff run $(SPEED160_CONFIG) --early $(SPEED160_PLACED) --out build/ci/speed160_early

# continuous integration of the 160 part: its bench with mutants and
# coverage, the gate wake trials, and the placed layout's checks
.PHONY: ci-speed160-function ci-speed160-layout

ci-speed160-function: speed160-sources
	signoff run $(SPEED160_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/speed160
	scripts/trial_bench $(SPEED160_SRC)/rtl build/ci/trials160 6.25

ci-speed160-layout: speed160-check-flow speed160-check-floorplan speed160-scan-sim speed160-early
