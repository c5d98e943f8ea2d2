source constraints/gjovik_srx_grade.sdc

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rf_clk -period 31.25 [get_ports rf_clk]

# TEST CONTROLS
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan data is read only while scan_en is high, so the scan inputs are held
# low in functional operation and have no timing here.
set_case_analysis 0 [get_ports {scan_in*}]

source constraints/gjovik_srx_common.sdc

# RESET SYNCHRONIZERS
# Both resets are asynchronous. They reach only the stages of the reset
# synchronizers, the core reset one on each clock and the radio reset one on
# rf_clk, and each is bounded to one core period without a hold check.
set reset_ports [get_ports {core_rst_n rf_rst_n}]
set reset_stages [get_pins {u_clk_rst*_rst*stage*/RESET_B}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock rf_clk 0.0 [get_ports rf_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Link controller
set lc_inputs [get_ports {lc_slot_start lc_slot_kind lc_slot_clk* lc_msg_in_data* lc_msg_in_valid lc_msg_out_ready}]
set lc_outputs [get_ports {lc_hop_valid lc_hop_channel* lc_status_valid lc_status_code* lc_status_info* lc_msg_in_ready lc_msg_out_data* lc_msg_out_valid}]
set_input_delay {*}$core_edge -max 3.8 $lc_inputs
set_input_delay {*}$core_edge -min 0.0 $lc_inputs
set_output_delay {*}$core_edge -max 3.8 $lc_outputs
set_output_delay {*}$core_edge -min 0.0 $lc_outputs

# Audio DSP
set dsp_inputs [get_ports dsp_ready]
set dsp_outputs [get_ports {dsp_data* dsp_valid dsp_first dsp_last}]
set_input_delay {*}$core_edge -max 4.2 $dsp_inputs
set_input_delay {*}$core_edge -min 0.0 $dsp_inputs
set_output_delay {*}$core_edge -max 4.2 $dsp_outputs
set_output_delay {*}$core_edge -min 0.0 $dsp_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$core_edge -max 4.7 $reg_inputs
set_input_delay {*}$core_edge -min 0.0 $reg_inputs
set_output_delay {*}$core_edge -max 4.7 $reg_outputs
set_output_delay {*}$core_edge -min 0.0 $reg_outputs

# Radio front end, timed at the rf_clk pin
set rf_inputs [get_ports {rf_i* rf_q* rf_valid}]
set_input_delay -clock rf_clk -max 12.0 $rf_inputs
set_input_delay -clock rf_clk -min 0.0 $rf_inputs
