# PATHS
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set func_sdc constraints/gjovik_srx_func.sdc

set slot_master RM_IHPSG13_1P_512x64_c2_bm_bist
set frame_master RM_IHPSG13_1P_512x32_c2_bm_bist
set status_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $slot_master $frame_master $status_master]
set macro_lefs [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]
set corner_libs [dict create \
  slow [concat [list $cell_lib] $macro_libs] \
  typ [concat [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
    [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]] \
  fast [concat [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]]

source flow/lib/common.tcl
set_thread_count $::env(THREADS)

# FLOORPLAN
# The outline is frozen from the frozen RTL's cell area after synthesis and
# the scan flop swap (run 04, floorplan stage) and the macros, at 54%.
set plan_cell_area 624692.5
set plan_macro_area 1570187.9
set target_utilization 0.54
set max_utilization 0.60               ;# placed cells and macros, before the clock tree
set outline_aspect 1.5
set notch_x_share 0.35
set notch_y_share 0.40
set core_margin_x 9.6                 ;# 20 sites
set core_margin_y 7.56                ;# 2 rows

array set core_outline [size_outline $plan_cell_area $plan_macro_area $target_utilization $outline_aspect \
  $notch_x_share $notch_y_share $core_margin_x $core_margin_y]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, notch %.2f x %.2f um, core area %.3f mm2" \
  $core_outline(die_width) $core_outline(die_height) $core_outline(width) $core_outline(height) \
  $core_outline(notch_width) $core_outline(notch_height) [expr {$core_outline(core_area) / 1e6}]]

set die_polygon [outline_polygon $core_outline(die_width) $core_outline(die_height) \
  $core_outline(notch_width) $core_outline(notch_height) 0 0]
set core_polygon [outline_polygon $core_outline(die_width) $core_outline(die_height) \
  $core_outline(notch_width) $core_outline(notch_height) $core_margin_x $core_margin_y]

# MACROS
set pin_channel 80.0                  ;# between facing pin edges
set combiner_channel 160.0            ;# between the slot columns
set back_to_back 10.0                 ;# between edges without pins
set macro_halo 5.0                    ;# rows cut around each macro
set notch_keepout 100.0               ;# macros from the notch's inner edges
set corridor 100.0                    ;# free rows above the slot block
set frame_store_offset 150.0          ;# from the west core edge, for the port logic
set frame_pair_gap 40.0

# PLACEMENT REGIONS
set channel_edge 15.0                 ;# free rows along each pin edge, for hold and repair buffers
set packet_width 240.0                ;# east of the slot block, up to the corridor
set packet_depth 700.0
set receive_depth 600.0               ;# below the notch's south edge
set receive_west_reach 280.0          ;# along the notch's west edge, north of the corridor
set receive_north_reach 290.0
set fence_type INCLUSIVE              ;# other cells, buffers above all, may share the rows
set fence_strip 57.6
set fence_gap 9.6
set label_net_limit 12
set label_load_weight 3
set label_passes 40
set region_rules {
  {^u_slots\.(bank_\w+\[[01]\]|g_bank\[[01]\]\.|u_bank[01]\.)} slot_channel0
  {^u_slots\.(bank_\w+\[[23]\]|g_bank\[[23]\]\.|u_bank[23]\.)} slot_channel1
  {^u_slots\.(bank_\w+\[[45]\]|g_bank\[[45]\]\.|u_bank[45]\.)} slot_channel2
  {^u_slots\.(bank_\w+\[[67]\]|g_bank\[[67]\]\.|u_bank[67]\.)} slot_channel3
  {^u_slots\.(port_|ra_data|rb_data)} slot_select
  {^u_(slots|combiner)\.} combiner
  {^u_(rx_cdc|filter|sync|demod)\.} receive
  {^u_packet\.} packet
  {^u_(tracker|regs|hop)\.} control
  {^(u_clk_rst\.|scan_out_gate)} free
}
set region_net_rules {
  {^u_slots\.lower_[ab]\[} slot_lower_select
}
set free_ports {dsp_*}                ;# port registers placed by the pins, outside any fence
set port_buffer_reach 60.0            ;# farthest a port buffer may sit from its pin
set port_band 15.0                    ;# free of logic in global placement, along the west and DSP pins

# PINS
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set pin_end_space 20.0
set pin_length 0.72
set pin_width 0.2
set notch_pin_gap 0.24                ;# Metal2 and Metal3 spacing to the notch

# ROUTING TRACKS
# Pitches in x and y: the site width and a ninth of a row, where pins are
# reached; Metal4 keeps the denser platform pitch for the combiner channel.
set track_pitches {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.42 0.42} Metal5 {0.48 0.42}}

# POWER GRID
set row_height 3.78
set rail_width 0.44
set topmetal1_strap_width 3.0
set topmetal1_strap_pitch 60.0
set metal5_strap_width 2.0
set metal5_strap_pitch 60.48          ;# sixteen rows
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# PLACEMENT
set signal_layers Metal2-Metal5
set place_density 0.60
set channel_buffer_cell sg13g2_buf_4
set reset_tree_limit 1000              ;# reset pins above which a net gets a built tree
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# by level, from the registers up

# CLOCK TREE AND REPAIR
set timing_corners {slow fast}
set clock_cluster_size 8              ;# the kit's fanout limit
set clock_cluster_diameter 60.0
set clock_max_skew 0.25
set clock_useful_skew 0.0             ;# a balanced tree for the registers
set sram_clock_trunk_cell sg13g2_buf_16
set sram_clock_leaf_cell sg13g2_buf_8
set sram_clock_root_x 20.0            ;# the root buffer beside the clock pin
set sram_clock_max_wire 500.0         ;# between repeaters of the SRAM branch
set sram_pin_pair_reach 100.0         ;# clock pins across one pin channel share a leaf
set sram_clock_groups {
  slots   {u_slots.*}   x
  tracker {u_tracker.*} y
}
set setup_margin 0.0
set hold_margin 0.1                   ;# hold into the SRAMs

# ROUTING
set max_wire_length 800.0             ;# repeaters from global route on
# The global router counts every track. With the usual cuts of 0.15 to 0.65
# the junctions of the combiner channel overflow, and only there.
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
# The upper junction of the combiner channel stays near 160% of what detailed
# routing fills in global routing, and the detailed router has cleared it in
# every run but run 08, so global routing goes on past its overflow there.
set global_route_args {-verbose -allow_congestion}
set antenna_cell sg13g2_antennanp
set antenna_margin 10                 ;# percent below the kit's ratios
set antenna_rounds 2
set route_time_limit 3600
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POST-ROUTE REPAIR
set postroute_slew_margin 30          ;# percent below the 1.2 ns limit
set postroute_cap_margin 10
set postroute_driver_slew 0.9         ;# extracted slew above which a driver gets a buffer

# SCAN
set scan_chain_count 8
set rf_scan_chain 7                   ;# the rf_clk flops' own chain
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_output_gate sg13g2_and2_1
set scan_region_order {control slot_channel1 slot_select slot_lower_select combiner slot_channel0 slot_channel2 slot_channel3 packet receive free}

# SPEED GRADE
# A derivative grade's own settings, named by GRADE_SETUP, are read last and
# replace the values above that its layout changes.
if {[info exists ::env(GRADE_SETUP)] && $::env(GRADE_SETUP) ne ""} {
  source $::env(GRADE_SETUP)
}
