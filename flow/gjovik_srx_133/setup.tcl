# 133 MHZ SPEED GRADE
# Read after the base grade's settings. Outline, pins and power grid stay the
# base's; what differs is listed here with its reason.
set func_sdc constraints/gjovik_srx_133_func.sdc

# POST-ROUTE REPAIR
# The production stepping's core-net transition limit is 0.8 ns.
set postroute_slew_margin 30          ;# percent below the 0.8 ns limit
set postroute_driver_slew 0.6         ;# three quarters of the limit, as 0.9 is of 1.2
