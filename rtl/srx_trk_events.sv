// Status event queue and link-controller status port.
module srx_trk_events #(
  parameter int SOURCES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [SOURCES-1:0]       raise,
  input  logic [SOURCES-1:0][3:0]  raise_code,
  input  logic [SOURCES-1:0][15:0] raise_info,

  input  logic                     mg_start,
  input  logic                     mg_done,
  input  logic                     mg_pass,
  input  logic [7:0]               mg_frame,

  output logic                     lc_status_valid,
  output logic [3:0]               lc_status_code,
  output logic [15:0]              lc_status_info,

  output logic [2:0]               dropped,
  output logic                     irq_evt_ovf
);

  localparam int DEPTH = 8;

  localparam logic [3:0] CODE_MERGE_START = 4'h6;
  localparam logic [3:0] CODE_MERGE_PASS  = 4'h7;
  localparam logic [3:0] CODE_MERGE_FAIL  = 4'h8;

  // RAISED EVENTS
  // Raised events are registered first, because they come late in the cycle
  // from the packet verdict and the status table's rules.
  logic [SOURCES-1:0]       event_valid;
  logic [SOURCES-1:0][3:0]  event_code;
  logic [SOURCES-1:0][15:0] event_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= raise;
    end
  end

  logic event_write;

  assign event_write = |raise;

  logic queue_clk;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_code <= '0;
      event_info <= '0;
    end else begin
      for (int k = 0; k < SOURCES; k++) begin
        if (raise[k]) begin
          event_code[k] <= raise_code[k];
          event_info[k] <= raise_info[k];
        end
      end
    end
  end

  // QUEUE STATE
  logic [DEPTH-1:0][3:0]  slot_code;
  logic [DEPTH-1:0][15:0] slot_info;
  logic [2:0]             head;
  logic [3:0]             used;

  // Merge events take the port ahead of the queue, so the queue holds its
  // head for that cycle.
  logic       bypass;
  logic       pop;
  logic [3:0] used_after_pop;

  assign bypass = mg_start | mg_done;
  assign pop = (used != 4'd0) & ~bypass;
  assign used_after_pop = used - {3'd0, pop};

  // ENQUEUE IN SOURCE ORDER
  logic [SOURCES-1:0]      accept;
  logic [SOURCES-1:0][2:0] position;
  logic [3:0]              taken;
  logic [3:0]              missed;

  always_comb begin
    taken = 4'd0;
    missed = 4'd0;
    for (int k = 0; k < SOURCES; k++) begin
      accept[k] = event_valid[k] & ((used_after_pop + taken) < 4'(DEPTH));
      position[k] = head + used[2:0] + taken[2:0];
      if (accept[k]) begin
        taken = taken + 4'd1;
      end
      if (event_valid[k] & ~accept[k]) begin
        missed = missed + 4'd1;
      end
    end
  end

  logic queue_write;

  assign queue_write = |event_valid;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_code <= '0;
      slot_info <= '0;
    end else begin
      for (int k = 0; k < SOURCES; k++) begin
        if (accept[k]) begin
          slot_code[position[k]] <= event_code[k];
          slot_info[position[k]] <= event_info[k];
        end
      end
    end
  end

  logic queue_busy;

  assign queue_busy = (used != 4'd0) | (|event_valid) | (dropped != 3'd0) | irq_evt_ovf;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      used <= '0;
    end else begin
      head <= head + {2'd0, pop};
      used <= used_after_pop + taken;
    end
  end

  // DROPS
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      irq_evt_ovf <= 1'b0;
    end else begin
      dropped <= missed[2:0];
      irq_evt_ovf <= missed != 4'd0;
    end
  end

  // PORT REGISTERS
  logic port_load;

  assign port_load = mg_start | mg_done | (used != 4'd0) | lc_status_valid;

  logic queue_change;

  assign queue_change = event_write | queue_write | queue_busy | port_load;

  // Event queue clock gate
  srx_clock_gate u_queue_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (queue_change),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_status_valid <= 1'b0;
      lc_status_code <= '0;
      lc_status_info <= '0;
    end else if (bypass) begin
      lc_status_valid <= 1'b1;
      lc_status_code <= mg_start ? CODE_MERGE_START : (mg_pass ? CODE_MERGE_PASS : CODE_MERGE_FAIL);
      lc_status_info <= {8'd0, mg_frame};
    end else if (pop) begin
      lc_status_valid <= 1'b1;
      lc_status_code <= slot_code[head];
      lc_status_info <= slot_info[head];
    end else begin
      lc_status_valid <= 1'b0;
    end
  end

endmodule
