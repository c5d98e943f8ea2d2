source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries $timing_corners
read_db $flow_dir/place/gjovik_srx.odb
read_constraints
set_routing_layers -signal $signal_layers

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built, so the
# tree balances the registers only; a branch of their own joins them after it.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no leaf drives more
# than eight sinks.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -useful_skew $clock_useful_skew
set_propagated_clock [all_clocks]

# SRAM CLOCK BRANCH
# A buffer at the clock port drives the SRAMs' own branch, so that their clock
# pins are reached about a nanosecond before the registers that launch into
# them. Their 0.85 to 1.05 ns input hold is then met without delay cells in
# the pin channels, and the read paths gain the same time. Each pair of clock
# pins across a pin channel has a leaf buffer, leaves level with each other
# share a junction buffer midway between them, and each junction or lone leaf
# is reached from the port by an L-shaped run with repeaters. The slot block's
# runs go east along the corridor first and the tracker's north along the west
# band, where the macros leave a way.
proc center_of {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

proc add_clock_buffer {name master location input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Repeaters along the L from one point to another, the first leg along x or
# y; returns the net that arrives at the far end.
proc clock_run {name input_net from to first_leg} {
  lassign $from x0 y0
  lassign $to x1 y1
  set corner [expr {$first_leg eq "x" ? [list $x1 $y0] : [list $x0 $y1]}]
  set first [expr {abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0)}]
  set length [expr {$first + abs($x1 - [lindex $corner 0]) + abs($y1 - [lindex $corner 1])}]
  set count [expr {int(ceil($length / $::sram_clock_max_wire)) - 1}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= $first} {
      set share [expr {$first > 0 ? $along / $first : 0}]
      set point [list [expr {$x0 + ([lindex $corner 0] - $x0) * $share}] [expr {$y0 + ([lindex $corner 1] - $y0) * $share}]]
    } else {
      set share [expr {($along - $first) / ($length - $first)}]
      set point [list [expr {[lindex $corner 0] + ($x1 - [lindex $corner 0]) * $share}] \
        [expr {[lindex $corner 1] + ($y1 - [lindex $corner 1]) * $share}]]
    }
    set net [add_clock_buffer ${name}_repeater$index $::sram_clock_trunk_cell $point $net]
  }
  return $net
}

set port_box [[$block findBTerm core_clk] getBBox]
set root_location [list $sram_clock_root_x [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
set root_net [add_clock_buffer clkbuf_sram_root $sram_clock_trunk_cell $root_location \
  [[$block findBTerm core_clk] getNet]]
foreach {group pattern first_leg} $sram_clock_groups {
  set leaves {}
  foreach iterm $sram_clock_pins {
    if {![string match $pattern [[$iterm getInst] getName]]} {
      continue
    }
    set location [center_of $iterm]
    set index [lsearch -exact [lmap leaf $leaves {
      lassign [lindex $leaf 0] x y
      expr {abs($x - [lindex $location 0]) < 1.0 && abs($y - [lindex $location 1]) <= $sram_pin_pair_reach}
    }] 1]
    if {$index < 0} {
      lappend leaves [list $location [list $iterm]]
    } else {
      lset leaves $index 1 [concat [lindex $leaves $index 1] [list $iterm]]
    }
  }
  set rows {}
  foreach leaf $leaves {
    lassign $leaf location pins
    set center [mean_point [lmap iterm $pins { center_of $iterm }]]
    dict lappend rows [expr {round([lindex $center 1])}] [list $center $pins]
  }
  set leaf_index 0
  set row_index 0
  dict for {- row} $rows {
    set row_name clkbuf_sram_${group}_$row_index
    if {[llength $row] > 1} {
      set junction [mean_point [lmap leaf $row { lindex $leaf 0 }]]
      set feed [clock_run $row_name $root_net $root_location $junction $first_leg]
      set feed [add_clock_buffer $row_name $sram_clock_trunk_cell $junction $feed]
    } else {
      set feed [clock_run $row_name $root_net $root_location [lindex $row 0 0] $first_leg]
    }
    foreach leaf $row {
      lassign $leaf center pins
      set leaf_net [add_clock_buffer clkbuf_sram_${group}_leaf$leaf_index $sram_clock_leaf_cell $center $feed]
      foreach iterm $pins {
        $iterm connect $leaf_net
      }
      incr leaf_index
    }
    incr row_index
  }
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
with_scan_inputs {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clocks cts
report_port_tree cts scan_en
check_supplies $flow_dir/cts/supplies.txt
save_stage cts
