create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test_mode high takes the adc and ring roots from core_clk, and scan_en low captures through the functional inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# rpt_clk carries core_clk out through the adc root mux and is timed as data
set test_inputs [get_ports {adc_ch* adc_shot rpt_ready ring_in}]
set test_outputs [get_ports {rpt_clk rpt_data* rpt_valid ring_out}]
set_input_delay -clock core_clk -max 10.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max 10.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# reset
# With test_mode high rst_n drives every clear directly. It has no fixed timing against the test clock, so it is
# bounded like an asynchronous input and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
