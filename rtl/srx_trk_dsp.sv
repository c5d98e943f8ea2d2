// Frame stream to the audio DSP: header word, user bytes from the frame store.
module srx_trk_dsp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [7:0]  start_frame,
  input  logic [9:0]  start_length,
  input  logic        start_lost,
  input  logic [2:0]  start_buf,
  output logic        idle,

  output logic        rd_req,
  output logic [2:0]  rd_buf,
  output logic [7:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  output logic [31:0] dsp_data,
  output logic        dsp_valid,
  input  logic        dsp_ready,
  output logic        dsp_first,
  output logic        dsp_last,

  output logic        done,
  output logic [7:0]  done_frame,
  output logic        done_lost
);

  // FRAME IN PROGRESS
  logic       active;
  logic       header_pending;
  logic [7:0] frame;
  logic [9:0] length;
  logic       lost;
  logic [8:0] words;
  logic [8:0] issue_index;
  logic [8:0] out_index;
  logic [2:0] credits;
  logic [2:0] start_buf_q;

  logic taken_last;

  assign idle = ~active;
  assign taken_last = dsp_valid & dsp_ready & dsp_last;

  // The end of a frame is reported one cycle after the DSP takes its last
  // word, which keeps dsp_ready off the counters and the entries.
  logic done_update;

  assign done_update = (dsp_valid & dsp_last) | done | (done_frame != frame) | (done_lost != lost);

  logic stream_clk;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_frame <= '0;
      done_lost <= 1'b0;
    end else begin
      done <= taken_last;
      done_frame <= frame;
      done_lost <= lost;
    end
  end

  // READ REQUESTS
  // Four credits cover the words in flight and in the buffer below, so the
  // buffer never overflows.
  assign rd_req = active & (issue_index != words) & (credits != 3'd0);
  assign rd_buf = start_buf_q;
  assign rd_addr = issue_index[7:0];

  // READ DATA BUFFER
  logic [3:0][31:0] fifo_data;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_used;
  logic             advance;
  logic             load_header;
  logic             load_body;
  logic             body_last;

  assign advance = ~dsp_valid | dsp_ready;
  assign load_header = advance & header_pending;
  assign load_body = advance & ~header_pending & (out_index != words) & (fifo_used != 3'd0);
  assign body_last = out_index == words - 9'd1;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data <= '0;
    end else if (rd_valid) begin
      fifo_data[fifo_write] <= rd_data;
    end
  end

  // The stream registers move only between a start and the last word taken
  // from the buffer.
  logic stream_busy;

  assign stream_busy = start | active | header_pending | rd_valid | (fifo_used != 3'd0);

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_used <= '0;
    end else begin
      fifo_write <= fifo_write + {1'b0, rd_valid};
      fifo_read <= fifo_read + {1'b0, load_body};
      fifo_used <= fifo_used + {2'd0, rd_valid} - {2'd0, load_body};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - {2'd0, rd_grant} + {2'd0, load_body};
    end
  end

  // FRAME CONTROL
  logic frame_load;

  assign frame_load = start & ~active;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      length <= '0;
      lost <= 1'b0;
      words <= '0;
      start_buf_q <= '0;
    end else if (start & ~active) begin
      frame <= start_frame;
      length <= start_lost ? 10'd0 : start_length;
      lost <= start_lost;
      words <= start_lost ? 9'd0 : 9'((11'(start_length) + 11'd3) >> 2);
      start_buf_q <= start_buf;
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_pending <= 1'b0;
      issue_index <= '0;
      out_index <= '0;
    end else if (start & ~active) begin
      active <= 1'b1;
      header_pending <= 1'b1;
      issue_index <= '0;
      out_index <= '0;
    end else begin
      if (taken_last) begin
        active <= 1'b0;
      end
      if (load_header) begin
        header_pending <= 1'b0;
      end
      if (rd_grant) begin
        issue_index <= issue_index + 9'd1;
      end
      if (load_body) begin
        out_index <= out_index + 9'd1;
      end
    end
  end

  // LAST WORD MASK
  // Bytes past the length are cleared, whatever the buffer holds there.
  logic [31:0] body_word;
  logic [31:0] last_mask;

  always_comb begin
    case (length[1:0])
      2'd1:    last_mask = 32'h0000_00FF;
      2'd2:    last_mask = 32'h0000_FFFF;
      2'd3:    last_mask = 32'h00FF_FFFF;
      default: last_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign body_word = body_last ? (fifo_data[fifo_read] & last_mask) : fifo_data[fifo_read];

  // PORT REGISTERS
  // Every change of the port waits for advance, so a word the DSP holds off
  // stops the port clock.
  logic port_load;

  assign port_load = advance & (dsp_valid | header_pending | (fifo_used != 3'd0));

  logic stream_change;

  assign stream_change = done_update | rd_valid | stream_busy | frame_load | port_load;

  // Stream clock gate
  srx_clock_gate u_stream_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stream_change),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      dsp_data <= '0;
      dsp_first <= 1'b0;
      dsp_last <= 1'b0;
    end else if (load_header) begin
      dsp_valid <= 1'b1;
      dsp_data <= {lost, 13'd0, length, frame};
      dsp_first <= 1'b1;
      dsp_last <= words == 9'd0;
    end else if (load_body) begin
      dsp_valid <= 1'b1;
      dsp_data <= body_word;
      dsp_first <= 1'b0;
      dsp_last <= body_last;
    end else if (advance) begin
      dsp_valid <= 1'b0;
    end
  end

endmodule
