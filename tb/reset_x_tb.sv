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

  task automatic check_known(input string phase);
    if ($isunknown(controls)) begin
      errors++;
      $display("XCHECK FAIL %s at %0t: controls %b", phase, $time, controls);
    end
    checked++;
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
    core_rst_n = 1'b1;
    rf_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    repeat (400) begin
      @(negedge core_clk);
      check_known("after reset");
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

    if (errors == 0) begin
      $display("XCHECK PASS: %0d cycles checked", checked);
    end else begin
      $display("XCHECK FAIL: %0d of %0d cycles with unknown controls", errors, checked);
      $error("unknown control outputs");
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
