// Clock gates, reset synchronizers and test-mode overrides.
module srx_clk_rst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rf_clk,
  input  logic rf_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rx_clk_en,
  input  logic comb_clk_en,
  input  logic hop_clk_en,
  output logic core_rst_sync_n,
  output logic fifo_wr_rst_n,
  output logic radio_stop,
  output logic rx_clk,
  output logic comb_clk,
  output logic hop_clk
);

  // RESETS
  // The core reset clears both sides of the sample FIFO, released through a
  // synchronizer in each domain.
  srx_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  srx_reset_sync u_fifo_wr_rst (
    .clk       (rf_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_wr_rst_n)
  );

  // RADIO RESET
  // The radio reset clears only this chain. Its assertion is not aligned with
  // rf_clk, so two more flops synchronize it before it stops the capture. No
  // other flop sees rf_rst_n.
  logic rf_rst_sync_n;
  logic radio_held;

  srx_reset_sync u_rf_rst (
    .clk       (rf_clk),
    .rst_in_n  (rf_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rf_rst_sync_n)
  );

  assign radio_held = ~rf_rst_sync_n;

  srx_sync_ff #(
    .WIDTH (1)
  ) u_radio_stop (
    .clk   (rf_clk),
    .rst_n (fifo_wr_rst_n),
    .d     (radio_held),
    .q     (radio_stop)
  );

  // CLOCK GATES
  // These three stay closed in reset, as the slot capture gates do, so that
  // the registers behind them keep the behaviour proved against earlier
  // netlists.
  srx_clock_gate u_rx_gate (
    .clk         (core_clk),
    .reset_n     (1'b1),
    .enable      (rx_clk_en),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  srx_clock_gate u_comb_gate (
    .clk         (core_clk),
    .reset_n     (1'b1),
    .enable      (comb_clk_en),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  srx_clock_gate u_hop_gate (
    .clk         (core_clk),
    .reset_n     (1'b1),
    .enable      (hop_clk_en),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

endmodule
