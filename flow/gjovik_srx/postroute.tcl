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

# SLOW DRIVERS
# repair_design judges wires by estimate, and a few long nets of one-drive
# cells read far more slew once extracted (1.13 ns here, 1.24 ns at
# sign-off). Each driver whose extracted slew is over postroute_driver_slew
# gets a buffer beside it.
proc slow_driver_nets {path} {
  set_max_transition $::postroute_driver_slew [current_design]
  with_test_nets {write_report $path report_check_types -max_slew -violators}
  set nets {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [get_property $pin direction] eq "output"} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

set slow_nets [slow_driver_nets $flow_dir/postroute/slow_drivers.txt]
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# The limit is tightened by a margin, because sign-off extracts the wires on
# its own and has read up to 30% more slew than this flow on long nets.
set before [net_signatures]
global_route -start_incremental
foreach net $slow_nets {
  insert_buffer -net $net -buffer_cell $channel_buffer_cell -buffer_name slow_driver -net_name slow_driver
}
puts "postroute: [llength $slow_nets] slow drivers buffered"

# REGISTERS IN PLACE
# A register that the repair resizes is legalized again, and where its rows
# are full it can land hundreds of microns from its clock leaf. A grade that
# sets postroute_keep_registers keeps the registers from the repair, which
# then buffers their nets instead. They are free again after it.
if {[info exists postroute_keep_registers] && $postroute_keep_registers} {
  set_dont_touch [all_registers]
}
with_test_nets {repair_design -slew_margin $postroute_slew_margin -cap_margin $postroute_cap_margin}
if {[info exists postroute_keep_registers] && $postroute_keep_registers} {
  unset_dont_touch [all_registers]
}
detailed_placement
check_placement -verbose

set rerouted [clear_changed_wires $before]
global_route -end_incremental
detailed_route -output_drc $flow_dir/postroute/drc.rpt -droute_time_limit $route_time_limit

# RESULT
read_extracted $rc_rules $flow_dir/postroute/repaired.spef
set after_count [slew_violations $flow_dir/postroute/electrical_after.txt]

# SECOND ROUND
# The repair's own buffers and the nets routed again can leave a driver over
# postroute_driver_slew. A grade that sets postroute_rounds to 2 buffers those
# drivers too and routes their nets again.
if {[info exists postroute_rounds] && $postroute_rounds > 1} {
  set slow_nets [slow_driver_nets $flow_dir/postroute/slow_drivers_2.txt]
  read_constraints
  set_propagated_clock [all_clocks]
  set before [net_signatures]
  global_route -start_incremental
  foreach net $slow_nets {
    insert_buffer -net $net -buffer_cell $channel_buffer_cell -buffer_name slow_driver -net_name slow_driver
  }
  puts "postroute: [llength $slow_nets] slow drivers buffered in the second round"
  detailed_placement
  check_placement -verbose
  incr rerouted [clear_changed_wires $before]
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/postroute/drc_2.rpt -droute_time_limit $route_time_limit
  read_extracted $rc_rules $flow_dir/postroute/repaired_2.spef
  set after_count [slew_violations $flow_dir/postroute/electrical_after.txt]
}
report_stage postroute
puts "postroute: slew and load violations $before_count before, $after_count after; $rerouted nets routed again"
save_stage postroute
