include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

SPEED160 = $(PROJECT_ROOT)/speed160

# the retimed sources, written by make speed160-sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/speed160/src/rtl/*.v))
export SDC_FILE = $(SPEED160)/flow.sdc

# ABC maps for the logic's share of the period rather than the whole of it.
# Mapped for 6.25 ns, and for 4.5 ns in run r44, the adders of the filter and
# the divider came out as carry chains of 30 to 40 gates, which ABC's own
# delay model puts within its target while they take 5.4 to 6.1 ns placed.
export ABC_CLOCK_PERIOD_IN_PS = 3500

# The read path binds at 6.25 ns. Release 1.1 read +0.92 ns on it at 7.142 ns
# with a lead of 0.5 ns, about +0.03 ns at 6.25 ns, while the writes into the
# macros had 0.3 ns more.
export MACRO_CLOCK_LEAD = 0.6
