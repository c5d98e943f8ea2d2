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
proc slow_pins {path} {
  set_max_transition $::postroute_driver_slew [current_design]
  with_test_nets {write_report $path report_check_types -max_slew -violators}
  set pins {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

proc slow_driver_nets {path} {
  set nets {}
  foreach pin [slow_pins $path] {
    if {[get_property $pin direction] eq "output"} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

proc slow_reset_leaves {path} {
  set nets {}
  foreach pin [slow_pins $path] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match reset_tree* $net]} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# REGISTERS IN PLACE
# A register that the repair resizes is legalized again, and where its rows
# are full it can land hundreds of microns from its clock leaf. A grade that
# sets postroute_keep_registers keeps the registers from the repairs, which
# then buffer their nets instead.
proc keep_registers {keep} {
  if {[info exists ::postroute_keep_registers] && $::postroute_keep_registers} {
    if {$keep} {
      set_dont_touch [all_registers]
    } else {
      unset_dont_touch [all_registers]
    }
  }
}

# BUFFERING ROUND
# Each slow driver gets a buffer, the first round also repairs slew and load,
# and the changed nets are routed again and extracted. The repair's limit is
# tightened by a margin, because sign-off extracts the wires on its own and
# has read up to 30% more slew than this flow on long nets. Returns the count
# of nets routed again.
proc buffer_round {round repair} {
  global flow_dir rc_rules channel_buffer_cell postroute_slew_margin postroute_cap_margin
  set slow_nets [slow_driver_nets $flow_dir/postroute/slow_drivers_$round.txt]
  read_constraints
  set_propagated_clock [all_clocks]
  set before [net_signatures]
  global_route -start_incremental
  foreach net $slow_nets {
    insert_buffer -net $net -buffer_cell $channel_buffer_cell -buffer_name slow_driver -net_name slow_driver
  }
  puts "postroute: [llength $slow_nets] slow drivers buffered in round $round"
  if {$repair} {
    keep_registers 1
    with_test_nets {repair_design -slew_margin $postroute_slew_margin -cap_margin $postroute_cap_margin}
    keep_registers 0
  }
  detailed_placement
  check_placement -verbose

  set rerouted [clear_changed_wires $before]
  global_route -end_incremental
  detailed_route_clean $flow_dir/postroute/drc_$round.rpt
  read_extracted $rc_rules $flow_dir/postroute/round_$round.spef
  return $rerouted
}

set rerouted [buffer_round 1 1]

# SECOND ROUND
# The repair's own buffers and the nets routed again can leave a driver over
# postroute_driver_slew. A grade that sets postroute_rounds to 2 buffers those
# drivers too.
if {[info exists postroute_rounds] && $postroute_rounds > 1} {
  incr rerouted [buffer_round 2 0]
}

# SETUP ON THE ROUTED WIRES
# The buffers above and the nets routed again are timed only here. In run 22
# one such net went round the north-west macros (0.40 pF), and the 133 MHz
# grade missed setup by 0.49 ns at sign-off. A grade that sets
# postroute_setup_margin repairs setup and hold once more on the extracted
# wires, with the registers kept as above. That repair holds slew only to the
# limit itself, so a last round buffers slow drivers and repairs slew and load
# with the margin again. The reset tree's nets are kept from the repairs since
# placement, but a leaf of it reached two registers of the frame store's read
# capture beyond a bank, whose pins read 0.80 ns here and 0.90 ns at sign-off
# (run 22). The leaves with a pin over postroute_driver_slew are free in that
# round; freeing the whole tree buffered 91 nets and broke the route.
if {[info exists postroute_setup_margin]} {
  source $::env(PNR_HOOKS)
  keep_registers 1
  with_scan_inputs {
    repair_on_extracted_wires $postroute_setup_margin $hold_margin $rc_rules $route_time_limit
  }
  keep_registers 0
  read_extracted $rc_rules $flow_dir/postroute/timed.spef
  set slow_leaves [slow_reset_leaves $flow_dir/postroute/slow_leaves.txt]
  read_constraints
  set_propagated_clock [all_clocks]
  puts "postroute: [llength $slow_leaves] reset tree leaves freed for round 3"
  foreach net $slow_leaves {
    unset_dont_touch [get_nets $net]
  }
  incr rerouted [buffer_round 3 1]
}

# RESULT
set after_count [slew_violations $flow_dir/postroute/electrical_after.txt]
report_stage postroute
puts "postroute: slew and load violations $before_count before, $after_count after; $rerouted nets routed again"
save_stage postroute
