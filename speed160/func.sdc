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

# test_mode and scan_en are held low in functional operation, which selects the pad clocks at the root muxes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ring
set_input_delay -clock ring_clk -max 45.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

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
# rst_n is asserted asynchronously and released through a synchronizer in each clock branch. It is bounded like a
# crossing and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
