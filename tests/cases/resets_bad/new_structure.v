module gjovik_srx(core_clk, core_rst_n, rf_clk, rf_rst_n, rf_valid, test_mode, smp_valid);
  input core_clk;
  input core_rst_n;
  input rf_clk;
  input rf_rst_n;
  input rf_valid;
  input test_mode;
  output smp_valid;
  wire one;
  wire core_rst_sync_n;
  wire fifo_wr_rst_n;
  wire rf_rst_sync_n;
  wire radio_held;
  wire radio_stop;
  wire capture_next;
  wire \u_clk_rst.u_core_rst.stage1 ;
  wire \u_clk_rst.u_core_rst.stage2 ;
  wire \u_clk_rst.u_fifo_wr_rst.stage1 ;
  wire \u_clk_rst.u_fifo_wr_rst.stage2 ;
  wire \u_clk_rst.u_rf_rst.stage1 ;
  wire \u_clk_rst.u_rf_rst.stage2 ;
  wire \u_clk_rst.u_radio_stop.stage1[0] ;
  wire \u_rx_cdc.capture_valid ;
  wire \u_rx_cdc.write_gray[0] ;
  wire \u_rx_cdc.u_write_sync.stage1[0] ;
  wire \u_rx_cdc.u_write_sync.q[0] ;

  sg13g2_tiehi tie (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_core_rst.stage1$_DFF_PN0_  (
    .Q(\u_clk_rst.u_core_rst.stage1 ),
    .CLK(core_clk),
    .D(one),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_core_rst.stage2$_DFF_PN0_  (
    .Q(\u_clk_rst.u_core_rst.stage2 ),
    .CLK(core_clk),
    .D(\u_clk_rst.u_core_rst.stage1 ),
    .RESET_B(core_rst_n)
  );
  sg13g2_mux2_1 bypass_core (
    .X(core_rst_sync_n),
    .A0(\u_clk_rst.u_core_rst.stage2 ),
    .A1(core_rst_n),
    .S(test_mode)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_fifo_wr_rst.stage1$_DFF_PN0_  (
    .Q(\u_clk_rst.u_fifo_wr_rst.stage1 ),
    .CLK(rf_clk),
    .D(one),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_fifo_wr_rst.stage2$_DFF_PN0_  (
    .Q(\u_clk_rst.u_fifo_wr_rst.stage2 ),
    .CLK(rf_clk),
    .D(\u_clk_rst.u_fifo_wr_rst.stage1 ),
    .RESET_B(core_rst_n)
  );
  sg13g2_mux2_1 bypass_wr (
    .X(fifo_wr_rst_n),
    .A0(\u_clk_rst.u_fifo_wr_rst.stage2 ),
    .A1(core_rst_n),
    .S(test_mode)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_rf_rst.stage1$_DFF_PN0_  (
    .Q(\u_clk_rst.u_rf_rst.stage1 ),
    .CLK(rf_clk),
    .D(one),
    .RESET_B(rf_rst_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_rf_rst.stage2$_DFF_PN0_  (
    .Q(\u_clk_rst.u_rf_rst.stage2 ),
    .CLK(rf_clk),
    .D(\u_clk_rst.u_rf_rst.stage1 ),
    .RESET_B(rf_rst_n)
  );
  sg13g2_mux2_1 bypass_rf (
    .X(rf_rst_sync_n),
    .A0(\u_clk_rst.u_rf_rst.stage2 ),
    .A1(rf_rst_n),
    .S(test_mode)
  );
  sg13g2_inv_1 invert_held (
    .Y(radio_held),
    .A(rf_rst_sync_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_radio_stop.stage1[0]$_DFF_PN0_  (
    .Q(\u_clk_rst.u_radio_stop.stage1[0] ),
    .CLK(rf_clk),
    .D(radio_held),
    .RESET_B(fifo_wr_rst_n)
  );
  sg13g2_dfrbpq_1 \u_clk_rst.u_radio_stop.q[0]$_DFF_PN0_  (
    .Q(radio_stop),
    .CLK(rf_clk),
    .D(\u_clk_rst.u_radio_stop.stage1[0] ),
    .RESET_B(fifo_wr_rst_n)
  );
  sg13g2_nor2b_1 stop_capture (
    .Y(capture_next),
    .A(radio_stop),
    .B_N(rf_valid)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.capture_valid$_DFF_PN0_  (
    .Q(\u_rx_cdc.capture_valid ),
    .CLK(rf_clk),
    .D(capture_next),
    .RESET_B(fifo_wr_rst_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.write_gray[0]$_DFFE_PN0P_  (
    .Q(\u_rx_cdc.write_gray[0] ),
    .CLK(rf_clk),
    .D(\u_rx_cdc.capture_valid ),
    .RESET_B(fifo_wr_rst_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.u_write_sync.stage1[0]$_DFF_PN0_  (
    .Q(\u_rx_cdc.u_write_sync.stage1[0] ),
    .CLK(core_clk),
    .D(\u_rx_cdc.write_gray[0] ),
    .RESET_B(core_rst_sync_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.u_write_sync.q[0]$_DFF_PN0_  (
    .Q(\u_rx_cdc.u_write_sync.q[0] ),
    .CLK(core_clk),
    .D(\u_rx_cdc.u_write_sync.stage1[0] ),
    .RESET_B(core_rst_sync_n)
  );
  sg13g2_dfrbpq_1 \u_rx_cdc.smp_valid$_DFF_PN0_  (
    .Q(smp_valid),
    .CLK(core_clk),
    .D(\u_rx_cdc.u_write_sync.q[0] ),
    .RESET_B(core_rst_sync_n)
  );
endmodule
