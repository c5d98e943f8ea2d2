source flow/gjovik_srx/setup.tcl
source flow/gjovik_srx/reroute.tcl
source $::env(PNR_HOOKS)

# SETTINGS
set eco_dir $::env(ECO_DIR)
set eco_slew_margin 30                ;# percent below the 0.8 ns limit
set eco_cap_margin 10
set eco_hold_margin 0.05
set eco_hold_cell sg13g2_dlygate4sd3_1
set eco_patch_setup_room 1.0          ;# setup slack for one more delay cell
set eco_change_limit 0.05             ;# of the base's standard cells
set eco_rounds 3
set rc_rules $platform_dir/IHP_rcx_patterns.rules
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}
file mkdir $eco_dir

# DESIGN, BOTH MODES
read_libraries $timing_corners
read_db $flow_dir/final/gjovik_srx.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/gjovik_srx_eco_func.sdc
source $platform_dir/setRC.tcl
read_sdc -mode shift constraints/gjovik_srx_eco_shift.sdc
foreach corner $timing_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# FIGURES
# Setup and hold of each mode and corner, and the slews of every net. The
# functional mode times the scan nets only with its case analysis lifted.
proc eco_figures {stage} {
  set figures {}
  foreach {mode corner scene} $::scenes {
    dict set figures setup_wns_${mode}_${corner}_ns [format %.3f [sta::worst_slack -max -scene $scene]]
    dict set figures setup_tns_${mode}_${corner}_ns [format %.3f [sta::total_negative_slack -max -scene $scene]]
    dict set figures hold_wns_${mode}_${corner}_ns [format %.3f [sta::worst_slack -min -scene $scene]]
  }
  set path $::eco_dir/slew_$stage.txt
  with_test_nets {write_report $path report_check_types -max_slew -violators -digits 3}
  with_test_nets {write_report $path.worst report_check_types -max_slew -max_count 20 -digits 3}
  set over_08 0
  set over_12 0
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\S+\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line - limit slew]} {
      incr over_08 [expr {$slew > 0.8}]
      incr over_12 [expr {$slew > 1.2}]
    }
  }
  set worst 0.0
  foreach line [split [read_file $path.worst] \n] {
    if {[regexp {^\S+\s+(\S+)\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)} $line - limit slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst == 0.0} {
    error "no slew read from $path.worst"
  }
  dict set figures worst_slew_ns [format %.3f $worst]
  dict set figures pins_over_0.8_ns $over_08
  dict set figures pins_over_1.2_ns $over_12
  with_test_nets {write_report $::eco_dir/capacitance_$stage.txt report_check_types -max_capacitance -violators}
  dict set figures capacitance_violations [regexp -all -line {\(VIOLATED\)} [read_file $::eco_dir/capacitance_$stage.txt]]
  report_checks -path_delay min -group_path_count 5 -format end > $::eco_dir/hold_ends_$stage.txt
  return $figures
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# CELL CENSUS
# Master, place and orientation of every standard cell but fill, tap and
# decap cells, by name.
proc cell_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|tap)} [$master getName]]} {
      continue
    }
    dict set census [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $census
}

proc count_changes {base} {
  set now [cell_census]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name state} $now {
    if {![dict exists $base $name]} {
      dict incr counts added
    } elseif {[lindex $state 0] ne [lindex [dict get $base $name] 0]} {
      dict incr counts resized
    } elseif {$state ne [dict get $base $name]} {
      dict incr counts moved
    }
  }
  dict for {name state} $base {
    if {![dict exists $now $name]} {
      dict incr counts removed
    }
  }
  dict set counts changed [expr {[tcl::mathop::+ {*}[dict values $counts]]}]
  dict set counts base [dict size $base]
  dict set counts limit [expr {int(floor($::eco_change_limit * [dict size $base]))}]
  return $counts
}

# Stops the run once more cells changed than the ECO may change.
proc check_changes {base stage} {
  set counts [count_changes $base]
  puts "eco: $stage: [dict get $counts changed] of [dict get $counts base] standard cells changed\
    (added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized],\
    moved [dict get $counts moved]; limit [dict get $counts limit])"
  if {[dict get $counts changed] > [dict get $counts limit]} {
    error "eco: [dict get $counts changed] changed cells exceed the limit of [dict get $counts limit]"
  }
  return $counts
}

# EXTRACTED BASE
# The base's own parasitics are read, because extraction would drop the
# router's patches from the database.
read_spef $flow_dir/final/gjovik_srx.spef
set before [eco_figures before]
set base_cells [cell_census]
set rerouted 0

