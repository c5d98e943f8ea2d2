# 133 MHZ SPEED GRADE, SCAN SHIFT
# The grade's functional core period, then the mode's constraints, then the
# production stepping's margins, which this grade carries from the start.
set core_period 7.5
source constraints/gjovik_srx_shift.sdc
source constraints/gjovik_srx_eco_stepping.sdc
