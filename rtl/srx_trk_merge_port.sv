// Merge command register and the combiner's clock enable.
module srx_trk_merge_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       issue,
  input  logic [7:0] issue_frame,
  input  logic [2:0] issue_phone,
  input  logic [2:0] issue_relay,
  input  logic [6:0] issue_phone_seed,
  input  logic [7:0] issue_phone_uap,
  input  logic [6:0] issue_relay_seed,
  input  logic [9:0] issue_length,
  output logic       free,
  output logic       merging,

  output logic       mc_valid,
  input  logic       mc_ready,
  output logic [7:0] mc_frame,
  output logic [2:0] mc_phone,
  output logic [2:0] mc_relay,
  output logic [6:0] mc_phone_seed,
  output logic [7:0] mc_phone_uap,
  output logic [6:0] mc_relay_seed,
  output logic [9:0] mc_length,
  input  logic       mg_done,
  output logic       comb_clk_en
);

  // COMMAND
  // A new command waits for the previous verdict, so merge start and merge
  // verdict events never meet at the status port.
  logic       running;
  logic [3:0] linger;

  assign free = ~mc_valid & ~running;
  assign merging = mc_valid | running;

  logic command_update;
  logic command_clk;

  assign command_update = (issue & ~running) | mc_valid;

  // Command clock gate
  srx_clock_gate u_command_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (command_update),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_valid <= 1'b0;
      mc_frame <= '0;
      mc_phone <= '0;
      mc_relay <= '0;
      mc_phone_seed <= '0;
      mc_phone_uap <= '0;
      mc_relay_seed <= '0;
      mc_length <= '0;
    end else if (issue & free) begin
      mc_valid <= 1'b1;
      mc_frame <= issue_frame;
      mc_phone <= issue_phone;
      mc_relay <= issue_relay;
      mc_phone_seed <= issue_phone_seed;
      mc_phone_uap <= issue_phone_uap;
      mc_relay_seed <= issue_relay_seed;
      mc_length <= issue_length;
    end else if (mc_ready) begin
      mc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (mc_valid & mc_ready) begin
      running <= 1'b1;
    end else if (mg_done) begin
      running <= 1'b0;
    end
  end

  // CLOCK ENABLE
  // The combiner's clock runs eight cycles past the verdict, so that its
  // verdict and write pulses return to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linger <= '0;
    end else if (mg_done) begin
      linger <= 4'd8;
    end else if (linger != 4'd0) begin
      linger <= linger - 4'd1;
    end
  end

  assign comb_clk_en = mc_valid | running | (linger != 4'd0);

endmodule
