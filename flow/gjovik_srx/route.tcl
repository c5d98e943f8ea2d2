source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries $timing_corners
read_db $flow_dir/cts/gjovik_srx.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
file mkdir $flow_dir/route

# GLOBAL ROUTE
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $flow_dir/route/congestion.rpt {*}$global_route_args
estimate_parasitics -global_routing
report_stage groute
report_wire_length -summary -global_route

# REPAIR ON GLOBAL ROUTES
# The flow's slew leaves out the wire's own slowing of the edge, which
# sign-off counts, so nets longer than max_wire_length get repeaters here.
global_route -start_incremental
repair_design_with_test_nets $max_wire_length
repair_timing -setup -setup_margin $setup_margin
with_scan_inputs {repair_timing -hold -hold_margin $hold_margin}
# Buffers that the timing repair strings in can leave slow edges behind them.
repair_design_with_test_nets $max_wire_length
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage groute_repaired

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/route/drc.rpt -droute_time_limit $route_time_limit

# Nets that still break the antenna rules get diodes or bridges, and the
# router mends the wires it has to move.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $flow_dir/route/drc.rpt -droute_time_limit $route_time_limit
}

# REPAIR ON EXTRACTED WIRES
# Extracted wires move the clock arrivals away from the estimates, so setup
# and hold are checked and repaired once more on them.
source $::env(PNR_HOOKS)
with_scan_inputs {
  repair_on_extracted_wires $setup_margin $hold_margin $platform_dir/IHP_rcx_patterns.rules $route_time_limit
}
check_antennas -report_file $flow_dir/route/antennas.txt

report_stage route
save_stage route
