// Radio sample capture and the eight-sample FIFO from rf_clk to core_clk.
module srx_rx_cdc (
  input  logic       rf_clk,
  input  logic       fifo_wr_rst_n,
  input  logic       radio_stop,
  input  logic [7:0] rf_i,
  input  logic [7:0] rf_q,
  input  logic       rf_valid,
  input  logic       core_clk,
  input  logic       rst_n,
  output logic       smp_valid,
  output logic [7:0] smp_i,
  output logic [7:0] smp_q,
  output logic       smp_gap
);

  // Samples leave at most once in this many core cycles, the filter's sample
  // budget, so a burst from the radio waits in the FIFO instead of reaching
  // the filter while it is busy.
  localparam int SPACING = 14;

  // RADIO CAPTURE
  // radio_stop leaves the write side's reset at 0 and takes a radio reset
  // that is held across a core reset two edges later, so the capture waits
  // those two edges: no sample is taken while rf_rst_n is low.
  logic [1:0] capture_wait;
  logic       capture_valid;
  logic [7:0] capture_i;
  logic [7:0] capture_q;

  always_ff @(posedge rf_clk or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      capture_wait  <= '0;
      capture_valid <= 1'b0;
      capture_i     <= '0;
      capture_q     <= '0;
    end else begin
      capture_wait  <= {capture_wait[0], 1'b1};
      capture_valid <= rf_valid & ~radio_stop & capture_wait[1];
      if (rf_valid) begin
        capture_i <= rf_i;
        capture_q <= rf_q;
      end
    end
  end

  // WRITE SIDE
  logic [7:0][16:0] entry;          // {gap, I, Q}
  logic [3:0]       write_gray;
  logic [3:0]       write_bin;
  logic [3:0]       write_bin_next;
  logic [3:0]       read_gray_rf;
  logic             full;
  logic             dropped;        // a sample was lost since the last write

  assign write_bin[3]   = write_gray[3];
  assign write_bin[2]   = write_bin[3] ^ write_gray[2];
  assign write_bin[1]   = write_bin[2] ^ write_gray[1];
  assign write_bin[0]   = write_bin[1] ^ write_gray[0];
  assign write_bin_next = write_bin + 4'd1;
  assign full           = write_gray == {~read_gray_rf[3:2], read_gray_rf[1:0]};

  // A radio reset marks a gap for the first sample written after it, while
  // the samples already written stay in the FIFO for the core.
  always_ff @(posedge rf_clk or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      entry      <= '0;
      write_gray <= '0;
      dropped    <= 1'b0;
    end else begin
      if (capture_valid && !full) begin
        entry[write_bin[2:0]] <= {dropped, capture_i, capture_q};
        write_gray            <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (radio_stop || (capture_valid && full)) begin
        dropped <= 1'b1;
      end else if (capture_valid) begin
        dropped <= 1'b0;
      end
    end
  end

  // READ SIDE
  logic [3:0] read_gray;
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] write_gray_core;
  logic [3:0] wait_count;
  logic       pop;

  srx_sync_ff #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign read_bin[3]   = read_gray[3];
  assign read_bin[2]   = read_bin[3] ^ read_gray[2];
  assign read_bin[1]   = read_bin[2] ^ read_gray[1];
  assign read_bin[0]   = read_bin[1] ^ read_gray[0];
  assign read_bin_next = read_bin + 4'd1;
  assign pop           = (read_gray != write_gray_core) && (wait_count == '0);

  srx_sync_ff #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (rf_clk),
    .rst_n (fifo_wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_rf)
  );

  // The entry is read only after the synchronized write pointer has passed it,
  // so it has been stable for at least two core cycles.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray  <= '0;
      wait_count <= '0;
      smp_valid  <= 1'b0;
      smp_gap    <= 1'b0;
      smp_i      <= '0;
      smp_q      <= '0;
    end else begin
      smp_valid <= pop;
      if (pop) begin
        read_gray               <= read_bin_next ^ (read_bin_next >> 1);
        wait_count              <= 4'(SPACING - 1);
        {smp_gap, smp_i, smp_q} <= entry[read_bin[2:0]];
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

endmodule
