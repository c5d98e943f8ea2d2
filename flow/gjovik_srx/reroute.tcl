# ROUTED DATABASE EDITS
# Pins, places and cells of every signal net, to find the nets that an edit
# touches.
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

# Wires of the nets whose pins changed or moved since the signatures were
# taken are removed, so that the router draws them again. Returns the count.
proc clear_changed_wires {before} {
  set cleared 0
  dict for {name signature} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr cleared
  }
  return $cleared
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

# CLEAN ROUTE
# After a repair the router can stop with shorts left in a pin channel's
# mouth beside the frame store (46 in run 22). A further call goes on from
# its wires, so it is called again up to twice before the stage fails.
proc route_violations {path} {
  set handle [open $path]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

proc detailed_route_clean {path} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $path -droute_time_limit $::route_time_limit
    set count [route_violations $path]
    puts "postroute: detailed route call $call, $count violations"
    if {$count == 0} {
      return
    }
  }
  error "detailed_route_clean: $count violations left in $path"
}
