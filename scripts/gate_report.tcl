# Clock gates of a routed design at the slow corner in functional mode, run by
# openroad: DEF, SDC, SPEF and OUT from the environment. For each gate: the
# buffers and registers of the tree below it, its largest leaf, the late
# arrivals at its clock pin and at its registers, and the setup and hold slack
# of its enable. Fails when a gate drives no register or its enable is untimed.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DEF SDC SPEF OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# LIBRARIES AND DESIGN
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
foreach macro $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[catch {read_def $::env(DEF)} message]} {
  fail "def: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "sdc: $message"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TREE BELOW A GATE
# Buffers and inverters are followed; registers, SRAMs and other gates end a
# branch.
proc tree_below {net} {
  set buffers 0
  set registers {}
  set gates 0
  set leaf 0
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        incr buffers
        lappend open [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        incr gates
      } else {
        lappend registers [$inst getName]/[[$iterm getMTerm] getName]
        incr loads
      }
    }
    set leaf [expr {max($leaf, $loads)}]
  }
  list $buffers $registers $gates $leaf
}

proc worst_slack {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

set report [open $::env(OUT) w]
puts $report [format "%-52s %7s %9s %5s %5s %9s %17s %8s %8s" gate buffers registers gates leaf "CLK (ns)" "registers (ns)" setup hold]
set failures {}
set gate_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    dict set gate_insts [string map {\\ {}} [$inst getName]] $inst
  }
}
foreach label [lsort [dict keys $gate_insts]] {
  set inst [dict get $gate_insts $label]
  set name [$inst getName]
  lassign [tree_below [[$inst findITerm GCLK] getNet]] buffers registers nested leaf
  if {![llength $registers] && !$nested} {
    lappend failures "$name drives no register"
    continue
  }
  set arrivals [lsort -real [lmap pin $registers { get_property [get_pins $pin] arrival_max_rise }]]
  set enable [get_pins $name/GATE]
  set setup [worst_slack $enable max]
  set hold [worst_slack $enable min]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "$name: its enable is not timed"
    continue
  }
  puts $report [format "%-52s %7d %9d %5d %5d %9.3f %8.3f to %6.3f %8.3f %8.3f" $label $buffers [llength $registers] $nested $leaf \
    [get_property [get_pins $name/CLK] arrival_max_rise] [lindex $arrivals 0] [lindex $arrivals end] $setup $hold]
}
close $report
set handle [open $::env(OUT)]
puts [read $handle]
close $handle

if {[llength $failures]} {
  fail [join $failures "; "]
}
