// Inline memory encryption and integrity engine for one DDR5 subchannel

// Keystream lanes: one unless the design's build sets IME_LANES. The bench instantiates the top
// without overrides, so the lane count of a build comes from this define.
`ifndef IME_LANES
`define IME_LANES 1
`endif

module iowaite_ime #(
  parameter int LANES = `IME_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // West: front end
  input  logic         fe_req_valid,
  output logic         fe_req_ready,
  input  logic         fe_req_write,
  input  logic [39:0]  fe_req_addr,
  input  logic [5:0]   fe_req_key,
  input  logic [11:0]  fe_req_id,
  input  logic         fe_wdata_valid,
  output logic         fe_wdata_ready,
  input  logic [255:0] fe_wdata,
  input  logic [31:0]  fe_wdata_strb,
  input  logic         fe_wdata_last,
  output logic         fe_rsp_valid,
  output logic [255:0] fe_rsp_data,
  output logic [11:0]  fe_rsp_id,
  output logic         fe_rsp_poison,
  output logic         fe_rsp_last,

  // East: scheduler
  output logic         sched_cmd_valid,
  input  logic         sched_cmd_ready,
  output logic         sched_cmd_write,
  output logic [39:0]  sched_cmd_addr,
  output logic [7:0]   sched_cmd_id,
  output logic         sched_wdata_valid,
  input  logic         sched_wdata_ready,
  output logic [255:0] sched_wdata,
  output logic         sched_wdata_last,
  input  logic         sched_rdata_valid,
  input  logic [255:0] sched_rdata,
  input  logic [7:0]   sched_rdata_id,
  input  logic         sched_rdata_last,
  output logic         sched_rdata_credit,

  // South: register port and test
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Chains are stitched after placement. Chains 1 to 6 of each lane are the lane's own, wired
  // through it here, so that a hardened lane keeps its chains whole.
  localparam int LANE_CHAINS = 6 * LANES;

  logic [LANE_CHAINS-1:0] lane_scan_out;

  assign scan_out = {{(31 - LANE_CHAINS){1'b0}}, lane_scan_out, 1'b0};

  logic rst_n;

  logic port_rst_n;

  ime_reset_sync #(
    .PORT_COPY (1'b1)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n),
    .rst_n_port (port_rst_n)
  );

  // Configuration and status
  logic [39:0]  cfg_ctr_base;
  logic [39:0]  cfg_mac_base;
  logic [5:0]   cfg_key_select;
  logic         cfg_flush_start;
  logic         sts_idle;
  logic         sts_flush_busy;
  logic         sts_key_busy;
  logic         ctr_warn_set;
  logic         evt_sat;
  logic         evt_mac;
  logic         evt_merge;
  logic         evt_key;
  logic         cfg_key_wr;
  logic [3:0]   cfg_key_word;
  logic [5:0]   cfg_key_id;
  logic [31:0]  cfg_key_data;
  logic         cfg_key_done;
  logic         cfg_key_set;
  logic         cfg_key_clr;
  logic [63:0]  key_valid;

  // Key store
  logic         k0_rd;
  logic [5:0]   k0_id;
  logic [127:0] k0_enc;
  logic [127:0] k0_mac;
  logic         k1_rd;
  logic [5:0]   k1_id;
  logic [255:0] k1_hpow;

  // Intake to write buffer
  logic [39:0]  iq_addr;
  logic [5:0]   iq_key;
  logic         iq_act;
  logic         iq_query;
  logic         q_merge_hit;
  logic [6:0]   q_merge_line;
  logic         q_raw_hit;
  logic [6:0]   q_raw_line;
  logic         raw_line_busy;
  logic         free_ok;
  logic [6:0]   free_line;
  logic         ia_alloc;
  logic         ia_merge;
  logic         ia_merge_ok;
  logic         ia_close;
  logic [6:0]   ia_line;
  logic         bj_valid;
  logic         bj_ready;
  logic [1:0]   bj_kind;
  logic [6:0]   bj_line;
  logic [11:0]  bj_feid;
  logic [5:0]   bj_slot;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_strb;
  logic         beat_pop;

  // Intake to reorder buffer and lookup
  logic         slot_ok;
  logic [5:0]   slot_next;
  logic         alloc_valid;
  logic [5:0]   alloc_key;
  logic         alloc_poison;
  logic         rd_job_valid;
  logic         rd_job_ready;
  logic [39:0]  rd_job_addr;
  logic [5:0]   rd_job_key;
  logic [5:0]   rd_job_slot;
  logic [11:0]  rd_job_feid;
  logic         rd_job_wait;
  logic [6:0]   rd_job_wait_line;
  logic [39:0]  war_addr;
  logic [7:0]   war_entries;
  logic [7:0]   job_valid;

  // Write buffer to lookup
  logic [31:0]  line_free_vec;
  logic         wb_job_valid;
  logic         wb_job_ready;
  logic         wb_job_merge;
  logic [39:0]  wb_job_addr;
  logic [5:0]   wb_job_key;
  logic [5:0]   wb_job_slot;
  logic         drain_res_valid;
  logic [5:0]   drain_res_slot;
  logic         drain_res_refused;
  logic [9:0]   drain_res_pos;
  logic         merge_res_valid;
  logic         pad_valid;
  logic [63:0]  pad_data;
  logic [1:0]   pad_kind;
  logic [5:0]   pad_slot;
  logic         pad_lost;

  // Lookup to caches
  logic         ctr_probe_valid;
  logic         probe_load;
  logic [1:0]   ctr_probe_op;
  logic [39:0]  ctr_probe_addr;
  logic         ctr_probe_ready;
  logic         ctr_probe_hit;
  logic         ctr_probe_fetch;
  logic [9:0]   ctr_probe_pos;
  logic         ctr_probe_go;
  logic [31:0]  ctr_probe_word;
  logic         ctr_fill_done;
  logic         ctr_fills_active;
  logic         mac_probe_valid;
  logic [1:0]   mac_probe_op;
  logic [39:0]  mac_probe_addr;
  logic         mac_probe_ready;
  logic         mac_probe_hit;
  logic         mac_probe_fetch;
  logic [9:0]   mac_probe_pos;
  logic         mac_probe_go;
  logic [31:0]  mac_probe_word;
  logic         mac_fill_done;
  logic         mac_fills_active;
  logic [63:0]  tag_pinned;
  logic         pin_first_valid;
  logic [5:0]   pin_first_slot;
  logic         mac_probe_pinany;
  logic         mac_probe_pinwait;
  logic         fill_hold;
  logic [4:0]   fill_hold_line;
  logic         probe_held;

  // Keystream
  logic         ks_in_valid;
  logic         ks_in_ready;
  logic [127:0] ks_in_block;
  logic [127:0] ks_in_key;
  logic [15:0]  ks_in_tag;
  logic         ks_out_valid;
  logic [127:0] ks_out_block;
  logic [15:0]  ks_out_tag;
  logic         ksw_valid;
  logic [5:0]   ksw_slot;
  logic [1:0]   ksw_block;
  logic [127:0] ksw_data;
  logic         ksw_done_valid;
  logic [5:0]   ksw_done_slot;

  // Read commands
  logic         rcmd_valid;
  logic         rcmd_ready;
  logic [39:0]  rcmd_addr;
  logic [7:0]   rcmd_id;

  // Write buffer and reorder buffer
  logic         merge_checked;
  logic         merge_check_ok;
  logic         merge_ks_ready;
  logic         merge_alloc;
  logic [5:0]   merge_key;
  logic         merge_release;
  logic         mw_done_valid;
  logic [5:0]   mw_done_slot;
  logic         mw_done_lost;
  logic         poison_mask_done;
  logic [5:0]   poison_mask_slot;
  logic         rel_wb_ok;
  logic         rel_start;
  logic [6:0]   rel_line;
  logic         lck_req;
  logic [5:0]   lck_slot;
  logic [5:0]   lck_key;
  logic         lck_busy;
  logic         rob_read_ok;
  logic         rob_rd_valid;
  logic [6:0]   rob_rd_entry;
  logic [255:0] rob_rdata;
  logic [255:0] wb_rdata;
  logic [63:0]  mask_rdata;

  // Line buffer, write commands, write tags
  logic         ctb_req;
  logic         ctb_gnt;
  logic         ctb_late;
  logic [39:0]  ctb_addr;
  logic [6:0]   ctb_line;
  logic [5:0]   ctb_key;
  logic [5:0]   ctb_tag;
  logic         ctb_pad_valid;
  logic         ctb_beat_valid;
  logic         ctb_beat_index;
  logic         ctb_beat_rob;
  logic         wcmd_acc_valid;
  logic [6:0]   wcmd_acc_line;
  logic         wtag_valid;
  logic [5:0]   wtag_slot;
  logic [31:0]  wtag_value;
  logic         upd_valid;
  logic [9:0]   upd_pos;
  logic [31:0]  upd_value;
  logic         upd_ready;
  logic         upd_space;
  logic         ctr_fcp_req;
  logic [7:0]   ctr_fcp_addr;
  logic         ctr_fcp_gnt;
  logic         mac_fcp_req;
  logic [7:0]   mac_fcp_addr;
  logic         mac_fcp_gnt;

  // Arrival
  logic         park_valid;
  logic [6:0]   park_line;
  logic         park_beat;
  logic [255:0] park_data;
  logic         park_next;
  logic         amr_valid;
  logic [6:0]   amr_line;
  logic         amr_next;
  logic [5:0]   arr_slot;
  logic [5:0]   arr_key;
  logic         arr_check;
  logic         arr_start;
  logic         arr_start_check;
  logic         parked_valid;
  logic [5:0]   parked_slot;
  logic         chk_valid;
  logic [5:0]   chk_slot;
  logic         chk_ok;
  logic         chk_next_valid;
  logic [5:0]   chk_next_slot;

  // Caches and the scheduler interface
  logic         ctr_fcmd_valid;
  logic         ctr_fcmd_ready;
  logic [39:0]  ctr_fcmd_addr;
  logic [7:0]   ctr_fcmd_id;
  logic         mac_fcmd_valid;
  logic         mac_fcmd_ready;
  logic [39:0]  mac_fcmd_addr;
  logic [7:0]   mac_fcmd_id;
  logic         ctr_wbk_valid;
  logic         ctr_wbk_ready;
  logic [39:0]  ctr_wbk_addr;
  logic         ctr_wbk_beat_valid;
  logic [255:0] ctr_wbk_beat_data;
  logic         mac_wbk_valid;
  logic         mac_wbk_ready;
  logic [39:0]  mac_wbk_addr;
  logic         mac_wbk_beat_valid;
  logic [255:0] mac_wbk_beat_data;
  logic         ctr_fill_parked_valid;
  logic [1:0]   ctr_fill_parked_slot;
  logic         mac_fill_parked_valid;
  logic [1:0]   mac_fill_parked_slot;
  logic         ctr_fill_arrive;
  logic         mac_fill_arrive;
  logic [1:0]   fill_arrive_slot;
  logic [255:0] fill_arrive_data;
  logic [255:0] fill_late_data;
  logic         ctr_fill_direct;
  logic         mac_fill_direct;

  // MAC unit
  logic         mac_in_valid;
  logic         mac_in_first;
  logic [255:0] mac_in_data;
  logic [255:0] mac_in_hpow;
  logic [31:0]  mac_in_pad;
  logic [15:0]  mac_in_tag;
  logic         mac_out_valid;
  logic [31:0]  mac_out_mac;
  logic         mac_out_zero;
  logic [15:0]  mac_out_tag;

  // Status
  logic         cache_flush_start;
  logic         ctr_flush_busy;
  logic         mac_flush_busy;
  logic         flush_wbk_east;
  logic         flush_start;
  logic         flush_lines_drained;
  logic         request_idle;
  logic         lookup_idle;
  logic         write_buffer_idle;
  logic         reorder_idle;
  logic         sched_idle;
  logic         ctr_idle;
  logic         mac_idle;
  logic         request_key_busy;
  logic         write_buffer_key_busy;
  logic         reorder_key_busy;
  ime_request u_request (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .test_en          (scan_en),
    .fe_req_valid     (fe_req_valid),
    .fe_req_ready     (fe_req_ready),
    .fe_req_write     (fe_req_write),
    .fe_req_addr      (fe_req_addr),
    .fe_req_key       (fe_req_key),
    .fe_req_id        (fe_req_id),
    .fe_wdata_valid   (fe_wdata_valid),
    .fe_wdata_ready   (fe_wdata_ready),
    .fe_wdata         (fe_wdata),
    .fe_wdata_strb    (fe_wdata_strb),
    .key_valid        (key_valid),
    .iq_addr          (iq_addr),
    .iq_key           (iq_key),
    .iq_act           (iq_act),
    .iq_query         (iq_query),
    .q_merge_hit      (q_merge_hit),
    .q_merge_line     (q_merge_line),
    .q_raw_hit        (q_raw_hit),
    .q_raw_line       (q_raw_line),
    .raw_line_busy    (raw_line_busy),
    .free_ok          (free_ok),
    .free_line        (free_line),
    .ia_alloc         (ia_alloc),
    .ia_merge         (ia_merge),
    .ia_merge_ok      (ia_merge_ok),
    .ia_close         (ia_close),
    .ia_line          (ia_line),
    .bj_valid         (bj_valid),
    .bj_ready         (bj_ready),
    .bj_kind          (bj_kind),
    .bj_line          (bj_line),
    .bj_feid          (bj_feid),
    .bj_slot          (bj_slot),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_strb        (beat_strb),
    .beat_pop         (beat_pop),
    .slot_ok          (slot_ok),
    .slot_next        (slot_next),
    .alloc_valid      (alloc_valid),
    .alloc_key        (alloc_key),
    .alloc_poison     (alloc_poison),
    .rd_job_valid     (rd_job_valid),
    .rd_job_ready     (rd_job_ready),
    .rd_job_addr      (rd_job_addr),
    .rd_job_key       (rd_job_key),
    .rd_job_slot      (rd_job_slot),
    .rd_job_feid      (rd_job_feid),
    .rd_job_wait      (rd_job_wait),
    .rd_job_wait_line (rd_job_wait_line),
    .war_addr         (war_addr),
    .evt_key          (evt_key),
    .cfg_key_select   (cfg_key_select),
    .key_busy         (request_key_busy),
    .idle             (request_idle)
  );

  ime_write_buffer #(
    .PARK_SKID (LANES > 1)
  ) u_write_buffer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .iq_addr           (iq_addr),
    .iq_key            (iq_key),
    .iq_act            (iq_act),
    .iq_query          (iq_query),
    .q_merge_hit       (q_merge_hit),
    .q_merge_line      (q_merge_line),
    .q_raw_hit         (q_raw_hit),
    .q_raw_line        (q_raw_line),
    .free_ok           (free_ok),
    .free_line         (free_line),
    .ia_alloc          (ia_alloc),
    .ia_merge          (ia_merge),
    .ia_merge_ok       (ia_merge_ok),
    .ia_close          (ia_close),
    .ia_line           (ia_line),
    .raw_line_busy     (raw_line_busy),
    .war_entries       (war_entries),
    .job_valid         (job_valid),
    .bj_valid          (bj_valid),
    .bj_ready          (bj_ready),
    .bj_kind           (bj_kind),
    .bj_line           (bj_line),
    .bj_feid           (bj_feid),
    .bj_slot           (bj_slot),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_strb         (beat_strb),
    .beat_pop          (beat_pop),
    .poison_mask_done  (poison_mask_done),
    .poison_mask_slot  (poison_mask_slot),
    .line_free_vec     (line_free_vec),
    .wb_job_valid      (wb_job_valid),
    .wb_job_ready      (wb_job_ready),
    .wb_job_merge      (wb_job_merge),
    .wb_job_addr       (wb_job_addr),
    .wb_job_key        (wb_job_key),
    .wb_job_slot       (wb_job_slot),
    .drain_res_valid   (drain_res_valid),
    .drain_res_slot    (drain_res_slot),
    .drain_res_refused (drain_res_refused),
    .drain_res_pos     (drain_res_pos),
    .merge_res_valid   (merge_res_valid),
    .merge_checked     (merge_checked),
    .merge_check_ok    (merge_check_ok),
    .merge_ks_ready    (merge_ks_ready),
    .merge_alloc       (merge_alloc),
    .merge_key         (merge_key),
    .merge_release     (merge_release),
    .pad_valid         (pad_valid),
    .pad_data          (pad_data),
    .pad_kind          (pad_kind),
    .pad_slot          (pad_slot),
    .pad_lost          (pad_lost),
    .mw_done_valid     (mw_done_valid),
    .mw_done_slot      (mw_done_slot),
    .mw_done_lost      (mw_done_lost),
    .ksw_done_valid    (ksw_done_valid),
    .ksw_done_slot     (ksw_done_slot),
    .park_valid        (park_valid),
    .park_line         (park_line),
    .park_beat         (park_beat),
    .park_data         (park_data),
    .park_next         (park_next),
    .amr_valid         (amr_valid),
    .amr_line          (amr_line),
    .amr_next          (amr_next),
    .rel_wb_ok         (rel_wb_ok),
    .rel_start         (rel_start),
    .rel_line          (rel_line),
    .lck_req           (lck_req),
    .lck_slot          (lck_slot),
    .lck_key           (lck_key),
    .lck_busy          (lck_busy),
    .rob_read_ok       (rob_read_ok),
    .rob_rdata         (rob_rdata),
    .rob_rd_valid      (rob_rd_valid),
    .rob_rd_entry      (rob_rd_entry),
    .ctb_req           (ctb_req),
    .ctb_gnt           (ctb_gnt),
    .ctb_late          (ctb_late),
    .ctb_addr          (ctb_addr),
    .ctb_line          (ctb_line),
    .ctb_key           (ctb_key),
    .ctb_tag           (ctb_tag),
    .ctb_pad_valid     (ctb_pad_valid),
    .ctb_beat_valid    (ctb_beat_valid),
    .ctb_beat_index    (ctb_beat_index),
    .ctb_beat_rob      (ctb_beat_rob),
    .wcmd_acc_valid    (wcmd_acc_valid),
    .wcmd_acc_line     (wcmd_acc_line),
    .wtag_valid        (wtag_valid),
    .wtag_slot         (wtag_slot),
    .wtag_value        (wtag_value),
    .upd_valid         (upd_valid),
    .upd_pos           (upd_pos),
    .upd_value         (upd_value),
    .upd_ready         (upd_ready),
    .upd_space         (upd_space),
    .tag_pinned        (tag_pinned),
    .pin_first_valid   (pin_first_valid),
    .pin_first_slot    (pin_first_slot),
    .ctr_fcp_req       (ctr_fcp_req),
    .ctr_fcp_addr      (ctr_fcp_addr),
    .ctr_fcp_gnt       (ctr_fcp_gnt),
    .mac_fcp_req       (mac_fcp_req),
    .mac_fcp_addr      (mac_fcp_addr),
    .mac_fcp_gnt       (mac_fcp_gnt),
    .wb_rdata          (wb_rdata),
    .mask_rdata        (mask_rdata),
    .cfg_key_select    (cfg_key_select),
    .key_busy          (write_buffer_key_busy),
    .flush_start       (flush_start),
    .flush_lines_drained (flush_lines_drained),
    .idle              (write_buffer_idle)
  );

  ime_lookup #(
    .LANES (LANES)
  ) u_lookup (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .rd_job_valid      (rd_job_valid),
    .rd_job_ready      (rd_job_ready),
    .rd_job_addr       (rd_job_addr),
    .rd_job_key        (rd_job_key),
    .rd_job_slot       (rd_job_slot),
    .rd_job_feid       (rd_job_feid),
    .rd_job_wait       (rd_job_wait),
    .rd_job_wait_line  (rd_job_wait_line),
    .wb_job_valid      (wb_job_valid),
    .wb_job_ready      (wb_job_ready),
    .wb_job_merge      (wb_job_merge),
    .wb_job_addr       (wb_job_addr),
    .wb_job_key        (wb_job_key),
    .wb_job_slot       (wb_job_slot),
    .war_addr          (war_addr),
    .war_entries       (war_entries),
    .job_valid         (job_valid),
    .line_free_vec     (line_free_vec),
    .pin_first_valid   (pin_first_valid),
    .pin_first_slot    (pin_first_slot),
    .fill_hold         (fill_hold),
    .fill_hold_line    (fill_hold_line),
    .probe_held        (probe_held),
    .ctr_probe_valid   (ctr_probe_valid),
    .probe_load        (probe_load),
    .ctr_probe_op      (ctr_probe_op),
    .ctr_probe_addr    (ctr_probe_addr),
    .ctr_probe_ready   (ctr_probe_ready),
    .ctr_probe_hit     (ctr_probe_hit),
    .ctr_probe_fetch   (ctr_probe_fetch),
    .ctr_probe_go      (ctr_probe_go),
    .ctr_probe_word    (ctr_probe_word),
    .ctr_fill_done     (ctr_fill_done),
    .ctr_fills_active  (ctr_fills_active),
    .mac_probe_valid   (mac_probe_valid),
    .mac_probe_op      (mac_probe_op),
    .mac_probe_pinany  (mac_probe_pinany),
    .mac_probe_addr    (mac_probe_addr),
    .mac_probe_ready   (mac_probe_ready),
    .mac_probe_hit     (mac_probe_hit),
    .mac_probe_fetch   (mac_probe_fetch),
    .mac_probe_pinwait (mac_probe_pinwait),
    .mac_probe_pos     (mac_probe_pos),
    .mac_probe_go      (mac_probe_go),
    .mac_probe_word    (mac_probe_word),
    .mac_fill_done     (mac_fill_done),
    .mac_fills_active  (mac_fills_active),
    .k0_rd             (k0_rd),
    .k0_id             (k0_id),
    .k0_enc            (k0_enc),
    .k0_mac            (k0_mac),
    .ks_in_valid       (ks_in_valid),
    .ks_in_ready       (ks_in_ready),
    .ks_in_block       (ks_in_block),
    .ks_in_key         (ks_in_key),
    .ks_in_tag         (ks_in_tag),
    .ks_out_valid      (ks_out_valid),
    .ks_out_block      (ks_out_block),
    .ks_out_tag        (ks_out_tag),
    .cmd_valid         (rcmd_valid),
    .cmd_ready         (rcmd_ready),
    .cmd_addr          (rcmd_addr),
    .cmd_id            (rcmd_id),
    .ksw_valid         (ksw_valid),
    .ksw_slot          (ksw_slot),
    .ksw_block         (ksw_block),
    .ksw_data          (ksw_data),
    .pad_valid         (pad_valid),
    .pad_data          (pad_data),
    .pad_kind          (pad_kind),
    .pad_slot          (pad_slot),
    .pad_lost          (pad_lost),
    .drain_res_valid   (drain_res_valid),
    .drain_res_slot    (drain_res_slot),
    .drain_res_refused (drain_res_refused),
    .drain_res_pos     (drain_res_pos),
    .merge_res_valid   (merge_res_valid),
    .evt_sat           (evt_sat),
    .ctr_warn_set      (ctr_warn_set),
    .idle              (lookup_idle)
  );

  ime_meta_cache #(
    .KIND           (0),
    .FILL_LINE_BASE (64),
    .FILL_ID_BASE   (64),
    .LATE_FILLS     (LANES > 1)
  ) u_counter_cache (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .cfg_base          (cfg_ctr_base),
    .probe_valid       (ctr_probe_valid),
    .probe_load        (probe_load),
    .probe_op          (ctr_probe_op),
    .probe_addr        (ctr_probe_addr),
    .probe_ready       (ctr_probe_ready),
    .probe_hit         (ctr_probe_hit),
    .probe_fetch       (ctr_probe_fetch),
    .probe_pinany      (1'b0),
    .probe_pinwait     (),
    .probe_pos         (ctr_probe_pos),
    .probe_go          (ctr_probe_go),
    .probe_word        (ctr_probe_word),
    .upd_valid         (1'b0),
    .upd_pos           (10'd0),
    .upd_value         (32'd0),
    .upd_ready         (),
    .pinned            (64'd0),
    .fill_hold         (fill_hold),
    .fill_hold_line    (fill_hold_line),
    .probe_held        (probe_held),
    .fill_done         (ctr_fill_done),
    .fcmd_valid        (ctr_fcmd_valid),
    .fcmd_ready        (ctr_fcmd_ready),
    .fcmd_addr         (ctr_fcmd_addr),
    .fcmd_id           (ctr_fcmd_id),
    .wbk_valid         (ctr_wbk_valid),
    .wbk_ready         (ctr_wbk_ready),
    .wbk_addr          (ctr_wbk_addr),
    .wbk_beat_valid    (ctr_wbk_beat_valid),
    .wbk_beat_data     (ctr_wbk_beat_data),
    .fill_parked_valid (ctr_fill_parked_valid),
    .fill_parked_slot  (ctr_fill_parked_slot),
    .fcp_req           (ctr_fcp_req),
    .fcp_addr          (ctr_fcp_addr),
    .fcp_gnt           (ctr_fcp_gnt),
    .wb_rdata          (wb_rdata),
    .fill_arrive       (ctr_fill_arrive),
    .fill_arrive_slot  (fill_arrive_slot),
    .fill_arrive_data  (fill_arrive_data),
    .fill_late_data    (fill_late_data),
    .fill_direct       (ctr_fill_direct),
    .flush_start       (cache_flush_start),
    .flush_busy        (ctr_flush_busy),
    .fills_active      (ctr_fills_active),
    .idle              (ctr_idle)
  );

  ime_meta_cache #(
    .KIND           (1),
    .FILL_LINE_BASE (68),
    .FILL_ID_BASE   (68),
    .LATE_FILLS     (LANES > 1)
  ) u_mac_cache (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .cfg_base          (cfg_mac_base),
    .probe_valid       (mac_probe_valid),
    .probe_load        (probe_load),
    .probe_op          (mac_probe_op),
    .probe_addr        (mac_probe_addr),
    .probe_ready       (mac_probe_ready),
    .probe_hit         (mac_probe_hit),
    .probe_fetch       (mac_probe_fetch),
    .probe_pinany      (mac_probe_pinany),
    .probe_pinwait     (mac_probe_pinwait),
    .probe_pos         (mac_probe_pos),
    .probe_go          (mac_probe_go),
    .probe_word        (mac_probe_word),
    .upd_valid         (upd_valid),
    .upd_pos           (upd_pos),
    .upd_value         (upd_value),
    .upd_ready         (upd_ready),
    .pinned            (tag_pinned),
    .fill_hold         (fill_hold),
    .fill_hold_line    (fill_hold_line),
    .probe_held        (probe_held),
    .fill_done         (mac_fill_done),
    .fcmd_valid        (mac_fcmd_valid),
    .fcmd_ready        (mac_fcmd_ready),
    .fcmd_addr         (mac_fcmd_addr),
    .fcmd_id           (mac_fcmd_id),
    .wbk_valid         (mac_wbk_valid),
    .wbk_ready         (mac_wbk_ready),
    .wbk_addr          (mac_wbk_addr),
    .wbk_beat_valid    (mac_wbk_beat_valid),
    .wbk_beat_data     (mac_wbk_beat_data),
    .fill_parked_valid (mac_fill_parked_valid),
    .fill_parked_slot  (mac_fill_parked_slot),
    .fcp_req           (mac_fcp_req),
    .fcp_addr          (mac_fcp_addr),
    .fcp_gnt           (mac_fcp_gnt),
    .wb_rdata          (wb_rdata),
    .fill_arrive       (mac_fill_arrive),
    .fill_arrive_slot  (fill_arrive_slot),
    .fill_arrive_data  (fill_arrive_data),
    .fill_late_data    (fill_late_data),
    .fill_direct       (mac_fill_direct),
    .flush_start       (cache_flush_start),
    .flush_busy        (mac_flush_busy),
    .fills_active      (mac_fills_active),
    .idle              (mac_idle)
  );

  ime_keystream #(
    .LANES (LANES),
    .TAG_W (16)
  ) u_keystream (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .scan_in   (scan_in[LANE_CHAINS:1]),
    .scan_out  (lane_scan_out),
    .in_valid  (ks_in_valid),
    .in_ready  (ks_in_ready),
    .in_block  (ks_in_block),
    .in_key    (ks_in_key),
    .in_tag    (ks_in_tag),
    .out_valid (ks_out_valid),
    .out_block (ks_out_block),
    .out_tag   (ks_out_tag)
  );

  ime_reorder_buffer u_reorder_buffer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .test_en          (scan_en),
    .slot_ok          (slot_ok),
    .slot_next        (slot_next),
    .alloc_valid      (alloc_valid),
    .alloc_key        (alloc_key),
    .alloc_poison     (alloc_poison),
    .ksw_valid        (ksw_valid),
    .ksw_slot         (ksw_slot),
    .ksw_block        (ksw_block),
    .ksw_data         (ksw_data),
    .ksw_done_valid   (ksw_done_valid),
    .ksw_done_slot    (ksw_done_slot),
    .mw_done_valid    (mw_done_valid),
    .mw_done_slot     (mw_done_slot),
    .mw_done_lost     (mw_done_lost),
    .poison_mask_done (poison_mask_done),
    .poison_mask_slot (poison_mask_slot),
    .arr_next_valid   (sched_rdata_valid),
    .arr_next_slot    (sched_rdata_id[5:0]),
    .arr_slot         (arr_slot),
    .arr_key          (arr_key),
    .arr_check        (arr_check),
    .arr_start        (arr_start),
    .arr_start_check  (arr_start_check),
    .parked_valid     (parked_valid),
    .parked_slot      (parked_slot),
    .chk_valid        (chk_valid),
    .chk_slot         (chk_slot),
    .chk_ok           (chk_ok),
    .chk_next_valid   (chk_next_valid),
    .chk_next_slot    (chk_next_slot),
    .lck_req          (lck_req),
    .lck_slot         (lck_slot),
    .lck_key          (lck_key),
    .lck_busy         (lck_busy),
    .merge_checked    (merge_checked),
    .merge_check_ok   (merge_check_ok),
    .merge_ks_ready   (merge_ks_ready),
    .merge_alloc      (merge_alloc),
    .merge_key        (merge_key),
    .merge_release    (merge_release),
    .rel_wb_ok        (rel_wb_ok),
    .rel_start        (rel_start),
    .rel_line         (rel_line),
    .wb_rdata         (wb_rdata),
    .mask_rdata       (mask_rdata),
    .rob_read_ok      (rob_read_ok),
    .rob_rd_valid     (rob_rd_valid),
    .rob_rd_entry     (rob_rd_entry),
    .rob_rdata        (rob_rdata),
    .fe_rsp_valid     (fe_rsp_valid),
    .fe_rsp_data      (fe_rsp_data),
    .fe_rsp_id        (fe_rsp_id),
    .fe_rsp_poison    (fe_rsp_poison),
    .fe_rsp_last      (fe_rsp_last),
    .evt_mac          (evt_mac),
    .evt_merge        (evt_merge),
    .cfg_key_select   (cfg_key_select),
    .key_busy         (reorder_key_busy),
    .idle             (reorder_idle)
  );

  ime_sched_if #(
    .EAST_HOLD (LANES > 1)
  ) u_sched_if (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .port_rst_n            (port_rst_n),
    .test_en               (scan_en),
    .sched_cmd_valid       (sched_cmd_valid),
    .sched_cmd_ready       (sched_cmd_ready),
    .sched_cmd_write       (sched_cmd_write),
    .sched_cmd_addr        (sched_cmd_addr),
    .sched_cmd_id          (sched_cmd_id),
    .sched_wdata_valid     (sched_wdata_valid),
    .sched_wdata_ready     (sched_wdata_ready),
    .sched_wdata           (sched_wdata),
    .sched_wdata_last      (sched_wdata_last),
    .sched_rdata_valid     (sched_rdata_valid),
    .sched_rdata           (sched_rdata),
    .sched_rdata_id        (sched_rdata_id),
    .sched_rdata_last      (sched_rdata_last),
    .sched_rdata_credit    (sched_rdata_credit),
    .rcmd_valid            (rcmd_valid),
    .rcmd_ready            (rcmd_ready),
    .rcmd_addr             (rcmd_addr),
    .rcmd_id               (rcmd_id),
    .ctr_fcmd_valid        (ctr_fcmd_valid),
    .ctr_fcmd_ready        (ctr_fcmd_ready),
    .ctr_fcmd_addr         (ctr_fcmd_addr),
    .ctr_fcmd_id           (ctr_fcmd_id),
    .mac_fcmd_valid        (mac_fcmd_valid),
    .mac_fcmd_ready        (mac_fcmd_ready),
    .mac_fcmd_addr         (mac_fcmd_addr),
    .mac_fcmd_id           (mac_fcmd_id),
    .ctr_wbk_valid         (ctr_wbk_valid),
    .ctr_wbk_ready         (ctr_wbk_ready),
    .ctr_wbk_addr          (ctr_wbk_addr),
    .ctr_wbk_beat_valid    (ctr_wbk_beat_valid),
    .ctr_wbk_beat_data     (ctr_wbk_beat_data),
    .mac_wbk_valid         (mac_wbk_valid),
    .mac_wbk_ready         (mac_wbk_ready),
    .mac_wbk_addr          (mac_wbk_addr),
    .mac_wbk_beat_valid    (mac_wbk_beat_valid),
    .mac_wbk_beat_data     (mac_wbk_beat_data),
    .ctr_wbk_flush         (ctr_flush_busy),
    .mac_wbk_flush         (mac_flush_busy),
    .flush_wbk_east        (flush_wbk_east),
    .ctb_req               (ctb_req),
    .ctb_gnt               (ctb_gnt),
    .ctb_late              (ctb_late),
    .ctb_addr              (ctb_addr),
    .ctb_line              (ctb_line),
    .ctb_key               (ctb_key),
    .ctb_tag               (ctb_tag),
    .ctb_pad_valid         (ctb_pad_valid),
    .ctb_beat_valid        (ctb_beat_valid),
    .ctb_beat_index        (ctb_beat_index),
    .ctb_beat_rob          (ctb_beat_rob),
    .wb_rdata              (wb_rdata),
    .rob_rdata             (rob_rdata),
    .mask_rdata            (mask_rdata),
    .wcmd_acc_valid        (wcmd_acc_valid),
    .wcmd_acc_line         (wcmd_acc_line),
    .upd_space             (upd_space),
    .park_valid            (park_valid),
    .park_line             (park_line),
    .park_beat             (park_beat),
    .park_data             (park_data),
    .park_next             (park_next),
    .amr_valid             (amr_valid),
    .amr_line              (amr_line),
    .amr_next              (amr_next),
    .arr_slot              (arr_slot),
    .arr_key               (arr_key),
    .arr_check             (arr_check),
    .arr_start             (arr_start),
    .arr_start_check       (arr_start_check),
    .parked_valid          (parked_valid),
    .parked_slot           (parked_slot),
    .ctr_fill_parked_valid (ctr_fill_parked_valid),
    .ctr_fill_parked_slot  (ctr_fill_parked_slot),
    .mac_fill_parked_valid (mac_fill_parked_valid),
    .mac_fill_parked_slot  (mac_fill_parked_slot),
    .ctr_fill_arrive       (ctr_fill_arrive),
    .mac_fill_arrive       (mac_fill_arrive),
    .fill_arrive_slot      (fill_arrive_slot),
    .fill_arrive_data      (fill_arrive_data),
    .fill_late_data        (fill_late_data),
    .ctr_fill_direct       (ctr_fill_direct),
    .mac_fill_direct       (mac_fill_direct),
    .k1_rd                 (k1_rd),
    .k1_id                 (k1_id),
    .k1_hpow               (k1_hpow),
    .mac_in_valid          (mac_in_valid),
    .mac_in_first          (mac_in_first),
    .mac_in_data           (mac_in_data),
    .mac_in_hpow           (mac_in_hpow),
    .mac_in_pad            (mac_in_pad),
    .mac_in_tag            (mac_in_tag),
    .mac_out_valid         (mac_out_valid),
    .mac_out_mac           (mac_out_mac),
    .mac_out_zero          (mac_out_zero),
    .mac_out_tag           (mac_out_tag),
    .chk_valid             (chk_valid),
    .chk_slot              (chk_slot),
    .chk_ok                (chk_ok),
    .chk_next_valid        (chk_next_valid),
    .chk_next_slot         (chk_next_slot),
    .wtag_valid            (wtag_valid),
    .wtag_slot             (wtag_slot),
    .wtag_value            (wtag_value),
    .idle                  (sched_idle)
  );

  ime_mac_unit #(
    .TAG_W (16)
  ) u_mac_unit (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .in_valid  (mac_in_valid),
    .in_first  (mac_in_first),
    .in_data   (mac_in_data),
    .in_hpow   (mac_in_hpow),
    .in_pad    (mac_in_pad),
    .in_tag    (mac_in_tag),
    .out_valid (mac_out_valid),
    .out_mac   (mac_out_mac),
    .out_zero  (mac_out_zero),
    .out_tag   (mac_out_tag)
  );

  ime_key_store u_key_store (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .k0_rd        (k0_rd),
    .k0_id        (k0_id),
    .k0_enc       (k0_enc),
    .k0_mac       (k0_mac),
    .k1_rd        (k1_rd),
    .k1_id        (k1_id),
    .k1_hpow      (k1_hpow),
    .key_valid    (key_valid),
    .cfg_key_wr   (cfg_key_wr),
    .cfg_key_word (cfg_key_word),
    .cfg_key_id   (cfg_key_id),
    .cfg_key_data (cfg_key_data),
    .cfg_key_done (cfg_key_done),
    .cfg_key_set  (cfg_key_set),
    .cfg_key_clr  (cfg_key_clr)
  );

  ime_reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_clk         (core_clk),
    .core_rst_n_sync  (rst_n),
    .core_rst_n_port  (port_rst_n),
    .test_mode        (test_mode),
    .test_en          (scan_en),
    .cfg_ctr_base     (cfg_ctr_base),
    .cfg_mac_base     (cfg_mac_base),
    .cfg_key_select   (cfg_key_select),
    .cfg_flush_start  (cfg_flush_start),
    .sts_idle         (sts_idle),
    .sts_flush_busy   (sts_flush_busy),
    .sts_key_busy     (sts_key_busy),
    .sts_ctr_warn_set (ctr_warn_set),
    .evt_sat          (evt_sat),
    .evt_mac          (evt_mac),
    .evt_merge        (evt_merge),
    .evt_key          (evt_key),
    .cfg_key_wr       (cfg_key_wr),
    .cfg_key_word     (cfg_key_word),
    .cfg_key_id       (cfg_key_id),
    .cfg_key_data     (cfg_key_data),
    .cfg_key_done     (cfg_key_done),
    .cfg_key_set      (cfg_key_set),
    .cfg_key_clr      (cfg_key_clr),
    .key_valid        (key_valid)
  );

  ime_status u_status (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .cfg_flush_start       (cfg_flush_start),
    .flush_start           (flush_start),
    .flush_lines_drained   (flush_lines_drained),
    .cache_flush_start     (cache_flush_start),
    .ctr_flush_busy        (ctr_flush_busy),
    .mac_flush_busy        (mac_flush_busy),
    .flush_wbk_east        (flush_wbk_east),
    .sts_flush_busy        (sts_flush_busy),
    .request_idle          (request_idle),
    .lookup_idle           (lookup_idle),
    .write_buffer_idle     (write_buffer_idle),
    .reorder_idle          (reorder_idle),
    .sched_idle            (sched_idle),
    .ctr_idle              (ctr_idle),
    .mac_idle              (mac_idle),
    .sts_idle              (sts_idle),
    .request_key_busy      (request_key_busy),
    .write_buffer_key_busy (write_buffer_key_busy),
    .reorder_key_busy      (reorder_key_busy),
    .sts_key_busy          (sts_key_busy)
  );

endmodule
