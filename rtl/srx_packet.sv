// Packet unit: header decision, dewhitening, checks and the copy's slot and frame-buffer writes.
module srx_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sync_found,
  input  logic        rx_kind,
  input  logic [27:0] rx_slot_clk,
  input  logic        rx_edr,
  input  logic [7:0]  phone_uap,     // UAPs sampled at the slot's accepted strobe
  input  logic [7:0]  relay_uap,
  input  logic        sym_valid,
  input  logic [3:0]  sym_gfsk,
  input  logic [7:0]  sym_dqpsk,
  input  logic [11:0] sym_8dpsk,
  output logic        rx_done,
  input  logic        ent_free_valid,
  input  logic [2:0]  ent_free_idx,
  output logic        ent_claim,
  output logic        sw_en,
  output logic [2:0]  sw_slot,
  output logic [8:0]  sw_addr,
  output logic [63:0] sw_data,
  output logic        fw_valid,
  input  logic        fw_ready,
  output logic [2:0]  fw_buf,
  output logic [7:0]  fw_addr,
  output logic [31:0] fw_data,
  output logic        pv_valid,
  output logic [2:0]  pv_result,
  output logic        pv_kind,
  output logic        pv_kept,
  output logic [2:0]  pv_entry,
  output logic [15:0] pv_tag,
  output logic        pv_seqn,
  output logic [7:0]  pv_frame,
  output logic        pv_frame_seqn,
  output logic [15:0] pv_previous_tag,
  output logic [15:0] pv_ack,
  output logic [9:0]  pv_length,
  output logic [9:0]  pv_max_length,
  output logic [6:0]  pv_seed,
  output logic [7:0]  pv_uap,        // phone UAP of the copy's CRC
  output logic        pv_merge_fit
);

  // ENCODINGS
  typedef enum logic [2:0] {
    IDLE,
    HEADER,      // trailer and packet header symbols
    CHECK,       // HEC, type and entry claim
    GAP,         // EDR guard and sync symbols
    PAYLOAD,
    FLUSH        // last partial words
  } state_t;

  typedef enum logic [2:0] {
    RELAY_LENGTH,    // relay payload header
    RELAY_HEADER,
    PHONE_LENGTH,    // phone payload header
    USER,
    CHECKSUM,
    TAIL             // phone copy past its CRC, up to the type's maximum
  } field_t;

  localparam logic [1:0] MOD_GFSK  = 2'd0;
  localparam logic [1:0] MOD_DQPSK = 2'd1;
  localparam logic [1:0] MOD_8DPSK = 2'd2;

  localparam logic [2:0] RESULT_PASS  = 3'd0;
  localparam logic [2:0] RESULT_FAIL  = 3'd1;
  localparam logic [2:0] RESULT_HEC   = 3'd2;
  localparam logic [2:0] RESULT_TYPE  = 3'd3;
  localparam logic [2:0] RESULT_RELAY = 3'd4;

  // REGISTERS
  state_t      state;
  field_t      field;
  logic [6:0]  symbol_count;     // symbols since the access code
  logic [1:0]  copy_count;       // copies of the header bit so far
  logic [5:0]  copy_sum;
  logic [6:0]  header_bits;      // header bits 3 to 9
  logic [7:0]  hec;
  logic [6:0]  whitening;
  logic        kind;
  logic        kept;
  logic [2:0]  entry;
  logic [1:0]  modulation;
  logic [12:0] bit_count;        // bits left in the field
  logic [11:0] symbol_bits;
  logic [1:0]  bits_left;
  logic [15:0] crc;
  logic [7:0]  relay_crc;
  logic [9:0]  length;           // phone LENGTH, or L of the relay header
  logic [9:0]  maximum;          // largest LENGTH of the type
  logic [9:0]  relay_length;     // LENGTH_R
  logic [10:0] relay_sum;        // L + 16
  logic        over;             // length above what the type carries
  logic        length_mismatch;
  logic [6:0]  seed;
  logic [7:0]  frame_number;
  logic [15:0] tag;
  logic        frame_seqn;       // SEQN of the relayed frame's phone packets
  logic [15:0] previous_tag;     // clock tag of the frame before it at the primary
  logic [15:0] ack;
  logic [63:0] slot_word;
  logic [3:0]  slot_lane;
  logic [9:0]  slot_addr;        // bit 9 set when the slot is full
  logic [31:0] buffer_word;
  logic [4:0]  buffer_index;
  logic        buffer_full;      // buffer_word waits for the output
  logic        buffer_overrun;
  logic [7:0]  buffer_addr;
  logic [2:0]  result;
  logic        done;

  // HEADER BIT DECISION
  logic       start;
  logic       header_symbol;
  logic       header_decide;
  logic       header_last;
  logic [5:0] symbol_sum;
  logic       header_bit;
  logic       hec_feedback;
  logic [7:0] hec_next;
  logic [6:0] whitening_next;

  assign start          = (state == IDLE) && sync_found;
  assign header_symbol  = (state == HEADER) && sym_valid && (symbol_count >= 7'd4);
  assign header_decide  = header_symbol && (copy_count == 2'd2);
  assign header_last    = (state == HEADER) && sym_valid && (symbol_count == 7'd57);
  assign symbol_sum     = copy_sum + {{2{sym_gfsk[3]}}, sym_gfsk};
  assign header_bit     = (!symbol_sum[5] && (symbol_sum != 6'd0)) ^ whitening[6];
  assign hec_feedback   = hec[7] ^ header_bit;
  assign hec_next       = {hec[6:0], 1'b0} ^ (hec_feedback ? 8'hA7 : 8'h00);
  assign whitening_next = {whitening[5:4], whitening[3] ^ whitening[6], whitening[2:0], whitening[6]};

  // TYPE AND MODULATION
  logic [3:0] packet_type;
  logic       type_dqpsk;
  logic       type_8dpsk;
  logic       type_gfsk;
  logic       type_ok;
  logic       hec_ok;
  logic       header_pass;
  logic [1:0] type_modulation;

  assign packet_type     = header_bits[3:0];
  assign type_dqpsk      = rx_edr && ((packet_type == 4'b0100) || (packet_type == 4'b1010) || (packet_type == 4'b1110));
  assign type_8dpsk      = rx_edr && ((packet_type == 4'b1000) || (packet_type == 4'b1011) || (packet_type == 4'b1111));
  assign type_gfsk       = !rx_edr && ((packet_type == 4'b1011) || (packet_type == 4'b1111));
  assign type_ok         = type_dqpsk || type_8dpsk || type_gfsk;
  assign hec_ok          = (hec == 8'h00);
  assign header_pass     = hec_ok && type_ok;
  assign type_modulation = type_8dpsk ? MOD_8DPSK : (type_dqpsk ? MOD_DQPSK : MOD_GFSK);

  logic [9:0] type_maximum;

  always_comb begin
    case ({rx_edr, packet_type})
      5'b1_0100: type_maximum = 10'd54;
      5'b1_1010: type_maximum = 10'd367;
      5'b1_1110: type_maximum = 10'd679;
      5'b1_1000: type_maximum = 10'd83;
      5'b1_1011: type_maximum = 10'd552;
      5'b1_1111: type_maximum = 10'd1021;
      5'b0_1011: type_maximum = 10'd183;
      default:   type_maximum = 10'd339;
    endcase
  end

  // PAYLOAD BIT
  logic        bit_step;
  logic [3:0]  soft_bit;
  logic        data_bit;
  logic        field_end;
  logic        phone_part;
  logic        crc_feedback;
  logic [15:0] crc_next;
  logic        relay_crc_feedback;
  logic [7:0]  relay_crc_next;
  logic        relay_fail;
  logic        check_end;
  logic        tail_wanted;
  logic        packet_end;

  assign bit_step           = (state == PAYLOAD) && (bits_left != 2'd0);
  assign soft_bit           = symbol_bits[3:0];
  assign data_bit           = (!soft_bit[3] && (soft_bit[2:0] != 3'd0)) ^ whitening[6];
  assign field_end          = bit_step && (bit_count == 13'd1);
  assign phone_part         = (field == PHONE_LENGTH) || (field == USER) || (field == CHECKSUM) || (field == TAIL);
  assign crc_feedback       = crc[15] ^ data_bit;
  assign crc_next           = {crc[14:0], 1'b0} ^ (crc_feedback ? 16'h1021 : 16'h0000);
  assign relay_crc_feedback = relay_crc[7] ^ data_bit;
  assign relay_crc_next     = {relay_crc[6:0], 1'b0} ^ (relay_crc_feedback ? 8'h07 : 8'h00);
  assign relay_fail         = field_end && (field == RELAY_HEADER) && (relay_crc_next != 8'h00);
  assign check_end          = field_end && (field == CHECKSUM);
  assign tail_wanted        = !kind && (length != maximum);
  assign packet_end         = (check_end && !tail_wanted) || (field_end && (field == TAIL));

  // FIELD POSITIONS
  // Positions count down from the field length. LENGTH is payload header bits 3 to 12, and the relay
  // header holds the frame number in bits 0 to 7, CLK[17:2] in bits 10 to 25, the acknowledgment in
  // bits 40 to 55, L in bits 56 to 65, the frame's SEQN in bit 66 and the previous frame's tag in bits
  // 72 to 87.
  logic length_window;
  logic number_window;
  logic tag_window;
  logic ack_window;
  logic relay_l_window;
  logic seqn_position;
  logic previous_window;

  assign length_window  = (bit_count[4:0] >= 5'd4) && (bit_count[4:0] <= 5'd13);
  assign number_window  = (bit_count[6:0] >= 7'd89);
  assign tag_window     = (bit_count[6:0] >= 7'd71) && (bit_count[6:0] <= 7'd86);
  assign ack_window     = (bit_count[6:0] >= 7'd41) && (bit_count[6:0] <= 7'd56);
  assign relay_l_window = (bit_count[6:0] >= 7'd31) && (bit_count[6:0] <= 7'd40);
  assign seqn_position  = (bit_count[6:0] == 7'd30);
  assign previous_window = (bit_count[6:0] >= 7'd9) && (bit_count[6:0] <= 7'd24);

  // LENGTH CHECKS
  // Each field is complete a few bits before its end: L + 16 is formed at relay header position 12 and
  // compared at position 2, and the phone LENGTH is limited at payload header position 2.
  logic relay_sum_step;
  logic relay_check_step;
  logic phone_check_step;

  assign relay_sum_step   = bit_step && (field == RELAY_HEADER) && (bit_count[6:0] == 7'd12);
  assign relay_check_step = bit_step && (field == RELAY_HEADER) && (bit_count[6:0] == 7'd2);
  assign phone_check_step = bit_step && (field == PHONE_LENGTH) && !kind && (bit_count[4:0] == 5'd2);

  // WORD ASSEMBLY
  logic       slot_shift;
  logic       buffer_shift;
  logic       buffer_move;
  logic       flush_done;

  assign slot_shift   = (bit_step && phone_part) || ((state == FLUSH) && (slot_lane != 4'd0));
  assign buffer_shift = (bit_step && (field == USER)) || ((state == FLUSH) && (buffer_index != 5'd0) && !buffer_full);
  assign buffer_move  = buffer_full && (!fw_valid || fw_ready);
  assign flush_done   = (state == FLUSH) && (slot_lane == 4'd0) && (buffer_index == 5'd0) && !buffer_full && !fw_valid;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sync_found) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (header_last) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!header_pass) begin
            state <= IDLE;
          end else if (type_gfsk) begin
            state <= PAYLOAD;
          end else begin
            state <= GAP;
          end
        end
        GAP: begin
          if (sym_valid && (symbol_count == 7'd73)) begin
            state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (relay_fail) begin
            state <= IDLE;
          end else if (packet_end) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CLOCK GATES
  logic header_write;
  logic symbol_write;
  logic entry_write;
  logic payload_write;
  logic relay_write;
  logic slot_write;
  logic buffer_write;

  assign header_write  = start || (sym_valid && ((state == HEADER) || (state == GAP)));
  assign symbol_write  = start || header_decide || ((state == PAYLOAD) && sym_valid) || bit_step;
  assign entry_write   = start || (state == CHECK) || ent_claim || (field_end && (field == RELAY_HEADER));
  assign payload_write = start || (state == CHECK) || bit_step;
  assign relay_write   = start || (bit_step && (field == RELAY_HEADER));
  assign slot_write    = start || slot_shift || sw_en;
  assign buffer_write  = start || buffer_shift || buffer_full || fw_valid;

  logic decode_clk;

  logic decode_step;

  assign decode_step = header_write |
      symbol_write |
      entry_write |
      payload_write |
      relay_write |
      slot_write |
      buffer_write;

  // Decoder clock gate
  srx_clock_gate u_decode_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (decode_step),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  // SYMBOL COUNT AND HEADER
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      copy_count   <= '0;
      copy_sum     <= '0;
      header_bits  <= '0;
      hec          <= '0;
      kind         <= 1'b0;
    end else if (start) begin
      symbol_count <= '0;
      copy_count   <= '0;
      copy_sum     <= '0;
      hec          <= rx_kind ? relay_uap : phone_uap;
      kind         <= rx_kind;
    end else begin
      if (sym_valid && ((state == HEADER) || (state == GAP))) begin
        symbol_count <= symbol_count + 7'd1;
      end

      if (header_decide) begin
        copy_count <= 2'd0;
        copy_sum   <= 6'd0;
        hec        <= hec_next;
      end else if (header_symbol) begin
        copy_count <= copy_count + 2'd1;
        copy_sum   <= symbol_sum;
      end

      // Bits 0 to 9 pass through, so bits 3 to 9 remain.
      if (header_decide && (symbol_count <= 7'd33)) begin
        header_bits <= {header_bit, header_bits[6:1]};
      end
    end
  end

  // WHITENING
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      whitening <= '0;
    end else if (start) begin
      whitening <= {1'b1, rx_slot_clk[6:1]};
    end else if (header_decide || bit_step) begin
      whitening <= whitening_next;
    end
  end

  // ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_claim <= 1'b0;
    end else begin
      ent_claim <= (state == CHECK) && header_pass && ent_free_valid;
    end
  end

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept       <= 1'b0;
      entry      <= '0;
      modulation <= MOD_GFSK;
      maximum    <= '0;
    end else begin
      if (start || relay_fail) begin
        kept <= 1'b0;
      end else if ((state == CHECK) && header_pass) begin
        kept <= ent_free_valid;
      end

      if (ent_claim) begin
        entry <= ent_free_idx;
      end

      if (state == CHECK) begin
        modulation <= type_modulation;
        maximum    <= type_maximum;
      end
    end
  end

  // SYMBOL BITS
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_bits <= '0;
      bits_left   <= '0;
    end else if (start) begin
      bits_left <= 2'd0;
    end else if ((state == PAYLOAD) && sym_valid) begin
      case (modulation)
        MOD_DQPSK: begin
          symbol_bits <= {4'd0, sym_dqpsk};
          bits_left   <= 2'd2;
        end
        MOD_8DPSK: begin
          symbol_bits <= sym_8dpsk;
          bits_left   <= 2'd3;
        end
        default: begin
          symbol_bits <= {8'd0, sym_gfsk};
          bits_left   <= 2'd1;
        end
      endcase
    end else if (bit_step) begin
      symbol_bits <= {4'd0, symbol_bits[11:4]};
      bits_left   <= bits_left - 2'd1;
    end
  end

  // FIELDS
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      field     <= RELAY_LENGTH;
      bit_count <= '0;
    end else if (state == CHECK) begin
      if (kind) begin
        field <= RELAY_LENGTH;
      end else begin
        field <= PHONE_LENGTH;
      end

      bit_count <= 13'd16;
    end else if (field_end) begin
      case (field)
        RELAY_LENGTH: begin
          field     <= RELAY_HEADER;
          bit_count <= 13'd96;
        end
        RELAY_HEADER: begin
          field     <= PHONE_LENGTH;
          bit_count <= 13'd16;
        end
        PHONE_LENGTH: begin
          if (length == 10'd0) begin
            field     <= CHECKSUM;
            bit_count <= 13'd16;
          end else begin
            field     <= USER;
            bit_count <= {length, 3'b000};
          end
        end
        CHECKSUM: begin
          field     <= TAIL;
          bit_count <= {maximum - length, 3'b000};
        end
        default: begin
          field     <= CHECKSUM;
          bit_count <= 13'd16;
        end
      endcase
    end else if (bit_step) begin
      bit_count <= bit_count - 13'd1;
    end
  end

  // CHECKS
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc       <= '0;
      relay_crc <= '0;
      seed      <= '0;
    end else if (state == CHECK) begin
      crc       <= {8'h00, phone_uap};
      relay_crc <= 8'hFF;
      seed      <= whitening;
    end else if (bit_step) begin
      if (field == RELAY_HEADER) begin
        relay_crc <= relay_crc_next;
      end

      if ((field == RELAY_HEADER) && field_end) begin
        crc  <= {8'h00, phone_uap};
        seed <= whitening_next;
      end else if (phone_part) begin
        crc <= crc_next;
      end
    end
  end

  // LENGTH FIELDS
  // A relay copy takes its length from the relay header, so the relayed payload header's LENGTH is
  // not stored. A length that the type cannot carry fails the copy and is cut to what it can.
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      length          <= '0;
      relay_length    <= '0;
      relay_sum       <= '0;
      over            <= 1'b0;
      length_mismatch <= 1'b0;
    end else if (start) begin
      over            <= 1'b0;
      length_mismatch <= 1'b0;
    end else begin
      if (bit_step && (field == RELAY_LENGTH) && length_window) begin
        relay_length <= {data_bit, relay_length[9:1]};
      end

      if (bit_step && (field == RELAY_HEADER) && relay_l_window) begin
        length <= {data_bit, length[9:1]};
      end

      if (bit_step && (field == PHONE_LENGTH) && !kind && length_window) begin
        length <= {data_bit, length[9:1]};
      end

      if (relay_sum_step) begin
        relay_sum <= {1'b0, length} + 11'd16;
      end

      if (relay_check_step) begin
        length_mismatch <= relay_sum != {1'b0, relay_length};

        if (relay_sum > {1'b0, maximum}) begin
          over   <= 1'b1;
          length <= maximum - 10'd16;
        end
      end

      if (phone_check_step && (length > maximum)) begin
        over   <= 1'b1;
        length <= maximum;
      end
    end
  end

  // RELAY HEADER FIELDS
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      tag          <= '0;
      frame_seqn   <= 1'b0;
      previous_tag <= '0;
      ack          <= '0;
    end else if (start) begin
      tag <= rx_slot_clk[17:2];
    end else if (bit_step && (field == RELAY_HEADER)) begin
      if (number_window) begin
        frame_number <= {data_bit, frame_number[7:1]};
      end

      if (tag_window) begin
        tag <= {data_bit, tag[15:1]};
      end

      if (ack_window) begin
        ack <= {data_bit, ack[15:1]};
      end

      if (seqn_position) begin
        frame_seqn <= data_bit;
      end

      if (previous_window) begin
        previous_tag <= {data_bit, previous_tag[15:1]};
      end
    end
  end

  // SLOT WRITES
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_word <= '0;
      slot_lane <= '0;
      slot_addr <= '0;
      sw_en     <= 1'b0;
    end else begin
      sw_en <= slot_shift && (slot_lane == 4'd15) && kept && !slot_addr[9];

      if (start) begin
        slot_lane <= 4'd0;
        slot_addr <= 10'd0;
      end else begin
        if (slot_shift) begin
          slot_word <= {(bit_step ? soft_bit : 4'd0), slot_word[63:4]};
          slot_lane <= slot_lane + 4'd1;
        end

        if (sw_en) begin
          slot_addr <= slot_addr + 10'd1;
        end
      end
    end
  end

  // FRAME BUFFER WRITES
  // A finished word waits at the output while the next one is assembled. The tracker takes it within
  // a few cycles, so a bit that still finds the previous word waiting fails the copy instead of
  // corrupting the buffer unnoticed.
  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word    <= '0;
      buffer_index   <= '0;
      buffer_full    <= 1'b0;
      buffer_overrun <= 1'b0;
      buffer_addr    <= '0;
      fw_valid       <= 1'b0;
      fw_data        <= '0;
    end else if (start) begin
      buffer_index   <= 5'd0;
      buffer_full    <= 1'b0;
      buffer_overrun <= 1'b0;
      buffer_addr    <= 8'd0;
    end else begin
      if (buffer_shift) begin
        buffer_word  <= {bit_step && data_bit, buffer_word[31:1]};
        buffer_index <= buffer_index + 5'd1;
      end

      if (buffer_shift && (buffer_index == 5'd31)) begin
        buffer_full <= kept;
      end else if (buffer_move) begin
        buffer_full <= 1'b0;
      end

      if (bit_step && (field == USER) && buffer_full && !buffer_move) begin
        buffer_overrun <= 1'b1;
      end

      if (buffer_move) begin
        fw_data  <= buffer_word;
        fw_valid <= 1'b1;
      end else if (fw_ready) begin
        fw_valid <= 1'b0;
      end

      if (fw_valid && fw_ready) begin
        buffer_addr <= buffer_addr + 8'd1;
      end
    end
  end

  // VERDICT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= RESULT_PASS;
      done   <= 1'b0;
    end else begin
      done <= ((state == CHECK) && !header_pass) || relay_fail || flush_done;

      if ((state == CHECK) && !hec_ok) begin
        result <= RESULT_HEC;
      end else if ((state == CHECK) && !type_ok) begin
        result <= RESULT_TYPE;
      end else if (relay_fail) begin
        result <= RESULT_RELAY;
      end else if (check_end) begin
        if ((crc_next == 16'h0000) && !buffer_overrun && !over && !length_mismatch) begin
          result <= RESULT_PASS;
        end else begin
          result <= RESULT_FAIL;
        end
      end
    end
  end

  // OUTPUTS
  assign rx_done       = done;
  assign sw_slot       = entry;
  assign sw_addr       = slot_addr[8:0];
  assign sw_data       = slot_word;
  assign fw_buf        = entry;
  assign fw_addr       = buffer_addr;
  assign pv_valid      = done;
  assign pv_result     = result;
  assign pv_kind       = kind;
  assign pv_kept       = kept;
  assign pv_entry      = entry;
  assign pv_tag        = tag;
  assign pv_seqn       = header_bits[6];
  assign pv_frame      = frame_number;
  assign pv_frame_seqn = frame_seqn;
  assign pv_previous_tag = previous_tag;
  assign pv_ack        = ack;
  assign pv_length     = length;
  assign pv_max_length = maximum;
  assign pv_seed       = seed;
  assign pv_uap        = phone_uap;
  assign pv_merge_fit  = kept && !(kind && over) && !((length[9:2] == 8'hFF) && (length[1:0] != 2'd0));

endmodule
