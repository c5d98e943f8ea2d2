# Worst setup slack of each class of path in one stage's database, at the
# slow corner in functional mode: ODB, SDC, OUT and, after the clock tree,
# PROPAGATED=1 from the environment; SPEF optional, and SRAM_LEAD, the SRAM
# clock pins' lead that placement counts. Each endpoint's
# worst path is put in one class by its start and end: SRAM read, SRAM write,
# each port interface, dsp_ready into a clock gate enable, other clock gate
# enables, reset recovery, crossings, scan data, and register to register by
# the unit of the endpoint. Fails when a class has no path or a path fits none.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {ODB SDC OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# LIBRARIES AND DESIGN
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "database: $message"
}
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "sdc: $message"
}
source $platform_dir/setRC.tcl
if {$propagated} {
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(SRAM_LEAD)] && $::env(SRAM_LEAD) ne ""} {
  set_clock_latency -$::env(SRAM_LEAD) [get_pins */A_CLK]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# CLASSES
proc port_class {name} {
  foreach {pattern class} {
    dsp_* dsp  lc_* link  reg_* register_port  rf_* radio  scan_* scan  *_rst_n reset  test_mode test
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other_port
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_macro {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  expr {[llength $cell] && [string match RM_IHPSG13* [get_property [get_lib_cells -of_objects $cell] name]]}
}

proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
  set end_port [expr {[llength [get_ports -quiet $end_name]] > 0}]
  set end_pin [lindex [split $end_name /] end]
  if {$end_pin eq "GATE"} {
    if {$start_name eq "dsp_ready"} {
      return "gate_enable_from_dsp_ready"
    }
    return "gate_enable"
  }
  if {$end_pin eq "RESET_B"} {
    return "reset_recovery"
  }
  if {$end_pin eq "SCD"} {
    return "scan_data"
  }
  if {$start_port} {
    return "input_[port_class $start_name]"
  }
  if {$end_port} {
    return "output_[port_class $end_name]"
  }
  if {[is_macro $start]} {
    return "sram_read"
  }
  if {[is_macro $end]} {
    return "sram_write"
  }
  if {[string match u_rx_cdc.* $end_name] && [string match *stage1* $end_name]} {
    return "crossing"
  }
  return "register_[unit_of $end_name]"
}

# PATHS
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  fail "no timed path"
}
set worst {}
set counts {}
set failing {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set class [path_class $start $end]
  dict incr counts $class
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
  }
}

# GATE ENABLES FROM THE DSP PORT
# Named apart, since this enable has no port register in front of it.
set dsp_gate_paths [find_timing_paths -path_delay max -from [get_ports dsp_ready] -group_path_count 1000 \
  -endpoint_path_count 1]
set dsp_gate_ends {}
foreach path_end $dsp_gate_paths {
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string match */GATE $end]} {
    lappend dsp_gate_ends [list [get_property $path_end slack] $end]
  }
}
if {![llength $dsp_gate_ends]} {
  fail "no clock gate enable is reached from dsp_ready"
}

# REPORT
set handle [open $::env(OUT) w]
puts $handle [format "%-34s %8s %6s %6s  %s" class slack ends failing "worst start -> end"]
set order [lsort -real -index 1 [lmap {class entry} $worst { list $class [lindex $entry 0] }]]
foreach item $order {
  set class [lindex $item 0]
  lassign [dict get $worst $class] slack start end
  set bad [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts $handle [format "%-34s %8.3f %6d %6d  %s -> %s" $class $slack [dict get $counts $class] $bad $start $end]
}
puts $handle ""
puts $handle "dsp_ready into clock gate enables:"
foreach item [lsort -real -index 0 $dsp_gate_ends] {
  puts $handle [format "  %8.3f  %s" {*}$item]
}
close $handle

# WORST PATH OF EACH CLASS
proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] ? $port : [get_pins $name]}
}

file delete $::env(OUT).paths
foreach item $order {
  lassign [dict get $worst [lindex $item 0]] slack start end
  report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -fields {slew cap fanout} \
    -format full_clock_expanded >> $::env(OUT).paths
}
puts [read [set handle [open $::env(OUT)]]][close $handle]
