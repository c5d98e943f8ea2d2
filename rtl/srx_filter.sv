// Channel filter: symmetric FIR on I and Q with four shared multipliers.
module srx_filter #(
  parameter int FILTER_TAPS = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       smp_valid,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  output logic       flt_valid,
  output logic [9:0] flt_i,
  output logic [9:0] flt_q
);

  import srx_filter_coef_pkg::*;

  localparam int PAIRS        = (FILTER_TAPS + 1) / 2;  // distinct coefficients
  localparam int STEPS        = (PAIRS + 1) / 2;        // cycles of four products
  localparam int STEP_BITS    = $clog2(STEPS);
  localparam int STEP_SLOTS   = 1 << STEP_BITS;         // table rows, zero past STEPS
  localparam int PRODUCT_BITS = 9 + FILTER_COEF_BITS;
  localparam int SUM_BITS     = FILTER_SUM_BITS;
  localparam int SHIFT        = 9;

  // DELAY LINE
  logic [FILTER_TAPS-1:0][7:0] line_i;
  logic [FILTER_TAPS-1:0][7:0] line_q;
  logic                        busy;
  logic [STEP_BITS-1:0]        step;
  logic                        take;

  // A sample that comes while the line is still being read is not taken. The
  // sample FIFO spaces samples by at least 14 cycles, longer than STEPS.
  assign take = smp_valid & ~busy;

  logic line_clk;

  // Delay line clock gate
  srx_clock_gate u_line_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= '0;
      line_q <= '0;
    end else begin
      line_i <= {line_i[FILTER_TAPS-2:0], smp_i};
      line_q <= {line_q[FILTER_TAPS-2:0], smp_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      step   <= '0;
    end else begin
      if (take) begin
        busy   <= 1'b1;
        step   <= '0;
      end else if (busy) begin
        if (step == STEP_BITS'(STEPS - 1)) begin
          busy <= 1'b0;
        end else begin
          step <= step + 1'b1;
        end
      end
    end
  end

  // OPERANDS BY STEP
  // Lane 0 and 1 take I, lanes 2 and 3 take Q. Lanes 0 and 2 take the even
  // coefficient of a step, lanes 1 and 3 the odd one. The centre tap of an odd
  // length and a missing odd coefficient get a zero operand.
  logic [3:0][STEP_SLOTS-1:0][7:0]                  near;
  logic [3:0][STEP_SLOTS-1:0][7:0]                  far;
  logic [1:0][STEP_SLOTS-1:0][FILTER_COEF_BITS-1:0] coef;

  for (genvar s = 0; s < STEP_SLOTS; s++) begin : g_step
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      localparam int K      = 2 * s + parity;
      localparam int MIRROR = FILTER_TAPS - 1 - K;

      if (K < PAIRS) begin : g_used
        assign near[parity][s]     = line_i[K];
        assign near[parity + 2][s] = line_q[K];
        assign coef[parity][s]     = filter_coef(FILTER_TAPS, K);
      end else begin : g_unused
        assign near[parity][s]     = '0;
        assign near[parity + 2][s] = '0;
        assign coef[parity][s]     = '0;
      end

      if (MIRROR > K) begin : g_pair
        assign far[parity][s]     = line_i[MIRROR];
        assign far[parity + 2][s] = line_q[MIRROR];
      end else begin : g_single
        assign far[parity][s]     = '0;
        assign far[parity + 2][s] = '0;
      end
    end
  end

  // PRE-ADD
  logic [3:0][8:0]                  pre_sum_next;
  logic [3:0][8:0]                  pre_sum;
  logic [1:0][FILTER_COEF_BITS-1:0] step_coef;
  logic                             pre_valid;
  logic                             pre_first;
  logic                             pre_last;

  for (genvar lane = 0; lane < 4; lane++) begin : g_pre_add
    assign pre_sum_next[lane] = 9'($signed(near[lane][step])) + 9'($signed(far[lane][step]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_sum   <= '0;
      step_coef    <= '0;
      pre_valid <= 1'b0;
      pre_first <= 1'b0;
      pre_last  <= 1'b0;
    end else begin
      pre_valid <= busy;
      pre_first <= busy && step == '0;
      pre_last  <= busy && step == STEP_BITS'(STEPS - 1);
      if (busy) begin
        pre_sum   <= pre_sum_next;
        step_coef[0] <= coef[0][step];
        step_coef[1] <= coef[1][step];
      end
    end
  end

  // MULTIPLY
  logic [3:0][PRODUCT_BITS-1:0] product_next;
  logic [3:0][PRODUCT_BITS-1:0] product;
  logic                         product_valid;
  logic                         product_first;
  logic                         product_last;

  for (genvar lane = 0; lane < 4; lane++) begin : g_multiply
    assign product_next[lane] = PRODUCT_BITS'($signed(pre_sum[lane]) * $signed(step_coef[lane % 2]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product       <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= pre_valid;
      product_first <= pre_first;
      product_last  <= pre_last;
      if (pre_valid) begin
        product <= product_next;
      end
    end
  end

  // ACCUMULATE
  // The running sum and both products meet in a carry-save stage, so one
  // carry-propagate adder remains in the cycle. Sums wrap at SUM_BITS, which
  // holds the final value of any length.
  logic [1:0][SUM_BITS-1:0] accumulator;
  logic [1:0][SUM_BITS-1:0] base;
  logic [1:0][SUM_BITS-1:0] addend_a;
  logic [1:0][SUM_BITS-1:0] addend_b;
  logic [1:0][SUM_BITS-1:0] save_sum;
  logic [1:0][SUM_BITS-1:0] save_carry;
  logic                     accumulator_done;

  for (genvar channel = 0; channel < 2; channel++) begin : g_carry_save
    assign base[channel]       = product_first ? '0 : accumulator[channel];
    assign addend_a[channel]   = product[2 * channel][SUM_BITS-1:0];
    assign addend_b[channel]   = product[2 * channel + 1][SUM_BITS-1:0];
    assign save_sum[channel]   = base[channel] ^ addend_a[channel] ^ addend_b[channel];
    assign save_carry[channel] = ((base[channel] & addend_a[channel]) | (base[channel] & addend_b[channel])
                                 | (addend_a[channel] & addend_b[channel])) << 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator      <= '0;
      accumulator_done <= 1'b0;
    end else begin
      accumulator_done <= product_valid & product_last;
      if (product_valid) begin
        accumulator[0] <= save_sum[0] + save_carry[0];
        accumulator[1] <= save_sum[1] + save_carry[1];
      end
    end
  end

  // SCALE AND SATURATE
  logic [1:0][SUM_BITS-SHIFT-1:0] scaled;
  logic [1:0][9:0]                limited;

  for (genvar channel = 0; channel < 2; channel++) begin : g_saturate
    assign scaled[channel] = accumulator[channel][SUM_BITS-1:SHIFT];

    always_comb begin
      if ($signed(scaled[channel]) > 511) begin
        limited[channel] = 10'sd511;
      end else if ($signed(scaled[channel]) < -512) begin
        limited[channel] = -10'sd512;
      end else begin
        limited[channel] = scaled[channel][9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_valid <= 1'b0;
      flt_i     <= '0;
      flt_q     <= '0;
    end else begin
      flt_valid <= accumulator_done;
      if (accumulator_done) begin
        flt_i <= limited[0];
        flt_q <= limited[1];
      end
    end
  end

endmodule
