source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries
read_verilog $::env(NETLIST)
link_design gjovik_srx

# OUTLINE
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

# Signal layers take the site and row pitches, so tracks meet the cells'
# pins and the rows; the top metals keep the platform's tracks.
dict for {layer pitches} $track_pitches {
  make_tracks $layer -x_offset 0 -x_pitch [lindex $pitches 0] -y_offset 0 -y_pitch [lindex $pitches 1]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_outline(height)}]
set notch_left [expr {$core_outline(die_width) - $core_outline(notch_width)}]
set notch_bottom [expr {$core_outline(die_height) - $core_outline(notch_height)}]

# SLOT BLOCK
# Two columns of four banks against the south and west core edges. Each pair
# faces a shared pin channel: the lower bank is mirrored so its pins face up.
set slot_banks [find_macros $slot_master u_slots.*]
set slot_width [ord::dbu_to_microns [[[lindex $slot_banks 0] getMaster] getWidth]]
set slot_height [ord::dbu_to_microns [[[lindex $slot_banks 0] getMaster] getHeight]]
set slot_pair_pitch [snap_up [expr {2 * $slot_height + $pin_channel + $back_to_back}] 3.78]
set slot_column_pitch [snap_up [expr {$slot_width + $combiner_channel}] 0.48]

foreach bank $slot_banks {
  set index [string range [lindex [split [$bank getName] .] 1] end end]
  set column [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set x [expr {$core_left + $column * $slot_column_pitch}]
  set lower_y [expr {$core_bottom + $pair * $slot_pair_pitch}]
  if {$index % 2 == 0} {
    place_macro_at $bank $x $lower_y MX
  } else {
    place_macro_at $bank $x [snap_up [expr {$lower_y + $slot_height + $pin_channel}] 3.78] R0
  }
}

# FRAME STORE AND STATUS TABLE
# Two facing pairs along the north edge, with the status table below them,
# its pins toward the tracker's rows. A band along the west edge stays free
# for the port logic.
set frames [find_macros $frame_master u_tracker.*]
set frame_width [ord::dbu_to_microns [[[lindex $frames 0] getMaster] getWidth]]
set frame_height [ord::dbu_to_microns [[[lindex $frames 0] getMaster] getHeight]]
set frame_left [snap_up [expr {$core_left + $frame_store_offset}] 0.48]
set frame_upper_y [snap_down [expr {$core_top - $frame_height}] 3.78]
set frame_lower_y [snap_down [expr {$frame_upper_y - $pin_channel - $frame_height}] 3.78]

foreach frame $frames {
  set index [string range [lindex [split [$frame getName] .] 1] end end]
  set x [snap_up [expr {$frame_left + ($index / 2) * ($frame_width + $frame_pair_gap)}] 0.48]
  if {$index % 2 == 0} {
    place_macro_at $frame $x $frame_lower_y MX
  } else {
    place_macro_at $frame $x $frame_upper_y R0
  }
}

set status [find_macros $status_master u_tracker.*]
set status_height [ord::dbu_to_microns [[[lindex $status 0] getMaster] getHeight]]
place_macro_at [lindex $status 0] $frame_left [snap_down [expr {$frame_lower_y - $back_to_back - $status_height}] 3.78] R0

# ROWS AND CHANNELS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set west_ports [port_bits {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata reg_irq
  lc_slot_start lc_slot_kind lc_slot_clk lc_hop_valid lc_hop_channel lc_status_valid lc_status_code lc_status_info
  lc_msg_in_data lc_msg_in_valid lc_msg_in_ready lc_msg_out_data lc_msg_out_valid lc_msg_out_ready
  core_clk core_rst_n test_mode scan_en scan_in scan_out}]
set slot_top [lindex [macro_box [lindex $slot_banks 3]] 3]
place_ports_along $west_ports $horizontal_pin_layer 0 [expr {$core_top - $pin_end_space}] 0 [expr {$slot_top + $pin_end_space}] 1

set combiner_left [expr {$core_left + $slot_width}]
set dsp_ports [port_bits {dsp_data dsp_valid dsp_ready dsp_first dsp_last}]
place_ports_along $dsp_ports $vertical_pin_layer [expr {$combiner_left + $pin_end_space}] 0 \
  [expr {$combiner_left + $combiner_channel - $pin_end_space}] 0 1

set radio_south [port_bits {rf_i}]
set radio_west [port_bits {rf_clk rf_rst_n rf_valid rf_q}]
# The router takes the notch for an obstruction, so the radio pins keep a
# spacing away from its edges.
set radio_edge_y [expr {$notch_bottom - $notch_pin_gap}]
set radio_edge_x [expr {$notch_left - $notch_pin_gap}]
place_ports_along $radio_south $vertical_pin_layer [expr {$notch_left + $pin_end_space}] $radio_edge_y \
  [expr {$notch_left + $pin_end_space + 160}] $radio_edge_y -1
