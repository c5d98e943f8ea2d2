source flow/gjovik_srx/setup.tcl

# DESIGN, ONE CORNER AND MODE
# Each timing view is written in a session of its own, with only its corner's
# libraries loaded, so that no view takes another corner's delays.
set corner $::env(CORNER)
set mode $::env(MODE)
set layout_dir $::env(LAYOUT_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_libraries [list $corner]
read_db $layout_dir/gjovik_srx.odb
set ::clock_tree_built 1

# The constraints drive every input from a cell of the slow library, which
# a timing model would count into each input arc and the written constraints
# would name at every corner. Their set_driving_cell lines are skipped here,
# so that the chip's own drivers apply.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $view_dir/gjovik_srx_$corner.spef

# TIMING VIEW
if {$mode eq "func"} {
  write_timing_model -corner $corner -library_name gjovik_srx_$corner $view_dir/gjovik_srx_$corner.lib
}

# CONSTRAINTS, ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_sdc -no_timestamp $view_dir/gjovik_srx_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/gjovik_srx.lef
  write_verilog $view_dir/gjovik_srx.v
}
