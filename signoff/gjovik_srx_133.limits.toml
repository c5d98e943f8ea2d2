# Gjovik-SRX 133 MHz speed grade, its own layout: 7.5 ns at the slow corner, IHP SG13G2,
# with the production stepping's margins from the start (60 ps hold uncertainty, 0.8 ns
# core-net transition limit). Every other limit is the base grade's.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_slew_ns = 0.8                # core-net transition limit of the production stepping
max_delay_ns = 7.5               # each crossing and asynchronous input within one core period

# CLOCKS

[[timing.clock]]                 # scan shift at 25 MHz, both clocks
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]                 # radio front end clock
name = "rf_clk"
modes = ["func"]
period_ns = 31.25

[[timing.clock]]                 # core clock, and the uncertainty of every clock in every mode
name = "*"
period_ns = 7.5
uncertainty_ns = [0.06, 0.25]

# PORTS

[[timing.port]]                  # radio front end, timed at the rf_clk pin
name = ["rf_i*", "rf_q*", "rf_valid"]
modes = ["func"]
input_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]                  # link controller, west edge
name = "lc_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]                  # audio DSP, south edge
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]                  # register port, west edge
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]                  # every port in scan shift
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]                  # drive and load of every port
name = "*"
driver = "sg13g2_buf_2"
load_ff = 25

# THROUGHPUT

[[goal]]                         # a 679-byte 2-DH5 merge: 342 reads, verdict at most 6 cycles after the last
figure = "bench_merge_cycles"
max = 347

# OUTLINE

[[goal]]                         # fixed at RTL freeze: 54% starting utilization of the L-shaped core, bounding box 2,681.76 x 1,791.72 um
figure = "die_area_um2"
max = 4805000

# POWER

[[goal]]                         # the workload at the typical corner; release 1.1 drew 41.4 mW, 93% of it in register clock pins and the clock tree
figure = "power_mw"
max = 25.0
