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

source flow/lib/common.tcl
set_thread_count $::env(THREADS)

# FLOORPLAN
# First numbers of the plan: 0.62 mm2 of cells and 1.57 mm2 of macros at 54%.
set plan_cell_area 620000.0
set plan_macro_area 1570189.0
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
set combiner_channel 120.0            ;# between the slot columns
set back_to_back 10.0                 ;# between edges without pins
set macro_halo 5.0                    ;# rows cut around each macro
set notch_keepout 100.0               ;# macros from the notch's inner edges
set corridor 100.0                    ;# free rows above the slot block
set frame_store_offset 150.0          ;# from the west core edge, for the port logic
set frame_pair_gap 40.0

# PINS
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set pin_end_space 20.0

# POWER GRID
set rail_width 0.44
set topmetal1_strap_width 3.0
set topmetal1_strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# PLACEMENT
set signal_layers Metal2-TopMetal1
set place_density 0.60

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
