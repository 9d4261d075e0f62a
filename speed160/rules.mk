# speed grade 160 (release 1.2), the level sopron_fwp_160
SPEED160_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/speed160/config.mk WORK_HOME=$(WORK_HOME)
SPEED160_SRC = build/speed160/src
SPEED160_CONFIG = signoff/sopron_fwp_160.toml

.PHONY: speed160-trial speed160-sources

# release 1.1's RTL at 6.25 ns through the clock tree
speed160-trial: eco1-sources
	$(SPEED160_ORFS) FLOW_VARIANT=speed160_trial VERILOG_FILES="$(ECO1_RTL)" cts

# Release 1.1's sources with the retiming patch on top. The testbench, model
# and cases are release 1.1's, unchanged.
speed160-sources:
	rm -rf $(SPEED160_SRC) && mkdir -p $(SPEED160_SRC)
	cp -r rtl tb model tests $(SPEED160_SRC)/
	for patch in $(ECO1_PATCHES) speed160/rtl.patch; do patch -s -p1 -d $(SPEED160_SRC) < $$patch || exit 1; done
	cd $(SPEED160_SRC) && python3 model/make_cases.py

.PHONY: speed160-synth speed160-place speed160-cts speed160-grt speed160-route

speed160-synth:
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 synth

speed160-place:
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 place

speed160-cts:
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 cts

speed160-grt:
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 grt

speed160-route:
	$(SPEED160_ORFS) FLOW_VARIANT=speed160 route
