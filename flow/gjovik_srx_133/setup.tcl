# 133 MHZ SPEED GRADE
# Read after the base grade's settings. Outline, pins and power grid stay the
# base's; what differs is listed here with its reason.
set func_sdc constraints/gjovik_srx_133_func.sdc

# PLACEMENT
# The SRAM read paths missed by up to 0.795 ns at placement with ideal clocks
# (run 20), where the clock stage's SRAM branch leads the registers by 1.25 ns
# or more; placement counts the plan's lead of 1 ns.
set placed_sram_lead 1.0

# POST-ROUTE REPAIR
# The production stepping's core-net transition limit is 0.8 ns.
set postroute_slew_margin 30          ;# percent below the 0.8 ns limit
set postroute_driver_slew 0.6         ;# three quarters of the limit, as 0.9 is of 1.2
# Resized against the lower limit, two to three registers of the tracker's
# table moved 440 to 500 um from their clock leaves in legalization, and
# one broke the 150 ps clock-pin slew at typical (run 20).
set postroute_keep_registers 1
# A one-drive buffer on an 800 um net read 0.72 ns after the repair and
# 0.81 ns at sign-off (run 20): a second round buffers such drivers.
set postroute_rounds 2
# Sign-off's slow corner has 12% more wire capacitance than the flow's
# extraction, and read the grade's late paths 0.23 to 0.25 ns slower (run 22).
set postroute_setup_margin 0.3
