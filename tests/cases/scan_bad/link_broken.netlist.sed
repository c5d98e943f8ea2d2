# One scan input is tied low, so the chain is cut there.
/ \\u_clk_rst\.u_fifo_wr_rst\.stage2\$_DFF_PN0_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
