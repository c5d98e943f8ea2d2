// Status table: event arbiter, read-modify-write pipeline and the tracker rules.
module srx_trk_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ctrl_merge_en,
  input  logic             frame_base_written,
  input  logic [7:0]       cfg_frame_base,
  output logic             restart,
  output logic             clearing,

  input  logic             mg_done,
  input  logic             mg_pass,
  input  logic [7:0]       mg_frame,

  input  logic             relay_load,
  input  logic [7:0]       relay_frame,
  input  logic [15:0]      relay_tag,
  input  logic             relay_seqn,
  input  logic [15:0]      relay_previous,
  input  logic             relay_kept,
  input  logic [2:0]       relay_entry,
  input  logic             relay_pass,

  input  logic             answer_valid,
  input  logic [7:0]       answer_frame,
  input  logic             answer_available,
  output logic             answer_take,

  input  logic [7:0][2:0]  entry_state,
  input  logic [7:0][15:0] entry_tag,
  input  logic [7:0]       entry_seqn,
  input  logic [7:0]       entry_pass,
  input  logic [7:0]       entry_fit,
  input  logic [7:0][9:0]  entry_length,
  input  logic [7:0][9:0]  entry_max_length,
  input  logic [7:0][6:0]  entry_seed,
  input  logic [7:0][7:0]  entry_uap,
  output logic             set_a_valid,
  output logic [2:0]       set_a_entry,
  output logic [2:0]       set_a_state,
  output logic             set_b_valid,
  output logic [2:0]       set_b_entry,
  output logic [2:0]       set_b_state,
  output logic             unbind_valid,
  output logic [7:0]       unbind_mask,
  output logic             deadline_hold,

  input  logic             merge_free,
  output logic             merge_issue,
  output logic [7:0]       merge_frame,
  output logic [2:0]       merge_phone,
  output logic [2:0]       merge_relay,
  output logic [6:0]       merge_phone_seed,
  output logic [7:0]       merge_phone_uap,
  output logic [6:0]       merge_relay_seed,
  output logic [9:0]       merge_length,

  input  logic             dsp_idle,
  output logic             dsp_start,
  output logic [7:0]       dsp_frame,
  output logic [9:0]       dsp_length,
  output logic             dsp_lost,
  output logic [2:0]       dsp_buf,

  input  logic             miss_active,
  input  logic             deadline_expired,
  input  logic             store_exhausted,
  input  logic             passed_waiting,
  output logic [7:0]       head,
  output logic             head_known,
  output logic [2:0]       head_state,
  output logic             reach_nonzero,
  output logic             advance,

  output logic             relay_raise,
  output logic [3:0]       relay_code,
  output logic [15:0]      relay_info,
  output logic             relay_store_full,

  output logic             status_men,
  output logic             status_wen,
  output logic [5:0]       status_addr,
  output logic [63:0]      status_din,
  input  logic [63:0]      status_dout
);

  // ROW AND ENTRY CODES
  localparam logic [2:0] R_EMPTY     = 3'd0;
  localparam logic [2:0] R_MERGING   = 3'd1;
  localparam logic [2:0] R_GOOD      = 3'd2;
  localparam logic [2:0] R_LOST      = 3'd3;
  localparam logic [2:0] R_DELIVERED = 3'd4;

  localparam logic [2:0] E_FREE    = 3'd0;
  localparam logic [2:0] E_HELD    = 3'd2;
  localparam logic [2:0] E_MERGING = 3'd3;
  localparam logic [2:0] E_GOOD    = 3'd4;

  localparam logic [1:0] S_MERGE   = 2'd0;
  localparam logic [1:0] S_PACKET  = 2'd1;
  localparam logic [1:0] S_ANSWER  = 2'd2;
  localparam logic [1:0] S_DELIVER = 2'd3;

  localparam logic [3:0] CODE_RELAY_OK   = 4'h3;
  localparam logic [3:0] CODE_RELAY_FAIL = 4'h4;
  localparam logic [3:0] CODE_STORE_FULL = 4'h9;
  localparam logic [3:0] CODE_DUPLICATE  = 4'hD;

  // A row is [7:0] frame number, [10:8] state, [13:11] entry, [16:14] relay
  // entry of a merge.
  localparam int ROW_BITS = 17;

  // PIPELINE STAGES 1 TO 4
  logic [4:1]       stage_valid;
  logic [4:1][1:0]  stage_source;
  logic [4:1][7:0]  stage_frame;
  logic [3:1]       stage_flag;     // merge passed, answer available

  logic [ROW_BITS-1:0] capture;

  // CLEAR OF THE TABLE
  // The SRAM keeps its rows through a core reset, so every row is cleared
  // after reset and after a FRAME_BASE write, one a cycle, before any grant.
  logic       clear_wait;
  logic       clear_run;
  logic [5:0] clear_row;
  logic       pipeline_empty;
  logic       clear_start;

  assign pipeline_empty = stage_valid == 4'd0;
  assign clear_start = clear_wait & pipeline_empty;
  assign restart = clear_start;

  logic clear_enable;

  assign clear_enable = frame_base_written | clear_wait | clear_run;

  logic table_clk;

  // The side link takes no message until the clear after a reset is done.
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (clear_run && clear_row == 6'd63) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_wait <= 1'b0;
      clear_run <= 1'b1;
      clear_row <= '0;
    end else begin
      if (frame_base_written) begin
        clear_wait <= 1'b1;
      end else if (clear_start) begin
        clear_wait <= 1'b0;
      end
      if (clear_start) begin
        clear_run <= 1'b1;
        clear_row <= '0;
      end else if (clear_run) begin
        clear_run <= clear_row != 6'd63;
        clear_row <= clear_row + 6'd1;
      end
    end
  end

  // EVENT SOURCES
  logic       merge_pending;
  logic [7:0] merge_pending_frame;
  logic       merge_pending_pass;
  logic       packet_pending;
  logic [7:0] packet_pending_frame;
  logic [15:0] packet_pending_tag;
  logic       packet_pending_seqn;
  logic [15:0] packet_pending_previous;
  logic [15:0] packet_pending_span;
  logic       packet_pending_kept;
  logic [2:0] packet_pending_entry;
  logic       packet_pending_pass;
  logic       deliver_pending;
  logic [3:0] grant;

  logic merge_pending_enable;
  logic packet_pending_enable;

  // A grant needs its source pending, so the pending flag covers the cycle it clears.
  assign merge_pending_enable = mg_done | merge_pending;
  assign packet_pending_enable = relay_load | packet_pending;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
      merge_pending_frame <= '0;
      merge_pending_pass <= 1'b0;
    end else if (mg_done) begin
      merge_pending <= 1'b1;
      merge_pending_frame <= mg_frame;
      merge_pending_pass <= mg_pass;
    end else if (grant[0]) begin
      merge_pending <= 1'b0;
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_pending <= 1'b0;
      packet_pending_frame <= '0;
      packet_pending_tag <= '0;
      packet_pending_seqn <= 1'b0;
      packet_pending_previous <= '0;
      packet_pending_span <= '0;
      packet_pending_kept <= 1'b0;
      packet_pending_entry <= '0;
      packet_pending_pass <= 1'b0;
    end else if (relay_load) begin
      packet_pending <= 1'b1;
      packet_pending_frame <= relay_frame;
      packet_pending_tag <= relay_tag;
      packet_pending_seqn <= relay_seqn;
      packet_pending_previous <= relay_previous;
      packet_pending_span <= relay_tag - relay_previous;
      packet_pending_kept <= relay_kept;
      packet_pending_entry <= relay_entry;
      packet_pending_pass <= relay_pass;
    end else if (grant[1]) begin
      packet_pending <= 1'b0;
    end
  end

  // BINDING SCAN
  // Before its verdict is granted, the relay copy checks the eight entries,
  // one a cycle, for the phone copies that it binds: the copy at its clock B,
  // and copies with its frame's SEQN whose tags lie after P and before B. The
  // earliest of those that passed is kept as well.
  logic        scan_active;
  logic [2:0]  scan_index;
  logic        look_valid;
  logic [2:0]  look_entry;
  logic        look_held;
  logic        look_equal;
  logic        look_seqn;
  logic        look_pass;
  logic [15:0] look_offset;      // tag - P
  logic        look_window;
  logic        look_bind;
  logic        look_earlier;
  logic        scan_done;
  logic [7:0]  bound_mask;
  logic        at_found;         // copy at B
  logic [2:0]  at_entry;
  logic        early_found;      // earliest passed copy inside the window
  logic [2:0]  early_entry;
  logic [15:0] early_offset;

  assign look_window = (look_offset != 16'd0) & (look_offset < packet_pending_span);
  assign look_bind = look_held & (look_equal | (look_window & look_seqn));
  assign look_earlier = ~early_found | (look_offset < early_offset);
  assign scan_done = ~scan_active & ~look_valid;

  logic binding_enable;

  assign binding_enable = relay_load | scan_active | look_valid;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index <= '0;
      look_valid <= 1'b0;
    end else begin
      if (relay_load) begin
        scan_active <= 1'b1;
        scan_index <= 3'd0;
      end else if (scan_active) begin
        scan_active <= scan_index != 3'd7;
        scan_index <= scan_index + 3'd1;
      end
      look_valid <= scan_active & ~relay_load;
    end
  end

  // The entries change with no strobe that reaches this module, so the look
  // data stays on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_entry <= '0;
      look_held <= 1'b0;
      look_equal <= 1'b0;
      look_seqn <= 1'b0;
      look_pass <= 1'b0;
      look_offset <= '0;
    end else begin
      look_entry <= scan_index;
      look_held <= entry_state[scan_index] == E_HELD;
      look_equal <= entry_tag[scan_index] == packet_pending_tag;
      look_seqn <= entry_seqn[scan_index] == packet_pending_seqn;
      look_pass <= entry_pass[scan_index];
      look_offset <= entry_tag[scan_index] - packet_pending_previous;
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_mask <= '0;
      at_found <= 1'b0;
      at_entry <= '0;
      early_found <= 1'b0;
      early_entry <= '0;
      early_offset <= '0;
    end else if (relay_load) begin
      bound_mask <= '0;
      at_found <= 1'b0;
      early_found <= 1'b0;
    end else if (look_valid) begin
      if (look_bind) begin
        bound_mask[look_entry] <= 1'b1;
      end
      if (look_held & look_equal & ~at_found) begin
        at_found <= 1'b1;
        at_entry <= look_entry;
      end
      if (look_held & ~look_equal & look_window & look_seqn & look_pass & look_earlier) begin
        early_found <= 1'b1;
        early_entry <= look_entry;
        early_offset <= look_offset;
      end
    end
  end

  // ARBITER, CYCLE 0
  // An event waits while an event in cycles 1 to 4 has its row. No event is
  // granted while another is in cycle 3, because that one's write enters the
  // SRAM input register at the same edge. A packet verdict also waits for a
  // free merge port and for the previous packet verdict to leave the pipeline.
  logic [3:0][7:0] source_frame;
  logic [3:0]      source_valid;
  logic [3:0]      row_busy;
  logic [3:0]      eligible;
  logic            packet_in_flight;
  logic            deliver_in_flight;
  logic            grant_block;

  assign source_frame[0] = merge_pending_frame;
  assign source_frame[1] = packet_pending_frame;
  assign source_frame[2] = answer_frame;
  assign source_frame[3] = head;
  assign source_valid = {deliver_pending, answer_valid, packet_pending, merge_pending};

  always_comb begin
    packet_in_flight = 1'b0;
    deliver_in_flight = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      packet_in_flight = packet_in_flight | (stage_valid[k] & (stage_source[k] == S_PACKET));
      deliver_in_flight = deliver_in_flight | (stage_valid[k] & (stage_source[k] == S_DELIVER));
    end
    for (int s = 0; s < 4; s++) begin
      row_busy[s] = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        row_busy[s] = row_busy[s] | (stage_valid[k] & (stage_frame[k][5:0] == source_frame[s][5:0]));
      end
    end
  end

  assign grant_block = stage_valid[3] | clear_wait | clear_run;
  assign eligible[0] = source_valid[0] & ~row_busy[0];
  assign eligible[1] = source_valid[1] & ~row_busy[1] & merge_free & ~packet_in_flight & scan_done;
  assign eligible[2] = source_valid[2] & ~row_busy[2];
  assign eligible[3] = source_valid[3] & ~row_busy[3];

  always_comb begin
    grant = 4'd0;
    if (!grant_block) begin
      if (eligible[0]) begin
        grant[0] = 1'b1;
      end else if (eligible[1]) begin
        grant[1] = 1'b1;
      end else if (eligible[2]) begin
        grant[2] = 1'b1;
      end else if (eligible[3]) begin
        grant[3] = 1'b1;
      end
    end
  end

  assign answer_take = grant[2];
  assign deadline_hold = packet_pending | packet_in_flight;

  logic       grant_any;
  logic [1:0] grant_source;
  logic [7:0] grant_frame;
  logic       grant_flag;

  always_comb begin
    grant_any = grant != 4'd0;
    grant_source = S_DELIVER;
    grant_frame = head;
    grant_flag = 1'b0;
    if (grant[0]) begin
      grant_source = S_MERGE;
      grant_frame = merge_pending_frame;
      grant_flag = merge_pending_pass;
    end else if (grant[1]) begin
      grant_source = S_PACKET;
      grant_frame = packet_pending_frame;
    end else if (grant[2]) begin
      grant_source = S_ANSWER;
      grant_frame = answer_frame;
      grant_flag = answer_available;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_source <= '0;
      stage_frame <= '0;
      stage_flag <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], grant_any};
      stage_source <= {stage_source[3:1], grant_source};
      stage_frame <= {stage_frame[3:1], grant_frame};
      stage_flag <= {stage_flag[2:1], grant_flag};
    end
  end

  // PACKET VERDICT IN FLIGHT
  logic        packet_kept;
  logic [2:0]  packet_entry;
  logic        packet_pass;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_kept <= 1'b0;
      packet_entry <= '0;
      packet_pass <= 1'b0;
    end else if (grant[1]) begin
      packet_kept <= packet_pending_kept;
      packet_entry <= packet_pending_entry;
      packet_pass <= packet_pending_pass;
    end
  end

  // BINDING, CYCLE 2
  // Of the copies bound, the one at B is taken if it passed, else the earliest
  // that passed, else the one at B for a merge. Every other one is freed.
  logic       phone_found;
  logic [2:0] phone_entry;
  logic       phone_pass;
  logic [9:0] phone_max_length;
  logic [6:0] phone_seed;
  logic [7:0] phone_uap;         // the merge's CRC is checked under the phone copy's UAP
  logic [6:0] relay_seed;
  logic       phone_fit;
  logic       relay_fit;
  logic [9:0] relay_length;
  logic [7:0] other_mask;
  logic       merge_fit;
  logic       chosen_found;
  logic [2:0] chosen_entry;

  assign chosen_found = at_found | early_found;
  assign chosen_entry = ((at_found & entry_pass[at_entry]) | ~early_found) ? at_entry : early_entry;

  logic capture_enable;

  assign capture_enable = stage_valid[2];

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      phone_found <= 1'b0;
      phone_entry <= '0;
      phone_pass <= 1'b0;
      phone_max_length <= '0;
      phone_seed <= '0;
      phone_uap <= '0;
      relay_seed <= '0;
      phone_fit <= 1'b0;
      relay_fit <= 1'b0;
      relay_length <= '0;
      other_mask <= '0;
    end else if (stage_valid[2] & (stage_source[2] == S_PACKET)) begin
      phone_found <= chosen_found;
      phone_entry <= chosen_entry;
      phone_pass <= chosen_found & entry_pass[chosen_entry];
      phone_max_length <= entry_max_length[chosen_entry];
      phone_seed <= entry_seed[chosen_entry];
      phone_uap <= entry_uap[chosen_entry];
      relay_seed <= entry_seed[packet_entry];
      phone_fit <= entry_fit[chosen_entry];
      relay_fit <= entry_fit[packet_entry];
      relay_length <= entry_length[packet_entry];
      other_mask <= bound_mask & ~(chosen_found ? 8'd1 << chosen_entry : 8'd0);
    end
  end

  // Both copies are merged over the L of the relay header, which the phone copy's type must carry.
  assign merge_fit = ctrl_merge_en & phone_fit & relay_fit & (relay_length <= phone_max_length);

  // READ DATA CAPTURE, CYCLE 2
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else if (stage_valid[2]) begin
      capture <= status_dout[ROW_BITS-1:0];
    end
  end

  // DISTANCE FROM H
  // Taken in cycle 2 against the H that cycle 3 will see, because a delivery
  // in cycle 3 moves H by one at the same edge.
  logic [7:0] distance;
  logic [7:0] distance2;

  assign distance2 = stage_frame[2] - head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else begin
      distance <= advance ? distance2 - 8'd1 : distance2;
    end
  end

  // RULES, CYCLE 3
  logic [7:0] reach;
  logic [7:0] skip;

  logic [7:0] frame3;
  logic [1:0] source3;
  logic       flag3;
  logic [7:0] cap_number;
  logic [2:0] cap_state;
  logic [2:0] cap_entry;
  logic [2:0] cap_relay;
  logic [7:0] distance_next;
  logic       ahead;
  logic       behind;
  logic       far;
  logic [2:0] state3;
  logic       duplicate;
  logic       deliver_data;
  logic       deliver_lost;
  logic       release_due;
  logic       head_named;       // a relay header named H since H was reached

  logic [7:0] new_number;
  logic [2:0] new_state;
  logic [2:0] new_entry;
  logic [2:0] new_relay;
  logic [7:0] reach_next;
  logic [7:0] skip_next;

  assign frame3 = stage_frame[3];
  assign source3 = stage_source[3];
  assign flag3 = stage_flag[3];
  assign cap_number = capture[7:0];
  assign cap_state = capture[10:8];
  assign cap_entry = capture[13:11];
  assign cap_relay = capture[16:14];

  // Ahead of H is 0 to 63, far ahead 64 to 191 and behind 192 to 255.
  assign distance_next = distance + 8'd1;
  assign ahead = distance[7:6] == 2'b00;
  assign behind = distance[7:6] == 2'b11;
  assign far = ~ahead & ~behind;
  assign state3 = (cap_number == frame3) ? cap_state : R_EMPTY;
  assign duplicate = ~ahead | (state3 != R_EMPTY);

  // A missing H goes as a lost marker at its deadline, or at once when every
  // entry is held, because only delivery can then free one. A held phone copy
  // that passed may be H's own, so it holds that release back until a relay
  // header has named H; the requested copy binds it even with no free entry.
  assign release_due = deadline_expired | (store_exhausted & (~passed_waiting | head_named));
  assign deliver_data = (state3 == R_GOOD) & dsp_idle;
  assign deliver_lost = dsp_idle & ((state3 == R_LOST) |
                        ((state3 == R_EMPTY) & ((skip != 8'd0) | (miss_active & release_due))));

  always_comb begin
    new_number = cap_number;
    new_state = cap_state;
    new_entry = cap_entry;
    new_relay = cap_relay;
    set_a_valid = 1'b0;
    set_a_entry = packet_entry;
    set_a_state = E_FREE;
    set_b_valid = 1'b0;
    set_b_entry = phone_entry;
    set_b_state = E_FREE;
    unbind_valid = 1'b0;
    unbind_mask = other_mask;
    merge_issue = 1'b0;
    dsp_start = 1'b0;
    advance = 1'b0;
    relay_raise = 1'b0;
    reach_next = reach;
    skip_next = skip;

    if (stage_valid[3]) begin
      case (source3)
        S_MERGE: begin
          if ((cap_number == frame3) & (cap_state == R_MERGING)) begin
            set_a_valid = 1'b1;
            set_a_entry = cap_relay;
            set_a_state = E_FREE;
            set_b_valid = 1'b1;
            set_b_entry = cap_entry;
            if (flag3) begin
              new_state = R_GOOD;
              set_b_state = E_GOOD;
            end else begin
              new_state = R_EMPTY;
              set_b_state = E_FREE;
            end
          end
        end

        S_PACKET: begin
          relay_raise = 1'b1;
          unbind_valid = 1'b1;
          if (far) begin
            if (distance > skip) begin
              skip_next = distance;
            end
          end
          if (far | (ahead & (state3 == R_EMPTY))) begin
            if (distance_next > reach) begin
              reach_next = distance_next;
            end
          end
          if (duplicate) begin
            set_a_valid = packet_kept;
            set_b_valid = phone_found;
          end else begin
            new_number = frame3;
            new_relay = 3'd0;
            if (phone_found & phone_pass) begin
              new_state = R_GOOD;
              new_entry = phone_entry;
              set_b_valid = 1'b1;
              set_b_state = E_GOOD;
              set_a_valid = packet_kept;
            end else if (packet_kept & packet_pass) begin
              new_state = R_GOOD;
              new_entry = packet_entry;
              set_a_valid = 1'b1;
              set_a_state = E_GOOD;
              set_b_valid = phone_found;
            end else if (phone_found & packet_kept & merge_fit) begin
              new_state = R_MERGING;
              new_entry = phone_entry;
              new_relay = packet_entry;
              set_a_valid = 1'b1;
              set_a_state = E_MERGING;
              set_b_valid = 1'b1;
              set_b_state = E_MERGING;
              merge_issue = 1'b1;
            end else begin
              new_state = R_EMPTY;
              new_entry = 3'd0;
              set_a_valid = packet_kept;
              set_b_valid = phone_found;
            end
          end
        end

        S_ANSWER: begin
          if (!flag3 & ahead & (state3 == R_EMPTY)) begin
            new_number = frame3;
            new_state = R_LOST;
            new_entry = 3'd0;
            new_relay = 3'd0;
          end
        end

        default: begin
          if (deliver_data | deliver_lost) begin
            new_number = frame3;
            new_state = R_DELIVERED;
            dsp_start = 1'b1;
            advance = 1'b1;
            reach_next = (reach != 8'd0) ? reach - 8'd1 : 8'd0;
            skip_next = (skip != 8'd0) ? skip - 8'd1 : 8'd0;
          end
        end
      endcase
    end
  end

  // Merge command and DSP start take their fields from this cycle's results.
  assign merge_frame = frame3;
  assign merge_phone = phone_entry;
  assign merge_relay = packet_entry;
  assign merge_phone_seed = phone_seed;
  assign merge_phone_uap = phone_uap;
  assign merge_relay_seed = relay_seed;
  assign merge_length = relay_length;

  assign dsp_frame = frame3;
  assign dsp_length = entry_length[cap_entry];
  assign dsp_lost = ~deliver_data;
  assign dsp_buf = cap_entry;

  // Relay copies raise their packet event here, once the table has said
  // whether they are duplicates.
  always_comb begin
    relay_store_full = 1'b0;
    if (!packet_kept) begin
      relay_code = CODE_STORE_FULL;
      relay_info = 16'd1;
      relay_store_full = relay_raise;
    end else if (duplicate) begin
      relay_code = CODE_DUPLICATE;
      relay_info = {8'd0, frame3};
    end else begin
      relay_code = packet_pass ? CODE_RELAY_OK : CODE_RELAY_FAIL;
      relay_info = {8'd0, frame3};
    end
  end

  // DELIVERY POINT AND ITS ROW
  // head_state follows every write to the row of H, so the delivery step is
  // raised only when it can act. After H moves, one step reads the new row.
  logic head_row_written;

  assign head_row_written = stage_valid[3] & (frame3[5:0] == head[5:0]);

  logic head_enable;

  assign head_enable = clear_wait | stage_valid[3];

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_named <= 1'b0;
    end else if (clear_start | advance) begin
      head_named <= 1'b0;
    end else if (stage_valid[3] & (source3 == S_PACKET) & (frame3 == head)) begin
      head_named <= 1'b1;
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_known <= 1'b0;
      head_state <= R_EMPTY;
      reach <= '0;
      skip <= '0;
    end else if (clear_start) begin
      head <= cfg_frame_base;
      head_known <= 1'b0;
      head_state <= R_EMPTY;
      reach <= '0;
      skip <= '0;
    end else begin
      reach <= reach_next;
      skip <= skip_next;
      if (advance) begin
        head <= head + 8'd1;
        head_known <= 1'b0;
      end else if (head_row_written) begin
        head_known <= 1'b1;
        head_state <= (new_number == head) ? new_state : R_EMPTY;
      end
    end
  end

  assign reach_nonzero = reach != 8'd0;

  logic deliverable;

  assign deliverable = head_known & dsp_idle &
                       ((head_state == R_GOOD) | (head_state == R_LOST) |
                        ((head_state == R_EMPTY) & ((skip != 8'd0) | (miss_active & release_due))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_pending <= 1'b0;
    end else if (grant[3]) begin
      deliver_pending <= 1'b0;
    end else if (!deliver_in_flight & (~head_known | deliverable)) begin
      deliver_pending <= 1'b1;
    end
  end

  // STATUS SRAM INPUT REGISTERS
  // A grant needs a waiting event, and status_men covers the cycle that returns it to 0.
  logic event_waiting;
  logic status_enable;

  assign event_waiting = source_valid != 4'd0;
  assign status_enable = event_waiting | stage_valid[3] | clear_run | status_men;

  logic table_step;

  assign table_step = clear_enable |
      merge_pending_enable |
      packet_pending_enable |
      binding_enable |
      capture_enable |
      head_enable |
      status_enable;

  // Table clock gate
  srx_clock_gate u_table_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (table_step),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_men <= 1'b0;
      status_wen <= 1'b0;
      status_addr <= '0;
      status_din <= '0;
    end else if (stage_valid[3]) begin
      status_men <= 1'b1;
      status_wen <= 1'b1;
      status_addr <= frame3[5:0];
      status_din <= {{(64 - ROW_BITS){1'b0}}, new_relay, new_entry, new_state, new_number};
    end else if (grant_any) begin
      status_men <= 1'b1;
      status_wen <= 1'b0;
      status_addr <= grant_frame[5:0];
    end else if (clear_run) begin
      status_men <= 1'b1;
      status_wen <= 1'b1;
      status_addr <= clear_row;
      status_din <= '0;
    end else begin
      status_men <= 1'b0;
    end
  end

endmodule
