# SPEED GRADE
# The functional core period is the one timing value that sets a speed grade
# apart: it clocks core_clk in the functional mode and bounds every crossing
# and asynchronous input in both modes (common constraints), scan shift too.
# A derivative's constraints set it before they read the modes' files; without
# that, the 118 MHz grade's period holds.
if {![info exists core_period]} {
  set core_period 8.474
}
