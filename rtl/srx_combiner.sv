// Merge pipeline that adds the phone and relay copies of a payload and checks the CRC.
module srx_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  phone_uap,     // UAP of the phone copy's slot
  input  logic        mc_valid,
  output logic        mc_ready,
  input  logic [7:0]  mc_frame,
  input  logic [2:0]  mc_phone,
  input  logic [2:0]  mc_relay,
  input  logic [6:0]  mc_phone_seed,
  input  logic [6:0]  mc_relay_seed,
  input  logic [9:0]  mc_length,
  output logic        ra_en,
  output logic [2:0]  ra_slot,
  output logic [8:0]  ra_addr,
  input  logic [63:0] ra_data,
  output logic        rb_en,
  output logic [2:0]  rb_slot,
  output logic [8:0]  rb_addr,
  input  logic [63:0] rb_data,
  output logic        cw_en,
  output logic [2:0]  cw_buf,
  output logic [7:0]  cw_addr,
  output logic [31:0] cw_data,
  output logic        mg_start,
  output logic        mg_done,
  output logic        mg_pass,
  output logic [7:0]  mg_frame
);

  function automatic logic [6:0] whiten_step(input logic [6:0] state);
    return {state[5], state[4], state[3] ^ state[6], state[2], state[1], state[0], state[6]};
  endfunction

  function automatic logic [15:0] crc_step(input logic [15:0] state, input logic data);
    return {state[14:0], 1'b0} ^ ((state[15] ^ data) ? 16'h1021 : 16'h0000);
  endfunction

  // COMMAND
  logic busy;
  logic accept;
  logic crc_last;

  assign mc_ready = ~busy;
  assign accept   = mc_valid & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      mg_frame <= '0;
    end else if (accept) begin
      busy     <= 1'b1;
      mg_frame <= mc_frame;
    end else if (crc_last) begin
      busy     <= 1'b0;
    end
  end

  // READ ISSUE
  logic [8:0] last_addr;
  logic       issue_last;

  assign rb_en      = ra_en;
  assign rb_addr    = ra_addr;
  assign cw_buf     = ra_slot;
  assign issue_last = ra_addr == last_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_en     <= 1'b0;
      ra_addr   <= '0;
      ra_slot   <= '0;
      rb_slot   <= '0;
      last_addr <= '0;
    end else if (accept) begin
      ra_en     <= 1'b1;
      ra_addr   <= '0;
      ra_slot   <= mc_phone;
      rb_slot   <= mc_relay;
      last_addr <= mc_length[9:1] + 9'(mc_length[0]) + 9'd1;
    end else if (ra_en) begin
      if (issue_last) begin
        ra_en   <= 1'b0;
      end else begin
        ra_addr <= ra_addr + 9'd1;
      end
    end
  end

  // The first read sits in the bank input registers when the start is raised.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mg_start <= 1'b0;
    end else begin
      mg_start <= ra_en & (ra_addr == '0);
    end
  end

  // READS IN FLIGHT
  logic [3:0] read_valid;
  logic [3:0] read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_last  <= '0;
    end else begin
      read_valid <= {read_valid[2:0], ra_en};
      read_last  <= {read_last[2:0], ra_en & issue_last};
    end
  end

  // WHITENING SEQUENCES
  logic [6:0]  phone_white;
  logic [6:0]  relay_white;
  logic [6:0]  phone_white_next;
  logic [6:0]  relay_white_next;
  logic [15:0] phone_flip;
  logic [15:0] relay_flip;

  always_comb begin
    phone_white_next = phone_white;
    relay_white_next = relay_white;
    for (int j = 0; j < 16; j++) begin
      phone_flip[j]    = phone_white_next[6];
      relay_flip[j]    = relay_white_next[6];
      phone_white_next = whiten_step(phone_white_next);
      relay_white_next = whiten_step(relay_white_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phone_white <= '0;
      relay_white <= '0;
    end else if (accept) begin
      phone_white <= mc_phone_seed;
      relay_white <= mc_relay_seed;
    end else if (read_valid[3]) begin
      phone_white <= phone_white_next;
      relay_white <= relay_white_next;
    end
  end

  // LANE SUMS AND DECISIONS
  logic [15:0] decision;
  logic [15:0] decided;
  logic        decided_valid;
  logic        decided_last;

  for (genvar j = 0; j < 16; j++) begin : g_lane
    logic [3:0] phone_soft;
    logic [3:0] relay_soft;
    logic [4:0] lane_sum;
    logic       phone_positive;

    assign phone_soft     = phone_flip[j] ? -ra_data[4*j +: 4] : ra_data[4*j +: 4];
    assign relay_soft     = relay_flip[j] ? -rb_data[4*j +: 4] : rb_data[4*j +: 4];
    assign lane_sum       = {phone_soft[3], phone_soft} + {relay_soft[3], relay_soft};
    assign phone_positive = ~phone_soft[3] & (phone_soft != 4'd0);
    assign decision[j]    = ~lane_sum[4] & ((lane_sum != 5'd0) | phone_positive);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided       <= '0;
      decided_valid <= 1'b0;
      decided_last  <= 1'b0;
    end else begin
      decided       <= decision;
      decided_valid <= read_valid[3];
      decided_last  <= read_last[3];
    end
  end

  // CRC
  logic        odd_length;    // final word holds one byte
  logic [15:0] crc;
  logic [15:0] crc_byte;
  logic [15:0] crc_word;

  always_comb begin
    crc_word = crc;
    for (int j = 0; j < 8; j++) begin
      crc_word = crc_step(crc_word, decided[j]);
    end
    crc_byte = crc_word;
    for (int j = 8; j < 16; j++) begin
      crc_word = crc_step(crc_word, decided[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_length <= 1'b0;
      crc        <= '0;
    end else if (accept) begin
      odd_length <= mc_length[0];
      crc        <= {8'h00, phone_uap};
    end else if (decided_valid) begin
      crc        <= (decided_last & odd_length) ? crc_byte : crc_word;
    end
  end

  // VERDICT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_last <= 1'b0;
      mg_done  <= 1'b0;
      mg_pass  <= 1'b0;
    end else begin
      crc_last <= decided_valid & decided_last;
      mg_done  <= crc_last;
      if (crc_last) begin
        mg_pass <= crc == 16'h0000;
      end
    end
  end

  // FRAME BUFFER WRITES
  // The lower half of cw_data holds the first two bytes of a buffer word
  // until the upper half arrives one decided word later.
  logic        header_word;   // next decided word is the payload header
  logic        upper_half;
  logic [9:0]  bytes_left;
  logic        one_left;
  logic [15:0] user_bytes;

  assign one_left   = bytes_left == 10'd1;
  assign user_bytes = {one_left ? 8'h00 : decided[15:8], decided[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= 1'b0;
      upper_half  <= 1'b0;
      bytes_left  <= '0;
      cw_en       <= 1'b0;
      cw_data     <= '0;
    end else if (accept) begin
      header_word <= 1'b1;
      upper_half  <= 1'b0;
      bytes_left  <= mc_length;
      cw_en       <= 1'b0;
    end else begin
      cw_en <= 1'b0;
      if (decided_valid & header_word) begin
        header_word <= 1'b0;
      end else if (decided_valid & (bytes_left != 10'd0)) begin
        upper_half <= ~upper_half;
        bytes_left <= one_left ? 10'd0 : bytes_left - 10'd2;
        if (upper_half) begin
          cw_en          <= 1'b1;
          cw_data[31:16] <= user_bytes;
        end else begin
          cw_en          <= bytes_left < 10'd3;
          cw_data        <= {16'h0000, user_bytes};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_addr <= '0;
    end else if (accept) begin
      cw_addr <= '0;
    end else if (cw_en) begin
      cw_addr <= cw_addr + 8'd1;
    end
  end

endmodule
