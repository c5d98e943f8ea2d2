# Two neighbouring flops of a chain trade places in the netlist.
s/ \\u_clk_rst\.u_fifo_wr_rst\.stage1\$_DFF_PN0_ / \\scan_case_swap /
s/ \\u_clk_rst\.u_fifo_wr_rst\.stage2\$_DFF_PN0_ / \\u_clk_rst.u_fifo_wr_rst.stage1$_DFF_PN0_ /
s/ \\scan_case_swap / \\u_clk_rst.u_fifo_wr_rst.stage2$_DFF_PN0_ /
