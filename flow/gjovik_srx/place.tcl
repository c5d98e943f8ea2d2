source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries
read_db $flow_dir/floorplan/gjovik_srx.odb
read_constraints
set_routing_layers -signal $signal_layers

# SRAM CLOCK LEAD
# Placement times ideal clocks, but the clock stage gives the SRAM clock pins
# a branch of their own that leads the registers by a nanosecond or more. A
# grade that sets placed_sram_lead has the SRAM clock pins timed that much
# early here, so that the repair spends no area on read paths that the branch
# closes.
if {[info exists placed_sram_lead]} {
  set_clock_latency -$placed_sram_lead [get_pins */A_CLK]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAINS
file mkdir $flow_dir/place
source flow/gjovik_srx/scan.tcl
stitch_scan_chains
global_connect

# PORT BUFFERS
# Every input and output that switches gets a buffer next to its pin, scan
# ports included, so they come after the stitch.
with_test_nets {buffer_ports -inputs -outputs}

# RESET TREE
# Left to the repair, the core reset's buffers ran in chains of up to 45
# along the die, and its recovery checks missed by 0.89 ns at placement
# (0.05 ns to spare in run 14). A net that drives more than reset_tree_limit
# reset pins gets a tree instead: its loads are split at the median of their
# longer side until at most eight are left, each such group gets a buffer at
# its centre, and so on up to the driver. The tree's nets are kept from the
# repair.
proc split_by_median {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_median [lrange $sorted 0 [expr {$half - 1}]]] [split_by_median [lrange $sorted $half end]]
}

proc item_of {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set block [ord::get_db_block]
set reset_buffers 0
foreach net [$block getNets] {
  set reset_pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr reset_pins
    }
  }
  if {$reset_pins <= $reset_tree_limit} {
    continue
  }
  set items [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [item_of $iterm]} }]
  set level 0
  while {[llength $items] > 8} {
    set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]
    set next {}
    foreach group [split_by_median $items] {
      set count [llength $group]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / $count}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group { sta::db_to_sta_pin [lindex $item 0] }] \
        -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
      set inst [$block findInst [get_full_name $buffer]]
      set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
      lappend next [list [$inst findITerm A] $x $y]
      incr reset_buffers
    }
    set items $next
    incr level
  }
  set_dont_touch [get_nets [$net getName]]
}
puts "place: $reset_buffers reset tree buffers"

# PIN CHANNEL FAN-OUT
# The design repair clusters loads by distance, so its trees join cells of two
# pin channels that a macro column lies between, whose top carries no
# vertical track. Before it runs, every net that reaches the cells of a pin
# channel and other places gets a buffer for its loads in each such channel,
# and the channels of one row are fed through a buffer at the junction
# between them. The reset, scan enable and write data trees then run along
# the channels, and the repair sees only their parts.
set channel_boxes {}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
foreach lower $macros {
  lassign [macro_box $lower] lower_x0 - lower_x1 lower_y1
  foreach upper $macros {
    lassign [macro_box $upper] upper_x0 upper_y0 upper_x1 -
    set gap [expr {$upper_y0 - $lower_y1}]
    if {abs($upper_x0 - $lower_x0) < 1.0 && abs($upper_x1 - $lower_x1) < 1.0 && abs($gap - $pin_channel) < 1.0} {
      lappend channel_boxes [list $lower_x0 $lower_y1 $lower_x1 $upper_y0]
    }
  }
}

proc channel_of {inst boxes} {
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

proc mean_location {iterms} {
  set points [lmap iterm $iterms { [$iterm getInst] getLocation }]
  set count [llength $points]
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]
}

proc fan_out_buffer {iterms location} {
  set inst [insert_buffer -buffer_cell $::channel_buffer_cell -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
    -location $location -buffer_name channel_fanout -net_name channel_fanout]
  [[ord::get_db_block] findInst [get_full_name $inst]] findITerm A
}

set channel_rows {}
set index 0
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  dict lappend channel_rows [expr {round(($y0 + $y1) / 2)}] $index
  incr index
}

set channel_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend groups [channel_of [$iterm getInst] $channel_boxes] $iterm
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {y channels} $channel_rows {
    set inputs {}
    foreach channel $channels {
      if {[dict exists $groups $channel]} {
        set iterms [dict get $groups $channel]
        lappend inputs [fan_out_buffer $iterms [mean_location $iterms]]
        incr channel_buffers
      }
    }
    if {[llength $inputs] > 1} {
      set centers [lmap channel $channels {
        lassign [lindex $channel_boxes $channel] x0 y0 x1 y1
        expr {($x0 + $x1) / 2}
      }]
      set junction [list [expr {[tcl::mathop::+ {*}$centers] / [llength $centers]}] $y]
      fan_out_buffer $inputs $junction
      incr channel_buffers
    }
  }
}
puts "place: $channel_buffers pin channel and junction fan-out buffers"

# REPAIR AND LEGALIZATION
# One pass of the design repair leaves weak gates on the long register-bus
# and frame-store nets (slews up to 2 ns), so a second pass follows, and the
# setup repair then sizes what the clock tree will not change.
estimate_parasitics -placement
repair_design_with_test_nets
detailed_placement
estimate_parasitics -placement
repair_design_with_test_nets
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# PORT BUFFERS BESIDE THEIR PINS
# The repair leaves some port buffers hundreds of microns from their pins,
# one in the upper slot pin channel 300 um away, and sign-off then reads
# 1.22 ns of slew on the wire that the port drives. Each one farther than
# port_buffer_reach from its pin is put beside the pin, inside the core, where
# the port bands keep rows free, and legalized there.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    if {([string match input* [$inst getName]] || [string match output* [$inst getName]])
        && abs($inst_x - $x) + abs($inst_y - $y) > [ord::microns_to_dbu $port_buffer_reach]} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "place: $moved port buffers put beside their pins"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
check_supplies $flow_dir/place/supplies.txt
save_stage place
