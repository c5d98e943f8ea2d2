# SCAN FLOP SWAP
# Each plain flop is rebuilt under its own name as the scan flop of the same
# drive, with its scan enable on scan_en. The scan inputs stay open until the
# chains are stitched after placement.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach {plain scan} $::scan_cells {
    set scan_master [$db findMaster $scan]
    if {$scan_master eq "NULL"} {
      error "scan cell $scan is missing"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $plain} {
        continue
      }
      set name [$inst getName]
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend pins [[$iterm getMTerm] getName] $net
        }
      }
      odb::dbInst_destroy $inst
      set replacement [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $pins {
        [$replacement findITerm $pin] connect $net
      }
      [$replacement findITerm SCE] connect $scan_enable
      incr swapped
    }
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

# CHAIN STITCHING
proc scan_flops {} {
  set masters [lmap {plain scan} $::scan_cells { set scan }]
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} { set inst } else { continue }
  }
}

# The clock net of a flop, followed back through clock gates to the port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  error "clock of [$inst getName] is not traced to a port"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop that a synchronizer's first stage feeds, or "" for other flops.
proc synchronizer_follower {inst} {
  if {![string match *stage1* [$inst getName]]} {
    return ""
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  [lindex $loads 0] getInst
}

# Serpentine order over vertical strips, so that neighbours in a chain are
# neighbours on the die.
proc serpentine_order {insts strip_width} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set strip [expr {$x / $strip_width}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A synchronizer's first stage is always followed by its second stage, so no
# chain ends on a first stage and no first stage feeds a second load. A
# second stage waits for its first stage wherever it comes in the order.
proc keep_synchronizers_together {order} {
  set follows {}
  set followers {}
  foreach inst $order {
    set next [synchronizer_follower $inst]
    if {$next ne ""} {
      dict set follows $inst $next
      dict set followers $next 1
    }
  }
  set placed {}
  set result {}
  foreach inst $order {
    if {[dict exists $placed $inst] || [dict exists $followers $inst]} {
      continue
    }
    while {$inst ne "" && ![dict exists $placed $inst]} {
      lappend result $inst
      dict set placed $inst 1
      set inst [expr {[dict exists $follows $inst] ? [dict get $follows $inst] : ""}]
    }
  }
  foreach inst $order {
    if {![dict exists $placed $inst]} {
      lappend result $inst
    }
  }
  return $result
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findNet "scan_in\[$index\]"]
  set scan_out [$block findNet "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $index are missing"
  }

  set previous $scan_in
  foreach flop $flops {
    connect_pin $flop SCD $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # scan_out is the last flop gated by scan_en, so it stays low in functional mode.
  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_output_gate] "scan_out_gate_$index"]
  [$gate findITerm A] connect [$block findNet scan_en]
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $scan_out
  lassign [inst_center [lindex $flops end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Flops are taken region by region, so that no chain link has to cross a
# macro to reach the next flop of its own channel.
proc region_order {insts strip_width} {
  set members {}
  foreach inst $insts {
    set group [$inst getGroup]
    dict lappend members [expr {$group eq "NULL" ? "free" : [$group getName]}] $inst
  }
  set order {}
  foreach name $::scan_region_order {
    if {[dict exists $members $name]} {
      lappend order {*}[serpentine_order [dict get $members $name] $strip_width]
      dict unset members $name
    }
  }
  if {[dict size $members]} {
    error "scan: flops in regions without a place in the chain order: [dict keys $members]"
  }
  return $order
}

proc stitch_scan_chains {} {
  set core_flops {}
  set radio_flops {}
  foreach flop [scan_flops] {
    switch [clock_root $flop] {
      core_clk { lappend core_flops $flop }
      rf_clk { lappend radio_flops $flop }
      default { error "flop [$flop getName] is on no known clock" }
    }
  }

  set strip [ord::microns_to_dbu 200]
  set radio_order [keep_synchronizers_together [region_order $radio_flops $strip]]
  set core_order [keep_synchronizers_together [region_order $core_flops $strip]]

  # Chains of even length; a cut never falls right behind a first stage.
  set core_chains [expr {$::scan_chain_count - 1}]
  set length [expr {int(ceil([llength $core_order] / double($core_chains)))}]
  set chains {}
  set current {}
  foreach flop $core_order {
    lappend current $flop
    if {[llength $current] >= $length && [llength $chains] < $core_chains - 1 && [synchronizer_follower $flop] eq ""} {
      lappend chains $current
      set current {}
    }
  }
  lappend chains $current
  set chains [linsert $chains $::rf_scan_chain $radio_order]

  set report [open $::flow_dir/place/scan_chains.txt w]
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set flops [lindex $chains $index]
    stitch_chain $index $flops
    puts $report "chain $index [llength $flops] [clock_root [lindex $flops 0]] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
  }
  close $report
  puts "scan: [llength $core_order] core flops in $core_chains chains, [llength $radio_order] radio flops in chain $::rf_scan_chain"
}
