// Integrated clock gate of the kit, behind a wrapper.
module srx_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is held open while the reset is asserted, so the registers
  // behind it also take their reset values in a simulation that starts with
  // the reset already low and sees no edge of it.
  logic gate_open;

  assign gate_open = enable | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
