# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]
set_max_transition 1.2 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# SAMPLE FIFO CROSSINGS
# The clocks are asynchronous. Each crossing below is bounded to one
# functional core period of data delay (the grade's core_period, in both
# modes), without clock latency, and has no hold check.
set crossing_bound $core_period
set pointer_first_stages [get_pins {u_rx_cdc*stage1*/D}]

# Gray write pointer into the core-side synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rf_clk] -to $pointer_first_stages
set_false_path -hold -from [get_clocks rf_clk] -to $pointer_first_stages

# Gray read pointer into the radio-side synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $pointer_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $pointer_first_stages

# Sample words are read on core_clk only from entries that the synchronized
# write pointer shows as written, so they are stable when they are read.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rf_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rf_clk] -to [get_clocks core_clk]
