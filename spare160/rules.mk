# release 1.3: spare cells in the 160 part, the level sopron_fwp_160s

# One trial (record r57): the 160 RTL synthesized with the flow's speed
# script (ABC_AREA = 0) in place of the area script that flow/config.mk
# selects, through the trial clock tree, and timed by class as in r43 to r48.
# A record only: the 160 part stays synthesized with the area script.
SPEED160_ABC_VARIANT = speed160_abc_speed
SPEED160_ABC_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(SPEED160_ABC_VARIANT)

.PHONY: speed160-abc-speed-trial

speed160-abc-speed-trial: speed160-sources
	$(SPEED160_ORFS) FLOW_VARIANT=$(SPEED160_ABC_VARIANT) ABC_AREA=0 NUM_CORES=4 cts
	env ODB=$(SPEED160_ABC_RESULTS)/4_cts.odb SDC=$(SPEED160_ABC_RESULTS)/4_cts.sdc SLACK_LIMIT=1.0 \
		openroad -exit -no_init -threads 4 speed160/timing_classes.tcl

# The negative checks of record r55 as a target: the timeline rules of
# mutants 7 and 22 with either added stage's offset one stage short, in a
# copy of formal/, must not prove on the 160 RTL.
.PHONY: proofs-offsets

proofs-offsets: speed160-sources
	formal/offsets build/formal_offsets

# The spare stage (release 1.3, level sopron_fwp_160s) on the final database
# of sopron_fwp_160, which make speed160 builds first from committed files.
# spare160/spares.py places the clusters with every start cell fixed,
# spare160/route_nets.py routes only the tie nets in a scratch session from
# the DEF with every start net held as special wiring, spare160/splice.py
# copies their wiring into the database, and the flow's final report, the
# GDS and the seal ring and fill follow as in make speed160-eco. Last,
# scripts/compare_wiring compares every start net's wiring with release 1.2's.
SPARE_VARIANT = speed160_spare
SPARE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/sopron_fwp/$(SPARE_VARIANT)
SPARE_WORK = build/spare160
SPARE_FILL = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SPARE_LEFS = $(addprefix $(PLATFORM_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SPEED160_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/sopron_fwp/speed160

.PHONY: spare160 spare160-map

$(SPEED160_ECO_RESULTS)/6_final.gds:
	$(MAKE) speed160

spare160: $(SPEED160_ECO_RESULTS)/6_final.gds
	test -n "$(SPARE_FILL)"
	rm -rf $(SPARE_RESULTS) $(SPARE_WORK) && mkdir -p $(SPARE_RESULTS) $(SPARE_WORK)
	SPARE_FILL_CELLS="$(SPARE_FILL)" openroad -exit -no_init -threads 4 -python spare160/spares.py \
		$(SPEED160_ECO_RESULTS)/6_final.odb $(SPARE_WORK)/placed.odb $(SPARE_WORK)/placed.def \
		> $(SPARE_WORK)/spares.log 2>&1 || { tail -5 $(SPARE_WORK)/spares.log; exit 1; }
	grep '^spares: ' $(SPARE_WORK)/spares.log
	openroad -exit -no_init -threads 4 -python spare160/route_nets.py $(SPARE_WORK)/placed.def \
		$(SPARE_WORK)/tie_wires.txt $(SPARE_WORK)/route_drc.rpt 'spare_.*' $(SPARE_LEFS) \
		> $(SPARE_WORK)/route.log 2>&1 || { tail -5 $(SPARE_WORK)/route.log; exit 1; }
	grep '^route_nets: ' $(SPARE_WORK)/route.log
	openroad -exit -no_init -python spare160/splice.py $(SPARE_WORK)/placed.odb \
		$(SPARE_WORK)/tie_wires.txt $(SPARE_RESULTS)/6_1_fill.odb
	cp $(SPEED160_ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(SPEED160_ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-6_report
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPEED160_ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-gds
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(SPARE_RESULTS)/6_1_merged.gds \
		-rd output=$(SPARE_RESULTS)/6_final.gds
	scripts/compare_wiring $(SPEED160_ECO_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.def $(SPARE_WORK)/wiring

# the spare map, a hand-off view
SPARE_MAP ?= build/views_160s/spare_map.txt

spare160-map:
	mkdir -p $(dir $(SPARE_MAP))
	openroad -exit -no_init -python scripts/spare_map.py $(SPARE_RESULTS)/6_final.odb \
		$(SPEED160_REPORTS)/3_scan_chains.rpt $(SPARE_MAP)

# continuous integration of the spare level: its lock and design (the 160
# part's RTL and bench, which make speed160-sources writes)
.PHONY: ci-spare160

ci-spare160: speed160-sources
	signoff run signoff/sopron_fwp_160s.toml --only lock,design --out build/ci/spare160
