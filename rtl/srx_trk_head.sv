// Missing delivery point: requests to the primary and the release deadline.
module srx_trk_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tick,
  input  logic        ctrl_request_en,
  input  logic [3:0]  cfg_retry,
  input  logic [15:0] cfg_req_interval,
  input  logic [15:0] cfg_deadline,

  input  logic [7:0]  head,
  input  logic        head_known,
  input  logic [2:0]  head_state,
  input  logic        reach_nonzero,
  input  logic        advance,
  input  logic        restart,

  output logic        miss_active,
  output logic        deadline_expired,

  input  logic        request_free,
  output logic        request_load,
  output logic [7:0]  request_frame,
  output logic [3:0]  request_attempt
);

  localparam logic [2:0] R_EMPTY = 3'd0;
  localparam logic [2:0] R_GOOD  = 3'd2;

  // H is missing once a relay header has named H or a later frame, and its
  // row is neither good, merging nor lost.
  logic        missing;
  logic [3:0]  attempts;
  logic [15:0] miss_age;
  logic [15:0] request_age;

  assign missing = head_known & (head_state == R_EMPTY) & reach_nonzero;
  assign deadline_expired = miss_age >= cfg_deadline;

  // REQUESTS
  // The first request goes at once and the next ones every REQ_INTERVAL ticks.
  assign request_load = miss_active & missing & ctrl_request_en & request_free &
                        (attempts < cfg_retry) &
                        ((attempts == 4'd0) | (request_age >= cfg_req_interval));
  assign request_frame = head;
  assign request_attempt = attempts + 4'd1;

  // MISSING STATE AND TIMERS
  logic timer_enable;
  logic timer_clk;

  assign timer_enable = tick | miss_active | missing;

  // Missing state clock gate
  srx_clock_gate u_timer_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (timer_enable),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_active <= 1'b0;
      attempts <= '0;
      miss_age <= '0;
      request_age <= '0;
    end else if (advance | restart) begin
      miss_active <= 1'b0;
    end else if (miss_active & head_known & (head_state == R_GOOD)) begin
      miss_active <= 1'b0;
    end else if (!miss_active & missing) begin
      miss_active <= 1'b1;
      attempts <= '0;
      miss_age <= '0;
      request_age <= '0;
    end else begin
      if (request_load) begin
        attempts <= attempts + 4'd1;
        request_age <= '0;
      end else if (tick & (request_age != 16'hFFFF)) begin
        request_age <= request_age + 16'd1;
      end
      if (tick & (miss_age != 16'hFFFF)) begin
        miss_age <= miss_age + 16'd1;
      end
    end
  end

endmodule
