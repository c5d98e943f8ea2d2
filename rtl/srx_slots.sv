// Eight soft-bit slot banks with one write port and two read ports.
module srx_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sw_en,
  input  logic [2:0]  sw_slot,
  input  logic [8:0]  sw_addr,
  input  logic [63:0] sw_data,
  input  logic        ra_en,
  input  logic [2:0]  ra_slot,
  input  logic [8:0]  ra_addr,
  output logic [63:0] ra_data,
  input  logic        rb_en,
  input  logic [2:0]  rb_slot,
  input  logic [8:0]  rb_addr,
  output logic [63:0] rb_data
);

  // One bit per bank: packed vectors (RTL conventions in the plan).
  logic [7:0]  bank_men;
  logic [7:0]  bank_wen;
  logic [8:0]  bank_addr    [8];
  logic [63:0] bank_din     [8];
  logic [63:0] bank_dout    [8];
  logic [7:0]  bank_read;           // read taken by the macro last edge
  logic [7:0]  capture_clk;
  logic [7:0]  bank_access;
  logic [3:0]  pair_clk;
  logic [63:0] bank_capture [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        write_hit;
    logic        read_a_hit;
    logic        read_b_hit;
    logic [63:0] capture;

    // BANK INPUT REGISTERS
    assign write_hit   = sw_en & (sw_slot == 3'(b));
    assign read_a_hit  = ra_en & (ra_slot == 3'(b));
    assign read_b_hit  = rb_en & (rb_slot == 3'(b));
    assign bank_access[b] = write_hit | read_a_hit | read_b_hit | bank_men[b];

    // Bank pair input clock gate
    if (b % 2 == 0) begin : g_pair
      srx_clock_gate u_pair_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (bank_access[b] | bank_access[b + 1]),
        .test_enable (scan_en),
        .gated_clk   (pair_clk[b / 2])
      );
    end

    always_ff @(posedge pair_clk[b / 2] or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[b]  <= 1'b0;
        bank_wen[b]  <= 1'b0;
        bank_addr[b] <= '0;
        bank_din[b]  <= '0;
      end else begin
        bank_men[b] <= write_hit | read_a_hit | read_b_hit;
        if (write_hit) begin
          bank_wen[b]  <= 1'b1;
          bank_addr[b] <= sw_addr;
          bank_din[b]  <= sw_data;
        end else if (read_a_hit) begin
          bank_wen[b]  <= 1'b0;
          bank_addr[b] <= ra_addr;
        end else if (read_b_hit) begin
          bank_wen[b]  <= 1'b0;
          bank_addr[b] <= rb_addr;
        end
      end
    end

    // READ DATA CAPTURE
    // The capture register takes dout with no logic in between, because only
    // about 1.2 ns is left after the macro. Its clock runs only after a read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read[b] <= 1'b0;
      end else begin
        bank_read[b] <= bank_men[b] & ~bank_wen[b];
      end
    end

    // Closed in reset
    srx_clock_gate u_capture_gate (
      .clk         (clk),
      .reset_n     (1'b1),
      .enable      (bank_read[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= bank_dout[b];
      end
    end

    assign bank_capture[b] = capture;
  end

  // SLOT BANKS
  srx_sram_512x64 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[0]),
    .wen     (bank_wen[0]),
    .addr    (bank_addr[0]),
    .din     (bank_din[0]),
    .dout    (bank_dout[0])
  );

  srx_sram_512x64 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[1]),
    .wen     (bank_wen[1]),
    .addr    (bank_addr[1]),
    .din     (bank_din[1]),
    .dout    (bank_dout[1])
  );

  srx_sram_512x64 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[2]),
    .wen     (bank_wen[2]),
    .addr    (bank_addr[2]),
    .din     (bank_din[2]),
    .dout    (bank_dout[2])
  );

  srx_sram_512x64 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[3]),
    .wen     (bank_wen[3]),
    .addr    (bank_addr[3]),
    .din     (bank_din[3]),
    .dout    (bank_dout[3])
  );

  srx_sram_512x64 u_bank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[4]),
    .wen     (bank_wen[4]),
    .addr    (bank_addr[4]),
    .din     (bank_din[4]),
    .dout    (bank_dout[4])
  );

  srx_sram_512x64 u_bank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[5]),
    .wen     (bank_wen[5]),
    .addr    (bank_addr[5]),
    .din     (bank_din[5]),
    .dout    (bank_dout[5])
  );

  srx_sram_512x64 u_bank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[6]),
    .wen     (bank_wen[6]),
    .addr    (bank_addr[6]),
    .din     (bank_din[6]),
    .dout    (bank_dout[6])
  );

  srx_sram_512x64 u_bank7 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank_men[7]),
    .wen     (bank_wen[7]),
    .addr    (bank_addr[7]),
    .din     (bank_din[7]),
    .dout    (bank_dout[7])
  );

  // READ PORT SELECTION
  // Bit 0 is the bank input stage, 1 the macro read, 2 the capture.
  logic [2:0]      port_a_valid;
  logic [2:0][2:0] port_a_slot;
  logic [2:0]      port_b_valid;
  logic [2:0][2:0] port_b_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_valid <= '0;
      port_a_slot  <= '0;
      port_b_valid <= '0;
      port_b_slot  <= '0;
    end else begin
      port_a_valid <= {port_a_valid[1:0], ra_en};
      port_a_slot  <= {port_a_slot[1:0], ra_slot};
      port_b_valid <= {port_b_valid[1:0], rb_en};
      port_b_slot  <= {port_b_slot[1:0], rb_slot};
    end
  end

  // The banks of the lower pin channels are selected apart, beside the lower
  // junction of the combiner channel, so that one word a port climbs past the
  // upper banks instead of four. The kept wires hold that split through
  // synthesis.
  (* keep *) logic [63:0] lower_a;
  (* keep *) logic [63:0] lower_b;
  logic [63:0] upper_a;
  logic [63:0] upper_b;

  always_comb begin
    lower_a = '0;
    lower_b = '0;
    upper_a = '0;
    upper_b = '0;
    for (int b = 0; b < 8; b++) begin
      if (b % 4 < 2) begin
        lower_a = lower_a | (bank_capture[b] & {64{port_a_slot[2] == 3'(b)}});
        lower_b = lower_b | (bank_capture[b] & {64{port_b_slot[2] == 3'(b)}});
      end else begin
        upper_a = upper_a | (bank_capture[b] & {64{port_a_slot[2] == 3'(b)}});
        upper_b = upper_b | (bank_capture[b] & {64{port_b_slot[2] == 3'(b)}});
      end
    end
  end

  logic read_data_write;
  logic read_data_clk;

  assign read_data_write = port_a_valid[2] | port_b_valid[2];

  // Read data clock gate
  srx_clock_gate u_read_data_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (read_data_write),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_data <= '0;
      rb_data <= '0;
    end else begin
      if (port_a_valid[2]) begin
        ra_data <= lower_a | upper_a;
      end
      if (port_b_valid[2]) begin
        rb_data <= lower_b | upper_b;
      end
    end
  end

endmodule
