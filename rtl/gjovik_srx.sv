// Relay and sniff receiver of the secondary earbud.
module gjovik_srx #(
  parameter int FILTER_TAPS = 38
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rf_clk,
  input  logic        rf_rst_n,

  input  logic [7:0]  rf_i,
  input  logic [7:0]  rf_q,
  input  logic        rf_valid,

  input  logic        lc_slot_start,
  input  logic        lc_slot_kind,
  input  logic [27:0] lc_slot_clk,
  output logic        lc_hop_valid,
  output logic [6:0]  lc_hop_channel,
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

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_sync_n;    // core domain
  logic fifo_wr_rst_n;      // sample FIFO, radio side
  logic radio_stop;         // radio reset, on rf_clk
  logic rx_clk;             // receive path, gated
  logic comb_clk;           // combiner, gated
  logic hop_clk;            // hop kernel, gated
  logic rx_clk_en;
  logic comb_clk_en;
  logic hop_clk_en;

  srx_clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rf_clk          (rf_clk),
    .rf_rst_n        (rf_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_clk_en       (rx_clk_en),
    .comb_clk_en     (comb_clk_en),
    .hop_clk_en      (hop_clk_en),
    .core_rst_sync_n (core_rst_sync_n),
    .fifo_wr_rst_n   (fifo_wr_rst_n),
    .radio_stop      (radio_stop),
    .rx_clk          (rx_clk),
    .comb_clk        (comb_clk),
    .hop_clk         (hop_clk)
  );

  // REGISTER BUS
  logic        bus_wr;
  logic        bus_rd;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] sync_rdata;
  logic [31:0] hop_rdata;
  logic [31:0] trk_rdata;
  logic        ctrl_rx_en;
  logic        ctrl_edr;
  logic        ctrl_afh_en;
  logic        ctrl_merge_en;
  logic        ctrl_request_en;
  logic        irq_lost;
  logic        irq_store_full;
  logic        irq_evt_ovf;
  logic        irq_gap;
  logic        irq_merge_fail;

  srx_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .bus_wr          (bus_wr),
    .bus_rd          (bus_rd),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .sync_rdata      (sync_rdata),
    .hop_rdata       (hop_rdata),
    .trk_rdata       (trk_rdata),
    .ctrl_rx_en      (ctrl_rx_en),
    .ctrl_edr        (ctrl_edr),
    .ctrl_afh_en     (ctrl_afh_en),
    .ctrl_merge_en   (ctrl_merge_en),
    .ctrl_request_en (ctrl_request_en),
    .irq_lost        (irq_lost),
    .irq_store_full  (irq_store_full),
    .irq_evt_ovf     (irq_evt_ovf),
    .irq_gap         (irq_gap),
    .irq_merge_fail  (irq_merge_fail)
  );

  // HOP UNIT AND SLOT STROBE
  logic        slot_start;       // registered lc_slot_start
  logic        slot_kind;
  logic [27:0] slot_clk;
  logic [7:0]  phone_uap;
  logic [7:0]  relay_uap;

  srx_hop u_hop (
    .clk            (core_clk),
    .kernel_clk     (hop_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .lc_slot_start  (lc_slot_start),
    .lc_slot_kind   (lc_slot_kind),
    .lc_slot_clk    (lc_slot_clk),
    .lc_hop_valid   (lc_hop_valid),
    .lc_hop_channel (lc_hop_channel),
    .slot_start     (slot_start),
    .slot_kind      (slot_kind),
    .slot_clk       (slot_clk),
    .ctrl_afh_en    (ctrl_afh_en),
    .hop_clk_en     (hop_clk_en),
    .phone_uap      (phone_uap),
    .relay_uap      (relay_uap),
    .bus_wr         (bus_wr),
    .bus_rd         (bus_rd),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (hop_rdata)
  );

  // RADIO CAPTURE AND SAMPLE FIFO
  logic       smp_valid;
  logic [7:0] smp_i;
  logic [7:0] smp_q;
  logic       smp_gap;

  srx_rx_cdc u_rx_cdc (
    .rf_clk        (rf_clk),
    .fifo_wr_rst_n (fifo_wr_rst_n),
    .radio_stop    (radio_stop),
    .rf_i          (rf_i),
    .rf_q          (rf_q),
    .rf_valid      (rf_valid),
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_gap       (smp_gap)
  );

  // CHANNEL FILTER
  logic       flt_valid;
  logic [9:0] flt_i;
  logic [9:0] flt_q;

  srx_filter #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_filter (
    .clk       (rx_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .flt_valid (flt_valid),
    .flt_i     (flt_i),
    .flt_q     (flt_q)
  );

  // DEMODULATOR
  logic        dm_valid;         // one sample's hard bit
  logic        dm_hard;
  logic        sym_valid;        // one symbol's soft bits
  logic [3:0]  sym_gfsk;
  logic [7:0]  sym_dqpsk;
  logic [11:0] sym_8dpsk;
  logic        sync_found;
  logic [2:0]  sync_phase;
  logic        rx_done;          // packet ended, from u_packet

  srx_demod u_demod (
    .clk        (rx_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .flt_valid  (flt_valid),
    .flt_i      (flt_i),
    .flt_q      (flt_q),
    .sync_found (sync_found),
    .sync_phase (sync_phase),
    .rx_done    (rx_done),
    .dm_valid   (dm_valid),
    .dm_hard    (dm_hard),
    .sym_valid  (sym_valid),
    .sym_gfsk   (sym_gfsk),
    .sym_dqpsk  (sym_dqpsk),
    .sym_8dpsk  (sym_8dpsk)
  );

  // ACCESS CODE SEARCH
  logic        rx_kind;          // slot kind latched at the slot strobe
  logic [27:0] rx_slot_clk;      // slot clock latched at the slot strobe
  logic        rx_edr;
  logic [7:0]  rx_phone_uap;     // UAPs latched at the slot strobe
  logic [7:0]  rx_relay_uap;
  logic        no_sync;
  logic        receiving;

  srx_sync u_sync (
    .clk          (rx_clk),
    .reg_clk      (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .slot_kind    (slot_kind),
    .slot_clk     (slot_clk),
    .ctrl_rx_en   (ctrl_rx_en),
    .ctrl_edr     (ctrl_edr),
    .phone_uap    (phone_uap),
    .relay_uap    (relay_uap),
    .smp_valid    (smp_valid),
    .smp_gap      (smp_gap),
    .dm_valid     (dm_valid),
    .dm_hard      (dm_hard),
    .rx_done      (rx_done),
    .sync_found   (sync_found),
    .sync_phase   (sync_phase),
    .rx_kind      (rx_kind),
    .rx_slot_clk  (rx_slot_clk),
    .rx_edr       (rx_edr),
    .rx_phone_uap (rx_phone_uap),
    .rx_relay_uap (rx_relay_uap),
    .no_sync      (no_sync),
    .receiving    (receiving),
    .rx_clk_en    (rx_clk_en),
    .irq_gap      (irq_gap),
    .bus_wr       (bus_wr),
    .bus_rd       (bus_rd),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (sync_rdata)
  );

  // PACKET UNIT
  logic        ent_free_valid;
  logic [2:0]  ent_free_idx;
  logic        ent_claim;
  logic        sw_en;
  logic [2:0]  sw_slot;
  logic [8:0]  sw_addr;
  logic [63:0] sw_data;
  logic        fw_valid;
  logic        fw_ready;
  logic [2:0]  fw_buf;
  logic [7:0]  fw_addr;
  logic [31:0] fw_data;
  logic        pv_valid;         // packet verdict
  logic [2:0]  pv_result;
  logic        pv_kind;
  logic        pv_kept;
  logic [2:0]  pv_entry;
  logic [15:0] pv_tag;
  logic        pv_seqn;
  logic [7:0]  pv_frame;
  logic        pv_frame_seqn;
  logic [15:0] pv_previous_tag;
  logic [15:0] pv_ack;
  logic [9:0]  pv_length;
  logic [9:0]  pv_max_length;
  logic [6:0]  pv_seed;
  logic [7:0]  pv_uap;
  logic        pv_merge_fit;

  srx_packet u_packet (
    .clk            (rx_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .sync_found     (sync_found),
    .rx_kind        (rx_kind),
    .rx_slot_clk    (rx_slot_clk),
    .rx_edr         (rx_edr),
    .phone_uap      (rx_phone_uap),
    .relay_uap      (rx_relay_uap),
    .sym_valid      (sym_valid),
    .sym_gfsk       (sym_gfsk),
    .sym_dqpsk      (sym_dqpsk),
    .sym_8dpsk      (sym_8dpsk),
    .rx_done        (rx_done),
    .ent_free_valid (ent_free_valid),
    .ent_free_idx   (ent_free_idx),
    .ent_claim      (ent_claim),
    .sw_en          (sw_en),
    .sw_slot        (sw_slot),
    .sw_addr        (sw_addr),
    .sw_data        (sw_data),
    .fw_valid       (fw_valid),
    .fw_ready       (fw_ready),
    .fw_buf         (fw_buf),
    .fw_addr        (fw_addr),
    .fw_data        (fw_data),
    .pv_valid       (pv_valid),
    .pv_result      (pv_result),
    .pv_kind        (pv_kind),
    .pv_kept        (pv_kept),
    .pv_entry       (pv_entry),
    .pv_tag         (pv_tag),
    .pv_seqn        (pv_seqn),
    .pv_frame       (pv_frame),
    .pv_frame_seqn  (pv_frame_seqn),
    .pv_previous_tag (pv_previous_tag),
    .pv_ack         (pv_ack),
    .pv_length      (pv_length),
    .pv_max_length  (pv_max_length),
    .pv_seed        (pv_seed),
    .pv_uap         (pv_uap),
    .pv_merge_fit   (pv_merge_fit)
  );

  // SLOT STORE
  logic        ra_en;
  logic [2:0]  ra_slot;
  logic [8:0]  ra_addr;
  logic [63:0] ra_data;
  logic        rb_en;
  logic [2:0]  rb_slot;
  logic [8:0]  rb_addr;
  logic [63:0] rb_data;

  srx_slots u_slots (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .sw_en   (sw_en),
    .sw_slot (sw_slot),
    .sw_addr (sw_addr),
    .sw_data (sw_data),
    .ra_en   (ra_en),
    .ra_slot (ra_slot),
    .ra_addr (ra_addr),
    .ra_data (ra_data),
    .rb_en   (rb_en),
    .rb_slot (rb_slot),
    .rb_addr (rb_addr),
    .rb_data (rb_data)
  );

  // MERGE PIPELINE
  logic        mc_valid;         // merge command
  logic        mc_ready;
  logic [7:0]  mc_frame;
  logic [2:0]  mc_phone;
  logic [2:0]  mc_relay;
  logic [6:0]  mc_phone_seed;
  logic [6:0]  mc_relay_seed;
  logic [7:0]  mc_phone_uap;
  logic [9:0]  mc_length;
  logic        cw_en;
  logic [2:0]  cw_buf;
  logic [7:0]  cw_addr;
  logic [31:0] cw_data;
  logic        mg_start;         // merge start event
  logic        mg_done;          // merge verdict event
  logic        mg_pass;
  logic [7:0]  mg_frame;

  srx_combiner u_combiner (
    .clk           (comb_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .phone_uap     (mc_phone_uap),
    .mc_valid      (mc_valid),
    .mc_ready      (mc_ready),
    .mc_frame      (mc_frame),
    .mc_phone      (mc_phone),
    .mc_relay      (mc_relay),
    .mc_phone_seed (mc_phone_seed),
    .mc_relay_seed (mc_relay_seed),
    .mc_length     (mc_length),
    .ra_en         (ra_en),
    .ra_slot       (ra_slot),
    .ra_addr       (ra_addr),
    .ra_data       (ra_data),
    .rb_en         (rb_en),
    .rb_slot       (rb_slot),
    .rb_addr       (rb_addr),
    .rb_data       (rb_data),
    .cw_en         (cw_en),
    .cw_buf        (cw_buf),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .mg_start      (mg_start),
    .mg_done       (mg_done),
    .mg_pass       (mg_pass),
    .mg_frame      (mg_frame)
  );

  // SEQUENCE TRACKER
  srx_tracker u_tracker (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .ctrl_merge_en    (ctrl_merge_en),
    .ctrl_request_en  (ctrl_request_en),
    .receiving        (receiving),
    .no_sync          (no_sync),
    .rx_kind          (rx_kind),
    .ent_free_valid   (ent_free_valid),
    .ent_free_idx     (ent_free_idx),
    .ent_claim        (ent_claim),
    .fw_valid         (fw_valid),
    .fw_ready         (fw_ready),
    .fw_buf           (fw_buf),
    .fw_addr          (fw_addr),
    .fw_data          (fw_data),
    .pv_valid         (pv_valid),
    .pv_result        (pv_result),
    .pv_kind          (pv_kind),
    .pv_kept          (pv_kept),
    .pv_entry         (pv_entry),
    .pv_tag           (pv_tag),
    .pv_seqn          (pv_seqn),
    .pv_frame         (pv_frame),
    .pv_frame_seqn    (pv_frame_seqn),
    .pv_previous_tag  (pv_previous_tag),
    .pv_ack           (pv_ack),
    .pv_length        (pv_length),
    .pv_max_length    (pv_max_length),
    .pv_seed          (pv_seed),
    .pv_uap           (pv_uap),
    .pv_merge_fit     (pv_merge_fit),
    .mc_valid         (mc_valid),
    .mc_ready         (mc_ready),
    .mc_frame         (mc_frame),
    .mc_phone         (mc_phone),
    .mc_relay         (mc_relay),
    .mc_phone_seed    (mc_phone_seed),
    .mc_relay_seed    (mc_relay_seed),
    .mc_phone_uap     (mc_phone_uap),
    .mc_length        (mc_length),
    .comb_clk_en      (comb_clk_en),
    .cw_en            (cw_en),
    .cw_buf           (cw_buf),
    .cw_addr          (cw_addr),
    .cw_data          (cw_data),
    .mg_start         (mg_start),
    .mg_done          (mg_done),
    .mg_pass          (mg_pass),
    .mg_frame         (mg_frame),
    .lc_status_valid  (lc_status_valid),
    .lc_status_code   (lc_status_code),
    .lc_status_info   (lc_status_info),
    .lc_msg_in_data   (lc_msg_in_data),
    .lc_msg_in_valid  (lc_msg_in_valid),
    .lc_msg_in_ready  (lc_msg_in_ready),
    .lc_msg_out_data  (lc_msg_out_data),
    .lc_msg_out_valid (lc_msg_out_valid),
    .lc_msg_out_ready (lc_msg_out_ready),
    .dsp_data         (dsp_data),
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_first        (dsp_first),
    .dsp_last         (dsp_last),
    .irq_lost         (irq_lost),
    .irq_store_full   (irq_store_full),
    .irq_evt_ovf      (irq_evt_ovf),
    .irq_merge_fail   (irq_merge_fail),
    .bus_wr           (bus_wr),
    .bus_rd           (bus_rd),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (trk_rdata)
  );

  // SCAN OUTPUTS
  // Chains are stitched after placement; the stitch drives these through scan_en.
  assign scan_out = '0;

endmodule
