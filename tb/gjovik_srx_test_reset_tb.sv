`timescale 1ns / 1ps

// Extra bench: the sign-off bench whole, with every core reset that its case
// makes after the first one taken in test mode, as a pulse that no core_clk
// edge samples. Test mode takes the core reset straight from the port to the
// registers (Gjovik-SRX plan, Clocks, resets and test), as scan test applies
// it with the clocks stopped, so every register must clear on the pulse
// itself, with no clock edge to help it.
module gjovik_srx_test_reset_tb;

  gjovik_srx_tb bench ();

  localparam real PULSE_NS = 1.5;        // inside the low half of a core cycle
  localparam real TEST_HOLD_NS = 100.0;  // three rf_clk cycles, so both synchronizers take the release

  longint release_cycle;

  initial begin
    // The release at the start of the run stays as the bench makes it
    @(posedge bench.core_rst_n);
    forever begin
      // The bench asserts a core reset at a falling core_clk edge
      @(negedge bench.core_rst_n);
      bench.test_mode = 1'b1;
      #(PULSE_NS);
      bench.core_rst_n = 1'b1;
      release_cycle = bench.cycle;
      // The bench's port checks take the pulse as a reset that they saw: no word or message is held over
      // it, and the first edges after it are judged as reset
      bench.dsp_hold = 1'b0;
      bench.out_hold = 1'b0;
      bench.quiet_edges = 3;
      // The bench times the clearing of the status table from its own release, which comes later, and
      // allows for the two synchronizer edges that test mode skips: count from the pulse instead
      @(bench.table_released);
      bench.table_released = release_cycle - 2;
      #(TEST_HOLD_NS);
      @(negedge bench.core_clk);
      bench.test_mode = 1'b0;
    end
  end

endmodule