place_ports_along $radio_west $horizontal_pin_layer $radio_edge_x [expr {$notch_bottom + $pin_end_space}] \
  $radio_edge_x [expr {$notch_bottom + $pin_end_space + 200}] -1

# SCAN FLOPS
source flow/gjovik_srx/scan.tcl
replace_scan_flops
read_constraints

# PLACEMENT REGIONS
# Fences follow the macros. Most of the corridor above the slot block, the rows
# along each pin edge and the south-east corner stay free.
source flow/gjovik_srx/regions.tcl
set slot_right [lindex [macro_box [lindex $slot_banks 7]] 2]
set slot_top [lindex [macro_box [lindex $slot_banks 7]] 3]
set column_gap_left [expr {[lindex [macro_box [lindex $slot_banks 0]] 2] + $macro_halo}]
set column_gap_right [expr {[lindex [macro_box [lindex $slot_banks 4]] 0] - $macro_halo}]
set core_right [expr {$core_left + $core_outline(width)}]
set ledge [expr {$core_bottom + $core_outline(height) - $core_outline(notch_height)}]
set step [expr {$core_right - $core_outline(notch_width)}]
set corridor_top [expr {$slot_top + $corridor}]
lassign [macro_box [lindex $status 0]] - status_bottom - -
lassign [macro_box [lindex $frames 0]] frame_left - frame_right frame_channel_bottom
lassign [macro_box [lindex $frames 1]] - frame_channel_top - -
set frame_right [lindex [macro_box [lindex $frames end]] 2]
set receive_west [expr {$step - $receive_west_reach}]

# The read ports select among the eight banks between the junctions. The
# lower banks' capture buses turn up into the lower half of that channel,
# where their selection sits; the upper banks' turn down into the upper half,
# which reaches up to the top of the upper junction and holds the read port
# registers. Only the lower selection's two words pass between the halves.
# The combiner fills the channel above the upper junction and stays out of
# the corridor, which keeps its tracks for the wires that cross it.
lassign [macro_box [lindex $slot_banks 1]] - lower_junction_top - -
lassign [macro_box [lindex $slot_banks 2]] - - - upper_junction_bottom
lassign [macro_box [lindex $slot_banks 3]] - upper_junction_top - -
set select_middle [expr {($lower_junction_top + $upper_junction_bottom) / 2}]
set lower_select_boxes [list [list $column_gap_left [expr {$lower_junction_top + $channel_edge}] $column_gap_right \
  [expr {$select_middle - $fence_gap / 2}] y]]
set select_boxes [list [list $column_gap_left [expr {$select_middle + $fence_gap / 2}] $column_gap_right \
  $upper_junction_top y]]
set combiner_boxes [list [list $column_gap_left [expr {$upper_junction_top + $fence_gap}] $column_gap_right $slot_top y]]

set fence_boxes [list \
  slot_lower_select $lower_select_boxes \
  slot_select $select_boxes \
  combiner $combiner_boxes \
  packet [list [list [expr {$slot_right + $fence_gap}] [expr {$ledge - $packet_depth}] \
    [expr {$slot_right + $packet_width}] $ledge x]] \
  receive [list \
    [list [expr {$slot_right + $packet_width + $fence_gap}] [expr {$ledge - $receive_depth}] $core_right $ledge x] \
    [list $receive_west $corridor_top $step [expr {$ledge + $receive_north_reach}] x]] \
  control [list \
    [list $core_left $corridor_top [expr {$receive_west - $fence_gap}] [expr {$status_bottom - $macro_halo}] x] \
    [list $core_left [expr {$status_bottom - $macro_halo}] [expr {$frame_left - $macro_halo}] $core_top y] \
    [list $frame_left [expr {$frame_channel_bottom + $channel_edge}] $frame_right [expr {$frame_channel_top - $channel_edge}] x]]]
set channel 0
foreach {lower upper} $slot_banks {
  lassign [macro_box $lower] x0 - x1 channel_bottom
  lassign [macro_box $upper] - channel_top - -
  lappend fence_boxes slot_channel$channel \
    [list [list $x0 [expr {$channel_bottom + $channel_edge}] $x1 [expr {$channel_top - $channel_edge}] x]]
  incr channel
}

make_fences $fence_boxes [label_instances [free_port_insts $free_ports]]

# PORT BANDS
# Global placement leaves a band along the west pins and the DSP pins to the
# port buffers that come after it. Without them the buffers are legalized
# hundreds of microns away, in the slot pin channels, whose wires then cross
# the banks' edges.
block_placement $core_left [expr {$slot_top + $macro_halo}] [expr {$core_left + $port_band}] $core_top 1
block_placement $column_gap_left $core_bottom $column_gap_right [expr {$core_bottom + $port_band}] 1

# POWER GRID
source flow/gjovik_srx/pdn.tcl

report_stage floorplan
save_stage floorplan
