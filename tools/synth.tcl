# Synthesis script for gatesyn, run from the repository root.
# Words: MODE (netlist or count) OUT_DIR FILTER_TAPS THREADS SDC RTL files...
lassign $argv mode out_dir filter_taps threads sdc_file
set rtl_files [lrange $argv 5 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# LIBRARIES
# Cells first, because the first Liberty file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flops come in after the floorplan, so plain flops only here.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# DESIGN
set_thread_count $threads
read_rtl -top gjovik_srx -parameter FILTER_TAPS=$filter_taps $rtl_files

# Every register of the source keeps its own flip-flop, so the sign-off
# comparison with the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count run keeps each unit apart, so that its cells carry its name.
if {$mode eq "count"} {
  set_keep_hierarchy {srx_clk_rst srx_regs srx_hop srx_rx_cdc srx_filter srx_demod srx_sync srx_packet srx_slots srx_combiner srx_tracker}
}

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# BUILD
if {$mode eq "count"} {
  synthesize -effort low
  write_netlist -flat -paths $out_dir/hierarchical.v
} else {
  synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
  write_netlist -flat $out_dir/gjovik_srx.v
  write_register_record -flat $out_dir/registers.txt

  report_cell_usage > $out_dir/cell_usage.txt
  report_design_area > $out_dir/area.txt
  report_checks -path_count 20 > $out_dir/timing.txt
  report_wns > $out_dir/wns.txt
  report_tns >> $out_dir/wns.txt
}
