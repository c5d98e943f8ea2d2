// Demodulator: sample phase, symbol phase difference, hard bits and soft bits.
module srx_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flt_valid,
  input  logic [9:0]  flt_i,
  input  logic [9:0]  flt_q,
  input  logic        sync_found,
  input  logic [2:0]  sync_phase,
  input  logic        rx_done,
  output logic        dm_valid,
  output logic        dm_hard,
  output logic        sym_valid,
  output logic [3:0]  sym_gfsk,
  output logic [7:0]  sym_dqpsk,
  output logic [11:0] sym_8dpsk
);

  // PHASE
  logic       phase_done;
  logic [9:0] phase;

  srx_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .start (flt_valid),
    .in_i  (flt_i),
    .in_q  (flt_q),
    .done  (phase_done),
    .phase (phase)
  );

  // SYMBOL PHASE DIFFERENCE
  logic [7:0][9:0] history;         // p[n-1] to p[n-8]
  logic [9:0]      delta;           // d = p[n] - p[n-8], wraps at one turn
  logic            delta_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= phase_done;
    end
  end

  logic sample_clk;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      history     <= '0;
      delta       <= '0;
    end else begin
      if (phase_done) begin
        history <= {history[6:0], phase};
        delta   <= phase - history[7];
      end
    end
  end

  // OFFSETS AND MAGNITUDES
  // e = d + 64 and f = d - 448 only change bits 9:6, so each needs a 4-bit adder.
  logic [9:0]  offset_e;
  logic [9:0]  offset_f;
  logic [10:0] abs_d_next;
  logic [10:0] abs_e_next;
  logic [10:0] abs_f_next;
  logic [10:0] abs_d;               // |d|, |e| and |f|, 0 to 512
  logic [10:0] abs_e;
  logic [10:0] abs_f;
  logic        d_negative;
  logic        d_positive;
  logic        e_negative;
  logic [3:0]  gfsk_soft;
  logic [3:0]  gfsk_next;
  logic        abs_valid;

  assign offset_e = {delta[9:6] + 4'd1, delta[5:0]};
  assign offset_f = {delta[9:6] + 4'd9, delta[5:0]};

  assign abs_d_next = delta[9]    ? 11'd0 - 11'($signed(delta))    : {1'b0, delta};
  assign abs_e_next = offset_e[9] ? 11'd0 - 11'($signed(offset_e)) : {1'b0, offset_e};
  assign abs_f_next = offset_f[9] ? 11'd0 - 11'($signed(offset_f)) : {1'b0, offset_f};

  // GFSK: d >>> 4 clamped to -7..+7
  always_comb begin
    if ($signed(delta[9:4]) > 6'sd7) begin
      gfsk_next = 4'd7;
    end else if ($signed(delta[9:4]) < -6'sd7) begin
      gfsk_next = 4'b1001;
    end else begin
      gfsk_next = delta[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid  <= 1'b0;
    end else begin
      abs_valid <= delta_valid;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_d      <= '0;
      abs_e      <= '0;
      abs_f      <= '0;
      d_negative <= 1'b0;
      d_positive <= 1'b0;
      e_negative <= 1'b0;
      gfsk_soft  <= '0;
    end else begin
      if (delta_valid) begin
        abs_d      <= abs_d_next;
        abs_e      <= abs_e_next;
        abs_f      <= abs_f_next;
        d_negative <= delta[9];
        d_positive <= !delta[9] && delta != '0;
        e_negative <= offset_e[9];
        gfsk_soft  <= gfsk_next;
      end
    end
  end

  // SOFT BITS
  // A bit's magnitude is its distance from the nearest region boundary, shifted
  // and limited to 7, and its sign is the decided bit.
  function automatic logic [3:0] soft_bit(input logic bit_one, input logic [10:0] distance, input int shift);
    logic [10:0] scaled;
    logic [2:0]  magnitude;
    scaled    = distance >> shift;
    magnitude = scaled > 11'd7 ? 3'd7 : scaled[2:0];
    soft_bit  = bit_one ? {1'b0, magnitude} : 4'd0 - {1'b0, magnitude};
  endfunction

  logic        dqpsk_bit0;
  logic        dqpsk_bit1;
  logic [10:0] dqpsk_dist0;
  logic [10:0] dqpsk_dist1;
  logic        dpsk8_bit0;
  logic        dpsk8_bit1;
  logic        dpsk8_bit2;
  logic [10:0] dpsk8_dist0;
  logic [10:0] dpsk8_dist1;
  logic [10:0] dpsk8_dist2;

  always_comb begin
    // pi/4-DQPSK: boundaries at d = 0 and 512, and at |d| = 256
    dqpsk_bit0  = d_negative;
    dqpsk_dist0 = abs_d > 11'd256 ? 11'd512 - abs_d : abs_d;
    dqpsk_bit1  = abs_d > 11'd256;
    dqpsk_dist1 = dqpsk_bit1 ? abs_d - 11'd256 : 11'd256 - abs_d;

    // 8DPSK: boundaries at e = 0 and 512, |f| = 256, and |e| = 128 and 384
    dpsk8_bit0  = e_negative;
    dpsk8_dist0 = abs_e > 11'd256 ? 11'd512 - abs_e : abs_e;
    dpsk8_bit1  = abs_f < 11'd256;
    dpsk8_dist1 = dpsk8_bit1 ? 11'd256 - abs_f : abs_f - 11'd256;
    dpsk8_bit2  = abs_e > 11'd128 && abs_e < 11'd384;
    if (abs_e <= 11'd128) begin
      dpsk8_dist2 = 11'd128 - abs_e;
    end else if (abs_e <= 11'd256) begin
      dpsk8_dist2 = abs_e - 11'd128;
    end else if (abs_e <= 11'd384) begin
      dpsk8_dist2 = 11'd384 - abs_e;
    end else begin
      dpsk8_dist2 = abs_e - 11'd384;
    end
  end

  // SYMBOL EMISSION
  // sample_count numbers samples modulo 8 in step with the access-code search,
  // which keeps sync_phase until its next sync_found.
  logic [2:0] sample_count;
  logic       running;
  logic       symbol_write;

  assign symbol_write = abs_valid & running & (sample_count == sync_phase);

  logic sample_step;

  assign sample_step = phase_done | delta_valid | symbol_write;

  // Sample clock gate
  srx_clock_gate u_sample_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sample_step),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      running      <= 1'b0;
      dm_valid     <= 1'b0;
      dm_hard      <= 1'b0;
      sym_valid    <= 1'b0;
    end else begin
      if (sync_found) begin
        running <= 1'b1;
      end else if (rx_done) begin
        running <= 1'b0;
      end

      dm_valid  <= abs_valid;
      sym_valid <= abs_valid && running && sample_count == sync_phase;
      if (abs_valid) begin
        sample_count <= sample_count + 3'd1;
        dm_hard      <= d_positive;
      end
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_gfsk     <= '0;
      sym_dqpsk    <= '0;
      sym_8dpsk    <= '0;
    end else begin
      if (abs_valid) begin
        if (running && sample_count == sync_phase) begin
          sym_gfsk  <= gfsk_soft;
          sym_dqpsk <= {soft_bit(dqpsk_bit1, dqpsk_dist1, 4), soft_bit(dqpsk_bit0, dqpsk_dist0, 4)};
          sym_8dpsk <= {soft_bit(dpsk8_bit2, dpsk8_dist2, 3), soft_bit(dpsk8_bit1, dpsk8_dist1, 3),
                        soft_bit(dpsk8_bit0, dpsk8_dist0, 3)};
        end
      end
    end
  end

endmodule
