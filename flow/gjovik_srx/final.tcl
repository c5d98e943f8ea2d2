source flow/gjovik_srx/setup.tcl

# DESIGN
read_libraries $timing_corners
read_db $flow_dir/postroute/gjovik_srx.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
file mkdir $flow_dir/final

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $flow_dir/final/supplies.txt

# FENCES
# The fences guided placement only. Repairs after routing may leave a cell of a
# group just beside its fence, so the routed database keeps no groups.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final

# CHECKS
drt::check_drc -output_file $flow_dir/final/drc.rpt
check_antennas -report_file $flow_dir/final/antennas.txt
source $::env(PNR_HOOKS)
report_routed_wiring $flow_dir/final/wiring.txt
report_wire_length -summary -detailed_route

# TIMING ON EXTRACTED WIRES
# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $flow_dir/final/gjovik_srx.spef
read_spef $flow_dir/final/gjovik_srx.spef
report_stage final
report_clocks final
