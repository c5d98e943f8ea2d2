module gjovik_srx(core_clk, core_rst_n, rf_clk, rf_rst_n, rf_valid, test_mode, smp_valid);
  input core_clk;
  input core_rst_n;
  input rf_clk;
  input rf_rst_n;
  input rf_valid;
  input test_mode;
  output smp_valid;
  wire fifo_rst_n;
  wire one;
  wire \u_clk_rst.u_fifo_rd_rst.stage1 ;
  wire \u_clk_rst.u_fifo_rd_rst.stage2 ;
  wire \u_clk_rst.u_rf_rst.stage1 ;
  wire \u_clk_rst.u_rf_rst.stage2 ;
  wire fifo_rd_rst_n;
  wire rf_rst_sync_n;
  wire \u_rx_cdc.capture_valid ;
  wire \u_rx_cdc.write_gray[0] ;
  wire \u_rx_cdc.u_write_sync.stage1[0] ;
  wire \u_rx_cdc.u_write_sync.q[0] ;

  sg13g2_tiehi tie (
    .L_HI(one)
  );
  sg13g2_and2_1 gate_fifo_rst (
    .X(fifo_rst_n),
    .A(rf_rst_n),
    .B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_fifo_rd_rst.stage1$_DFF_PN0_  (
    .Q(\u_clk_rst.u_fifo_rd_rst.stage1 ),
    .CLK(core_clk),
    .D(one),
    .RESET_B(fifo_rst_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_fifo_rd_rst.stage2$_DFF_PN0_  (
    .Q(\u_clk_rst.u_fifo_rd_rst.stage2 ),
    .CLK(core_clk),
    .D(\u_clk_rst.u_fifo_rd_rst.stage1 ),
    .RESET_B(fifo_rst_n)
  );
  sg13g2_mux2_1 bypass_rd (
    .X(fifo_rd_rst_n),
    .A0(\u_clk_rst.u_fifo_rd_rst.stage2 ),
    .A1(fifo_rst_n),
    .S(test_mode)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_rf_rst.stage1$_DFF_PN0_  (
    .Q(\u_clk_rst.u_rf_rst.stage1 ),
    .CLK(rf_clk),
    .D(one),
    .RESET_B(fifo_rst_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_rf_rst.stage2$_DFF_PN0_  (
    .Q(\u_clk_rst.u_rf_rst.stage2 ),
    .CLK(rf_clk),
    .D(\u_clk_rst.u_rf_rst.stage1 ),
    .RESET_B(fifo_rst_n)
  );
  sg13g2_mux2_1 bypass_rf (
    .X(rf_rst_sync_n),
    .A0(\u_clk_rst.u_rf_rst.stage2 ),
    .A1(fifo_rst_n),
    .S(test_mode)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.capture_valid$_DFF_PN0_  (
    .Q(\u_rx_cdc.capture_valid ),
    .CLK(rf_clk),
    .D(rf_valid),
    .RESET_B(rf_rst_sync_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.write_gray[0]$_DFFE_PN0P_  (
    .Q(\u_rx_cdc.write_gray[0] ),
    .CLK(rf_clk),
    .D(\u_rx_cdc.capture_valid ),
    .RESET_B(rf_rst_sync_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.u_write_sync.stage1[0]$_DFF_PN0_  (
    .Q(\u_rx_cdc.u_write_sync.stage1[0] ),
    .CLK(core_clk),
    .D(\u_rx_cdc.write_gray[0] ),
    .RESET_B(fifo_rd_rst_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.u_write_sync.q[0]$_DFF_PN0_  (
    .Q(\u_rx_cdc.u_write_sync.q[0] ),
    .CLK(core_clk),
    .D(\u_rx_cdc.u_write_sync.stage1[0] ),
    .RESET_B(fifo_rd_rst_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.smp_valid$_DFF_PN0_  (
    .Q(smp_valid),
    .CLK(core_clk),
    .D(\u_rx_cdc.u_write_sync.q[0] ),
    .RESET_B(fifo_rd_rst_n)
  );
endmodule
