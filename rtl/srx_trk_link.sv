// Side-link input buffer and output register.
module srx_trk_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_clearing,

  input  logic [31:0] lc_msg_in_data,
  input  logic        lc_msg_in_valid,
  output logic        lc_msg_in_ready,
  output logic [31:0] lc_msg_out_data,
  output logic        lc_msg_out_valid,
  input  logic        lc_msg_out_ready,

  output logic        answer_valid,
  output logic [7:0]  answer_frame,
  output logic        answer_available,
  input  logic        answer_take,
  output logic        msg_error,

  input  logic        request_load,
  input  logic [7:0]  request_frame,
  input  logic [3:0]  request_attempt,
  output logic        request_free,
  output logic        request_sent
);

  localparam logic [3:0] TYPE_ANSWER  = 4'h1;
  localparam logic [3:0] TYPE_REQUEST = 4'h8;

  // INPUT BUFFER
  // Only the type and the answer fields are kept. No message is taken while
  // the status table is cleared after a core reset.
  logic [1:0][3:0] entry_type;
  logic [1:0][8:0] entry_fields;
  logic            write_index;
  logic            read_index;
  logic [1:0]      used;
  logic            accept;
  logic            head_valid;
  logic            head_answer;
  logic            pop;
  logic [1:0]      used_next;

  assign accept = lc_msg_in_valid & lc_msg_in_ready;
  assign head_valid = used != 2'd0;
  assign head_answer = entry_type[read_index] == TYPE_ANSWER;
  assign pop = head_valid & (answer_take | ~head_answer);
  assign used_next = used + {1'b0, accept} - {1'b0, pop};

  logic link_clk;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_type <= '0;
      entry_fields <= '0;
    end else if (accept) begin
      entry_type[write_index] <= lc_msg_in_data[31:28];
      entry_fields[write_index] <= lc_msg_in_data[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      used <= '0;
      lc_msg_in_ready <= 1'b0;
    end else begin
      write_index <= write_index ^ accept;
      read_index <= read_index ^ pop;
      used <= used_next;
      lc_msg_in_ready <= (used_next != 2'd2) & ~table_clearing;
    end
  end

  // ANSWERS AND ERRORS
  assign answer_valid = head_valid & head_answer;
  assign answer_frame = entry_fields[read_index][7:0];
  assign answer_available = entry_fields[read_index][8];
  assign msg_error = head_valid & ~head_answer;

  // OUTPUT REGISTER
  // A sent request is reported one cycle after the transfer, which keeps
  // lc_msg_out_ready off the counters. The message register holds until then.
  logic taken;

  assign request_free = ~lc_msg_out_valid;
  assign taken = lc_msg_out_valid & lc_msg_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sent <= 1'b0;
    end else begin
      request_sent <= taken;
    end
  end

  logic output_enable;

  assign output_enable = request_load | lc_msg_out_valid;

  logic link_change;

  assign link_change = accept | output_enable;

  // Link clock gate
  srx_clock_gate u_link_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (link_change),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_msg_out_valid <= 1'b0;
      lc_msg_out_data <= '0;
    end else if (request_load & request_free) begin
      lc_msg_out_valid <= 1'b1;
      lc_msg_out_data <= {TYPE_REQUEST, 16'd0, request_attempt, request_frame};
    end else if (taken) begin
      lc_msg_out_valid <= 1'b0;
    end
  end

endmodule
