# Gjovik-SRX ECO revision limits, from the requirements: the production
# stepping raises hold uncertainty to 60 ps and lowers the core-net transition
# limit to 0.8 ns. The transition limit is set in the ECO revision's
# constraints, since an included file cannot lower max_slew_ns.

# CLOCKS

[[timing.clock]]                 # both modes
name = "core_clk"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]                 # both modes
name = "rf_clk"
uncertainty_ns = [0.06, 0.25]
