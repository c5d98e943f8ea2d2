# The report lists two neighbouring flops in the wrong order.
/^  u_clk_rst\.u_fifo_wr_rst\.stage1\$_DFF_PN0_$/{N;s/\(.*\)\n\(.*\)/\2\n\1/}
