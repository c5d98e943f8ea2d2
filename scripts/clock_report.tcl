# Clock insertion delay and skew of a routed design for one mode and corner,
# run by openroad: DEF, SDC, MODE, CORNER, SPEF (optional) and OUT from the
# environment. Fails when a clock reaches no register or a register has no clock.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DEF SDC MODE CORNER OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![dict exists $corner_files $::env(CORNER)]} {
  fail "unknown corner $::env(CORNER)"
}
lassign [dict get $corner_files $::env(CORNER)] cell_lib macro_corner

# LIBRARIES AND DESIGN
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
foreach macro $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_lib.lib
foreach macro $macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
if {[catch {read_def $::env(DEF)} message]} {
  fail "def: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "sdc: $message"
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {![llength [all_clocks]]} {
  fail "$::env(MODE): the constraints define no clock"
}

# ARRIVALS
# Rising arrivals, late and early, at each register and SRAM clock pin.
set sinks {}
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name A_CLK
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins [$inst getName]/$pin_name]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [$inst getName]
    continue
  }
  foreach clock $clocks {
    dict lappend sinks [get_property $clock name] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [$master isBlock]]
  }
}

set report [open $::env(OUT) a]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  if {![dict exists $sinks $name]} {
    close $report
    fail "$::env(MODE) $::env(CORNER): clock $name reaches no register"
  }
  set late {}
  set early {}
  set macro_late {}
  foreach sink [dict get $sinks $name] {
    lassign $sink max min is_macro
    if {$max eq "" || $min eq ""} {
      close $report
      fail "$::env(MODE) $::env(CORNER): a sink of $name has no arrival"
    }
    lappend late $max
    lappend early $min
    if {$is_macro} {
      lappend macro_late $max
    }
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  # Skew is the spread of the late arrivals; the early ones add the derates.
  set line [format "%-6s %-5s %-8s sinks %5d insertion early %.3f late %.3f to %.3f ns skew %.3f ns" \
    $::env(MODE) $::env(CORNER) $name [llength $late] [lindex $early 0] [lindex $late 0] [lindex $late end] \
    [expr {[lindex $late end] - [lindex $late 0]}]]
  if {[llength $macro_late]} {
    set macro_late [lsort -real $macro_late]
    append line [format " srams %.3f to %.3f ns" [lindex $macro_late 0] [lindex $macro_late end]]
  }
  puts $report $line
  puts $line
}
close $report

if {[llength $unclocked]} {
  fail "$::env(MODE) $::env(CORNER): [llength $unclocked] registers have no clock, [lindex $unclocked 0] first"
}
