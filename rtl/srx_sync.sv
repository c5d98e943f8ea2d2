// Access-code search over eight timing phases, with the receive path's registers and clock enable.
module srx_sync (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_start,
  input  logic        slot_kind,
  input  logic [27:0] slot_clk,
  input  logic        ctrl_rx_en,
  input  logic        ctrl_edr,
  input  logic [7:0]  phone_uap,
  input  logic [7:0]  relay_uap,
  input  logic        smp_valid,
  input  logic        smp_gap,
  input  logic        dm_valid,
  input  logic        dm_hard,
  input  logic        rx_done,
  output logic        sync_found,
  output logic [2:0]  sync_phase,
  output logic        rx_kind,
  output logic [27:0] rx_slot_clk,
  output logic        rx_edr,
  output logic [7:0]  rx_phone_uap,
  output logic [7:0]  rx_relay_uap,
  output logic        no_sync,
  output logic        receiving,
  output logic        rx_clk_en,
  output logic        irq_gap,
  input  logic        bus_wr,
  input  logic        bus_rd,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata
);

  localparam logic [7:0] ADDR_SYNC_PHONE_LO = 8'h08;
  localparam logic [7:0] ADDR_SYNC_PHONE_HI = 8'h09;
  localparam logic [7:0] ADDR_SYNC_RELAY_LO = 8'h0A;
  localparam logic [7:0] ADDR_SYNC_RELAY_HI = 8'h0B;
  localparam logic [7:0] ADDR_SYNC_CFG      = 8'h0C;
  localparam logic [7:0] ADDR_SAMPLE_GAPS   = 8'h27;
  localparam logic [7:0] ADDR_SLOT_MISSED   = 8'h28;

  localparam int HOLD_CYCLES = 32;  // clock kept running after the last search or packet
  localparam int HOLD_BITS   = $clog2(HOLD_CYCLES + 1);
  localparam int TAPS        = 8 * 63 + 1;

  // The search control below runs on the gated clock. found_now is its
  // decision in the current cycle, which the slot strobe logic must see so that
  // a strobe in the cycle of a find counts as missed.
  logic searching;
  logic found_now;

  // REGISTER SLICE (reg_clk)
  logic [63:0] sync_phone;
  logic [63:0] sync_relay;
  logic [5:0]  cfg_distance;
  logic [11:0] cfg_window;
  logic [15:0] sample_gaps;
  logic [15:0] slot_missed;
  logic        accept;
  logic        missed;

  assign accept = slot_start & ctrl_rx_en & ~(receiving | found_now);
  assign missed = slot_start & (receiving | found_now);

  logic setting_write;

  assign setting_write = bus_wr;

  logic slice_clk;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_phone   <= '0;
      sync_relay   <= '0;
      cfg_distance <= 6'd6;
      cfg_window   <= 12'd1250;
    end else if (bus_wr) begin
      case (bus_addr)
        ADDR_SYNC_PHONE_LO: sync_phone[31:0]  <= bus_wdata;
        ADDR_SYNC_PHONE_HI: sync_phone[63:32] <= bus_wdata;
        ADDR_SYNC_RELAY_LO: sync_relay[31:0]  <= bus_wdata;
        ADDR_SYNC_RELAY_HI: sync_relay[63:32] <= bus_wdata;
        ADDR_SYNC_CFG: begin
          cfg_distance <= bus_wdata[5:0];
          cfg_window   <= bus_wdata[27:16];
        end
        default: ;
      endcase
    end
  end

  logic counter_event;

  assign counter_event = (smp_valid & smp_gap) | slot_start;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_gap     <= 1'b0;
    end else begin
      irq_gap <= smp_valid & smp_gap;
    end
  end

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_gaps <= '0;
      slot_missed <= '0;
    end else begin
      if (smp_valid && smp_gap && sample_gaps != 16'hFFFF) begin
        sample_gaps <= sample_gaps + 16'd1;
      end
      if (missed && slot_missed != 16'hFFFF) begin
        slot_missed <= slot_missed + 16'd1;
      end
    end
  end

  logic read_change;

  assign read_change = bus_rd | (|bus_rdata);

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (bus_rd) begin
      case (bus_addr)
        ADDR_SYNC_PHONE_LO: bus_rdata <= sync_phone[31:0];
        ADDR_SYNC_PHONE_HI: bus_rdata <= sync_phone[63:32];
        ADDR_SYNC_RELAY_LO: bus_rdata <= sync_relay[31:0];
        ADDR_SYNC_RELAY_HI: bus_rdata <= sync_relay[63:32];
        ADDR_SYNC_CFG:      bus_rdata <= {4'd0, cfg_window, 10'd0, cfg_distance};
        ADDR_SAMPLE_GAPS:   bus_rdata <= {16'd0, sample_gaps};
        ADDR_SLOT_MISSED:   bus_rdata <= {16'd0, slot_missed};
        default:            bus_rdata <= '0;
      endcase
    end else begin
      bus_rdata <= '0;
    end
  end

  // SLOT SETTINGS (reg_clk)
  // Taken at the strobe and held for the slot, so register writes during a
  // search do not change it.
  logic [63:0] sync_word;
  logic [5:0]  distance_limit;
  logic [11:0] window_symbols;
  logic        start_pending;
  logic        search_start;

  logic slice_change;

  assign slice_change = setting_write | counter_event | read_change | slot_start;

  // Register slice clock gate
  srx_clock_gate u_slice_gate (
    .clk         (reg_clk),
    .reset_n     (rst_n),
    .enable      (slice_change),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_kind        <= 1'b0;
      rx_slot_clk    <= '0;
      rx_edr         <= 1'b0;
      rx_phone_uap   <= '0;
      rx_relay_uap   <= '0;
      sync_word      <= '0;
      distance_limit <= '0;
      window_symbols <= '0;
    end else if (accept) begin
      rx_kind        <= slot_kind;
      rx_slot_clk    <= slot_clk;
      rx_edr         <= ctrl_edr;
      rx_phone_uap   <= phone_uap;
      rx_relay_uap   <= relay_uap;
      sync_word      <= slot_kind ? sync_relay : sync_phone;
      distance_limit <= cfg_distance;
      window_symbols <= cfg_window;
    end
  end

  // RECEIVE CLOCK ENABLE (reg_clk)
  // A stopped clock restarts only in the cycle after the FIFO gives a sample,
  // so the samples taken stay at least 14 running cycles apart across a stop.
  // search_start is raised only with the enable up, and the clock runs on for
  // HOLD_CYCLES after the last search or packet so that the pipelines drain.
  logic                 active;
  logic                 start_wanted;
  logic                 enable_next;
  logic [HOLD_BITS-1:0] hold;

  assign start_wanted = accept | start_pending;
  assign active       = start_wanted | search_start | searching | receiving;
  assign enable_next  = rx_clk_en ? (active | (hold != '0)) : (start_wanted & smp_valid);

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      search_start  <= 1'b0;
      hold          <= '0;
      rx_clk_en     <= 1'b0;
    end else begin
      start_pending <= start_wanted & ~enable_next;
      search_start  <= start_wanted & enable_next;
      rx_clk_en     <= enable_next;
      if (active) begin
        hold <= HOLD_BITS'(HOLD_CYCLES);
      end else if (hold != '0) begin
        hold <= hold - 1'b1;
      end
    end
  end

  // HARD-BIT WINDOWS (clk)
  // One shift register of hard bits holds all eight windows: the newest bit
  // and every eighth before it form the window of the newest sample's phase.
  logic [TAPS-1:0] hard_bits;
  logic            window_valid;

  logic window_clk;

  // Window clock gate
  srx_clock_gate u_window_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (dm_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= dm_valid;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      hard_bits    <= '0;
    end else begin
      if (dm_valid) begin
        hard_bits <= {hard_bits[TAPS-2:0], dm_hard};
      end
    end
  end

  // HAMMING DISTANCE (clk)
  // Sync word bit j, sent j-th, meets the bit received 63 - j symbols ago.
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int k = 0; k < 4; k++) begin
      pair[k] = 2'(bits[2 * k]) + 2'(bits[2 * k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad[k] = 3'(pair[2 * k]) + 3'(pair[2 * k + 1]);
    end
    ones = 4'(quad[0]) + 4'(quad[1]);
  endfunction

  logic [63:0]     difference;
  logic [7:0][3:0] group_count;
  logic [1:0][5:0] half_count;
  logic [6:0]      distance;
  logic            group_valid;
  logic            half_valid;
  logic            match;
  logic            match_valid;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      difference[j] = hard_bits[8 * (63 - j)] ^ sync_word[j];
    end
  end

  assign distance = 7'(half_count[0]) + 7'(half_count[1]);

  logic half_write;

  assign half_write = group_valid | half_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      half_valid  <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      group_valid <= window_valid;
      half_valid  <= group_valid;
      match_valid <= half_valid;
    end
  end

  logic search_clk;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
    end else begin
      if (window_valid) begin
        for (int group = 0; group < 8; group++) begin
          group_count[group] <= ones(difference[8 * group +: 8]);
        end
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_count  <= '0;
      match       <= 1'b0;
    end else begin
      if (group_valid) begin
        half_count[0] <= 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2]) + 6'(group_count[3]);
        half_count[1] <= 6'(group_count[4]) + 6'(group_count[5]) + 6'(group_count[6]) + 6'(group_count[7]);
      end
      if (half_valid) begin
        match <= distance <= 7'(distance_limit);
      end
    end
  end

  // SEARCH (clk)
  // A phase is compared only once its window holds 64 bits taken in the
  // search: the sample evaluated after 504 others of the search is the first
  // whose window (it and every eighth before it) holds no older bit. A first
  // match opens a look over the next seven samples. The chosen sample is the
  // first plus half the offset of the last match, rounded down.
  localparam logic [8:0] FILL_SAMPLES = 9'(TAPS - 1);

  logic [8:0]  filled;              // samples evaluated in the search, up to FILL_SAMPLES
  logic        window_full;
  logic        hit;
  logic        looking;
  logic [2:0]  phase;               // samples evaluated, modulo 8
  logic [2:0]  first_phase;
  logic [2:0]  look_offset;
  logic [2:0]  last_offset;
  logic [2:0]  next_offset;
  logic [2:0]  next_last;
  logic [14:0] remaining;           // samples left in the search window

  assign window_full = filled == FILL_SAMPLES;
  assign hit         = match & window_full;
  assign next_offset = look_offset + 3'd1;
  assign next_last   = hit ? next_offset : last_offset;
  assign found_now   = searching & looking & match_valid & ~search_start & (next_offset == 3'd7);

  logic search_change;

  assign search_change = match_valid | search_start | rx_done | sync_found | no_sync;

  logic search_step;

  assign search_step = window_valid | half_write | search_change;

  // Search clock gate
  srx_clock_gate u_search_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (search_step),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      searching   <= 1'b0;
      looking     <= 1'b0;
      filled      <= '0;
      phase       <= '0;
      first_phase <= '0;
      look_offset <= '0;
      last_offset <= '0;
      remaining   <= '0;
      sync_found  <= 1'b0;
      sync_phase  <= '0;
      receiving   <= 1'b0;
      no_sync     <= 1'b0;
    end else begin
      sync_found <= 1'b0;
      no_sync    <= 1'b0;
      if (match_valid) begin
        phase <= phase + 3'd1;
      end

      if (rx_done) begin
        receiving <= 1'b0;
      end

      if (search_start) begin
        searching <= 1'b1;
        looking   <= 1'b0;
        filled    <= '0;
        remaining <= {window_symbols, 3'd0};
      end else if (searching && match_valid) begin
        if (!window_full) begin
          filled <= filled + 9'd1;
        end
        if (!looking) begin
          if (hit) begin
            looking     <= 1'b1;
            first_phase <= phase;
            look_offset <= '0;
            last_offset <= '0;
          end else if (remaining <= 15'd1) begin
            searching <= 1'b0;
            no_sync   <= 1'b1;
          end else begin
            remaining <= remaining - 15'd1;
          end
        end else begin
          look_offset <= next_offset;
          last_offset <= next_last;
          if (found_now) begin
            searching  <= 1'b0;
            looking    <= 1'b0;
            receiving  <= 1'b1;
            sync_found <= 1'b1;
            sync_phase <= first_phase + {1'b0, next_last[2:1]};
          end
        end
      end
    end
  end

endmodule
