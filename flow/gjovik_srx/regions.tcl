# UNIT LABELS
# Registers, macros and tie cells keep their unit's path in the flat
# netlist. A rule maps such a name to a placement group, or to "free".
proc group_of_name {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern group} $::region_rules {
    if {[regexp -- $pattern $name]} {
      return $group
    }
  }
  return ""
}

# A gate that drives a kept net of the RTL takes that net's group.
proc group_of_output {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set name [string map {\\ {}} [$net getName]]
      foreach {pattern group} $::region_net_rules {
        if {[regexp -- $pattern $name]} {
          return $group
        }
      }
    }
  }
  return ""
}

# Nets that reach a port on one of the free interfaces.
proc free_port_insts {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      dict set found [[$iterm getInst] getName] 1
    }
  }
  return $found
}

# Gates have made-up names, so each takes the group of the cells that it
# drives, or else of its drivers, pass after pass. Logic thus goes with the
# registers that it feeds, a flop's own enable mux included.
proc label_instances {free_insts} {
  set block [ord::get_db_block]
  set labels {}
  set open {}
  set inst_nets {}
  set net_ends {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $free_insts $name]} {
      dict set labels $name free
      continue
    }
    set group [group_of_name $name]
    if {$group eq ""} {
      set group [group_of_output $inst]
    }
    if {$group ne ""} {
      dict set labels $name $group
      continue
    }
    lappend open $name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set net_name [$net getName]
      if {![dict exists $net_ends $net_name]} {
        set driver ""
        set loads {}
        if {[llength [$net getITerms]] <= $::label_net_limit} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[$other getInst] getName]
            } else {
              lappend loads [[$other getInst] getName]
            }
          }
        }
        dict set net_ends $net_name [list $driver $loads]
      }
      lappend nets [expr {[$iterm isOutputSignal] ? "out" : "in"}] $net_name
    }
    dict set inst_nets $name $nets
  }

  # Loads decide first; drivers only where no load carries a label.
  set use_drivers 0
  for {set pass 0} {$pass < $::label_passes && [llength $open]} {incr pass} {
    set still_open {}
    foreach name $open {
      set votes {}
      foreach {role net} [dict get $inst_nets $name] {
        lassign [dict get $net_ends $net] driver loads
        if {$role eq "out"} {
          foreach load $loads {
            if {[dict exists $labels $load]} {
              dict incr votes [dict get $labels $load] $::label_load_weight
            }
          }
        } elseif {$use_drivers && $driver ne "" && [dict exists $labels $driver]} {
          dict incr votes [dict get $labels $driver]
        }
      }
      dict unset votes free
      if {![dict size $votes]} {
        lappend still_open $name
        continue
      }
      dict set labels $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {[llength $still_open] == [llength $open]} {
      set use_drivers 1
    }
    set open $still_open
  }
  puts "regions: [llength $open] cells left without a unit after $pass passes"
  return $labels
}

# FENCES
# A fence is cut into strips with gaps between them, because clock and
# repair buffers join no group and must find rows close to their loads.
proc add_fence_box {region x0 y0 x1 y1 direction} {
  set length [expr {$direction eq "x" ? $x1 - $x0 : $y1 - $y0}]
  set count [expr {max(1, int(round(($length + $::fence_gap) / ($::fence_strip + $::fence_gap))))}]
  set step [expr {($length + $::fence_gap) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {($direction eq "x" ? $x0 : $y0) + $index * $step}]
    set end [expr {$start + $step - $::fence_gap}]
    if {$direction eq "x"} {
      set box [list [snap $start 0.48] $y0 [snap $end 0.48] $y1]
    } else {
      set box [list $x0 [snap $start 3.78] $x1 [snap $end 3.78]]
    }
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
}

proc make_fences {boxes labels} {
  set block [ord::get_db_block]
  set groups {}
  foreach {name box_list} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::fence_type
    foreach box $box_list {
      add_fence_box $region {*}$box
    }
    dict set groups $name [odb::dbGroup_create $region $name]
  }

  set counts {}
  dict for {name group} $labels {
    if {$group eq "free"} {
      continue
    }
    [dict get $groups $group] addInst [$block findInst $name]
    dict incr counts $group
  }
  dict for {name count} $counts {
    puts [format "regions: %-14s %6d cells" $name $count]
  }
}
