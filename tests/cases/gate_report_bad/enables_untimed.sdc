# The functional constraints with the clock-gating checks of the kit's gate
# disabled, so that no enable is timed: the gate report must fail.
source constraints/gjovik_srx_func.sdc
set_disable_timing -from CLK -to GATE [get_lib_cells */sg13g2_slgcp_1]
