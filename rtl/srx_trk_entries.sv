// Entry descriptors: claim, packet verdicts, phone-copy deadline and release.
module srx_trk_entries (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [15:0]     now,
  input  logic [15:0]     cfg_deadline,
  input  logic            deadline_hold,
  input  logic            head_missing,
  input  logic            rx_kind,

  output logic            ent_free_valid,
  output logic [2:0]      ent_free_idx,
  input  logic            ent_claim,

  input  logic            pv_valid,
  input  logic [2:0]      pv_result,
  input  logic            pv_kind,
  input  logic            pv_kept,
  input  logic [2:0]      pv_entry,
  input  logic [15:0]     pv_tag,
  input  logic            pv_seqn,
  input  logic [9:0]      pv_length,
  input  logic [9:0]      pv_max_length,
  input  logic [6:0]      pv_seed,
  input  logic [7:0]      pv_uap,
  input  logic            pv_merge_fit,

  output logic            packet_raise,
  output logic [3:0]      packet_code,
  output logic [15:0]     packet_info,
  output logic            packet_store_full,
  output logic            relay_load,
  output logic            relay_kept,
  output logic [2:0]      relay_entry,

  input  logic            set_a_valid,
  input  logic [2:0]      set_a_entry,
  input  logic [2:0]      set_a_state,
  input  logic            set_b_valid,
  input  logic [2:0]      set_b_entry,
  input  logic [2:0]      set_b_state,
  input  logic            unbind_valid,
  input  logic [7:0]      unbind_mask,
  input  logic            release_valid,
  input  logic [2:0]      release_entry,
  input  logic            merge_issue,
  input  logic [2:0]      merge_phone,
  input  logic [9:0]      merge_length,

  output logic [7:0][2:0]  entry_state,
  output logic [7:0][15:0] entry_tag,
  output logic [7:0]       entry_seqn,
  output logic [7:0]       entry_pass,
  output logic [7:0]       entry_fit,
  output logic [7:0][9:0]  entry_length,
  output logic [7:0][9:0]  entry_max_length,
  output logic [7:0][6:0]  entry_seed,
  output logic [7:0][7:0]  entry_uap,
  output logic [3:0]       entries_used,
  output logic             store_exhausted,
  output logic             passed_waiting
);

  localparam logic [2:0] E_FREE      = 3'd0;
  localparam logic [2:0] E_RECEIVING = 3'd1;
  localparam logic [2:0] E_HELD      = 3'd2;
  localparam logic [2:0] E_GOOD      = 3'd4;

  localparam logic [3:0] CODE_PHONE_OK    = 4'h1;
  localparam logic [3:0] CODE_PHONE_FAIL  = 4'h2;
  localparam logic [3:0] CODE_HEADER_FAIL = 4'h5;
  localparam logic [3:0] CODE_STORE_FULL  = 4'h9;
  localparam logic [3:0] CODE_DUPLICATE   = 4'hD;

  // CLAIM OF THE PACKET IN RECEPTION
  // The verdict names the claimed entry in pv_entry.
  logic claimed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 1'b0;
    end else if (ent_claim) begin
      claimed <= 1'b1;
    end else if (pv_valid) begin
      claimed <= 1'b0;
    end
  end

  // PHONE COPY VERDICT
  // The previous phone copy whose header passed decides retransmissions.
  logic last_valid;
  logic last_seqn;
  logic last_pass;
  logic header_ok;
  logic copy_pass;
  logic phone_copy;
  logic retransmission;
  logic phone_keep;

  assign header_ok = pv_result < 3'd2;
  assign copy_pass = pv_result == 3'd0;
  assign phone_copy = pv_valid & ~pv_kind & header_ok;
  assign retransmission = last_valid & (last_seqn == pv_seqn) & last_pass;
  assign phone_keep = phone_copy & pv_kept & ~retransmission;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_seqn <= 1'b0;
      last_pass <= 1'b0;
    end else if (phone_copy) begin
      last_valid <= 1'b1;
      last_seqn <= pv_seqn;
      last_pass <= copy_pass;
    end
  end

  // Relay copies whose relay header passed go to the status table, which
  // raises their event.
  assign relay_load = pv_valid & pv_kind & header_ok;
  assign relay_kept = pv_kept & claimed;
  assign relay_entry = pv_entry;

  always_comb begin
    packet_raise = pv_valid & ~relay_load;
    packet_store_full = 1'b0;
    if (!header_ok) begin
      packet_code = CODE_HEADER_FAIL;
      packet_info = {13'd0, pv_result == 3'd3, pv_result == 3'd4, pv_kind};
    end else if (retransmission) begin
      packet_code = CODE_DUPLICATE;
      packet_info = pv_tag;
    end else if (!pv_kept) begin
      packet_code = CODE_STORE_FULL;
      packet_info = 16'd0;
      packet_store_full = pv_valid & ~pv_kind;
    end else begin
      packet_code = copy_pass ? CODE_PHONE_OK : CODE_PHONE_FAIL;
      packet_info = pv_tag;
    end
  end

  // DEADLINE OF HELD PHONE COPIES
  // One entry is checked a cycle, its age taken in one cycle and compared in
  // the next. Expiry waits while a relay verdict is on its way through the
  // status table, so that it never frees a copy being bound.
  logic [2:0]       sweep;
  logic [15:0]      age;
  logic [2:0]       age_entry;
  logic             age_held;       // entry held when its age was taken
  logic             expire;
  logic [7:0][15:0] entry_stamp;

  // A copy stored in the cycle its age is taken has a stale stamp, so the
  // entry must have been held already then.
  assign expire = age_held & (entry_state[age_entry] == E_HELD) & (age >= cfg_deadline) & ~deadline_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
      age <= '0;
      age_entry <= '0;
      age_held <= 1'b0;
    end else begin
      sweep <= sweep + 3'd1;
      age <= now - entry_stamp[sweep];
      age_entry <= sweep;
      age_held <= entry_state[sweep] == E_HELD;
    end
  end

  // DESCRIPTORS
  logic pv_release;

  assign pv_release = pv_valid & claimed & ~(relay_load & pv_kept) & ~phone_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_state <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (ent_claim & (ent_free_idx == 3'(e))) begin
          entry_state[e] <= E_RECEIVING;
        end else if (phone_keep & (pv_entry == 3'(e))) begin
          entry_state[e] <= E_HELD;
        end else if (pv_release & (pv_entry == 3'(e))) begin
          entry_state[e] <= E_FREE;
        end else if (set_a_valid & (set_a_entry == 3'(e))) begin
          entry_state[e] <= set_a_state;
        end else if (set_b_valid & (set_b_entry == 3'(e))) begin
          entry_state[e] <= set_b_state;
        end else if (unbind_valid & unbind_mask[e]) begin
          entry_state[e] <= E_FREE;
        end else if (release_valid & (release_entry == 3'(e))) begin
          entry_state[e] <= E_FREE;
        end else if (expire & (age_entry == 3'(e))) begin
          entry_state[e] <= E_FREE;
        end
      end
    end
  end

  // A merged frame is delivered with the relay header's L, which the merge writes into the phone
  // copy's descriptor.
  logic descriptor_write;
  logic descriptor_clk;

  assign descriptor_write = (pv_valid & claimed & header_ok & pv_kept) | merge_issue;

  // Descriptor clock gate
  srx_clock_gate u_descriptor_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (descriptor_write),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_tag <= '0;
      entry_seqn <= '0;
      entry_pass <= '0;
      entry_fit <= '0;
      entry_length <= '0;
      entry_max_length <= '0;
      entry_seed <= '0;
      entry_uap <= '0;
      entry_stamp <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (pv_valid & claimed & header_ok & pv_kept & (pv_entry == 3'(e))) begin
          entry_tag[e] <= pv_tag;
          entry_seqn[e] <= pv_seqn;
          entry_pass[e] <= copy_pass;
          entry_fit[e] <= pv_merge_fit;
          entry_length[e] <= pv_length;
          entry_max_length[e] <= pv_max_length;
          entry_seed[e] <= pv_seed;
          entry_uap[e] <= pv_uap;
          entry_stamp[e] <= now;
        end else if (merge_issue & (merge_phone == 3'(e))) begin
          entry_length[e] <= merge_length;
        end
      end
    end
  end

  // FREE ENTRY OFFER
  logic       any_free;
  logic [2:0] lowest_free;
  logic [3:0] used_count;
  logic       all_held;
  logic       any_passed;
  logic       keep_last;

  always_comb begin
    any_free = 1'b0;
    lowest_free = 3'd0;
    used_count = 4'd0;
    all_held = 1'b1;
    any_passed = 1'b0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_state[e] == E_FREE) begin
        any_free = 1'b1;
        lowest_free = 3'(e);
      end else begin
        used_count = used_count + 4'd1;
      end
      if ((entry_state[e] != E_HELD) & (entry_state[e] != E_GOOD)) begin
        all_held = 1'b0;
      end
      if ((entry_state[e] == E_HELD) & entry_pass[e]) begin
        any_passed = 1'b1;
      end
    end
  end

  // While H is missing the last free entry is kept for a relay copy, which
  // may be the requested copy of H. A phone slot is then offered no entry.
  assign keep_last = head_missing & (used_count == 4'd7) & ~rx_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_free_valid <= 1'b0;
      ent_free_idx <= '0;
      entries_used <= '0;
      store_exhausted <= 1'b0;
      passed_waiting <= 1'b0;
    end else begin
      ent_free_valid <= any_free & ~ent_claim & ~keep_last;
      ent_free_idx <= lowest_free;
      entries_used <= used_count;
      store_exhausted <= all_held;
      passed_waiting <= any_passed;
    end
  end

endmodule
