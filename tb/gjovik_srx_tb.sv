`timescale 1ns / 1ps

module gjovik_srx_tb;

  localparam int CMD_WORDS = 16384;
  localparam int EXPECT_WORDS = 32768;
  localparam int SAMPLE_WORDS = 262144;
  localparam int NOISE_SAMPLES = 1024;
  localparam int STREAMS = 7;               // DSP words, five event classes, side-link messages
  localparam int STREAM_MESSAGES = 6;
  localparam longint WAIT_LIMIT = 4000000;  // core cycles any one wait may take

  localparam logic [7:0] TAG_DSP = 8'h01;
  localparam logic [7:0] TAG_EVENT = 8'h02;
  localparam logic [7:0] TAG_MESSAGE = 8'h03;
  localparam logic [7:0] TAG_EPOCH = 8'h04;
  localparam logic [7:0] TAG_END = 8'hFF;

  // CLOCKS AND PORTS
  real core_half_ns = 4.237;
  real rf_half_ns = 15.625;
  logic core_clk;
  logic rf_clk;
  logic core_rst_n;
  logic rf_rst_n;

  logic [7:0]  rf_i;
  logic [7:0]  rf_q;
  logic        rf_valid;
  logic        lc_slot_start;
  logic        lc_slot_kind;
  logic [27:0] lc_slot_clk;
  logic        lc_hop_valid;
  logic [6:0]  lc_hop_channel;
  logic        lc_status_valid;
  logic [3:0]  lc_status_code;
  logic [15:0] lc_status_info;
  logic [31:0] lc_msg_in_data;
  logic        lc_msg_in_valid;
  logic        lc_msg_in_ready;
  logic [31:0] lc_msg_out_data;
  logic        lc_msg_out_valid;
  logic        lc_msg_out_ready;
  logic [31:0] dsp_data;
  logic        dsp_valid;
  logic        dsp_ready;
  logic        dsp_first;
  logic        dsp_last;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gjovik_srx dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rf_clk           (rf_clk),
    .rf_rst_n         (rf_rst_n),
    .rf_i             (rf_i),
    .rf_q             (rf_q),
    .rf_valid         (rf_valid),
    .lc_slot_start    (lc_slot_start),
    .lc_slot_kind     (lc_slot_kind),
    .lc_slot_clk      (lc_slot_clk),
    .lc_hop_valid     (lc_hop_valid),
    .lc_hop_channel   (lc_hop_channel),
    .lc_status_valid  (lc_status_valid),
    .lc_status_code   (lc_status_code),
    .lc_status_info   (lc_status_info),
    .lc_msg_in_data   (lc_msg_in_data),
    .lc_msg_in_valid  (lc_msg_in_valid),
    .lc_msg_in_ready  (lc_msg_in_ready),
    .lc_msg_out_data  (lc_msg_out_data),
    .lc_msg_out_valid (lc_msg_out_valid),
    .lc_msg_out_ready (lc_msg_out_ready),
    .dsp_data         (dsp_data),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_first        (dsp_first),
    .dsp_last         (dsp_last),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SIDE-LINK INPUT AFTER A CORE RESET
  // lc_msg_in_ready stays low while the status table is cleared, 64 rows one a cycle after the two
  // synchronizer edges, and rises at the 67th edge after the release: not before, and not after, since
  // the input buffer is empty then
  localparam int TABLE_CLEAR_EDGES = 66;
  bit     table_check;       // a core reset was released and lc_msg_in_ready has not risen since
  longint table_released;

  always @(posedge core_clk) begin
    if (table_check && core_rst_n && lc_msg_in_ready === 1'b1) begin
      table_check = 1'b0;
      if (cycle - table_released <= TABLE_CLEAR_EDGES) begin
        fail($sformatf("lc_msg_in_ready high %0d cycles after the core reset, before the status table is cleared",
                       cycle - table_released));
      end else if (lc_msg_in_valid === 1'b1) begin
        $display("a waiting side-link message is taken %0d cycles after the core reset", cycle - table_released);
      end
    end else if (table_check && core_rst_n && cycle - table_released > TABLE_CLEAR_EDGES) begin
      table_check = 1'b0;
      fail($sformatf("lc_msg_in_ready still low %0d cycles after the core reset, after the status table is cleared",
                     cycle - table_released));
    end
  end

  // RUN DATA
  string test_name;
  logic [63:0] cmd_mem [CMD_WORDS];
  logic [95:0] expect_mem [EXPECT_WORDS];
  logic [15:0] sample_mem [SAMPLE_WORDS];

  // BENCH STATE
  longint cycle;
  longint watchdog;
  int     errors;
  int     max_errors;
  bit     started;           // first reset has acted, outputs are judged
  int     quiet_edges;       // edges after a core reset release still judged as reset
  int     stream_ptr [STREAMS];
  int     code_count [16];
  int     message_count;
  int     dsp_word_count;

  // Waiting: commands sleep until a result comes or a slow tick passes, not every cycle
  event   progress;
  logic   slow_tick;
  real    core_period_ns;
  int     play_watch;        // sample count that wakes a waiting command

  // Register access
  longint ack_due;           // edge that must sample reg_ack high
  logic [7:0] reg_address_now;

  // Hop checker
  bit     hop_pending;
  logic [6:0] hop_expected;
  longint hop_deadline;
  bit     hop_seen_any;
  logic [6:0] hop_last;

  // Merge timing
  longint merge_started;
  longint merge_limit;
  bit     merge_figure;
  bit     merge_open;

  // Radio driver
  bit     playing;
  int     play_base;
  int     play_count;
  int     play_pos;
  int     noise_pos;
  int     rf_gap;
  int     rf_mode;
  int     rf_jitter_index;
  bit     force_sample;

  // Side-link input and ready patterns
  logic [31:0] msg_fifo [$];
  bit     msg_valid_r;
  int     msg_quiet;         // cycles since a message was last offered
  logic [31:0] msg_data_r;
  int     dsp_mode;          // ready 0 low, 1 high, 2 random, 3 the cycle after valid, 4 every other cycle
  int     dsp_stall_after;
  int     out_mode;
  logic [15:0] dsp_lfsr;
  logic [15:0] out_lfsr;

  // Previous-cycle port values for the hold checks
  bit     dsp_hold;
  logic [33:0] dsp_held;
  bit     out_hold;
  logic [31:0] out_held;

  int jitter_gaps [10] = '{4, 1, 7, 4, 3, 5, 4, 2, 6, 4};

  // REPORTING
  task automatic fail(input string what);
    $display("BENCH FAIL at %0.1f ns, cycle %0d (%s): %s", $realtime, cycle, test_name, what);
    errors++;
    if (errors >= max_errors) begin
      $finish;
    end
  endtask

  function automatic int event_class(input logic [3:0] code);
    case (code)
      4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h9, 4'hD: event_class = 0;
      4'h6, 4'h7, 4'h8: event_class = 1;
      4'hA: event_class = 2;
      4'hB, 4'hC: event_class = 3;
      4'hE: event_class = 4;
      default: event_class = -1;
    endcase
  endfunction

  function automatic int stream_of(input logic [95:0] item);
    case (item[95:88])
      TAG_DSP: stream_of = 0;
      TAG_EVENT: stream_of = 1 + int'(item[83:80]);
      TAG_MESSAGE: stream_of = STREAM_MESSAGES;
      default: stream_of = -1;
    endcase
  endfunction

  // Moves a stream to its next item, stopping at an epoch marker or the end
  function automatic int next_item(input int stream, input int from);
    int k;
    k = from;
    while (k < EXPECT_WORDS) begin
      if (expect_mem[k][95:88] == TAG_EPOCH || expect_mem[k][95:88] == TAG_END) begin
        return k;
      end
      if (stream_of(expect_mem[k]) == stream) begin
        return k;
      end
      k++;
    end
    return EXPECT_WORDS - 1;
  endfunction

  function automatic bit is_optional(input logic [95:0] item);
    return (item[95:88] == TAG_EVENT || item[95:88] == TAG_MESSAGE) && item[86];
  endfunction

  // A stream is drained at a marker, or when only results that the interface allows but does not
  // require stand before it
  function automatic bit stream_drained(input int stream);
    int k;
    k = stream_ptr[stream];
    while (is_optional(expect_mem[k])) begin
      k = next_item(stream, k + 1);
    end
    return expect_mem[k][95:88] == TAG_EPOCH || expect_mem[k][95:88] == TAG_END;
  endfunction

  // Skips optional results that the seen value does not match
  function automatic void skip_optional(input int stream, input logic [31:0] seen);
    while (is_optional(expect_mem[stream_ptr[stream]]) &&
           (seen & expect_mem[stream_ptr[stream]][63:32]) !== expect_mem[stream_ptr[stream]][31:0]) begin
      stream_ptr[stream] = next_item(stream, stream_ptr[stream] + 1);
    end
  endfunction

  function automatic bit all_drained();
    for (int s = 0; s < STREAMS; s++) begin
      if (!stream_drained(s)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string stream_name(input int stream);
    case (stream)
      0: return "DSP stream";
      1: return "packet events";
      2: return "merge events";
      3: return "request events";
      4: return "delivery events";
      5: return "no-sync events";
      default: return "side-link messages";
    endcase
  endfunction

  task automatic report_pending();
    for (int s = 0; s < STREAMS; s++) begin
      if (!stream_drained(s)) begin
        $display("  still expected on %s: item %0d = %h", stream_name(s), stream_ptr[s], expect_mem[stream_ptr[s]]);
      end
    end
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    #1;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    rf_clk = 1'b0;
    #(3.1);
    forever #(rf_half_ns) rf_clk = ~rf_clk;
  end

  // RADIO SAMPLES
  always @(posedge rf_clk) begin
    bit emit;
    emit = 1'b0;
    if (force_sample) begin
      force_sample = 1'b0;
      emit = 1'b1;
      rf_gap = 0;
    end else begin
      rf_gap++;
      case (rf_mode)
        0: emit = rf_gap >= 4;
        1: emit = rf_gap >= jitter_gaps[rf_jitter_index];
        default: emit = 1'b1;
      endcase
    end
    if (emit) begin
      logic [15:0] value;
      rf_gap = 0;
      if (rf_mode == 1) begin
        rf_jitter_index = (rf_jitter_index + 1) % 10;
      end
      if (playing) begin
        value = sample_mem[play_base + play_pos];
        play_pos++;
        if (play_pos >= play_count) begin
          playing = 1'b0;
          -> progress;
        end else if (play_pos == play_watch) begin
          -> progress;
        end
      end else begin
        value = sample_mem[noise_pos];
        noise_pos = (noise_pos + 1) % NOISE_SAMPLES;
      end
      rf_valid <= 1'b1;
      rf_i <= value[15:8];
      rf_q <= value[7:0];
    end else begin
      rf_valid <= 1'b0;
    end
  end

  // CYCLE COUNT, WATCHDOG AND RESET-TIME OUTPUTS
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle[9:0] == 10'h3FF) begin
      slow_tick <= ~slow_tick;
    end
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d cycles", watchdog));
      $finish;
    end
    if (started) begin
      logic [8:0] control;
      control = {reg_ack, reg_irq, lc_msg_in_ready, lc_msg_out_valid, dsp_valid, dsp_first, dsp_last,
                 lc_hop_valid, lc_status_valid};
      if ($isunknown(control)) begin
        fail($sformatf("control output unknown: ack,irq,in_ready,out_valid,dsp_valid,first,last,hop,status = %b",
                       control));
      end
      if ((!core_rst_n || quiet_edges > 0) && control != '0) begin
        fail($sformatf("control output high in or right after core reset: %b", control));
      end
      if ($isunknown(scan_out) || scan_out != '0) begin
        fail($sformatf("scan_out %h with scan_en low", scan_out));
      end
      if (!reg_ack && reg_rdata != '0) begin
        fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
      end
    end
    if (core_rst_n && quiet_edges > 0) begin
      quiet_edges <= quiet_edges - 1;
    end
  end

  // REGISTER ACKNOWLEDGE TIMING
  always @(posedge core_clk) begin
    if (started && core_rst_n && quiet_edges == 0) begin
      if (reg_ack && cycle != ack_due) begin
        if (cycle < ack_due && cycle > ack_due - 6) begin
          fail($sformatf("reg_ack %0d cycles early for the request to address %h", ack_due - cycle, reg_address_now));
        end else begin
          fail($sformatf("reg_ack with no request in progress (last address %h)", reg_address_now));
        end
      end
      if (!reg_ack && cycle == ack_due) begin
        fail($sformatf("no reg_ack at the fourth edge after the request to address %h was taken", reg_address_now));
      end
    end
  end

  // HOP CHANNEL
  always @(posedge core_clk) begin
    if (started && core_rst_n) begin
      if (lc_hop_valid) begin
        if (!hop_pending) begin
          fail($sformatf("lc_hop_valid with channel %0d, no slot strobe waiting", lc_hop_channel));
        end else if (lc_hop_channel !== hop_expected) begin
          fail($sformatf("lc_hop_channel %0d, expected %0d", lc_hop_channel, hop_expected));
        end
        hop_pending = 1'b0;
        hop_seen_any = 1'b1;
        hop_last = lc_hop_channel;
      end else begin
        if (hop_pending && cycle > hop_deadline) begin
          fail($sformatf("no lc_hop_valid within 64 cycles of the slot strobe (channel %0d expected)", hop_expected));
          hop_pending = 1'b0;
        end
        if (hop_seen_any && lc_hop_channel !== hop_last) begin
          fail($sformatf("lc_hop_channel moved to %0d between strobes (last %0d)", lc_hop_channel, hop_last));
        end
      end
    end
  end

  // STATUS EVENTS
  always @(posedge core_clk) begin
    if (started && core_rst_n && lc_status_valid) begin
      int cls;
      int stream;
      logic [95:0] item;
      logic [31:0] seen;
      cls = event_class(lc_status_code);
      seen = {12'h0, lc_status_code, lc_status_info};
      if (cls < 0) begin
        fail($sformatf("status event with unknown code %h, detail %h", lc_status_code, lc_status_info));
      end else begin
        stream = 1 + cls;
        skip_optional(stream, seen);
        item = expect_mem[stream_ptr[stream]];
        if (!is_optional(item)) begin
          code_count[lc_status_code] = code_count[lc_status_code] + 1;
        end
        if (stream_drained(stream)) begin
          fail($sformatf("unexpected status event code %h detail %h (%s)", lc_status_code, lc_status_info,
                         stream_name(stream)));
        end else begin
          if ((seen & item[63:32]) !== item[31:0]) begin
            fail($sformatf("status event code %h detail %h, expected code %h detail %h (mask %h) on %s",
                           lc_status_code, lc_status_info, item[19:16], item[15:0], item[47:32],
                           stream_name(stream)));
          end
          stream_ptr[stream] = next_item(stream, stream_ptr[stream] + 1);
          -> progress;
          if (lc_status_code == 4'h6) begin
            merge_started = cycle;
            merge_limit = int'(item[79:64]);
            merge_figure = item[87];
            merge_open = 1'b1;
          end
        end
        if ((lc_status_code == 4'h7 || lc_status_code == 4'h8) && merge_open) begin
          merge_open = 1'b0;
          if (cycle - merge_started > merge_limit) begin
            fail($sformatf("merge took %0d cycles from MERGE_START to its verdict, at most %0d allowed",
                           cycle - merge_started, merge_limit));
          end
          if (merge_figure) begin
            $display("FIGURE merge_cycles %0d", cycle - merge_started);
          end
        end
      end
    end
  end

  // DSP STREAM
  always @(posedge core_clk) begin
    if (started && core_rst_n) begin
      if (dsp_hold && (!dsp_valid || {dsp_first, dsp_last, dsp_data} !== dsp_held)) begin
        fail($sformatf("DSP word changed or withdrawn before it was taken: %b%b %h, held %h", dsp_first,
                       dsp_last, dsp_data, dsp_held));
      end
      dsp_hold = dsp_valid && !dsp_ready;
      dsp_held = {dsp_first, dsp_last, dsp_data};
      if (dsp_valid && dsp_ready) begin
        logic [95:0] item;
        item = expect_mem[stream_ptr[0]];
        dsp_word_count++;
        if (stream_drained(0)) begin
          fail($sformatf("unexpected DSP word %h (first %b, last %b)", dsp_data, dsp_first, dsp_last));
        end else begin
          if ((dsp_data & item[63:32]) !== item[31:0] || dsp_first !== item[81] || dsp_last !== item[80]) begin
            fail($sformatf("DSP word %0d: %h first %b last %b, expected %h first %b last %b", dsp_word_count,
                           dsp_data, dsp_first, dsp_last, item[31:0], item[81], item[80]));
          end
          stream_ptr[0] = next_item(0, stream_ptr[0] + 1);
          -> progress;
        end
        if (dsp_stall_after > 0) begin
          dsp_stall_after--;
        end
      end
    end else begin
      dsp_hold = 1'b0;
    end
    dsp_lfsr <= {dsp_lfsr[14:0], dsp_lfsr[15] ^ dsp_lfsr[13] ^ dsp_lfsr[12] ^ dsp_lfsr[10]};
    if (dsp_stall_after == 0) begin
      dsp_ready <= 1'b0;
    end else begin
      case (dsp_mode)
        0: dsp_ready <= 1'b0;
        1: dsp_ready <= 1'b1;
        3: dsp_ready <= dsp_valid && !dsp_ready;
        4: dsp_ready <= !dsp_ready;
        default: dsp_ready <= dsp_lfsr[0] | dsp_lfsr[3];
      endcase
    end
  end

  // SIDE-LINK MESSAGES OUT
  always @(posedge core_clk) begin
    if (started && core_rst_n) begin
      if (out_hold && (!lc_msg_out_valid || lc_msg_out_data !== out_held)) begin
        fail($sformatf("side-link message changed or withdrawn before it was taken: %h, held %h",
                       lc_msg_out_data, out_held));
      end
      out_hold = lc_msg_out_valid && !lc_msg_out_ready;
      out_held = lc_msg_out_data;
      if (lc_msg_out_valid && lc_msg_out_ready) begin
        logic [95:0] item;
        skip_optional(STREAM_MESSAGES, lc_msg_out_data);
        item = expect_mem[stream_ptr[STREAM_MESSAGES]];
        if (!is_optional(item)) begin
          message_count++;
        end
        if (stream_drained(STREAM_MESSAGES)) begin
          fail($sformatf("unexpected side-link message %h", lc_msg_out_data));
        end else begin
          if ((lc_msg_out_data & item[63:32]) !== item[31:0]) begin
            fail($sformatf("side-link message %h, expected %h (mask %h)", lc_msg_out_data, item[31:0],
                           item[63:32]));
          end
          stream_ptr[STREAM_MESSAGES] = next_item(STREAM_MESSAGES, stream_ptr[STREAM_MESSAGES] + 1);
          -> progress;
        end
      end
    end else begin
      out_hold = 1'b0;
    end
    out_lfsr <= {out_lfsr[14:0], out_lfsr[15] ^ out_lfsr[13] ^ out_lfsr[12] ^ out_lfsr[10]};
    case (out_mode)
      0: lc_msg_out_ready <= 1'b0;
      1: lc_msg_out_ready <= 1'b1;
      3: lc_msg_out_ready <= lc_msg_out_valid && !lc_msg_out_ready;
      4: lc_msg_out_ready <= !lc_msg_out_ready;
      default: lc_msg_out_ready <= out_lfsr[1] | out_lfsr[5];
    endcase
  end

  // SIDE-LINK MESSAGES IN
  // Two buffered messages drain long before 200 cycles, so lc_msg_in_ready must be high after a quiet spell.
  always @(posedge core_clk) begin
    if (started && core_rst_n && quiet_edges == 0 && msg_quiet >= 200 && lc_msg_in_ready !== 1'b1) begin
      fail("lc_msg_in_ready low 200 cycles after the last message was offered");
    end
    if (!core_rst_n || quiet_edges > 0 || msg_valid_r) begin
      msg_quiet = 0;
    end else if (msg_quiet < 1000) begin
      msg_quiet++;
    end
    if (msg_valid_r && lc_msg_in_ready && core_rst_n) begin
      msg_valid_r = 1'b0;
    end
    if (!msg_valid_r && msg_fifo.size() > 0) begin
      msg_data_r = msg_fifo.pop_front();
      msg_valid_r = 1'b1;
    end
    lc_msg_in_valid <= msg_valid_r;
    lc_msg_in_data <= msg_data_r;
  end

  // REGISTER ACCESS
  // Commands run at falling edges, so that what they drive is sampled at the next rising edge in any
  // simulator. An access is taken at the next rising edge, reg_ack rises at the fourth edge after that,
  // and the task returns in the cycle after the acknowledge with reg_req still high: the caller either
  // lowers it there or drives the next request's fields.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    longint limit;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_address_now = address;
    ack_due = cycle + 5;
    limit = cycle + 80;
    while (cycle < ack_due) begin
      @(negedge core_clk);
    end
    while (reg_ack !== 1'b1 && cycle < limit) begin
      @(negedge core_clk);
    end
    read_data = reg_rdata;
    @(negedge core_clk);
  endtask

  task automatic reg_release();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
  endtask

  task automatic wait_until_drained(input string why);
    longint limit;
    limit = cycle + WAIT_LIMIT;
    while (!all_drained()) begin
      @(progress or slow_tick);
      if (cycle > limit) begin
        fail($sformatf("%s: expected results never came", why));
        report_pending();
        $finish;
      end
    end
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    if (count > 2) begin
      #(real'(count - 1) * core_period_ns - 1.0);
    end else begin
      repeat (count - 1) @(negedge core_clk);
    end
    @(negedge core_clk);
  endtask

  // RESETS
  // At a core reset every stream passes its reset marker, and what the checkers waited for is dropped
  function automatic void next_epoch();
    for (int s = 0; s < STREAMS; s++) begin
      while (is_optional(expect_mem[stream_ptr[s]])) begin
        stream_ptr[s] = next_item(s, stream_ptr[s] + 1);
      end
      if (expect_mem[stream_ptr[s]][95:88] == TAG_EPOCH) begin
        stream_ptr[s] = next_item(s, stream_ptr[s] + 1);
      end
    end
    merge_open = 1'b0;
    hop_pending = 1'b0;
    hop_seen_any = 1'b0;
  endfunction

  task automatic core_reset(input int low_cycles);
    wait_until_drained("before the core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    next_epoch();
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    quiet_edges = 3;
    table_check = 1'b1;
    table_released = cycle;
    // Two synchronizer edges; what the caller drives next is sampled at the first edge out of reset
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic rf_reset(input int low_cycles);
    @(negedge rf_clk);
    rf_rst_n = 1'b0;
    repeat (low_cycles) @(negedge rf_clk);
    rf_rst_n = 1'b1;
    // A sample at the first rf_clk edge that the capture takes again: two synchronizer edges and two
    // more that bring the release to the capture
    repeat (3) @(posedge rf_clk);
    @(negedge rf_clk);
    force_sample = 1'b1;
    @(negedge core_clk);
  endtask

  // A radio reset pulse in test mode, where it reaches the radio reset chain straight from the port.
  // It is placed in the low half of a core cycle, so no core_clk edge samples it.
  task automatic rf_pulse_test_mode(input int hold_cycles);
    @(negedge core_clk);
    test_mode = 1'b1;
    @(negedge core_clk);
    #(1.0);
    rf_rst_n = 1'b0;
    #(1.5);
    rf_rst_n = 1'b1;
    repeat (hold_cycles) @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // A core reset in test mode, where it reaches the registers straight from the port, as scan test applies
  // it with the clocks stopped. The pulse lies in the low half of a core cycle, so no core_clk edge samples
  // it and every register must clear on the pulse alone. test_mode stays high for hold_cycles, longer than
  // three rf_clk cycles, so that both reset synchronizers have taken the release when it falls.
  task automatic core_pulse_test_mode(input int hold_cycles);
    wait_until_drained("before the test-mode core reset");
    @(negedge core_clk);
    test_mode = 1'b1;
    #(0.5);
    core_rst_n = 1'b0;
    next_epoch();
    #(1.5);
    core_rst_n = 1'b1;
    // No word or message is held over the pulse, and the first edges after it are judged as reset
    dsp_hold = 1'b0;
    out_hold = 1'b0;
    quiet_edges = 3;
    // The status table's clear starts at the pulse: counted from it, lc_msg_in_ready may rise two edges
    // earlier than after a functional reset, whose release passes two synchronizer edges first
    table_check = 1'b1;
    table_released = cycle - 2;
    repeat (hold_cycles) @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // COMMANDS
  task automatic run_commands();
    int pc;
    bit done;
    pc = 1;
    done = 1'b0;
    @(negedge core_clk);
    while (!done) begin
      logic [63:0] word;
      logic [7:0] op;
      word = cmd_mem[pc];
      op = word[63:56];
      pc++;
      case (op)
        8'h00: begin
          done = 1'b1;
        end
        8'h01: begin
          if (word[31:0] != 0) begin
            wait_cycles(int'(word[31:0]));
          end
        end
        8'h02: begin
          logic [31:0] unused;
          reg_access(1'b1, word[47:40], word[31:0], unused);
          if (cmd_mem[pc][63:56] != 8'h02 && cmd_mem[pc][63:56] != 8'h03) begin
            reg_release();
          end
        end
        8'h03: begin
          logic [31:0] value;
          logic [31:0] mask;
          mask = cmd_mem[pc][31:0];
          pc++;
          reg_access(1'b0, word[47:40], 32'h0, value);
          if ((value & mask) !== word[31:0]) begin
            fail($sformatf("register %h read %h, expected %h (mask %h)", word[47:40], value, word[31:0], mask));
          end
          if (cmd_mem[pc][63:56] != 8'h02 && cmd_mem[pc][63:56] != 8'h03) begin
            reg_release();
          end
        end
        8'h04: begin
          lc_slot_start = 1'b1;
          lc_slot_kind = word[40];
          lc_slot_clk = word[27:0];
          hop_pending = 1'b1;
          hop_expected = word[54:48];
          hop_deadline = cycle + 64;
          @(negedge core_clk);
          lc_slot_start = 1'b0;
          @(negedge core_clk);
        end
        8'h05: begin
          play_base = int'(word[51:32]);
          play_count = int'(word[19:0]);
          play_pos = 0;
          playing = 1'b1;
        end
        8'h06: begin
          longint limit;
          limit = cycle + WAIT_LIMIT;
          play_watch = int'(word[19:0]);
          while ((word[19:0] == 0) ? playing : (play_pos < int'(word[19:0]))) begin
            @(progress or slow_tick);
            if (cycle > limit) begin
              fail("samples never played");
              $finish;
            end
          end
          play_watch = -1;
          @(negedge core_clk);
        end
        8'h07: begin
          for (int k = 0; k < int'(word[47:32]); k++) begin
            msg_fifo.push_back(word[31:0]);
          end
        end
        8'h08: begin
          longint limit;
          int what;
          int target;
          int have;
          what = int'(word[47:40]);
          target = int'(word[31:0]);
          limit = cycle + WAIT_LIMIT;
          forever begin
            have = (what < 16) ? code_count[what] : (what == 16) ? message_count : dsp_word_count;
            if (have >= target) begin
              break;
            end
            @(progress or slow_tick);
            if (cycle > limit) begin
              fail($sformatf("waited for %0d of kind %0d, saw %0d", target, what, have));
              report_pending();
              $finish;
            end
          end
          @(negedge core_clk);
        end
        8'h09: begin
          dsp_mode = int'(word[2:0]);
          dsp_stall_after = (word[31:8] == 24'hFFFFFF) ? -1 : int'(word[31:8]);
        end
        8'h0B: begin
          core_reset(int'(word[31:0]));
        end
        8'h0C: begin
          rf_reset(int'(word[31:0]));
        end
        8'h12: begin
          rf_pulse_test_mode(int'(word[31:0]));
        end
        8'h13: begin
          core_pulse_test_mode(int'(word[31:0]));
        end
        8'h0D: begin
          out_mode = int'(word[2:0]);
        end
        8'h0E: begin
          wait_until_drained("waiting for the expected results");
          wait_cycles(200);
        end
        8'h0F: begin
          rf_mode = int'(word[1:0]);
        end
        8'h11: begin
          logic [31:0] value;
          logic [31:0] high;
          high = cmd_mem[pc][31:0];
          pc++;
          reg_access(1'b0, word[47:40], 32'h0, value);
          if (value < word[31:0] || value > high) begin
            fail($sformatf("register %h read %h, expected %h to %h", word[47:40], value, word[31:0], high));
          end
          reg_release();
        end
        8'h10: begin
          if (reg_irq !== word[0]) begin
            fail($sformatf("reg_irq %b, expected %b", reg_irq, word[0]));
          end
        end
        default: begin
          fail($sformatf("bad command word %h at %0d", word, pc - 1));
          done = 1'b1;
        end
      endcase
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    real period_ns;
    logic [63:0] header;

    core_rst_n = 1'b0;
    rf_rst_n = 1'b0;
    rf_i = 8'h00;
    rf_q = 8'h00;
    rf_valid = 1'b0;
    lc_slot_start = 1'b0;
    lc_slot_kind = 1'b0;
    lc_slot_clk = 28'h0;
    lc_msg_in_data = 32'h0;
    lc_msg_in_valid = 1'b0;
    lc_msg_out_ready = 1'b0;
    dsp_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    cycle = 0;
    errors = 0;
    max_errors = 1;
    started = 1'b0;
    quiet_edges = 0;
    table_check = 1'b0;
    table_released = 0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_ptr[s] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      code_count[c] = 0;
    end
    message_count = 0;
    dsp_word_count = 0;
    ack_due = -1;
    slow_tick = 1'b0;
    play_watch = -1;
    reg_address_now = 8'h00;
    hop_pending = 1'b0;
    hop_expected = 7'h0;
    hop_deadline = 0;
    hop_seen_any = 1'b0;
    hop_last = 7'h0;
    merge_started = 0;
    merge_limit = 0;
    merge_figure = 1'b0;
    merge_open = 1'b0;
    playing = 1'b0;
    play_base = 0;
    play_count = 0;
    play_pos = 0;
    noise_pos = 0;
    rf_gap = 0;
    rf_mode = 0;
    rf_jitter_index = 0;
    force_sample = 1'b0;
    msg_valid_r = 1'b0;
    msg_quiet = 0;
    msg_data_r = 32'h0;
    dsp_mode = 1;
    dsp_stall_after = -1;
    out_mode = 1;
    dsp_lfsr = 16'hACE1;
    out_lfsr = 16'h1D0F;
    dsp_hold = 1'b0;
    dsp_held = '0;
    out_hold = 1'b0;
    out_held = '0;

    period_ns = 8.474;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    core_half_ns = period_ns / 2.0;
    core_period_ns = period_ns;
    rf_half_ns = 31.25 / 2.0;

    $readmemh($sformatf("tests/cases/%s_cmd.hex", test_name), cmd_mem);
    $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expect_mem);
    $readmemh($sformatf("tests/cases/%s_samples.hex", test_name), sample_mem);
    header = cmd_mem[0];
    if (header[63:56] != 8'hA5) begin
      $display("BENCH FAIL: no command file for test %s", test_name);
      $finish;
    end
    watchdog = longint'(header[47:0]);
    for (int s = 0; s < STREAMS; s++) begin
      stream_ptr[s] = next_item(s, 0);
    end

    // Both resets from time zero, released one after the other
    repeat (4) @(posedge core_clk);
    started = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge rf_clk);
    rf_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    quiet_edges = 3;
    table_check = 1'b1;
    table_released = cycle;
    repeat (6) @(posedge core_clk);

    run_commands();

    wait_until_drained("at the end of the run");
    wait_cycles(2000);
    if (errors == 0) begin
      $display("run %s: %0d cycles, %0d DSP words, %0d side-link messages", test_name, cycle, dsp_word_count,
               message_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  end

endmodule
