// Sequence tracker: entries, status table, frame store, side link and DSP stream.
module srx_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ctrl_merge_en,
  input  logic        ctrl_request_en,
  input  logic        receiving,
  input  logic        no_sync,
  input  logic        rx_kind,

  output logic        ent_free_valid,
  output logic [2:0]  ent_free_idx,
  input  logic        ent_claim,

  input  logic        fw_valid,
  output logic        fw_ready,
  input  logic [2:0]  fw_buf,
  input  logic [7:0]  fw_addr,
  input  logic [31:0] fw_data,

  input  logic        pv_valid,
  input  logic [2:0]  pv_result,
  input  logic        pv_kind,
  input  logic        pv_kept,
  input  logic [2:0]  pv_entry,
  input  logic [15:0] pv_tag,
  input  logic        pv_seqn,
  input  logic [7:0]  pv_frame,
  input  logic        pv_frame_seqn,
  input  logic [15:0] pv_previous_tag,
  input  logic [15:0] pv_ack,
  input  logic [9:0]  pv_length,
  input  logic [9:0]  pv_max_length,
  input  logic [6:0]  pv_seed,
  input  logic [7:0]  pv_uap,
  input  logic        pv_merge_fit,

  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [7:0]  mc_frame,
  output logic [2:0]  mc_phone,
  output logic [2:0]  mc_relay,
  output logic [6:0]  mc_phone_seed,
  output logic [7:0]  mc_phone_uap,
  output logic [6:0]  mc_relay_seed,
  output logic [9:0]  mc_length,
  output logic        comb_clk_en,

  input  logic        cw_en,
  input  logic [2:0]  cw_buf,
  input  logic [7:0]  cw_addr,
  input  logic [31:0] cw_data,

  input  logic        mg_start,
  input  logic        mg_done,
  input  logic        mg_pass,
  input  logic [7:0]  mg_frame,

  output logic        lc_status_valid,
  output logic [3:0]  lc_status_code,
  output logic [15:0] lc_status_info,

  input  logic [31:0] lc_msg_in_data,
  input  logic        lc_msg_in_valid,
  output logic        lc_msg_in_ready,
  output logic [31:0] lc_msg_out_data,
  output logic        lc_msg_out_valid,
  input  logic        lc_msg_out_ready,

  output logic [31:0] dsp_data,
  output logic        dsp_valid,
  input  logic        dsp_ready,
  output logic        dsp_first,
  output logic        dsp_last,

  output logic        irq_lost,
  output logic        irq_store_full,
  output logic        irq_evt_ovf,
  output logic        irq_merge_fail,

  input  logic        bus_wr,
  input  logic        bus_rd,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata
);

  // TICKS
  // A tick is 1,024 cycles. The tick count stamps held phone copies.
  logic [9:0]  tick_cycle;
  logic        tick;
  logic [15:0] now;

  assign tick = tick_cycle == 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_cycle <= '0;
      now <= '0;
    end else begin
      tick_cycle <= tick_cycle + 10'd1;
      if (tick) begin
        now <= now + 16'd1;
      end
    end
  end

  // REGISTER SLICE
  logic [3:0]  entries_used;
  logic [7:0]  head;
  logic        merging;
  logic [3:0]  cfg_retry;
  logic [15:0] cfg_req_interval;
  logic [15:0] cfg_deadline;
  logic [7:0]  cfg_frame_base;
  logic        frame_base_written;
  logic        request_sent;
  logic        msg_error;
  logic [2:0]  events_dropped;
  logic        dsp_done;
  logic [7:0]  dsp_done_frame;
  logic        dsp_done_lost;
  logic        relay_ack_load;

  assign relay_ack_load = pv_valid & pv_kind & (pv_result < 3'd2);

  srx_trk_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bus_wr             (bus_wr),
    .bus_rd             (bus_rd),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_rdata          (bus_rdata),
    .entries_used       (entries_used),
    .frame_base_allowed (entries_used == 4'd0),
    .head_frame         (head),
    .receiving          (receiving),
    .merging            (merging),
    .relay_ack_load     (relay_ack_load),
    .relay_ack_value    (pv_ack),
    .count_pkt_ok       (pv_valid & (pv_result == 3'd0)),
    .count_pkt_fail     (pv_valid & (pv_result != 3'd0)),
    .count_merge_pass   (mg_done & mg_pass),
    .count_merge_fail   (mg_done & ~mg_pass),
    .count_lost         (dsp_done & dsp_done_lost),
    .count_request      (request_sent),
    .count_dropped      (events_dropped),
    .count_msg_error    (msg_error),
    .cfg_retry          (cfg_retry),
    .cfg_req_interval   (cfg_req_interval),
    .cfg_deadline       (cfg_deadline),
    .cfg_frame_base     (cfg_frame_base),
    .frame_base_written (frame_base_written)
  );

  // ENTRIES
  logic             deadline_hold;
  logic             packet_raise;
  logic [3:0]       packet_code;
  logic [15:0]      packet_info;
  logic             packet_store_full;
  logic             relay_load;
  logic             relay_kept;
  logic [2:0]       relay_entry;
  logic             set_a_valid;
  logic [2:0]       set_a_entry;
  logic [2:0]       set_a_state;
  logic             set_b_valid;
  logic [2:0]       set_b_entry;
  logic [2:0]       set_b_state;
  logic             unbind_valid;
  logic [7:0]       unbind_mask;
  logic [2:0]       stream_entry;
  logic             stream_data;
  logic [7:0][2:0]  entry_state;
  logic [7:0][15:0] entry_tag;
  logic [7:0]       entry_seqn;
  logic [7:0]       entry_pass;
  logic [7:0]       entry_fit;
  logic [7:0][9:0]  entry_length;
  logic [7:0][9:0]  entry_max_length;
  logic [7:0][6:0]  entry_seed;
  logic [7:0][7:0]  entry_uap;
  logic             merge_issue;
  logic [2:0]       merge_phone;
  logic [9:0]       merge_length;
  logic             head_missing;
  logic             store_exhausted;
  logic             passed_waiting;

  srx_trk_entries u_entries (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .now               (now),
    .cfg_deadline      (cfg_deadline),
    .deadline_hold     (deadline_hold),
    .head_missing      (head_missing),
    .rx_kind           (rx_kind),
    .ent_free_valid    (ent_free_valid),
    .ent_free_idx      (ent_free_idx),
    .ent_claim         (ent_claim),
    .pv_valid          (pv_valid),
    .pv_result         (pv_result),
    .pv_kind           (pv_kind),
    .pv_kept           (pv_kept),
    .pv_entry          (pv_entry),
    .pv_tag            (pv_tag),
    .pv_seqn           (pv_seqn),
    .pv_length         (pv_length),
    .pv_max_length     (pv_max_length),
    .pv_seed           (pv_seed),
    .pv_uap            (pv_uap),
    .pv_merge_fit      (pv_merge_fit),
    .packet_raise      (packet_raise),
    .packet_code       (packet_code),
    .packet_info       (packet_info),
    .packet_store_full (packet_store_full),
    .relay_load        (relay_load),
    .relay_kept        (relay_kept),
    .relay_entry       (relay_entry),
    .set_a_valid       (set_a_valid),
    .set_a_entry       (set_a_entry),
    .set_a_state       (set_a_state),
    .set_b_valid       (set_b_valid),
    .set_b_entry       (set_b_entry),
    .set_b_state       (set_b_state),
    .unbind_valid      (unbind_valid),
    .unbind_mask       (unbind_mask),
    .release_valid     (dsp_done & stream_data),
    .release_entry     (stream_entry),
    .merge_issue       (merge_issue),
    .merge_phone       (merge_phone),
    .merge_length      (merge_length),
    .entry_state       (entry_state),
    .entry_tag         (entry_tag),
    .entry_seqn        (entry_seqn),
    .entry_pass        (entry_pass),
    .entry_fit         (entry_fit),
    .entry_length      (entry_length),
    .entry_max_length  (entry_max_length),
    .entry_seed        (entry_seed),
    .entry_uap         (entry_uap),
    .entries_used      (entries_used),
    .store_exhausted   (store_exhausted),
    .passed_waiting    (passed_waiting)
  );

  // SIDE LINK
  logic       answer_valid;
  logic [7:0] answer_frame;
  logic       answer_available;
  logic       answer_take;
  logic       request_load;
  logic [7:0] request_frame;
  logic [3:0] request_attempt;
  logic       request_free;
  logic       table_clearing;     // status table cleared after a reset

  srx_trk_link u_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .table_clearing   (table_clearing),
    .lc_msg_in_data   (lc_msg_in_data),
    .lc_msg_in_valid  (lc_msg_in_valid),
    .lc_msg_in_ready  (lc_msg_in_ready),
    .lc_msg_out_data  (lc_msg_out_data),
    .lc_msg_out_valid (lc_msg_out_valid),
    .lc_msg_out_ready (lc_msg_out_ready),
    .answer_valid     (answer_valid),
    .answer_frame     (answer_frame),
    .answer_available (answer_available),
    .answer_take      (answer_take),
    .msg_error        (msg_error),
    .request_load     (request_load),
    .request_frame    (request_frame),
    .request_attempt  (request_attempt),
    .request_free     (request_free),
    .request_sent     (request_sent)
  );

  // MERGE COMMAND
  logic [7:0] merge_frame;
  logic [2:0] merge_relay;
  logic [6:0] merge_phone_seed;
  logic [7:0] merge_phone_uap;
  logic [6:0] merge_relay_seed;
  logic       merge_free;

  srx_trk_merge_port u_merge_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue            (merge_issue),
    .issue_frame      (merge_frame),
    .issue_phone      (merge_phone),
    .issue_relay      (merge_relay),
    .issue_phone_seed (merge_phone_seed),
    .issue_phone_uap  (merge_phone_uap),
    .issue_relay_seed (merge_relay_seed),
    .issue_length     (merge_length),
    .free             (merge_free),
    .merging          (merging),
    .mc_valid         (mc_valid),
    .mc_ready         (mc_ready),
    .mc_frame         (mc_frame),
    .mc_phone         (mc_phone),
    .mc_relay         (mc_relay),
    .mc_phone_seed    (mc_phone_seed),
    .mc_phone_uap     (mc_phone_uap),
    .mc_relay_seed    (mc_relay_seed),
    .mc_length        (mc_length),
    .mg_done          (mg_done),
    .comb_clk_en      (comb_clk_en)
  );

  // STATUS TABLE
  logic        restart;
  logic        dsp_idle;
  logic        dsp_start;
  logic [7:0]  dsp_frame;
  logic [9:0]  dsp_length;
  logic        dsp_lost;
  logic [2:0]  dsp_buf;
  logic        miss_active;
  logic        deadline_expired;
  logic        head_known;
  logic [2:0]  head_state;
  logic        reach_nonzero;
  logic        advance;
  logic        relay_raise;
  logic [3:0]  relay_code;
  logic [15:0] relay_info;
  logic        relay_store_full;
  logic        status_men;
  logic        status_wen;
  logic [5:0]  status_addr;
  logic [63:0] status_din;
  logic [63:0] status_dout;

  srx_trk_table u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ctrl_merge_en      (ctrl_merge_en),
    .frame_base_written (frame_base_written),
    .cfg_frame_base     (cfg_frame_base),
    .restart            (restart),
    .clearing           (table_clearing),
    .mg_done            (mg_done),
    .mg_pass            (mg_pass),
    .mg_frame           (mg_frame),
    .relay_load         (relay_load),
    .relay_frame        (pv_frame),
    .relay_tag          (pv_tag),
    .relay_seqn         (pv_frame_seqn),
    .relay_previous     (pv_previous_tag),
    .relay_kept         (relay_kept),
    .relay_entry        (relay_entry),
    .relay_pass         (pv_result == 3'd0),
    .answer_valid       (answer_valid),
    .answer_frame       (answer_frame),
    .answer_available   (answer_available),
    .answer_take        (answer_take),
    .entry_state        (entry_state),
    .entry_tag          (entry_tag),
    .entry_seqn         (entry_seqn),
    .entry_pass         (entry_pass),
    .entry_fit          (entry_fit),
    .entry_length       (entry_length),
    .entry_max_length   (entry_max_length),
    .entry_seed         (entry_seed),
    .entry_uap          (entry_uap),
    .set_a_valid        (set_a_valid),
    .set_a_entry        (set_a_entry),
    .set_a_state        (set_a_state),
    .set_b_valid        (set_b_valid),
    .set_b_entry        (set_b_entry),
    .set_b_state        (set_b_state),
    .unbind_valid       (unbind_valid),
    .unbind_mask        (unbind_mask),
    .deadline_hold      (deadline_hold),
    .merge_free         (merge_free),
    .merge_issue        (merge_issue),
    .merge_frame        (merge_frame),
    .merge_phone        (merge_phone),
    .merge_relay        (merge_relay),
    .merge_phone_seed   (merge_phone_seed),
    .merge_phone_uap    (merge_phone_uap),
    .merge_relay_seed   (merge_relay_seed),
    .merge_length       (merge_length),
    .dsp_idle           (dsp_idle),
    .dsp_start          (dsp_start),
    .dsp_frame          (dsp_frame),
    .dsp_length         (dsp_length),
    .dsp_lost           (dsp_lost),
    .dsp_buf            (dsp_buf),
    .miss_active        (miss_active),
    .deadline_expired   (deadline_expired),
    .store_exhausted    (store_exhausted),
    .passed_waiting     (passed_waiting),
    .head               (head),
    .head_known         (head_known),
    .head_state         (head_state),
    .reach_nonzero      (reach_nonzero),
    .advance            (advance),
    .relay_raise        (relay_raise),
    .relay_code         (relay_code),
    .relay_info         (relay_info),
    .relay_store_full   (relay_store_full),
    .status_men         (status_men),
    .status_wen         (status_wen),
    .status_addr        (status_addr),
    .status_din         (status_din),
    .status_dout        (status_dout)
  );

  srx_sram_64x64 u_status (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (status_men),
    .wen     (status_wen),
    .addr    (status_addr),
    .din     (status_din),
    .dout    (status_dout)
  );

  // MISSING FRAME AND REQUESTS
  localparam logic [2:0] R_EMPTY = 3'd0;

  assign head_missing = miss_active & head_known & (head_state == R_EMPTY);

  srx_trk_head u_head (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tick             (tick),
    .ctrl_request_en  (ctrl_request_en),
    .cfg_retry        (cfg_retry),
    .cfg_req_interval (cfg_req_interval),
    .cfg_deadline     (cfg_deadline),
    .head             (head),
    .head_known       (head_known),
    .head_state       (head_state),
    .reach_nonzero    (reach_nonzero),
    .advance          (advance),
    .restart          (restart),
    .miss_active      (miss_active),
    .deadline_expired (deadline_expired),
    .request_free     (request_free),
    .request_load     (request_load),
    .request_frame    (request_frame),
    .request_attempt  (request_attempt)
  );

  // FRAME STORE
  logic            read_req;
  logic [2:0]      read_buf;
  logic [7:0]      read_addr;
  logic            read_grant;
  logic            read_valid;
  logic [31:0]     read_data;
  logic [3:0]      frame_men;
  logic [3:0]      frame_wen;
  logic [3:0][8:0] frame_addr;
  logic [3:0][31:0] frame_din;
  logic [3:0][31:0] frame_dout;

  srx_trk_frame_arb u_frame_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cw_en      (cw_en),
    .cw_buf     (cw_buf),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .fw_valid   (fw_valid),
    .fw_ready   (fw_ready),
    .fw_buf     (fw_buf),
    .fw_addr    (fw_addr),
    .fw_data    (fw_data),
    .rd_req     (read_req),
    .rd_buf     (read_buf),
    .rd_addr    (read_addr),
    .rd_grant   (read_grant),
    .rd_valid   (read_valid),
    .rd_data    (read_data),
    .frame_men  (frame_men),
    .frame_wen  (frame_wen),
    .frame_addr (frame_addr),
    .frame_din  (frame_din),
    .frame_dout (frame_dout)
  );

  srx_sram_512x32 u_frame0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (frame_men[0]),
    .wen     (frame_wen[0]),
    .addr    (frame_addr[0]),
    .din     (frame_din[0]),
    .dout    (frame_dout[0])
  );

  srx_sram_512x32 u_frame1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (frame_men[1]),
    .wen     (frame_wen[1]),
    .addr    (frame_addr[1]),
    .din     (frame_din[1]),
    .dout    (frame_dout[1])
  );

  srx_sram_512x32 u_frame2 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (frame_men[2]),
    .wen     (frame_wen[2]),
    .addr    (frame_addr[2]),
    .din     (frame_din[2]),
    .dout    (frame_dout[2])
  );

  srx_sram_512x32 u_frame3 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (frame_men[3]),
    .wen     (frame_wen[3]),
    .addr    (frame_addr[3]),
    .din     (frame_din[3]),
    .dout    (frame_dout[3])
  );

  // DSP STREAM
  srx_trk_dsp u_dsp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (dsp_start),
    .start_frame  (dsp_frame),
    .start_length (dsp_length),
    .start_lost   (dsp_lost),
    .start_buf    (dsp_buf),
    .idle         (dsp_idle),
    .rd_req       (read_req),
    .rd_buf       (read_buf),
    .rd_addr      (read_addr),
    .rd_grant     (read_grant),
    .rd_valid     (read_valid),
    .rd_data      (read_data),
    .dsp_data     (dsp_data),
    .dsp_valid    (dsp_valid),
    .dsp_ready    (dsp_ready),
    .dsp_first    (dsp_first),
    .dsp_last     (dsp_last),
    .done         (dsp_done),
    .done_frame   (dsp_done_frame),
    .done_lost    (dsp_done_lost)
  );

  // The entry of a data frame is freed when the DSP takes its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_entry <= '0;
      stream_data <= 1'b0;
    end else if (dsp_start) begin
      stream_entry <= dsp_buf;
      stream_data <= ~dsp_lost;
    end
  end

  // STATUS EVENTS
  localparam logic [3:0] CODE_REQUEST   = 4'hA;
  localparam logic [3:0] CODE_DELIVERED = 4'hB;
  localparam logic [3:0] CODE_LOST      = 4'hC;
  localparam logic [3:0] CODE_NO_SYNC   = 4'hE;

  logic [4:0]       raise;
  logic [4:0][3:0]  raise_code;
  logic [4:0][15:0] raise_info;

  assign raise = {dsp_done, request_sent, no_sync, relay_raise, packet_raise};
  assign raise_code[0] = packet_code;
  assign raise_info[0] = packet_info;
  assign raise_code[1] = relay_code;
  assign raise_info[1] = relay_info;
  assign raise_code[2] = CODE_NO_SYNC;
  assign raise_info[2] = {15'd0, rx_kind};
  assign raise_code[3] = CODE_REQUEST;
  assign raise_info[3] = {4'd0, lc_msg_out_data[11:0]};
  assign raise_code[4] = dsp_done_lost ? CODE_LOST : CODE_DELIVERED;
  assign raise_info[4] = {8'd0, dsp_done_frame};

  srx_trk_events #(
    .SOURCES (5)
  ) u_events (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .raise           (raise),
    .raise_code      (raise_code),
    .raise_info      (raise_info),
    .mg_start        (mg_start),
    .mg_done         (mg_done),
    .mg_pass         (mg_pass),
    .mg_frame        (mg_frame),
    .lc_status_valid (lc_status_valid),
    .lc_status_code  (lc_status_code),
    .lc_status_info  (lc_status_info),
    .dropped         (events_dropped),
    .irq_evt_ovf     (irq_evt_ovf)
  );

  // INTERRUPT PULSES
  assign irq_lost = dsp_done & dsp_done_lost;
  assign irq_store_full = packet_store_full | relay_store_full;
  assign irq_merge_fail = mg_done & ~mg_pass;

endmodule
