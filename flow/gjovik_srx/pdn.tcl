# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails join the TopMetal1 straps through full via stacks. A Metal5 strap over
# a rail blocks that stack, whatever its net, and a Metal1 to Metal5 connect
# over a parallel rail fills Metal2 to Metal4 along its whole length. So the
# Metal5 straps lie halfway between two rails, clear of the stacks, and join
# the TopMetal1 straps above them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset [expr {$row_height / 2}] -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset [expr {$topmetal1_strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them
# and rise to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins -halo {1.0 1.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
