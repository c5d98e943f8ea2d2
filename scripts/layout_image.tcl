# Picture of a placed design, from its DEF: openroad -exit scripts/layout_image.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stage_dir $::env(STAGE_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_{512x64,512x32,64x64}_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $stage_dir/gjovik_srx.def

save_image -resolution 2.5 $::env(IMAGE)
