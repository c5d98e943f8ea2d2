source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries
read_db $flow_dir/floorplan/gjovik_srx.odb
read_constraints
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAINS
file mkdir $flow_dir/place
source flow/gjovik_srx/scan.tcl
stitch_scan_chains
global_connect

# PORT BUFFERS
# Every input and output that switches gets a buffer next to its pin, scan
# ports included, so they come after the stitch.
with_test_nets {buffer_ports -inputs -outputs}

# REPAIR AND LEGALIZATION
# One pass of the design repair leaves weak gates on the long register-bus
# and frame-store nets (slews up to 2 ns), so a second pass follows, and the
# setup repair then sizes what the clock tree will not change.
estimate_parasitics -placement
repair_design_with_test_nets
detailed_placement
estimate_parasitics -placement
repair_design_with_test_nets
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
check_supplies $flow_dir/place/supplies.txt
save_stage place
