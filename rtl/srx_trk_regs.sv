// Register slice of the tracker: settings, status and counters.
module srx_trk_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_wr,
  input  logic        bus_rd,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,

  input  logic [3:0]  entries_used,
  input  logic        frame_base_allowed,
  input  logic [7:0]  head_frame,
  input  logic        receiving,
  input  logic        merging,
  input  logic        relay_ack_load,
  input  logic [15:0] relay_ack_value,

  input  logic        count_pkt_ok,
  input  logic        count_pkt_fail,
  input  logic        count_merge_pass,
  input  logic        count_merge_fail,
  input  logic        count_lost,
  input  logic        count_request,
  input  logic [2:0]  count_dropped,
  input  logic        count_msg_error,

  output logic [3:0]  cfg_retry,
  output logic [15:0] cfg_req_interval,
  output logic [15:0] cfg_deadline,
  output logic [7:0]  cfg_frame_base,
  output logic        frame_base_written
);

  // ADDRESSES
  localparam logic [7:0] ADDR_STATUS         = 8'h02;
  localparam logic [7:0] ADDR_TRK_CFG        = 8'h18;
  localparam logic [7:0] ADDR_REQ_INTERVAL   = 8'h19;
  localparam logic [7:0] ADDR_DEADLINE       = 8'h1A;
  localparam logic [7:0] ADDR_FRAME_BASE     = 8'h1B;
  localparam logic [7:0] ADDR_RELAY_ACK      = 8'h1C;
  localparam logic [7:0] ADDR_PKT_OK         = 8'h20;
  localparam logic [7:0] ADDR_PKT_FAIL       = 8'h21;
  localparam logic [7:0] ADDR_MERGE_PASS     = 8'h22;
  localparam logic [7:0] ADDR_MERGE_FAIL     = 8'h23;
  localparam logic [7:0] ADDR_FRAMES_LOST    = 8'h24;
  localparam logic [7:0] ADDR_REQUESTS       = 8'h25;
  localparam logic [7:0] ADDR_EVENTS_DROPPED = 8'h26;
  localparam logic [7:0] ADDR_MSG_ERRORS     = 8'h29;

  // SETTINGS
  logic [15:0] relay_ack;

  // FRAME_BASE is taken only while no entry is in use, because the table is
  // cleared with it.
  assign frame_base_written = bus_wr & (bus_addr == ADDR_FRAME_BASE) & frame_base_allowed;

  logic settings_write;

  assign settings_write = bus_wr;

  logic register_clk;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_retry        <= 4'd3;
      cfg_req_interval <= 16'd144;
      cfg_deadline     <= 16'd2592;
    end else if (bus_wr) begin
      case (bus_addr)
        ADDR_TRK_CFG:      cfg_retry <= bus_wdata[3:0];
        ADDR_REQ_INTERVAL: cfg_req_interval <= bus_wdata[15:0];
        ADDR_DEADLINE:     cfg_deadline <= bus_wdata[15:0];
        default:           ;
      endcase
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frame_base <= 8'd0;
    end else if (frame_base_written) begin
      cfg_frame_base <= bus_wdata[7:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_ack <= '0;
    end else if (relay_ack_load) begin
      relay_ack <= relay_ack_value;
    end
  end

  // COUNTERS
  logic [15:0] pkt_ok;
  logic [15:0] pkt_fail;
  logic [15:0] merge_pass;
  logic [15:0] merge_fail;
  logic [15:0] frames_lost;
  logic [15:0] requests;
  logic [15:0] events_dropped;
  logic [15:0] msg_errors;

  logic [7:0]  counter_step;

  assign counter_step = {count_msg_error, |count_dropped, count_request, count_lost,
                         count_merge_fail, count_merge_pass, count_pkt_fail, count_pkt_ok};

  logic counter_event;

  assign counter_event = |counter_step;

  srx_trk_counter u_pkt_ok (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_pkt_ok),
    .count (pkt_ok)
  );

  srx_trk_counter u_pkt_fail (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_pkt_fail),
    .count (pkt_fail)
  );

  srx_trk_counter u_merge_pass (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_merge_pass),
    .count (merge_pass)
  );

  srx_trk_counter u_merge_fail (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_merge_fail),
    .count (merge_fail)
  );

  srx_trk_counter u_frames_lost (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_lost),
    .count (frames_lost)
  );

  srx_trk_counter u_requests (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_request),
    .count (requests)
  );

  srx_trk_counter #(
    .STEP_WIDTH (3)
  ) u_events_dropped (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_dropped),
    .count (events_dropped)
  );

  srx_trk_counter u_msg_errors (
    .clk   (register_clk),
    .rst_n (rst_n),
    .step  (count_msg_error),
    .count (msg_errors)
  );

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (bus_addr)
      ADDR_STATUS:         read_value = {14'd0, merging, receiving, head_frame, 4'd0, entries_used};
      ADDR_TRK_CFG:        read_value = {28'd0, cfg_retry};
      ADDR_REQ_INTERVAL:   read_value = {16'd0, cfg_req_interval};
      ADDR_DEADLINE:       read_value = {16'd0, cfg_deadline};
      ADDR_FRAME_BASE:     read_value = {24'd0, cfg_frame_base};
      ADDR_RELAY_ACK:      read_value = {16'd0, relay_ack};
      ADDR_PKT_OK:         read_value = {16'd0, pkt_ok};
      ADDR_PKT_FAIL:       read_value = {16'd0, pkt_fail};
      ADDR_MERGE_PASS:     read_value = {16'd0, merge_pass};
      ADDR_MERGE_FAIL:     read_value = {16'd0, merge_fail};
      ADDR_FRAMES_LOST:    read_value = {16'd0, frames_lost};
      ADDR_REQUESTS:       read_value = {16'd0, requests};
      ADDR_EVENTS_DROPPED: read_value = {16'd0, events_dropped};
      ADDR_MSG_ERRORS:     read_value = {16'd0, msg_errors};
      default:             read_value = '0;
    endcase
  end

  logic read_update;

  assign read_update = bus_rd | (|bus_rdata);

  logic register_change;

  assign register_change = settings_write | relay_ack_load | counter_event | read_update;

  // Register clock gate
  srx_clock_gate u_register_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (register_change),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else begin
      bus_rdata <= bus_rd ? read_value : 32'd0;
    end
  end

endmodule
