# LIBRARIES AND DESIGN
# With corners named, each reads its own cell and macro Liberty.
proc read_libraries {{corners {}}} {
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
    read_lef $lef
  }
  if {![llength $corners]} {
    foreach lib [concat [list $::cell_lib] $::macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_cut_resistance $::tech_lef
}

# CUT RESISTANCE
# The platform's RC settings give Via1 to TopVia2 a tenth of the resistance
# that the technology LEF states, which sign-off extracts with. A late net
# with many vias read 0.25 ns faster here than at sign-off (run 22), so each
# cut layer takes the LEF's value.
proc set_cut_resistance {lef} {
  set handle [open $lef]
  set layer ""
  set cut 0
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      incr count
    }
  }
  close $handle
  if {$count < 7} {
    error "set_cut_resistance: $count cut layers with a resistance in $lef, 7 expected"
  }
}

# The functional constraints hold scan_en, test_mode and the scan inputs at
# 0, so port buffering and repair leave those nets alone, although sign-off
# judges them in every mode. The case analysis is lifted for those steps and
# set again after them.
proc with_test_nets {script} {
  set test_ports [get_ports {scan_en test_mode scan_in*}]
  unset_case_analysis $test_ports
  uplevel 1 $script
  set_case_analysis 0 $test_ports
}

proc repair_design_with_test_nets {{max_wire_length 0}} {
  with_test_nets [list repair_design -max_wire_length $max_wire_length]
}

# The same case analysis leaves the paths from the scan inputs into the first
# flop of each chain without a hold check, which shift mode has. For hold
# repair they arrive as in shift, at the earliest at the mean clock arrival of
# their chain's clock.
proc with_scan_inputs {script} {
  set radio_input [get_ports "scan_in\\\[$::rf_scan_chain\\\]"]
  set core_inputs {}
  foreach port [get_ports {scan_in*}] {
    if {[get_full_name $port] ne [get_full_name $radio_input]} {
      lappend core_inputs $port
    }
  }
  unset_case_analysis [get_ports {scan_in*}]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_inputs
  set_input_delay {*}[at_mean_arrival rf_clk] -min 0.0 $radio_input
  uplevel 1 $script
  set_case_analysis 0 [get_ports {scan_in*}]
}

# STAGE RESULTS
proc save_stage {stage} {
  set folder $::flow_dir/$stage
  file mkdir $folder
  write_db $folder/gjovik_srx.odb
  write_def $folder/gjovik_srx.def
  write_verilog $folder/gjovik_srx.v
}

proc report_stage {stage} {
  set folder $::flow_dir/$stage
  file mkdir $folder
  set report [open $folder/summary.txt w]
  set block [ord::get_db_block]
  set core_area [core_area_um2]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set kinds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set kind [cell_kind $inst]
    if {$kind eq "fill"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    dict incr kinds $kind
    dict set kinds ${kind}_area [expr {[dict exists $kinds ${kind}_area] ? [dict get $kinds ${kind}_area] + $area : $area}]
  }
  puts $report "stage $stage"
  puts $report [format "cells %d" $cells]
  foreach kind {clock_buffers hold_buffers buffers} {
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    set area [expr {[dict exists $kinds ${kind}_area] ? [dict get $kinds ${kind}_area] : 0.0}]
    puts $report [format "%s %d" $kind $count]
    puts $report [format "%s_area_um2 %.1f" $kind $area]
  }
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "wns_ns %.3f" [sta::worst_slack -max]]
  puts $report [format "tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
  puts $report [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
  close $report
  puts [read [set handle [open $folder/summary.txt]]][close $handle]

  report_checks -path_delay max -group_path_count 10 -format end > $folder/setup_ends.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} > $folder/setup_paths.txt
  report_checks -path_delay min -group_path_count 5 > $folder/hold_paths.txt
  write_report $folder/electrical.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
  write_report $folder/check_setup.txt check_setup -verbose
}

# Buffers that the tree and the hold repair add carry their step in the name.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    return fill
  }
  if {[string match clkbuf* $name] || [string match clkinv* $name] || [string match clkload* $name]} {
    return clock_buffers
  }
  if {[string match hold* $name] || [string match sg13g2_dlygate* $master]} {
    return hold_buffers
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return buffers
  }
  return logic
}

