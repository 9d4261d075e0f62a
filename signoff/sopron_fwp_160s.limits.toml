# Sopron-FWP-160 die with spare cells: the specification's limits for signoff.
# Equal to the 160 part's: core clock 6.25 ns, crossings bounded at 6.0 ns.
# Static IR drop: 24 mV (2% of 1.2 V) at 1.25 times the power-virus power.
# Static drop is linear in load current, so the limit at the virus's own power is 2% / 1.25 = 1.6%.
# cells is a ceiling, twice the planned 31,000 instances.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
# crossings bounded below the 6.25 ns core period
max_delay_ns = 6.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["rpt_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift and capture run every flop from the core_clk pad at 20 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# functional port budgets
[[timing.port]]
name = ["adc_ch*", "adc_shot"]
modes = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["rpt_data*", "rpt_valid"]
modes = ["func"]
output_ns = [-1.0, 4.0]

# rpt_ready returns through the rpt_clk output pad within the same cycle
[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [1.0, 3.0]

[[timing.port]]
name = ["ring_in"]
modes = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 45.0]

# tester budgets in scan shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# board drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput: a finished frame processed within 2,200 core cycles
[[goal]]
figure = "bench_max_frame_cycles"
max = 2200

# outline fixed at RTL freeze: core 1,719.36 x 1,719.90 um at 52% utilization
# of the scan netlist inside the pad ring, in a 2,440 um square die
[[goal]]
figure = "die_area_um2"
max = 5953600
