include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

SPEED160 = $(PROJECT_ROOT)/speed160

# the retimed sources, written by make speed160-sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/speed160/src/rtl/*.v))
export SDC_FILE = $(SPEED160)/flow.sdc

# The 160 part is synthesized with the flow's area script, since
# flow/config.mk sets ABC_AREA = 1: the base part's setting, with which its
# core clock closed. The flow passes this period to ABC (-D) with either
# script, and the area script maps under it before recovering area. Run
# r45's RTL synthesized for 2.5, 3.5 and 6.25 ns gave the same netlist, with
# adders as carry chains of 30 to 40 gates, which is why the long adds are
# structured in the RTL. Record r57 gives one trial of the speed script
# (ABC_AREA = 0) at 6.25 ns.
export ABC_CLOCK_PERIOD_IN_PS = 6250

# The read path binds at 6.25 ns. Release 1.1 read +0.92 ns on it at 7.142 ns
# with a lead of 0.5 ns, about +0.03 ns at 6.25 ns, while the writes into the
# macros had 0.3 ns more.
export MACRO_CLOCK_LEAD = 0.6