# FROZEN CLOCK TREE
# Clock nets, the buffers, inverters and gates that drive them, and the
# registers and SRAMs that they clock stay as they are.
set frozen_nets 0
set frozen_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr frozen_nets
  foreach iterm [$net getITerms] {
    dict set frozen_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
dict for {name inst} $frozen_cells {
  $inst setDoNotTouch 1
}
puts "eco: $frozen_nets clock nets and [dict size $frozen_cells] cells on them kept"

# The slew repair would trade the base's hold delay cells for buffers, whose
# sharper edges undo their delay, so they stay too. Their nets can still be
# buffered.
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr delay_cells
  }
}
puts "eco: $delay_cells delay cells kept"

# REPAIR ROUNDS
# Each round repairs on the wires of the round before, places, routes and
# extracts. Routing round the combiner junction can lengthen untouched nets,
# so a further round mends what that broke, until no pin is over a limit.
remove_fillers
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set signatures [net_signatures]
  set round_cells [cell_census]
  global_route -start_incremental

  # The slew limit is lowered by the margin, because sign-off extracts the
  # wires on its own and has read up to 30% more slew than this flow on long
  # nets. Sign-off has read hold within 10 ps of this flow, so ends that meet
  # the hold margin get no more delay.
  with_test_nets {repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin}
  repair_missed_hold $eco_hold_margin

  # Hold repair can leave a few endpoints that still miss (RSZ-0064). Each
  # that has the setup slack to spare gets a delay cell in front of its pin.
  with_output_to_variable ends {report_checks -path_delay min -group_path_count 200 -slack_max 0.0 -format end}
  foreach line [split $ends \n] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line - name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin slack_max] > $eco_patch_setup_room} {
      insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
      puts "eco: round $round: delay cell in front of $name"
    }
  }

  # Cells that the round left as they were are locked, so that only new and
  # resized cells find their places.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name] && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  check_changes $base_cells "round $round, placed"

  # The base was routed past the global router's overflow at the combiner
  # junction, so the router keeps what is there and routes only the cleared
  # nets; otherwise it takes up the junction's nets too and detailed routing
  # does not close there.
  incr rerouted [clear_changed_wires $signatures]
  global_route -end_incremental -allow_congestion -congestion_iterations 0

  # An incremental route can stop on a pin that it finds no way into
  # (DRT-1231), on a net that the ECO did not touch. That net is routed anew.
  if {[catch {detailed_route -output_drc $eco_dir/drc.rpt -droute_time_limit $route_time_limit} message]} {
    if {![regexp {DRT-1231} $message]} {
      error $message
    }
    foreach {- inst_name pin_name} [regexp -all -inline {(\S+)/(\S+)} $message] {
      set iterm [[ord::get_db_block] findITerm $inst_name/$pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
    detailed_route -output_drc $eco_dir/drc.rpt -droute_time_limit $route_time_limit
  }
  for {set antenna_round 0} {$antenna_round < $antenna_rounds && [check_antennas]} {incr antenna_round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $eco_dir/drc.rpt -droute_time_limit $route_time_limit
  }

  read_extracted $rc_rules $eco_dir/round$round.spef
  set left [eco_figures round$round]
  puts "eco: round $round: [dict get $left pins_over_0.8_ns] pins over 0.8 ns, worst slew [dict get $left worst_slew_ns] ns,\
    [dict get $left capacitance_violations] load violations, hold [dict get $left hold_wns_func_fast_ns] ns"
  set hold_ok 1
  dict for {name value} $left {
    if {[string match hold_wns_* $name] && $value < 0} {
      set hold_ok 0
    }
  }
  if {[dict get $left pins_over_0.8_ns] == 0 && [dict get $left capacitance_violations] == 0 && $hold_ok} {
    break
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
set counts [check_changes $base_cells routed]

# RESULT
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $eco_dir/gjovik_srx.odb
write_def $eco_dir/gjovik_srx.def
write_verilog $eco_dir/gjovik_srx.v
drt::check_drc -output_file $eco_dir/drc_final.rpt
check_antennas -report_file $eco_dir/antennas.txt
report_routed_wiring $eco_dir/wiring.txt

read_extracted $rc_rules $eco_dir/gjovik_srx.spef
set after [eco_figures after]

set report [open $eco_dir/summary.txt w]
puts $report [format "%-28s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-28s %10s %10s" $name $value [dict get $after $name]]
}
puts $report ""
foreach name {base limit added removed resized moved changed} {
  puts $report [format "%-28s %10d" cells_$name [dict get $counts $name]]
}
puts $report [format "%-28s %10d" repair_rounds [expr {min($round, $eco_rounds)}]]
puts $report [format "%-28s %10d" nets_routed_again $rerouted]
close $report
puts [read_file $eco_dir/summary.txt]