# Clock arrival at every register and SRAM clock pin, late at the slow corner.
proc report_clocks {stage} {
  set handle [open $::flow_dir/$stage/clocks.txt w]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin A_CLK
      set kind sram
    } elseif {[string match sg13g2_*df* [$master getName]]} {
      set pin CLK
      set kind register
    } else {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    dict lappend arrivals [clock_port [$inst findITerm $pin]] $kind $arrival
    if {$kind eq "sram"} {
      puts $handle [format "sram %-28s %.3f" [$inst getName] $arrival]
    }
  }
  dict for {clock pairs} $arrivals {
    foreach kind {register sram} {
      set values [lsort -real [lmap {item value} $pairs { if {$item eq $kind} { set value } else { continue } }]]
      if {[llength $values]} {
        puts $handle [format "%s %s count %d min %.3f max %.3f spread %.3f" $clock $kind [llength $values] \
          [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
      }
    }
  }
  close $handle
  puts [read [set handle [open $::flow_dir/$stage/clocks.txt]]][close $handle]
}

# Buffers, inverters and the largest fanout of the tree that repair built
# behind a port.
proc report_port_tree {stage port} {
  set nets [list [[ord::get_db_block] findNet $port]]
  set buffers 0
  set largest 0
  set loads 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          incr buffers
          set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
          lappend next [$output getNet]
        } else {
          incr loads
        }
      }
      set largest [expr {max($largest, $fanout)}]
    }
    set nets $next
  }
  set handle [open $::flow_dir/$stage/summary.txt a]
  puts $handle "${port}_tree buffers $buffers loads $loads largest_fanout $largest"
  close $handle
  puts "${port}_tree buffers $buffers loads $loads largest_fanout $largest"
}

# The port at the root of a clock pin, followed back through buffers,
# inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return unknown
}

# Some reports take no redirection, so their text is caught and written.
proc write_report {path args} {
  set handle [open $path w]
  with_output_to_variable text $args
  puts $handle $text
  close $handle
}

# OUTLINE
# The core is the die's polygon shrunk by the margin on every edge.
proc core_area_um2 {} {
  set width [expr {$::core_outline(width)}]
  set height [expr {$::core_outline(height)}]
  expr {$width * $height - $::core_outline(notch_width) * $::core_outline(notch_height)}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# The die is a rectangle of the given aspect with its north-east corner cut
# away; its area over the utilization gives the width.
# The L-shaped core holds the cells and macros at the given utilization; the
# die adds the margins around it.
proc size_outline {cell_area macro_area utilization aspect notch_x_share notch_y_share margin_x margin_y} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [expr {sqrt($core_area * $aspect / (1.0 - $notch_x_share * $notch_y_share))}]
  set height [expr {$width / $aspect}]
  set site_width 0.48
  set row_height 3.78
  set core_width [snap $width $site_width]
  set core_height [snap $height $row_height]
  set notch_width [snap [expr {$notch_x_share * $width}] $site_width]
  set notch_height [snap [expr {$notch_y_share * $height}] $row_height]
  return [dict create \
    die_width [expr {$core_width + 2 * $margin_x}] die_height [expr {$core_height + 2 * $margin_y}] \
    width $core_width height $core_height notch_width $notch_width notch_height $notch_height \
    margin_x $margin_x margin_y $margin_y core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]]
}

proc outline_polygon {die_width die_height notch_width notch_height inset_x inset_y} {
  set right [expr {$die_width - $inset_x}]
  set top [expr {$die_height - $inset_y}]
  set ledge [expr {$die_height - $notch_height - $inset_y}]
  set step [expr {$die_width - $notch_width - $inset_x}]
  list $inset_x $inset_y $right $inset_y $right $ledge $step $ledge $step $top $inset_x $top
}

# MACROS
# Instances of one master whose names match a pattern, in name order.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master matches $pattern"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The position is the lower-left corner of the placed outline, on the site grid.
proc place_macro_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# Placement blockage over a box in microns; soft ones keep only buffers.
proc block_placement {x0 y0 x1 y1 {soft 0}} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# PINS
# Spreads ports evenly along a straight piece of the die edge. Each pin sits on
# a routing track of its layer and reaches into the die from the edge, on the
# side given by inward (+1 or -1 across the edge).
proc place_ports_along {ports layer x0 y0 x1 y1 inward} {
  set count [llength $ports]
  if {!$count} {
    error "no ports to place between $x0 $y0 and $x1 $y1"
  }
  lassign [dict get $::track_pitches $layer] pitch_x pitch_y
  set half [expr {$::pin_length / 2}]
  set index 0
  foreach port $ports {
    set share [expr {($index + 0.5) / $count}]
    if {$y0 == $y1} {
      set x [snap [expr {$x0 + $share * ($x1 - $x0)}] $pitch_x]
      set y [expr {$y0 + $inward * $half}]
      set size [list $::pin_width $::pin_length]
    } else {
      set x [expr {$x0 + $inward * $half}]
      set y [snap [expr {$y0 + $share * ($y1 - $y0)}] $pitch_y]
      set size [list $::pin_length $::pin_width]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# Port bits of the named buses and scalars, in the order given.
proc port_bits {names} {
  set bits {}
  set block [ord::get_db_block]
  foreach name $names {
    set matched [lsort -dictionary [lmap term [$block getBTerms] {
      set term_name [$term getName]
      if {$term_name eq $name || [string match "$name\\\[*\\\]" $term_name]} { set term_name } else { continue }
    }]]
    if {![llength $matched]} {
      error "no port named $name"
    }
    lappend bits {*}$matched
  }
  return $bits
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# SUPPLIES
# Counts supply pins left off the grid and runs the grid's own check on each net.
proc check_supplies {path} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  set handle [open $path w]
  puts $handle "unconnected_supply_pins $unconnected"
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    puts $handle "grid_$net [expr {$failed ? "fail $message" : "pass"}]"
  }
  close $handle
}
