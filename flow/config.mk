export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

export DESIGN_NAME = sopron_fwp
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# ABC maps for the core clock; the platform would take whichever period
# comes first in the SDC
export ABC_CLOCK_PERIOD_IN_PS = 7142

# two-port SRAM views, from the kit rather than the platform
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# the platform adds the pad views to every corner once FOOTPRINT_TCL is set
export CORNERS = slow fast

# repeatable runs
export NUM_CORES = 8
export OR_SEED = 1

# synthesis, flattened
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Pads are kept out of mapping, or ABC uses input pads as buffers. The root
# clock gates (sg13g2_slgcp_1) stay on the platform's list too: they are
# instantiated in fwp_clock_gate, and neither ABC nor the resizer removes an
# instantiated cell.
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
# The core is frozen at 52% utilization of the scan netlist (31,772 cells,
# 574,314 um2, and 962,666 um2 of macros), rounded up to 3,582 sites and 455
# rows. Each side adds 40 um for the core ring, the 180 um pad row, the 70 um
# bond pads and 70 um to the seal ring, about 360 um in all. Rows start on the
# 3.78 um row grid.
export DIE_AREA = 0 0 2440 2440
export CORE_AREA = 360 359.1 2079.36 2079
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
# The platform's layer values are a fit to other designs, with Metal5 at
# 0.086 fF/um where this layout extracts 0.197 and Metal2 at 5.8 times the
# kit's resistance. With the kit's values, global routing's estimate of r12's
# 100 worst endpoints came within 0.17 ns of the sign-off's on average,
# against 1.30 ns with the platform's (run r18).
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
# The floorplan stores the layer settings in the database; the global route
# step applies them again, so that a change to them takes effect there
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# ports connect straight to the pads
export DONT_BUFFER_PORTS = 1
# Global routing weighs each layer's resistance. With the platform's layer
# values, which give Metal2 four times the resistance of Metal4, long nets
# moved up from Metal2 and Metal3 and global routing's repair ended at
# -0.370 ns rather than -0.682 ns (run r11). The kit's values give Metal2 to
# Metal5 one resistance, so the setting now weighs little.
export ENABLE_RESISTANCE_AWARE = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# one free site on each side of a cell in global placement leaves room for
# the hold buffers of the macro inputs
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# Scan chains are stitched by location on the global placement. The flow's
# earlier placement without I/O is skipped here, because every port is on a
# pad, so it leaves no locations to order the chains by.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# repair
# Routing cost up to 1 ns on long-wire paths after global routing's repair
# (run r08); repair after the tree and at global routing aims 0.15 ns beyond.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.05

# Long nets from small gates stay under the Liberty slew limit of 2.5 ns and
# so escape repair_design, while they cost over 2 ns at the slow corner
# (clock gate enables across the core). Repair aims at 40% of the limit.
export SLEW_MARGIN = 60

# The SRAM outputs may drive 64 fF, and routing adds a fifth to what global
# routing estimates, so repair aims at 80% of every capacitance limit.
export CAP_MARGIN = 20

# clock tree; the Liberty fanout limit of 8 holds for the tree as well
# Clock gate enables are launched at the leaves and taken at the gates near
# the root, so the tree's insertion delay counts against them. Repeaters
# every 200 um rather than 100 take 0.35 ns off the gated trees.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# CTS_ARGS replaces the two settings above, so they are repeated here. Dummy
# loads are left out: they would only add clock power, and they would take
# the room on the leaf nets that the macro clock pins need.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -dont_use_dummy_load
# SRAM clock pins are clocked this far (ns, slow corner) ahead of their
# channel registers, for the SRAM read path (post_cts.tcl)
export MACRO_CLOCK_LEAD = 0.5
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Timing repair after the tree runs in post_cts.tcl, once the constraints
# have been read again with the clocks propagated. SDC_FILE is unset there.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# filler cells only, no decap
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# every cell that placement and repair add is joined to VDD and VSS
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
