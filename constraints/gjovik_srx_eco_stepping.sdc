# PRODUCTION STEPPING
# Read after a mode's base constraints, whose values these replace.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
