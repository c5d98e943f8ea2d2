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
  output logic fifo_rd_rst_n,
  output logic rf_rst_sync_n,
  output logic rx_clk,
  output logic comb_clk,
  output logic hop_clk
);

  // RESETS
  // Either reset clears both sides of the sample FIFO, so neither side can
  // read stale pointers after the other side alone was reset.
  logic fifo_rst_n;

  assign fifo_rst_n = core_rst_n & rf_rst_n;

  srx_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  srx_reset_sync u_fifo_rd_rst (
    .clk       (core_clk),
    .rst_in_n  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_rd_rst_n)
  );

  srx_reset_sync u_rf_rst (
    .clk       (rf_clk),
    .rst_in_n  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rf_rst_sync_n)
  );

  // CLOCK GATES
  srx_clock_gate u_rx_gate (
    .clk         (core_clk),
    .enable      (rx_clk_en),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  srx_clock_gate u_comb_gate (
    .clk         (core_clk),
    .enable      (comb_clk_en),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  srx_clock_gate u_hop_gate (
    .clk         (core_clk),
    .enable      (hop_clk_en),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

endmodule
