source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries $timing_corners
read_db $flow_dir/route/gjovik_srx.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
file mkdir $flow_dir/eco
set rc_rules $platform_dir/IHP_rcx_patterns.rules

# Pins, places and cells of every signal net, to find the nets that the
# repair touches.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend items "port [$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $items]
  }
  return $signatures
}

proc slew_violations {path} {
  with_test_nets {write_report $path report_check_types -max_slew -max_capacitance -violators}
  set handle [open $path]
  set count [regexp -all -line {\(VIOLATED\)} [read $handle]]
  close $handle
  return $count
}

proc read_extracted {rules path} {
  extract_parasitics -ext_model_file $rules
  write_spef $path
  read_spef $path
}

# EXTRACTED WIRES
# The scan nets are timed in shift mode only, so their slew is judged with
# the case analysis on the test ports lifted.
read_extracted $rc_rules $flow_dir/eco/routed.spef
set before_count [slew_violations $flow_dir/eco/electrical_before.txt]
report_stage eco_before

# REPAIR
# The limit is tightened by a margin, because sign-off extracts the wires on
# its own and has read up to 30% more slew than this flow on long nets.
set before [net_signatures]
global_route -start_incremental
with_test_nets {repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin}
detailed_placement
check_placement -verbose

set after [net_signatures]
set rerouted 0
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco/drc.rpt -droute_time_limit $route_time_limit

# RESULT
read_extracted $rc_rules $flow_dir/eco/eco.spef
set after_count [slew_violations $flow_dir/eco/electrical_after.txt]
report_stage eco
puts "eco: slew and load violations $before_count before, $after_count after; $rerouted nets routed again"
save_stage eco
