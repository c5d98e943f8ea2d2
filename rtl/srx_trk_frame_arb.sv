// Frame-store access: per-macro arbitration, input registers and read capture.
module srx_trk_frame_arb (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cw_en,
  input  logic [2:0]           cw_buf,
  input  logic [7:0]           cw_addr,
  input  logic [31:0]          cw_data,

  input  logic                 fw_valid,
  output logic                 fw_ready,
  input  logic [2:0]           fw_buf,
  input  logic [7:0]           fw_addr,
  input  logic [31:0]          fw_data,

  input  logic                 rd_req,
  input  logic [2:0]           rd_buf,
  input  logic [7:0]           rd_addr,
  output logic                 rd_grant,
  output logic                 rd_valid,
  output logic [31:0]          rd_data,

  output logic [3:0]           frame_men,
  output logic [3:0]           frame_wen,
  output logic [3:0][8:0]      frame_addr,
  output logic [3:0][31:0]     frame_din,
  input  logic [3:0][31:0]     frame_dout
);

  // ARBITRATION
  // Combiner writes never wait, packet writes wait for them, and DSP reads
  // take what is left.
  logic [3:0] cw_hit;
  logic [3:0] fw_hit;
  logic [3:0] rd_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      cw_hit[m] = cw_en & (cw_buf[2:1] == 2'(m));
      fw_hit[m] = fw_valid & (fw_buf[2:1] == 2'(m));
      rd_hit[m] = rd_req & (rd_buf[2:1] == 2'(m));
    end
  end

  assign fw_ready = ~(cw_en & (cw_buf[2:1] == fw_buf[2:1]));
  assign rd_grant = rd_req & ~(cw_en & (cw_buf[2:1] == rd_buf[2:1])) & ~(fw_valid & (fw_buf[2:1] == rd_buf[2:1]));

  // MACRO INPUT REGISTERS
  // The registers are clocked in each cycle that hits a macro and in the
  // cycle after, which returns men and wen to 0.
  logic macro_access;
  logic macro_clk;

  assign macro_access = |{cw_hit, fw_hit, rd_hit, frame_men, frame_wen};

  // Macro input clock gate
  srx_clock_gate u_macro_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (macro_access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_men <= '0;
      frame_wen <= '0;
      frame_addr <= '0;
      frame_din <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        frame_men[m] <= cw_hit[m] | fw_hit[m] | rd_hit[m];
        frame_wen[m] <= cw_hit[m] | fw_hit[m];
        if (cw_hit[m]) begin
          frame_addr[m] <= {cw_buf[0], cw_addr};
          frame_din[m] <= cw_data;
        end else if (fw_hit[m]) begin
          frame_addr[m] <= {fw_buf[0], fw_addr};
          frame_din[m] <= fw_data;
        end else if (rd_hit[m]) begin
          frame_addr[m] <= {rd_buf[0], rd_addr};
        end
      end
    end
  end

  // READ CAPTURE
  // A read granted in cycle t is in the input registers in t+1, clocked into
  // the macro at the end of t+1 and captured beside it at the end of t+2.
  logic       read_issued;
  logic [1:0] read_issued_macro;
  logic       read_out;
  logic [1:0] read_out_macro;
  logic [1:0] capture_macro;
  logic [3:0][31:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_issued_macro <= '0;
      read_out <= 1'b0;
      read_out_macro <= '0;
      rd_valid <= 1'b0;
      capture_macro <= '0;
    end else begin
      read_issued <= rd_grant;
      read_issued_macro <= rd_buf[2:1];
      read_out <= read_issued;
      read_out_macro <= read_issued_macro;
      rd_valid <= read_out;
      capture_macro <= read_out_macro;
    end
  end

  logic capture_clk;

  // Read capture clock gate
  srx_clock_gate u_capture_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (read_out),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (read_out & (read_out_macro == 2'(m))) begin
          capture[m] <= frame_dout[m];
        end
      end
    end
  end

  assign rd_data = capture[capture_macro];

endmodule
