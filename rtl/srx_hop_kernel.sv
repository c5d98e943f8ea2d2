// Connection-state hop selection kernel with adaptive remapping.
module srx_hop_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [27:1] slot_clk,
  input  logic [27:0] address,       // {UAP[3:0], LAP}
  input  logic        afh_en,
  input  logic [78:0] afh_map,
  output logic        done,
  output logic [6:0]  channel
);

  // PERM5 BUTTERFLIES
  // Control bit Pi swaps Z[LOW[i]] and Z[HIGH[i]]. P8..P0 are D8..D0 and
  // P13..P9 are C4..C0 xor Y1. With AFH a slot with CLK1 = 1 takes the
  // channel of the slot before it, so Y1 and Y2 are 0. The stages act in
  // this order:
  //   stage 1   P13 Z1,Z2   P12 Z0,Z3
  //   stage 2   P11 Z1,Z3   P10 Z2,Z4
  //   stage 3   P9  Z0,Z3   P8  Z1,Z4
  //   stage 4   P7  Z3,Z4   P6  Z0,Z2
  //   stage 5   P5  Z1,Z3   P4  Z0,Z4
  //   stage 6   P3  Z3,Z4   P2  Z1,Z2
  //   stage 7   P1  Z2,Z3   P0  Z0,Z1
  localparam int LOW  [14] = '{0, 2, 1, 3, 0, 1, 0, 3, 1, 0, 2, 1, 0, 1};
  localparam int HIGH [14] = '{1, 3, 2, 4, 4, 3, 2, 4, 4, 3, 4, 3, 3, 2};

  localparam logic [6:0] CHANNELS = 7'd79;

  // SCHEDULE
  // Passes 0 and 1 reduce 16*CLK[27:7] + PERM + E + Y2 modulo 79 and modulo
  // the used-channel count. Pass 2 finds the used channel of that index, in
  // the order of the register bank.
  logic [1:0] pass;
  logic [4:0] step;
  logic       horner_pass;
  logic       clock_phase;
  logic       total_load;
  logic       total_phase;
  logic       group_phase;

  assign horner_pass = !pass[1];
  assign clock_phase = horner_pass && step <= 5'd12;
  assign total_load  = horner_pass && step == 5'd13;
  assign total_phase = horner_pass && step >= 5'd14 && step <= 5'd18;
  assign group_phase = step <= 5'd9;
  assign done        = pass == 2'd2 && step == 5'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      step <= '0;
    end else if (start) begin
      pass <= '0;
      step <= '0;
    end else if (step == 5'd19) begin
      pass <= pass + 2'd1;
      step <= '0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // KERNEL INPUTS
  logic [4:0] x;
  logic [4:0] a;
  logic [3:0] b;
  logic [4:0] c;
  logic [8:0] d;
  logic [6:0] e;
  logic [4:0] z;
  logic [13:0] p;
  logic        y1;

  assign x = slot_clk[6:2];
  assign a = address[27:23] ^ slot_clk[25:21];
  assign b = address[22:19];
  assign c = {address[8], address[6], address[4], address[2], address[0]} ^ slot_clk[20:16];
  assign d = address[18:10] ^ slot_clk[15:7];
  assign e = {address[13], address[11], address[9], address[7], address[5], address[3], address[1]};
  assign y1 = slot_clk[1] & ~afh_en;
  assign z = (x + a) ^ {1'b0, b};
  assign p = {c ^ {5{y1}}, d};

  // PERM5
  logic [4:0] permuted;
  logic       swapped;

  always_comb begin
    permuted = z;
    swapped = 1'b0;
    for (int i = 13; i >= 0; i--) begin
      if (p[i]) begin
        swapped = permuted[LOW[i]];
        permuted[LOW[i]] = permuted[HIGH[i]];
        permuted[HIGH[i]] = swapped;
      end
    end
  end

  // SLOT INPUTS
  logic [4:0] perm;
  logic [6:0] offset;        // E
  logic       odd_slot;      // Y1
  logic       remap_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perm <= '0;
      offset <= '0;
      odd_slot <= 1'b0;
      remap_enable <= 1'b0;
    end else if (start) begin
      perm <= permuted;
      offset <= e;
      odd_slot <= y1;
      remap_enable <= afh_en;
    end
  end

  // DIGITS
  // 16*CLK[27:7] as 13 pairs of bits, most significant pair first. A shift
  // register hands out one pair a step, so no step decode sits in front of
  // the reduction.
  logic [25:0] clock_bits;
  logic [25:0] clock_pairs;
  logic [25:0] clock_shift;
  logic        total_phase_q;
  logic [9:0]  total;
  logic [1:0]  digits;

  assign clock_bits = {1'b0, slot_clk[27:7], 4'b0000};

  always_comb begin
    clock_pairs = '0;
    for (int i = 0; i < 13; i++) begin
      clock_pairs[2*i +: 2] = clock_bits[24-2*i +: 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_shift <= '0;
    end else if (start || step == 5'd19) begin
      clock_shift <= clock_pairs;
    end else begin
      clock_shift <= {2'b00, clock_shift[25:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_phase_q <= 1'b0;
    end else if (start) begin
      total_phase_q <= 1'b0;
    end else begin
      total_phase_q <= horner_pass && step >= 5'd13 && step <= 5'd17;
    end
  end

  assign digits = total_phase_q ? total[9:8] : clock_shift[1:0];

  // MODULAR REDUCTION
  // Two steps of remainder = (2*remainder + digit) mod modulus a cycle.
  logic [6:0] used_count;
  logic [6:0] modulus;
  logic [6:0] residue;
  logic [6:0] half_step;
  logic [6:0] full_step;

  function automatic logic [6:0] reduce(input logic [6:0] remainder,
                                        input logic       digit,
                                        input logic [6:0] divisor);
    logic [7:0] doubled;
    logic [6:0] difference;
    doubled = {remainder, digit};
    difference = doubled[6:0] - divisor;
    reduce = doubled >= {1'b0, divisor} ? difference : doubled[6:0];
  endfunction

  assign modulus = pass[0] ? used_count : CHANNELS;
  assign half_step = reduce(residue, digits[1], modulus);
  assign full_step = reduce(half_step, digits[0], modulus);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (total_load) begin
      total <= {1'b0, {2'b00, residue} + {3'b000, odd_slot, perm} + {2'b00, offset}};
    end else begin
      total <= {total[7:0], 2'b00};
    end
  end

  // CHANNEL MAP
  // The copy holds the map in the order of the register bank: bank index k
  // holds channel 2k for k < 40 and 2k - 79 above. It turns a byte a cycle,
  // so it is back in place every ten cycles and each pass sees byte g in
  // step g.
  logic [78:0] bank_map;
  logic [79:0] map_ring;
  logic [7:0]  group;
  logic [3:0]  group_count;
  logic [2:0]  position;
  logic [3:0]  ones;

  assign group = map_ring[7:0];

  always_comb begin
    for (int k = 0; k < 79; k++) begin
      bank_map[k] = k < 40 ? afh_map[2 * k] : afh_map[2 * k - 79];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ring <= '0;
    end else if (start) begin
      map_ring <= {1'b0, bank_map};
    end else begin
      map_ring <= {map_ring[7:0], map_ring[79:8]};
    end
  end

  always_comb begin
    position = '0;
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      if (group[i] && ones[2:0] == residue[2:0]) begin
        position = 3'(i);
      end
      ones = ones + {3'b000, group[i]};
    end
  end

  assign group_count = ones;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_count <= '0;
    end else if (start) begin
      used_count <= '0;
    end else if (pass == 2'd0 && group_phase) begin
      used_count <= used_count + {3'b000, group_count};
    end
  end

  // REMAINDER AND INDEX
  logic select_phase;
  logic in_group;

  assign select_phase = pass == 2'd2 && group_phase;
  assign in_group = residue < {3'b000, group_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
    end else if (start) begin
      residue <= '0;
    end else if (clock_phase || total_phase) begin
      residue <= full_step;
    end else if (total_load || (pass == 2'd0 && step == 5'd19)) begin
      residue <= '0;
    end else if (select_phase && !in_group) begin
      residue <= residue - {3'b000, group_count};
    end
  end

  // KERNEL INDEX
  logic [6:0] kernel_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_index <= '0;
    end else if (pass == 2'd0 && step == 5'd19) begin
      kernel_index <= residue;
    end
  end

  // REMAPPED INDEX
  logic       found;
  logic       kernel_used;
  logic [6:0] remapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      remapped <= '0;
    end else if (start) begin
      found <= 1'b0;
    end else if (select_phase && !found && in_group) begin
      found <= 1'b1;
      remapped <= {step[3:0], position};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_used <= 1'b0;
    end else if (pass == 2'd2 && step == {1'b0, kernel_index[6:3]}) begin
      kernel_used <= group[kernel_index[2:0]];
    end
  end

  // CHANNEL
  // Bank index k is channel 2k for k < 40 and 2k - 79 above.
  logic [6:0] bank_index;
  logic [6:0] doubled_index;
  logic [6:0] wrapped_index;

  assign bank_index    = remap_enable && used_count != '0 && !kernel_used ? remapped : kernel_index;
  assign doubled_index = {bank_index[5:0], 1'b0};
  assign wrapped_index = doubled_index - CHANNELS;
  assign channel       = bank_index >= 7'd40 ? wrapped_index : doubled_index;

endmodule
