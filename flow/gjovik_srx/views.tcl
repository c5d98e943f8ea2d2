source flow/gjovik_srx/setup.tcl

# DESIGN, ONE CORNER AND MODE
# Each timing view is written in a session of its own, with only its corner's
# libraries loaded, so that no view takes another corner's delays.
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $flow_dir/views
file mkdir $view_dir
read_libraries [list $corner]
read_db $flow_dir/final/gjovik_srx.odb
set ::clock_tree_built 1
read_sdc constraints/gjovik_srx_$mode.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $flow_dir/final/gjovik_srx.spef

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
