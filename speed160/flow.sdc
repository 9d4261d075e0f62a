create_clock -name core_clk -period 6.25 [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.30 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# the report branch of adc_clk leaves on the rpt_clk pad, and the report bus counts from that pin
create_generated_clock -name rpt_clk -source [get_ports adc_clk] -divide_by 1 [get_ports rpt_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rpt_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rpt_clk]

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test_mode and scan_en are left free, so that shift and capture paths are repaired with the functional ones. With
# test_mode free, core_clk would also pass the test inputs of the adc and ring root muxes, and every adc and ring
# register would be timed at 6.25 ns and against port budgets of another clock. core_clk is stopped at those
# inputs, and test_clk below stands for test_mode high.
set root_mux_test_pins [get_pins {*u_clock_reset*.u_mux/A1}]
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $root_mux_test_pins

# The flow sources this file again after clock tree synthesis, with ::clock_tree_built set. A second clock on the
# core_clk port stops the tree builder (CTS-0114), so test_clk is created only then. It reaches every register, the
# adc and ring trees through the root muxes, so that hold between the trees is repaired for shift and capture. It is
# never active together with the functional clocks.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  create_clock -name test_clk -period 50.0 -add [get_ports core_clk]
  set_clock_uncertainty -setup 0.21 [get_clocks test_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
  set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {core_clk adc_clk rpt_clk ring_clk}]
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# sample bus
set adc_inputs [get_ports {adc_ch* adc_shot}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# report bus
set rpt_outputs [get_ports {rpt_data* rpt_valid}]
set_output_delay -clock rpt_clk -max 4.0 $rpt_outputs
set_output_delay -clock rpt_clk -min -1.0 $rpt_outputs
set_input_delay -clock rpt_clk -max 3.0 [get_ports rpt_ready]
set_input_delay -clock rpt_clk -min 1.0 [get_ports rpt_ready]

# Core registers reach rpt_data only as chain tails through the scan output multiplexers, with test_mode high and
# the report bus out of use. test_clk times these paths once the tree is built.
set_false_path -from [get_clocks core_clk] -to [get_ports {rpt_data*}]

# ring
set_input_delay -clock ring_clk -max 45.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# tester
# Before the tree there is no test clock, so scan_en counts from core_clk with no external delay. That keeps the
# test enables of the clock gates constrained through placement. Once test_clk exists, scan_en is a tester input.
if {$tree_built} {
  unset_input_delay -clock core_clk [get_ports scan_en]
  set test_inputs [get_ports {adc_ch* adc_shot rpt_ready ring_in scan_en}]
  set test_outputs [get_ports {rpt_clk rpt_data* rpt_valid ring_out}]
  set_input_delay -clock test_clk -max 10.0 -add_delay $test_inputs
  set_input_delay -clock test_clk -min 0.0 -add_delay $test_inputs
  set_output_delay -clock test_clk -max 10.0 -add_delay $test_outputs
  set_output_delay -clock test_clk -min 0.0 -add_delay $test_outputs
} else {
  set_input_delay 0.0 -clock core_clk [get_ports scan_en]
  # scan_en is held low in functional mode and changes only between shift and capture, at the 50 ns test clock
  # with 10 ns of tester delay. Its tree to the 4,600 scan enables is bounded to 20 ns rather than the core_clk
  # period, which would ask for a fast tree that no mode needs.
  set_max_delay 20.0 -from [get_ports scan_en]
}

# clock crossings
# The pad clocks are asynchronous, and every path between them ends in a synchronizer or carries a Gray pointer or
# a word held under a synchronized request. Each is bounded to 6.0 ns of data path, so that a Gray code or a held
# word settles within one period of the faster clock, and has no hold check, since the edges have no fixed phase.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# reset
# rst_n is asserted asynchronously and released through a synchronizer in each clock branch, or drives every clear
# directly with test_mode high. It is bounded like a crossing and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
