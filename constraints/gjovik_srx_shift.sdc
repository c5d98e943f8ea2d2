source constraints/gjovik_srx_grade.sdc

# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name rf_clk -period 40.0 [get_ports rf_clk]

# TEST CONTROLS
# Shift holds scan enable and test mode high, so every flop takes its scan
# input and the resets come straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released for the whole of scan shift. Test mode takes them
# straight from the ports to the flops, so they are held at 1 here and have no
# recovery check in this mode.
set_case_analysis 1 [get_ports {core_rst_n rf_rst_n}]

source constraints/gjovik_srx_common.sdc

# PORT BUDGETS
# Every port gets 30% of the shift period, against the clock of its logic.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set rf_edge [at_mean_arrival rf_clk]
set shift_budget 12.0

set rf_inputs [get_ports {rf_i* rf_q* rf_valid rf_rst_n scan_in[7]}]
set rf_outputs [get_ports {scan_out[7]}]
set core_inputs [get_ports {core_rst_n test_mode scan_en lc_* dsp_* reg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set core_outputs [get_ports {lc_* dsp_* reg_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]

set_input_delay {*}$core_edge -max $shift_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$rf_edge -max $shift_budget $rf_inputs
set_input_delay {*}$rf_edge -min 0.0 $rf_inputs
set_output_delay {*}$rf_edge -max $shift_budget $rf_outputs
set_output_delay {*}$rf_edge -min 0.0 $rf_outputs
