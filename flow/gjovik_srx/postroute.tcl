source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries $timing_corners
read_db $flow_dir/route/gjovik_srx.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
file mkdir $flow_dir/postroute
set rc_rules $platform_dir/IHP_rcx_patterns.rules

source flow/gjovik_srx/reroute.tcl

# EXTRACTED WIRES
# The scan nets are timed in shift mode only, so their slew is judged with
# the case analysis on the test ports lifted.
read_extracted $rc_rules $flow_dir/postroute/routed.spef
set before_count [slew_violations $flow_dir/postroute/electrical_before.txt]
report_stage postroute_before

# REPAIR
# The limit is tightened by a margin, because sign-off extracts the wires on
# its own and has read up to 30% more slew than this flow on long nets.
set before [net_signatures]
global_route -start_incremental
with_test_nets {repair_design -slew_margin $postroute_slew_margin -cap_margin $postroute_cap_margin}
detailed_placement
check_placement -verbose

set rerouted [clear_changed_wires $before]
global_route -end_incremental
detailed_route -output_drc $flow_dir/postroute/drc.rpt -droute_time_limit $route_time_limit

# RESULT
read_extracted $rc_rules $flow_dir/postroute/repaired.spef
set after_count [slew_violations $flow_dir/postroute/electrical_after.txt]
report_stage postroute
puts "postroute: slew and load violations $before_count before, $after_count after; $rerouted nets routed again"
save_stage postroute
