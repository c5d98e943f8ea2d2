// Four-state reset check: no control output is unknown once the resets have acted.
module reset_x_tb;

  logic        core_clk = 1'b0;
  logic        rf_clk = 1'b0;
  logic        core_rst_n;
  logic        rf_rst_n;
  logic [7:0]  rf_i = '0;
  logic [7:0]  rf_q = '0;
  logic        rf_valid = 1'b0;
  logic        lc_slot_start = 1'b0;
  logic        lc_slot_kind = 1'b0;
  logic [27:0] lc_slot_clk = '0;
  logic [31:0] lc_msg_in_data = '0;
  logic        lc_msg_in_valid = 1'b0;
  logic        lc_msg_out_ready = 1'b1;
  logic        dsp_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        lc_hop_valid;
  logic [6:0]  lc_hop_channel;
  logic        lc_status_valid;
  logic [3:0]  lc_status_code;
  logic [15:0] lc_status_info;
  logic        lc_msg_in_ready;
  logic [31:0] lc_msg_out_data;
  logic        lc_msg_out_valid;
  logic [31:0] dsp_data;
  logic        dsp_valid;
  logic        dsp_first;
  logic        dsp_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  gjovik_srx dut (.*);

  always #4.237 core_clk = ~core_clk;
  always #15.625 rf_clk = ~rf_clk;

  // CONTROL OUTPUTS
  logic [13:0] controls;

  assign controls = {lc_hop_valid, lc_status_valid, lc_msg_in_ready, lc_msg_out_valid, dsp_valid,
                     dsp_first, dsp_last, reg_ack, reg_irq, scan_out[0], scan_out[7], scan_out[3],
                     |reg_rdata, |lc_status_code};

  int errors = 0;
  int checked = 0;

  // STALE STATUS TABLE
  // Rows that a power-up could leave: frame 0 delivered, frame 1 good in entry 5, frame 2 merging with
  // entries 3 and 6, frame 3 lost, and random rows elsewhere.
  task automatic fill_status_table();
    logic [63:0] junk;
    junk = 64'h9E37_79B9_7F4A_7C15;
    for (int row = 0; row < 64; row++) begin
      junk = {junk[62:0], junk[63] ^ junk[62] ^ junk[60] ^ junk[59]};
      dut.u_tracker.u_status.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = junk;
    end
    dut.u_tracker.u_status.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0] = {47'h0, 3'd0, 3'd0, 3'd4, 8'h00};
    dut.u_tracker.u_status.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[1] = {47'h0, 3'd0, 3'd5, 3'd2, 8'h01};
    dut.u_tracker.u_status.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2] = {47'h0, 3'd6, 3'd3, 3'd1, 8'h02};
    dut.u_tracker.u_status.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3] = {47'h0, 3'd0, 3'd0, 3'd3, 8'h03};
  endtask

  // No message is taken before every row is cleared
  int taken = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && lc_msg_in_valid && lc_msg_in_ready === 1'b1) begin
      for (int row = 0; row < 64; row++) begin
        if (dut.u_tracker.u_status.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] !== 64'h0) begin
          errors++;
          $display("XCHECK FAIL at %0t: message taken while status row %0d holds %h", $time, row,
                   dut.u_tracker.u_status.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row]);
          break;
        end
      end
      taken++;
      if (taken == 1) begin
        $display("first message taken at %0t", $time);
      end
    end
  end

  // The two answers mark frames 0 and 1 lost, and their markers leave in order
  int markers = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dsp_valid === 1'b1 && dsp_ready) begin
      if (markers > 1 || !dsp_first || !dsp_last || (dsp_data & 32'hFFFC_00FF) !== (32'h8000_0000 | markers)) begin
        errors++;
        $display("XCHECK FAIL at %0t: DSP word %h first %b last %b, expected the lost marker of frame %0d",
                 $time, dsp_data, dsp_first, dsp_last, markers);
      end
      markers++;
    end
  end

  task automatic check_known(input string phase);
    if ($isunknown(controls)) begin
      errors++;
      $display("XCHECK FAIL %s at %0t: controls %b", phase, $time, controls);
    end
    checked++;
  endtask

  // RADIO SAMPLES
  // rf_valid is high one rf_clk cycle in four, at the step's phase
  logic       pattern_on = 1'b0;
  logic [1:0] pattern_phase = '0;
  int         rf_count = 0;

  always @(posedge rf_clk) begin
    rf_count <= rf_count + 1;
    rf_valid <= pattern_on && rf_count[1:0] == pattern_phase;
    if (pattern_on) begin
      rf_i <= rf_count[7:0];
      rf_q <= ~rf_count[7:0];
    end
  end

  // Nothing is written or read from a core reset taken in radio reset until
  // rf_rst_n rises
  logic       radio_held = 1'b0;
  int         samples = 0;
  logic       first_gap;

  always @(posedge core_clk) begin
    if (dut.u_rx_cdc.smp_valid === 1'b1) begin
      if (radio_held) begin
        errors++;
        $display("XCHECK FAIL at %0t: sample read while rf_rst_n is low (rf_valid phase %0d)",
                 $time, pattern_phase);
      end
      if (samples == 0) begin
        first_gap = dut.u_rx_cdc.smp_gap;
      end
      samples++;
    end
  end

  always @(dut.u_rx_cdc.write_gray) begin
    if (radio_held) begin
      errors++;
      $display("XCHECK FAIL at %0t: FIFO write pointer moved to %b while rf_rst_n is low (rf_valid phase %0d)",
               $time, dut.u_rx_cdc.write_gray, pattern_phase);
    end
  end

  localparam int FLOW_CYCLES = 40;     // rf_clk cycles of samples after a release
  localparam int FLOW_SAMPLES = 6;     // fewest samples read in them

  // The core reset is released 4.6 ns after a falling rf_clk edge, at the same
  // count modulo four every time, so the four phases see every alignment.
  task automatic release_core_reset();
    repeat (6) @(posedge rf_clk);
    do @(negedge rf_clk); while (rf_count[1:0] != 2'd0);
    #4.6;
    core_rst_n = 1'b1;
  endtask

  task automatic check_flow(input string step, input logic gap);
    repeat (FLOW_CYCLES) @(posedge rf_clk);
    if (samples < FLOW_SAMPLES) begin
      errors++;
      $display("XCHECK FAIL: %s, %0d samples read in %0d rf_clk cycles, at least %0d expected",
               step, samples, FLOW_CYCLES, FLOW_SAMPLES);
    end else if (first_gap !== gap) begin
      errors++;
      $display("XCHECK FAIL: %s, first sample read with gap flag %b, %b expected", step, first_gap, gap);
    end
  endtask

  // RESET, THEN IDLE TRAFFIC
  initial begin
    core_rst_n = 1'b1;
    rf_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    rf_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1;
    check_known("in reset");
    fill_status_table();

    // Two answers wait from the first cycle out of reset
    lc_msg_in_valid = 1'b1;
    lc_msg_in_data = 32'h1000_0000;
    core_rst_n = 1'b1;
    rf_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    repeat (400) begin
      @(negedge core_clk);
      check_known("after reset");
      lc_msg_in_data = (taken == 0) ? 32'h1000_0000 : 32'h1000_0001;
      lc_msg_in_valid = taken < 2;
    end
    if (taken != 2 || markers != 2) begin
      errors++;
      $display("XCHECK FAIL: %0d answers taken and %0d lost markers sent, 2 of each expected", taken, markers);
    end

    // A register read, a slot strobe and a message, so that the state machines move.
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_addr = 8'h00;
    lc_slot_start = 1'b1;
    @(negedge core_clk);
    lc_slot_start = 1'b0;
    wait (reg_ack);
    @(negedge core_clk);
    reg_req = 1'b0;
    repeat (200) begin
      @(negedge core_clk);
      check_known("after accesses");
    end

    // The radio reset alone, placed off both clocks' edges; the core keeps answering
    #3.1;
    rf_rst_n = 1'b0;
    repeat (40) begin
      @(negedge core_clk);
      check_known("in radio reset");
    end
    reg_req = 1'b1;
    reg_addr = 8'h00;
    wait (reg_ack);
    @(negedge core_clk);
    reg_req = 1'b0;
    #5.3;
    rf_rst_n = 1'b1;
    repeat (200) begin
      @(negedge core_clk);
      check_known("after radio reset");
    end

    // The radio reset held across a core reset, at each phase of rf_valid
    pattern_on = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      pattern_phase = phase;
      @(posedge rf_clk);
      #3.1;
      rf_rst_n = 1'b0;
      repeat (8) @(posedge rf_clk);
      #2.3;
      core_rst_n = 1'b0;
      #1;
      radio_held = 1'b1;
      release_core_reset();
      repeat (FLOW_CYCLES) @(posedge rf_clk);
      #5.3;
      rf_rst_n = 1'b1;
      radio_held = 1'b0;
      samples = 0;
      first_gap = 1'bx;
      check_flow($sformatf("rf_valid phase %0d, radio reset released after the core reset", phase), 1'b1);
    end

    // A core reset alone, with samples flowing
    #2.3;
    core_rst_n = 1'b0;
    #1;
    samples = 0;
    first_gap = 1'bx;
    release_core_reset();
    check_flow("core reset alone", 1'b0);
    pattern_on = 1'b0;

    if (errors == 0) begin
      $display("XCHECK PASS: %0d cycles checked", checked);
    end else begin
      $display("XCHECK FAIL: %0d failed checks in %0d cycles", errors, checked);
      $error("reset check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
