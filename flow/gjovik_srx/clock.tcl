source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries $timing_corners
read_db $flow_dir/place/gjovik_srx.odb
read_constraints
set_routing_layers -signal $signal_layers

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no leaf drives more
# than eight sinks. The tree balances the SRAM clock pins with the registers
# that launch into them, which clocks.txt shows.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -useful_skew $clock_useful_skew
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
with_scan_inputs {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clocks cts
report_port_tree cts scan_en
check_supplies $flow_dir/cts/supplies.txt
save_stage cts
