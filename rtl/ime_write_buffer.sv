// Write buffer: 32 fully associative write lines, 51 read lines tied to reorder-buffer
// slots, six fill lines and one merge line, all in the wb_data and wb_mask macros.
// Write lines merge front-end beats by read-modify-write, drain in allocation order
// (a partial line first runs a merge read on slot 63), and stay matchable until their
// write command is accepted and their tag is in the tag cache. The unit also owns both
// macro ports: parking of arriving lines and release reads have fixed timing and come
// first, every other user takes the free cycles.
module ime_write_buffer #(
  parameter bit PARK_SKID = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Intake: line match, allocation, merge claim and read close
  input  logic [39:0]  iq_addr,
  input  logic [5:0]   iq_key,
  input  logic         iq_query,
  input  logic         iq_act,
  output logic         q_merge_hit,
  output logic [6:0]   q_merge_line,
  output logic         q_raw_hit,
  output logic [6:0]   q_raw_line,
  output logic         free_ok,
  output logic [6:0]   free_line,
  input  logic         ia_alloc,
  input  logic         ia_merge,
  output logic         ia_merge_ok,
  input  logic         ia_close,
  input  logic [6:0]   ia_line,
  output logic         raw_line_busy,
  input  logic [7:0]   war_entries,
  input  logic [7:0]   job_valid,

  // Intake beat jobs and the beats themselves
  input  logic         bj_valid,
  output logic         bj_ready,
  input  logic [1:0]   bj_kind,
  input  logic [6:0]   bj_line,
  input  logic [11:0]  bj_feid,
  input  logic [5:0]   bj_slot,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_strb,
  output logic         beat_pop,
  output logic         poison_mask_done,
  output logic [5:0]   poison_mask_slot,

  // Line state for the lookup
  output logic [31:0]  line_free_vec,

  // Jobs to the lookup
  output logic         wb_job_valid,
  input  logic         wb_job_ready,
  output logic         wb_job_merge,
  output logic [39:0]  wb_job_addr,
  output logic [5:0]   wb_job_key,
  output logic [5:0]   wb_job_slot,
  input  logic         drain_res_valid,
  input  logic [5:0]   drain_res_slot,
  input  logic         drain_res_refused,
  input  logic [9:0]   drain_res_pos,
  input  logic         merge_res_valid,

  // Merge read progress from the reorder buffer
  input  logic         merge_checked,
  input  logic         merge_check_ok,
  input  logic         merge_ks_ready,
  output logic         merge_alloc,
  output logic [5:0]   merge_key,
  output logic         merge_release,

  // Pads from the lanes
  input  logic         pad_valid,
  input  logic [63:0]  pad_data,
  input  logic [1:0]   pad_kind,
  input  logic [5:0]   pad_slot,
  input  logic         pad_lost,
  output logic         mw_done_valid,
  output logic [5:0]   mw_done_slot,
  output logic         mw_done_lost,

  // Keystream of write contexts written
  input  logic         ksw_done_valid,
  input  logic [5:0]   ksw_done_slot,

  // Arrival: park writes and the expected-hash read
  input  logic         park_valid,
  input  logic [6:0]   park_line,
  input  logic         park_beat,
  input  logic [255:0] park_data,
  input  logic         park_next,
  input  logic         amr_valid,
  input  logic [6:0]   amr_line,
  input  logic         amr_next,

  // Release reads
  output logic         rel_wb_ok,
  input  logic         rel_start,
  input  logic [6:0]   rel_line,

  // Late check of a parked line
  input  logic         lck_req,
  input  logic [5:0]   lck_slot,
  input  logic [5:0]   lck_key,
  output logic         lck_busy,

  // Reorder-buffer port for coordinated reads
  input  logic         rob_read_ok,
  input  logic [255:0] rob_rdata,
  output logic         rob_rd_valid,
  output logic [6:0]   rob_rd_entry,

  // Line buffer in the scheduler interface
  output logic         ctb_req,
  input  logic         ctb_gnt,
  output logic         ctb_late,
  output logic [39:0]  ctb_addr,
  output logic [6:0]   ctb_line,
  output logic [5:0]   ctb_key,
  output logic [5:0]   ctb_tag,
  output logic         ctb_pad_valid,
  output logic         ctb_beat_valid,
  output logic         ctb_beat_index,
  output logic         ctb_beat_rob,

  // Write command accepted east
  input  logic         wcmd_acc_valid,
  input  logic [6:0]   wcmd_acc_line,

  // Write tags from the MAC unit, and their updates in the tag cache
  input  logic         wtag_valid,
  input  logic [5:0]   wtag_slot,
  input  logic [31:0]  wtag_value,
  output logic         upd_valid,
  output logic [9:0]   upd_pos,
  output logic [31:0]  upd_value,
  input  logic         upd_ready,
  output logic         upd_space,
  output logic [63:0]  tag_pinned,
  // Reorder slot of the oldest write context still waiting for its lookup
  output logic         pin_first_valid,
  output logic [5:0]   pin_first_slot,

  // Fill copies for the two caches
  input  logic         ctr_fcp_req,
  input  logic [7:0]   ctr_fcp_addr,
  output logic         ctr_fcp_gnt,
  input  logic         mac_fcp_req,
  input  logic [7:0]   mac_fcp_addr,
  output logic         mac_fcp_gnt,

  // Macro outputs
  output logic [255:0] wb_rdata,
  output logic [63:0]  mask_rdata,

  input  logic [5:0]   cfg_key_select,
  output logic         key_busy,
  input  logic         flush_start,
  output logic         flush_lines_drained,
  output logic         idle
);

  localparam int WL = 32;
  localparam int DEPTH = 32;
  localparam int CTX = 12;
  localparam int CTX_SLOT = 51;
  localparam int BQ = 8;
  localparam int BQW = $clog2(BQ);
  localparam logic [6:0] MERGE_LINE = 7'd127;
  localparam logic [5:0] MERGE_SLOT = 6'd63;

  localparam logic [1:0] L_FREE = 2'd0;
  localparam logic [1:0] L_BUSY = 2'd1;
  localparam logic [1:0] L_OPEN = 2'd2;
  localparam logic [1:0] L_DRAIN = 2'd3;

  localparam logic [1:0] BJ_NEW = 2'd0;
  localparam logic [1:0] BJ_MERGE = 2'd1;
  localparam logic [1:0] BJ_POISON = 2'd2;
  localparam logic [1:0] BJ_DROP = 2'd3;

  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;

  // Macros
  logic         data_ce;
  logic         data_we;
  logic [7:0]   data_addr;
  logic [255:0] data_wdata;
  logic         mask_ce;
  logic         mask_we;
  logic [6:0]   mask_addr;
  logic [63:0]  mask_wdata;

  ime_sram_256x128 wb_data0 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[127:0]),
    .rdata (wb_rdata[127:0])
  );

  ime_sram_256x128 wb_data1 (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[255:128]),
    .rdata (wb_rdata[255:128])
  );

  ime_sram_128x64 wb_mask (
    .clk   (clk),
    .ce    (mask_ce),
    .we    (mask_we),
    .addr  (mask_addr),
    .wdata (mask_wdata),
    .rdata (mask_rdata)
  );

  // Line state
  logic [1:0]    l_state [WL];
  logic [7:0]    l_war [WL];
  logic [WL-1:0] l_closed;
  logic [WL-1:0] l_newest;
  logic [WL-1:0] l_lookup;
  logic [WL-1:0] l_cmd_done;
  logic [WL-1:0] l_tag_done;
  logic [WL-1:0] l_full;
  logic [39:0]   l_addr [WL];
  logic [5:0]    l_key [WL];

  // Address and key of each write line, written only at allocation
  for (genvar i = 0; i < WL; i++) begin : g_line
    logic        line_clk;
    logic [45:0] info;

    ime_clock_gate u_line_cg (
      .clk     (clk),
      .en      (ia_alloc && free_line == 7'(i)),
      .test_en (test_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      info <= {iq_key, iq_addr};
    end

    assign l_addr[i] = info[39:0];
    assign l_key[i] = info[45:40];
  end

  // Drain engine state used by the line match
  typedef enum logic [3:0] {
    D_IDLE,
    D_LOAD,
    D_MASK,
    D_MASKWAIT,
    D_QUERY,
    D_CHECK,
    D_MJOB,
    D_MWAIT,
    D_M0READ,
    D_M0RMW,
    D_M1READ,
    D_M1RMW,
    D_JOB
  } drain_state_t;

  drain_state_t d_state;
  logic [6:0]   d_line;
  logic [39:0]  d_addr;
  logic [5:0]   d_key;
  logic [63:0]  d_mask;
  logic         d_full;
  logic         d_fail;

  // Line match against the intake's address or the drain engine's registered one. The drain
  // engine takes every cycle in which the intake does not query, its act cycle included, so a
  // drain never delays a request. The act closes older lines by the match of its query.
  logic          cam_drain;
  logic [39:0]   cam_addr;
  logic [WL-1:0] match_addr;
  logic [WL-1:0] match_key;
  logic [WL-1:0] q_match_addr;

  assign cam_drain = (d_state == D_QUERY) && !iq_query;
  assign cam_addr = cam_drain ? d_addr : iq_addr;

  always_comb begin
    for (int i = 0; i < WL; i++) begin
      match_addr[i] = (l_addr[i] == cam_addr);
      match_key[i] = (l_key[i] == iq_key);
    end
  end

  logic        m_merge_hit;
  logic [6:0]  m_merge_line;
  logic        m_raw_hit;
  logic [6:0]  m_raw_line;
  logic        m_drain_any;
  logic        m_drain_lookup;

  always_comb begin
    m_merge_hit = 1'b0;
    m_merge_line = '0;
    m_raw_hit = 1'b0;
    m_raw_line = '0;
    m_drain_any = 1'b0;
    m_drain_lookup = 1'b0;
    for (int i = 0; i < WL; i++) begin
      if (match_addr[i] && match_key[i] && !l_closed[i] && (l_state[i] == L_OPEN || l_state[i] == L_BUSY)) begin
        m_merge_hit = 1'b1;
        m_merge_line = m_merge_line | 7'(i);
      end
      if (match_addr[i] && l_newest[i] && l_state[i] != L_FREE) begin
        m_raw_hit = 1'b1;
        m_raw_line = m_raw_line | 7'(i);
      end
      if (match_addr[i] && l_state[i] == L_DRAIN && 7'(i) != d_line) begin
        m_drain_any = 1'b1;
        if (l_lookup[i]) begin
          m_drain_lookup = 1'b1;
        end
      end
    end
  end

  logic q_drain_any;
  logic q_drain_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_merge_hit <= 1'b0;
      q_raw_hit <= 1'b0;
      q_drain_any <= 1'b0;
      q_drain_lookup <= 1'b0;
      q_merge_line <= '0;
      q_raw_line <= '0;
    end else begin
      q_merge_hit <= m_merge_hit;
      q_merge_line <= m_merge_line;
      q_raw_hit <= m_raw_hit;
      q_raw_line <= m_raw_line;
      q_drain_any <= m_drain_any;
      q_drain_lookup <= m_drain_lookup;
    end
  end

  logic match_clk;

  ime_clock_gate u_match_cg (
    .clk     (clk),
    .en      (iq_query),
    .test_en (test_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    q_match_addr <= match_addr;
  end

  // Free list: lowest free write line; the drain queue holds every write line
  logic [6:0] dq_count;
  logic       next_free_ok;
  logic [6:0] next_free;

  always_comb begin
    next_free_ok = 1'b0;
    next_free = '0;
    for (int i = WL - 1; i >= 0; i--) begin
      if (l_state[i] == L_FREE && !(ia_alloc && free_line == 7'(i))) begin
        next_free_ok = 1'b1;
        next_free = 7'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ok <= 1'b0;
      free_line <= '0;
    end else begin
      free_ok <= next_free_ok;
      free_line <= next_free;
    end
  end

  // Drain queue, in allocation order
  logic [6:0] dq_line [DEPTH];
  logic [4:0] dq_wr;
  logic [4:0] dq_rd;
  logic       dq_pop;
  logic [6:0] dq_head;
  logic [3:0] dq_clk;

  // One gate for eight entries
  for (genvar g = 0; g < 4; g++) begin : g_dq_group
    logic [6:0] entry_q [8];

    ime_clock_gate u_dq_cg (
      .clk     (clk),
      .en      (ia_alloc && (dq_wr[4:3] == 2'(g))),
      .test_en (test_en),
      .gclk    (dq_clk[g])
    );

    always_ff @(posedge dq_clk[g]) begin
      if (dq_wr[4:3] == 2'(g)) begin
        entry_q[dq_wr[2:0]] <= free_line;
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_entry
      assign dq_line[8*g + k] = entry_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_wr <= '0;
      dq_rd <= '0;
      dq_count <= '0;
    end else begin
      if (ia_alloc) begin
        dq_wr <= dq_wr + 5'd1;
      end
      if (dq_pop) begin
        dq_rd <= dq_rd + 5'd1;
      end
      dq_count <= dq_count + {6'd0, ia_alloc} - {6'd0, dq_pop};
    end
  end

  // The head is kept in a register, so that the drain start's line choice begins at a flop. A line
  // allocated into an empty queue, or right behind a popped head, comes from the allocation itself.
  logic [4:0] rd_after;
  logic [6:0] head_now;
  logic [6:0] head_after;

  assign rd_after = dq_rd + 5'd1;
  assign head_now = (ia_alloc && dq_wr == dq_rd) ? free_line : dq_line[dq_rd];
  assign head_after = (ia_alloc && dq_wr == rd_after) ? free_line : dq_line[rd_after];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_head <= '0;
    end else begin
      dq_head <= dq_pop ? head_after : head_now;
    end
  end

  // Write contexts: keystream slot, line, merge result and tag position of a drain
  logic [3:0]     cx_alloc;
  logic [3:0]     cx_send;
  logic [3:0]     cx_head;
  logic [4:0]     cx_count;
  logic [CTX-1:0] cx_lookup_done;
  logic [CTX-1:0] cx_refused;
  logic [CTX-1:0] cx_ks;
  logic [CTX-1:0] cx_pad;
  logic [CTX-1:0] cx_sent;
  logic [CTX-1:0] cx_tagged;
  logic [CTX-1:0] cx_live;
  logic [6:0]     cx_line [CTX];
  logic           cx_fail [CTX];
  logic [9:0]     cx_pos [CTX];

  // Context reads span all 16 values of a context index, and the entries past the last context read
  // as zero, so that no read leaves the arrays
  logic [6:0]  line_by_ctx [16];
  logic [9:0]  pos_by_ctx [16];
  logic [15:0] fail_by_ctx;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      line_by_ctx[c] = '0;
      pos_by_ctx[c] = '0;
    end
    fail_by_ctx = '0;
    for (int c = 0; c < CTX; c++) begin
      line_by_ctx[c] = cx_line[c];
      pos_by_ctx[c] = cx_pos[c];
      fail_by_ctx[c] = cx_fail[c];
    end
  end

  // Send engine
  typedef enum logic [1:0] {
    S_IDLE,
    S_BEAT0,
    S_BEAT1
  } send_state_t;

  send_state_t s_state;
  logic        s_pad_pending;
  logic [6:0]  s_pad_line;
  logic        s_want;
  logic        s_go;
  logic        s_mask_gnt;
  logic        s_data_gnt;
  logic [6:0]  s_line;
  logic        send_advance;
  logic [3:0]  send_after;
  logic [6:0]  send_line_now;
  logic [6:0]  send_line_after;
  logic [5:0]  s_slot;

  assign s_slot = 6'(CTX_SLOT) + {2'd0, cx_send};

  // One line-info read port: the drain engine takes it the cycle after it starts a line, the send
  // engine otherwise
  logic       d_start;
  logic       d_start_ok;
  logic [6:0] info_line;
  logic [39:0] info_addr;
  logic [5:0] info_key;

  // A line the intake may merge into this cycle (by its registered match) waits a cycle, and a line
  // waits while a read of its address that is older than the line is still in the lookup table
  assign d_start_ok = (d_state == D_IDLE) && (dq_count != 7'd0) && (l_state[dq_head[4:0]] == L_OPEN)
                      && !(iq_act && q_merge_hit && q_merge_line == dq_head) && (l_war[dq_head[4:0]] == '0);
  assign d_start = d_start_ok;
  assign info_line = (d_state == D_LOAD) ? d_line : s_line;
  assign info_addr = l_addr[info_line[4:0]];
  assign info_key = l_key[info_line[4:0]];

  // Beat writer
  logic [1:0]  bq_kind [BQ];
  logic [6:0]  bq_line [BQ];
  logic [11:0] bq_feid [BQ];
  logic [5:0]  bq_slot [BQ];
  logic [BQW-1:0] bq_rd;
  logic [BQW-1:0] bq_wr;
  logic [BQW:0]   bq_count;
  logic        bw_beat;
  logic        bw_mask_phase;
  logic [63:0] bw_strb;
  logic        bw_data_req;
  logic        bw_data_rmw;
  logic        bw_data_gnt;
  logic        bw_mask_req;
  logic        bw_mask_rmw;
  logic        bw_mask_gnt;
  logic        bw_done;

  // Late check
  typedef enum logic [2:0] {
    K_IDLE,
    K_REQ,
    K_PAD,
    K_BEAT0,
    K_BEAT1
  } late_state_t;

  late_state_t k_state;
  logic [5:0]  k_slot;
  logic [5:0]  k_key;
  logic [6:0]  k_line;
  logic        k_mask_gnt;
  logic        k_data_gnt;

  // Pad register: one entry, written into its mask entry as soon as the port is free
  logic        pw_full;
  logic [6:0]  pw_line;
  logic [63:0] pw_data;
  logic [1:0]  pw_kind;
  logic [5:0]  pw_slot;
  logic        pw_lost;
  logic        pw_gnt;

  // Data port: a release reads both beats on consecutive cycles and the front-end ID with the first
  logic data_reserved;
  logic data_second_rel;
  logic bw_mask_rmw_pending;

  // Park skid, built at two lanes (PARK_SKID). A release may start the cycle before an arriving
  // line parks: its second read keeps the port, and the line's first beat waits here and is written
  // in the next cycle that no park or reserved second cycle takes. Every other user of the port, and
  // the next release, waits while the skid is full, so nothing reads the line before its first beat
  // is in place. Without the skid a release waits for a cycle with no park next, which costs one lane
  // nothing at its line every ten cycles.
  logic         skid_full;
  logic         skid_load;
  logic         skid_write;
  logic [6:0]   skid_line;
  logic [255:0] skid_data;

  assign skid_load = PARK_SKID && park_valid && data_second_rel;
  assign skid_write = skid_full && !park_valid && !data_reserved;

  assign rel_wb_ok = !park_valid && (PARK_SKID || !park_next) && !data_reserved && !amr_valid && !bw_mask_rmw_pending
                     && !skid_full;

  logic d_data_req;

  always_comb begin
    logic busy;
    busy = park_valid || data_reserved || rel_start || skid_full;
    d_data_req = 1'b0;
    ctr_fcp_gnt = 1'b0;
    mac_fcp_gnt = 1'b0;
    s_data_gnt = 1'b0;
    k_data_gnt = 1'b0;
    bw_data_gnt = 1'b0;

    // Merge step: a read needs the reorder buffer too; a read-modify-write needs the next cycle
    if (!busy && (d_state == D_M0READ || d_state == D_M1READ) && rob_read_ok) begin
      d_data_req = 1'b1;
      busy = 1'b1;
    end
    if (!busy && (d_state == D_M0RMW || d_state == D_M1RMW) && !park_next) begin
      d_data_req = 1'b1;
      busy = 1'b1;
    end

    if (!busy && ctr_fcp_req) begin
      ctr_fcp_gnt = 1'b1;
      busy = 1'b1;
    end
    if (!busy && mac_fcp_req) begin
      mac_fcp_gnt = 1'b1;
      busy = 1'b1;
    end

    if (!busy && (s_state == S_BEAT0 || s_state == S_BEAT1) && rob_read_ok) begin
      s_data_gnt = 1'b1;
      busy = 1'b1;
    end

    if (!busy && (k_state == K_BEAT0 || k_state == K_BEAT1)) begin
      k_data_gnt = 1'b1;
      busy = 1'b1;
    end

    if (!busy && bw_data_req && !(bw_data_rmw && park_next)) begin
      bw_data_gnt = 1'b1;
    end
  end

  // Coordinated reorder-buffer reads
  assign rob_rd_valid = s_data_gnt || (d_data_req && (d_state == D_M0READ || d_state == D_M1READ));

  always_comb begin
    if (s_data_gnt) begin
      rob_rd_entry = {s_slot, s_state == S_BEAT1};
    end else begin
      rob_rd_entry = {MERGE_SLOT, d_state == D_M1READ};
    end
  end

  // Data port drive
  logic [6:0]   rel_line_q;
  logic         d_rmw_pending;
  logic         d_rmw_beat;
  logic         bw_rmw_pending;
  logic [255:0] pt_old;
  logic [31:0]  d_mask_half;
  logic         rmw_write;
  logic [31:0]  rmw_old_byte;
  logic [255:0] write_other;

  assign d_mask_half = d_rmw_beat ? d_mask[63:32] : d_mask[31:0];

  // Write data. The bytes that a read-modify-write keeps come straight from the macro's read data
  // through one mux, since that read arrives late in the cycle; every other choice is made ahead
  // of it from registers.
  assign rmw_write = !data_second_rel && !park_valid && (d_rmw_pending || bw_rmw_pending);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      rmw_old_byte[b] = rmw_write && (d_rmw_pending ? d_mask_half[b] : !beat_strb[b]);
    end
    if (rmw_write) begin
      write_other = d_rmw_pending ? pt_old : beat_data;
    end else if (!data_second_rel && park_valid) begin
      write_other = park_data;
    end else if (!data_second_rel && skid_full) begin
      write_other = skid_data;
    end else begin
      write_other = beat_data;
    end
    for (int b = 0; b < 32; b++) begin
      data_wdata[8 * b +: 8] = rmw_old_byte[b] ? wb_rdata[8 * b +: 8] : write_other[8 * b +: 8];
    end
  end

  always_comb begin
    data_ce = 1'b0;
    data_we = 1'b0;
    data_addr = '0;
    if (data_second_rel) begin
      data_ce = 1'b1;
      data_addr = {rel_line_q, 1'b1};
    end else if (park_valid) begin
      data_ce = 1'b1;
      data_we = 1'b1;
      data_addr = {park_line, park_beat};
    end else if (d_rmw_pending) begin
      data_ce = 1'b1;
      data_we = 1'b1;
      data_addr = {d_line, d_rmw_beat};
    end else if (bw_rmw_pending) begin
      data_ce = 1'b1;
      data_we = 1'b1;
      data_addr = {bq_line[bq_rd], bw_beat};
    end else if (skid_full) begin
      data_ce = 1'b1;
      data_we = 1'b1;
      data_addr = {skid_line, 1'b0};
    end else if (rel_start) begin
      data_ce = 1'b1;
      data_addr = {rel_line, 1'b0};
    end else if (d_data_req) begin
      data_ce = 1'b1;
      if (d_state == D_M0READ || d_state == D_M1READ) begin
        data_addr = {MERGE_LINE, d_state == D_M1READ};
      end else begin
        data_addr = {d_line, d_state == D_M1RMW};
      end
    end else if (ctr_fcp_gnt) begin
      data_ce = 1'b1;
      data_addr = ctr_fcp_addr;
    end else if (mac_fcp_gnt) begin
      data_ce = 1'b1;
      data_addr = mac_fcp_addr;
    end else if (s_data_gnt) begin
      data_ce = 1'b1;
      data_addr = {s_line, s_state == S_BEAT1};
    end else if (k_data_gnt) begin
      data_ce = 1'b1;
      data_addr = {k_line, k_state == K_BEAT1};
    end else if (bw_data_gnt) begin
      data_ce = 1'b1;
      data_we = !bw_data_rmw;
      data_addr = {bq_line[bq_rd], bw_beat};
    end
  end

  // Second cycles: release beat 1, and the write half of a read-modify-write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_second_rel <= 1'b0;
      d_rmw_pending <= 1'b0;
      bw_rmw_pending <= 1'b0;
    end else begin
      data_second_rel <= rel_start;
      d_rmw_pending <= d_data_req && (d_state == D_M0RMW || d_state == D_M1RMW);
      bw_rmw_pending <= bw_data_gnt && bw_data_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_start) begin
      rel_line_q <= rel_line;
    end
    if (d_data_req) begin
      d_rmw_beat <= (d_state == D_M1RMW);
    end
  end

  assign data_reserved = data_second_rel || d_rmw_pending || bw_rmw_pending;

  // Skid register, loaded only with a line's first beat (the release cannot start on a park)
  logic [3:0] skid_clk;

  for (genvar g = 0; g < (PARK_SKID ? 4 : 0); g++) begin : g_skid_quarter
    logic [63:0] data_q;

    ime_clock_gate u_skid_cg (
      .clk     (clk),
      .en      (skid_load),
      .test_en (test_en),
      .gclk    (skid_clk[g])
    );

    always_ff @(posedge skid_clk[g]) begin
      data_q <= park_data[64*g +: 64];
    end

    assign skid_data[64*g +: 64] = data_q;
  end

  if (PARK_SKID) begin : g_skid_state
    always_ff @(posedge skid_clk[0]) begin
      skid_line <= park_line;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_full <= 1'b0;
      end else if (skid_load) begin
        skid_full <= 1'b1;
      end else if (skid_write) begin
        skid_full <= 1'b0;
      end
    end
  end else begin : g_no_skid
    assign skid_clk = '0;
    assign skid_full = 1'b0;
    assign skid_line = '0;
    assign skid_data = '0;
  end

  // Mask port
  logic d_mask_req;
  logic d_mask_gnt;

  assign d_mask_req = (d_state == D_MASK);

  always_comb begin
    logic busy;
    busy = amr_valid || bw_mask_rmw_pending;
    pw_gnt = 1'b0;
    s_mask_gnt = 1'b0;
    d_mask_gnt = 1'b0;
    k_mask_gnt = 1'b0;
    bw_mask_gnt = 1'b0;
    if (rel_start) begin
      busy = 1'b1;
    end
    if (!busy && pw_full) begin
      pw_gnt = 1'b1;
      busy = 1'b1;
    end
    if (!busy && s_pad_pending) begin
      s_mask_gnt = 1'b1;
      busy = 1'b1;
    end
    if (!busy && d_mask_req) begin
      d_mask_gnt = 1'b1;
      busy = 1'b1;
    end
    if (!busy && k_state == K_PAD) begin
      k_mask_gnt = 1'b1;
      busy = 1'b1;
    end
    if (!busy && bw_mask_req && !(bw_mask_rmw && amr_next)) begin
      bw_mask_gnt = 1'b1;
    end
  end

  always_comb begin
    mask_ce = 1'b0;
    mask_we = 1'b0;
    mask_addr = '0;
    mask_wdata = pw_data;
    if (amr_valid) begin
      mask_ce = 1'b1;
      mask_addr = amr_line;
    end else if (bw_mask_rmw_pending) begin
      mask_ce = 1'b1;
      mask_we = 1'b1;
      mask_addr = bq_line[bq_rd];
      mask_wdata = mask_rdata | bw_strb;
    end else if (pw_gnt) begin
      mask_ce = 1'b1;
      mask_we = 1'b1;
      mask_addr = pw_line;
    end else if (rel_start) begin
      mask_ce = 1'b1;
      mask_addr = rel_line;
    end else if (s_mask_gnt) begin
      mask_ce = 1'b1;
      mask_addr = s_pad_line;
    end else if (d_mask_gnt) begin
      mask_ce = 1'b1;
      mask_addr = d_line;
    end else if (k_mask_gnt) begin
      mask_ce = 1'b1;
      mask_addr = k_line;
    end else if (bw_mask_gnt) begin
      mask_ce = 1'b1;
      mask_we = !bw_mask_rmw;
      mask_addr = bq_line[bq_rd];
      if (bq_kind[bq_rd] == BJ_POISON) begin
        mask_wdata = {20'd0, bq_feid[bq_rd], 32'd0};
      end else begin
        mask_wdata = bw_strb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw_mask_rmw_pending <= 1'b0;
    end else begin
      bw_mask_rmw_pending <= bw_mask_gnt && bw_mask_rmw;
    end
  end

  // Pads: a drain's pad goes to its own line, a read's (with the front-end ID) to the read line
  logic [6:0] pad_line;
  logic       pw_clk;
  logic       pw_data_clk;

  always_comb begin
    if (pad_kind == KIND_DRAIN) begin
      pad_line = line_by_ctx[4'(pad_slot - 6'(CTX_SLOT))];
    end else if (pad_kind == KIND_MERGE) begin
      pad_line = MERGE_LINE;
    end else begin
      pad_line = 7'd72 + {1'b0, pad_slot};
    end
  end

  ime_clock_gate u_pw_cg (
    .clk     (clk),
    .en      (pad_valid),
    .test_en (test_en),
    .gclk    (pw_clk)
  );

  ime_clock_gate u_pw_data_cg (
    .clk     (clk),
    .en      (pad_valid),
    .test_en (test_en),
    .gclk    (pw_data_clk)
  );

  always_ff @(posedge pw_clk) begin
    pw_line <= pad_line;
    pw_kind <= pad_kind;
    pw_slot <= pad_slot;
    pw_lost <= pad_lost;
  end

  always_ff @(posedge pw_data_clk) begin
    pw_data <= pad_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_full <= 1'b0;
    end else if (pad_valid) begin
      pw_full <= 1'b1;
    end else if (pw_gnt) begin
      pw_full <= 1'b0;
    end
  end

  assign mw_done_valid = pw_gnt && (pw_kind != KIND_DRAIN);
  assign mw_done_slot = pw_slot;
  assign mw_done_lost = pw_lost;

  // Beat writer: the two beats of each accepted write, then its mask. Eight queued jobs let the
  // intake take a stretch of writes while the data port serves parks and releases, so reads
  // behind them go on.
  assign bj_ready = (bq_count != (BQW+1)'(BQ));

  always_ff @(posedge clk) begin
    if (bj_valid && bj_ready) begin
      bq_kind[bq_wr] <= bj_kind;
      bq_line[bq_wr] <= bj_line;
      bq_feid[bq_wr] <= bj_feid;
      bq_slot[bq_wr] <= bj_slot;
    end
  end

  logic bw_active;
  logic bw_write_job;
  logic bw_drop;

  assign bw_active = (bq_count != '0);
  assign bw_write_job = (bq_kind[bq_rd] == BJ_NEW) || (bq_kind[bq_rd] == BJ_MERGE);
  assign bw_drop = bw_active && (bq_kind[bq_rd] == BJ_DROP);
  assign bw_data_req = bw_active && !bw_mask_phase && bw_write_job && beat_valid && !bw_rmw_pending;
  assign bw_data_rmw = (bq_kind[bq_rd] == BJ_MERGE);
  assign bw_mask_req = bw_active && ((bw_mask_phase && bw_write_job) || bq_kind[bq_rd] == BJ_POISON) && !bw_mask_rmw_pending;
  assign bw_mask_rmw = (bq_kind[bq_rd] == BJ_MERGE);

  // A new line takes its beat in the grant cycle, a merge with its write a cycle later;
  // the beats of a write with an invalid key are taken and dropped
  assign beat_pop = (bw_data_gnt && !bw_data_rmw) || bw_rmw_pending || (bw_drop && beat_valid);

  assign bw_done = (bw_mask_gnt && !bw_mask_rmw) || bw_mask_rmw_pending || (bw_drop && beat_valid && bw_beat);
  assign poison_mask_done = bw_mask_gnt && bq_kind[bq_rd] == BJ_POISON;
  assign poison_mask_slot = bq_slot[bq_rd];

  logic strb_clk;

  ime_clock_gate u_strb_cg (
    .clk     (clk),
    .en      (beat_pop | bw_done),
    .test_en (test_en),
    .gclk    (strb_clk)
  );

  always_ff @(posedge strb_clk) begin
    if (bw_done) begin
      bw_strb <= '0;
    end else if (bw_beat) begin
      bw_strb[63:32] <= beat_strb;
    end else begin
      bw_strb[31:0] <= beat_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bq_rd <= '0;
      bq_wr <= '0;
      bq_count <= '0;
      bw_beat <= 1'b0;
      bw_mask_phase <= 1'b0;
    end else begin
      if (bj_valid && bj_ready) begin
        bq_wr <= bq_wr + 1'b1;
      end
      if (beat_pop) begin
        bw_beat <= !bw_beat;
        if (bw_beat) begin
          bw_mask_phase <= 1'b1;
        end
      end
      if (bw_done) begin
        bq_rd <= bq_rd + 1'b1;
        bw_mask_phase <= 1'b0;
        bw_beat <= 1'b0;
      end
      bq_count <= bq_count + (BQW+1)'(bj_valid && bj_ready) - (BQW+1)'(bw_done);
    end
  end

  // A write line opens for draining once no queued intake job still targets it
  logic bw_line_done;
  logic bw_line_again;
  logic bw_line_full;

  assign bw_line_done = bw_done && bw_write_job;
  always_comb begin
    bw_line_again = 1'b0;
    for (int k = 1; k < BQ; k++) begin
      logic [BQW-1:0] j;
      j = bq_rd + BQW'(k);
      if ((BQW+1)'(k) < bq_count && bq_line[j] == bq_line[bq_rd] && (bq_kind[j] == BJ_NEW || bq_kind[j] == BJ_MERGE)) begin
        bw_line_again = 1'b1;
      end
    end
  end
  assign bw_line_full = bw_mask_rmw_pending ? ((mask_rdata | bw_strb) == '1) : (bw_strb == '1);

  // Drain engine
  logic cx_free_ok;
  logic d_check_pass;
  logic d_job_insert;

  assign cx_free_ok = (cx_count != 5'(CTX));
  assign d_check_pass = (d_state == D_CHECK) && d_full && !q_drain_lookup;

  always_comb begin
    wb_job_valid = 1'b0;
    wb_job_merge = 1'b0;
    wb_job_slot = 6'(CTX_SLOT) + {2'd0, cx_alloc};
    if (d_state == D_MJOB) begin
      wb_job_valid = 1'b1;
      wb_job_merge = 1'b1;
      wb_job_slot = MERGE_SLOT;
    end
    if ((d_state == D_JOB || d_check_pass) && cx_free_ok) begin
      wb_job_valid = 1'b1;
    end
  end

  assign wb_job_addr = d_addr;
  assign wb_job_key = d_key;
  assign d_job_insert = (d_state == D_JOB || d_check_pass) && cx_free_ok && wb_job_ready;
  assign dq_pop = d_job_insert;

  // Old plaintext of the merge read: parked ciphertext and slot 63 keystream, read together
  logic pt_capture;
  logic [3:0] pt_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_capture <= 1'b0;
    end else begin
      pt_capture <= d_data_req && (d_state == D_M0READ || d_state == D_M1READ);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_pt_quarter
    logic [63:0] part_q;

    ime_clock_gate u_pt_cg (
      .clk     (clk),
      .en      (pt_capture),
      .test_en (test_en),
      .gclk    (pt_clk[g])
    );

    always_ff @(posedge pt_clk[g]) begin
      part_q <= wb_rdata[64*g +: 64] ^ rob_rdata[64*g +: 64];
    end

    assign pt_old[64*g +: 64] = part_q;
  end

  logic d_mask_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_mask_load <= 1'b0;
    end else begin
      d_mask_load <= d_mask_gnt;
    end
  end

  // Drain registers, gated by what loads them. The start decision reads the drain queue's head and its
  // line state, which leaves no time for a gate's enable, so d_line's gate opens on every cycle that
  // the engine is idle with a line queued, and d_start selects on D.
  logic d_idle_queued;
  logic d_line_clk;
  logic d_info_clk;
  logic d_mask_clk;

  assign d_idle_queued = (d_state == D_IDLE) && (dq_count != 7'd0);

  ime_clock_gate u_d_line_cg (
    .clk     (clk),
    .en      (d_idle_queued),
    .test_en (test_en),
    .gclk    (d_line_clk)
  );

  ime_clock_gate u_d_info_cg (
    .clk     (clk),
    .en      (d_state == D_LOAD),
    .test_en (test_en),
    .gclk    (d_info_clk)
  );

  ime_clock_gate u_d_mask_cg (
    .clk     (clk),
    .en      ((d_state == D_LOAD) | d_mask_load),
    .test_en (test_en),
    .gclk    (d_mask_clk)
  );

  always_ff @(posedge d_line_clk) begin
    if (d_start) begin
      d_line <= dq_head;
    end
  end

  always_ff @(posedge d_info_clk) begin
    if (d_state == D_LOAD) begin
      d_addr <= info_addr;
      d_key <= info_key;
      d_full <= l_full[d_line[4:0]];
    end
  end

  always_ff @(posedge d_mask_clk) begin
    if (d_state == D_LOAD) begin
      d_mask <= '1;
    end
    if (d_mask_load) begin
      d_mask <= mask_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_state <= D_IDLE;
      d_fail <= 1'b0;
    end else begin
      case (d_state)
        D_IDLE: begin
          if (d_start) begin
            d_state <= D_LOAD;
            d_fail <= 1'b0;
          end
        end
        D_LOAD: begin
          d_state <= l_full[d_line[4:0]] ? D_QUERY : D_MASK;
        end
        D_MASK: begin
          if (d_mask_gnt) begin
            d_state <= D_MASKWAIT;
          end
        end
        D_MASKWAIT: begin
          d_state <= D_QUERY;
        end
        D_QUERY: begin
          if (cam_drain) begin
            d_state <= D_CHECK;
          end
        end
        D_CHECK: begin
          // Older lines of this address must be out of the lookup (full line) or gone (partial line)
          if (d_full && !q_drain_lookup) begin
            d_state <= d_job_insert ? D_IDLE : D_JOB;
          end else if (!d_full && !q_drain_any) begin
            d_state <= D_MJOB;
          end else begin
            d_state <= D_QUERY;
          end
        end
        D_MJOB: begin
          if (wb_job_ready) begin
            d_state <= D_MWAIT;
          end
        end
        D_MWAIT: begin
          if (merge_res_valid) begin
            d_state <= D_JOB;
          end else if (merge_checked && merge_ks_ready) begin
            d_fail <= !merge_check_ok;
            d_state <= D_M0READ;
          end
        end
        D_M0READ: begin
          if (d_data_req) begin
            d_state <= D_M0RMW;
          end
        end
        D_M0RMW: begin
          if (d_data_req) begin
            d_state <= D_M1READ;
          end
        end
        D_M1READ: begin
          if (d_data_req) begin
            d_state <= D_M1RMW;
          end
        end
        D_M1RMW: begin
          if (d_data_req) begin
            d_state <= D_JOB;
          end
        end
        D_JOB: begin
          if (d_job_insert) begin
            d_state <= D_IDLE;
          end
        end
        default: begin
          d_state <= D_IDLE;
        end
      endcase
    end
  end

  assign merge_alloc = (d_state == D_MJOB) && wb_job_ready;
  assign merge_key = d_key;

  // The merge slot is released once its old data has been merged, or a cycle after the lookup
  // refused the line at a saturated counter, in which case no merge read was issued
  logic merge_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_refused <= 1'b0;
    end else begin
      merge_refused <= (d_state == D_MWAIT) && merge_res_valid;
    end
  end

  assign merge_release = ((d_state == D_M1RMW) && d_data_req) || merge_refused;

  // Send engine: one write context at a time, in allocation order; the request carries the
  // write command, so it waits for the line-info port
  logic cx_send_valid;

  assign cx_send_valid = (cx_send != cx_alloc) || (cx_count == 5'(CTX));

  logic [CTX-1:0] send_ready;
  logic [CTX-1:0] send_skip;
  logic [15:0]    send_ready_by_ctx;
  logic [15:0]    send_skip_by_ctx;

  assign send_ready = cx_lookup_done & ~cx_refused & cx_ks & cx_pad & ~cx_sent;
  assign send_skip = cx_lookup_done & cx_refused;
  assign send_ready_by_ctx = 16'(send_ready);
  assign send_skip_by_ctx = 16'(send_skip);
  assign s_want = (s_state == S_IDLE) && !s_pad_pending && cx_send_valid && send_ready_by_ctx[cx_send];
  assign send_advance = (s_state == S_BEAT1 && s_data_gnt) || (s_state == S_IDLE && cx_send_valid && send_skip_by_ctx[cx_send]);

  logic k_go;

  logic s_ask;

  assign s_ask = s_want && (d_state != D_LOAD);
  assign ctb_req = s_ask || (k_state == K_REQ);
  assign ctb_late = !s_ask;
  assign s_go = s_ask && ctb_gnt;
  assign k_go = (k_state == K_REQ) && !s_ask && ctb_gnt;
  assign lck_busy = (k_state != K_IDLE);

  assign ctb_addr = info_addr;
  assign ctb_line = s_line;
  assign ctb_key = ctb_late ? k_key : info_key;
  assign ctb_tag = ctb_late ? k_slot : s_slot;

  // Pad or expected hash reaches the line buffer one cycle after its mask read
  logic mask_to_ctb;
  logic beat_to_ctb;
  logic beat_to_ctb_index;
  logic beat_to_ctb_rob;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_to_ctb <= 1'b0;
      beat_to_ctb <= 1'b0;
      beat_to_ctb_index <= 1'b0;
      beat_to_ctb_rob <= 1'b0;
    end else begin
      mask_to_ctb <= s_mask_gnt || k_mask_gnt;
      beat_to_ctb <= s_data_gnt || k_data_gnt;
      beat_to_ctb_index <= s_data_gnt ? (s_state == S_BEAT1) : (k_state == K_BEAT1);
      beat_to_ctb_rob <= s_data_gnt;
    end
  end

  assign ctb_pad_valid = mask_to_ctb;
  assign ctb_beat_valid = beat_to_ctb;
  assign ctb_beat_index = beat_to_ctb_index;
  assign ctb_beat_rob = beat_to_ctb_rob;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_state <= S_IDLE;
      s_pad_pending <= 1'b0;
    end else begin
      case (s_state)
        S_IDLE: begin
          if (s_go) begin
            s_state <= S_BEAT0;
          end
        end
        S_BEAT0: begin
          if (s_data_gnt) begin
            s_state <= S_BEAT1;
          end
        end
        S_BEAT1: begin
          if (s_data_gnt) begin
            s_state <= S_IDLE;
          end
        end
        default: begin
          s_state <= S_IDLE;
        end
      endcase
      if (s_go) begin
        s_pad_pending <= 1'b1;
        s_pad_line <= s_line;
      end else if (s_mask_gnt) begin
        s_pad_pending <= 1'b0;
      end
    end
  end

  // Late check engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_state <= K_IDLE;
    end else begin
      case (k_state)
        K_IDLE: begin
          if (lck_req) begin
            k_state <= K_REQ;
          end
        end
        K_REQ: begin
          if (k_go) begin
            k_state <= K_PAD;
          end
        end
        K_PAD: begin
          if (k_mask_gnt) begin
            k_state <= K_BEAT0;
          end
        end
        K_BEAT0: begin
          if (k_data_gnt) begin
            k_state <= K_BEAT1;
          end
        end
        K_BEAT1: begin
          if (k_data_gnt) begin
            k_state <= K_IDLE;
          end
        end
        default: begin
          k_state <= K_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (k_state == K_IDLE && lck_req) begin
      k_slot <= lck_slot;
      k_key <= lck_key;
      k_line <= (lck_slot == MERGE_SLOT) ? MERGE_LINE : (7'd72 + {1'b0, lck_slot});
    end
  end

  // Tag update queue toward the tag cache
  logic [9:0]  uq_pos [2];
  logic [31:0] uq_value [2];
  logic [6:0]  uq_line [2];
  logic        uq_rd;
  logic        uq_wr;
  logic [1:0]  uq_count;
  logic [3:0]  wtag_ctx;
  logic [1:0]  uq_clk;

  assign wtag_ctx = 4'(wtag_slot - 6'(CTX_SLOT));

  for (genvar e = 0; e < 2; e++) begin : g_uq_entry
    logic [9:0]  pos_q;
    logic [31:0] value_q;
    logic [6:0]  line_q;

    ime_clock_gate u_uq_cg (
      .clk     (clk),
      .en      (wtag_valid && (uq_wr == 1'(e))),
      .test_en (test_en),
      .gclk    (uq_clk[e])
    );

    always_ff @(posedge uq_clk[e]) begin
      if (uq_wr == 1'(e)) begin
        pos_q <= pos_by_ctx[wtag_ctx];
        value_q <= fail_by_ctx[wtag_ctx] ? ~wtag_value : wtag_value;
        line_q <= line_by_ctx[wtag_ctx];
      end
    end

    assign uq_pos[e] = pos_q;
    assign uq_value[e] = value_q;
    assign uq_line[e] = line_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uq_rd <= 1'b0;
      uq_wr <= 1'b0;
      uq_count <= '0;
    end else begin
      if (wtag_valid) begin
        uq_wr <= !uq_wr;
      end
      if (upd_valid && upd_ready) begin
        uq_rd <= !uq_rd;
      end
      uq_count <= uq_count + {1'b0, wtag_valid} - {1'b0, upd_valid && upd_ready};
    end
  end

  assign upd_valid = (uq_count != 2'd0);
  assign upd_pos = uq_pos[uq_rd];
  assign upd_value = uq_value[uq_rd];
  assign upd_space = (uq_count == 2'd0);

  // Tag-cache ways with an update outstanding, from lookup until the update is written; the
  // cache covers the cycles before a context records its position by holding back evictions
  logic [63:0] pinned_next;
  logic        ctx_en;
  logic [1:0]  ctx_clk;
  logic        pin_en;
  logic        pin_clk;

  always_comb begin
    pinned_next = '0;
    for (int c = 0; c < CTX; c++) begin
      if (cx_live[c] && cx_lookup_done[c] && !cx_refused[c] && !cx_tagged[c]) begin
        pinned_next[cx_pos[c][9:4]] = 1'b1;
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (uq_count > 2'(q)) begin
        pinned_next[uq_pos[uq_rd ^ q[0]][9:4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      tag_pinned <= '0;
    end else begin
      tag_pinned <= pinned_next;
    end
  end

  // Oldest context without its lookup result. Only that one may pin the second way of a tag set:
  // every way pinned by younger contexts would stall the oldest, and sends go in order. A cycle
  // late is safe (a context is then treated as younger than it is).
  logic           pf_found;
  logic [3:0]     pf_ctx;
  logic [CTX-1:0] waiting;
  logic [15:0]    waiting_by_ctx;

  assign waiting = cx_live & ~cx_lookup_done;
  assign waiting_by_ctx = 16'(waiting);

  always_comb begin
    pf_found = 1'b0;
    pf_ctx = '0;
    for (int k = 0; k < CTX; k++) begin
      logic [4:0] j;
      j = 5'(cx_head) + 5'(k);
      if (j >= 5'(CTX)) begin
        j = j - 5'(CTX);
      end
      if (!pf_found && waiting_by_ctx[j[3:0]]) begin
        pf_found = 1'b1;
        pf_ctx = j[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_first_valid <= 1'b0;
      pin_first_slot <= '0;
    end else begin
      pin_first_valid <= pf_found;
      pin_first_slot <= 6'(CTX_SLOT) + {2'd0, pf_ctx};
    end
  end

  // Write contexts: allocated at the drain job, retired in order once refused or tagged
  logic [CTX-1:0] cx_done;
  logic [15:0]    done_by_ctx;
  logic           cx_take;
  logic           cx_retire;
  logic [3:0]     res_ctx;

  assign cx_take = d_job_insert;

  // The line of the context to send is kept in a register, which takes the context choice off the
  // paths to the command address and the data port. A context taken into an empty ring, or right
  // behind the one just sent, comes from the drain itself.
  assign send_after = (cx_send == 4'(CTX - 1)) ? 4'd0 : cx_send + 4'd1;
  assign send_line_now = (cx_take && cx_alloc == cx_send) ? d_line : line_by_ctx[cx_send];
  assign send_line_after = (cx_take && cx_alloc == send_after) ? d_line : line_by_ctx[send_after];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_line <= '0;
    end else begin
      s_line <= send_advance ? send_line_after : send_line_now;
    end
  end

  assign res_ctx = 4'(drain_res_slot - 6'(CTX_SLOT));

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      cx_done[c] = cx_refused[c] || cx_tagged[c];
    end
  end

  assign done_by_ctx = 16'(cx_done);
  assign cx_retire = (cx_count != 5'd0) && done_by_ctx[cx_head];

  // Context state; the pinned vector follows a cycle after any change here or in the update queue
  assign ctx_en = !rst_n || cx_take || wtag_valid || drain_res_valid || ksw_done_valid || pw_gnt || s_data_gnt
                  || (s_state == S_IDLE && cx_send_valid) || cx_retire;

  // Two gates on the same enable: pointers with the lookup results, and the progress flags
  for (genvar g = 0; g < 2; g++) begin : g_ctx_part
    ime_clock_gate u_ctx_cg (
      .clk     (clk),
      .en      (ctx_en),
      .test_en (test_en),
      .gclk    (ctx_clk[g])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_en <= 1'b1;
    end else begin
      pin_en <= ctx_en || (upd_valid && upd_ready);
    end
  end

  ime_clock_gate u_pin_cg (
    .clk     (clk),
    .en      (pin_en || !rst_n),
    .test_en (test_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge ctx_clk[0]) begin
    if (!rst_n) begin
      cx_alloc <= '0;
      cx_send <= '0;
      cx_head <= '0;
      cx_count <= '0;
      cx_live <= '0;
      cx_lookup_done <= '0;
      cx_refused <= '0;
    end else begin
      if (cx_take) begin
        cx_alloc <= (cx_alloc == 4'(CTX - 1)) ? 4'd0 : cx_alloc + 4'd1;
        cx_live[cx_alloc] <= 1'b1;
        cx_lookup_done[cx_alloc] <= 1'b0;
        cx_refused[cx_alloc] <= 1'b0;
      end
      if (drain_res_valid) begin
        cx_lookup_done[res_ctx] <= 1'b1;
        if (drain_res_refused) begin
          cx_refused[res_ctx] <= 1'b1;
        end
      end
      // Refused drains are skipped by the send pointer
      if (send_advance) begin
        cx_send <= send_after;
      end
      if (cx_retire) begin
        cx_head <= (cx_head == 4'(CTX - 1)) ? 4'd0 : cx_head + 4'd1;
        cx_live[cx_head] <= 1'b0;
      end
      cx_count <= cx_count + {4'd0, cx_take} - {4'd0, cx_retire};
    end
  end

  always_ff @(posedge ctx_clk[1]) begin
    if (!rst_n) begin
      cx_ks <= '0;
      cx_pad <= '0;
      cx_sent <= '0;
      cx_tagged <= '0;
    end else begin
      if (cx_take) begin
        cx_ks[cx_alloc] <= 1'b0;
        cx_pad[cx_alloc] <= 1'b0;
        cx_sent[cx_alloc] <= 1'b0;
        cx_tagged[cx_alloc] <= 1'b0;
      end
      if (wtag_valid) begin
        cx_tagged[wtag_ctx] <= 1'b1;
      end
      if (ksw_done_valid && ksw_done_slot >= 6'(CTX_SLOT) && ksw_done_slot < 6'(CTX_SLOT + CTX)) begin
        cx_ks[4'(ksw_done_slot - 6'(CTX_SLOT))] <= 1'b1;
      end
      if (pw_gnt && pw_kind == KIND_DRAIN) begin
        cx_pad[4'(pw_slot - 6'(CTX_SLOT))] <= 1'b1;
      end
      if (s_state == S_BEAT1 && s_data_gnt) begin
        cx_sent[cx_send] <= 1'b1;
      end
    end
  end

  // One gate for four contexts
  logic [2:0] cx_clk;

  for (genvar g = 0; g < CTX / 4; g++) begin : g_cx_group
    logic [6:0] line_q [4];
    logic       fail_q [4];
    logic [9:0] pos_q [4];

    ime_clock_gate u_cx_cg (
      .clk     (clk),
      .en      ((cx_take && (cx_alloc[3:2] == 2'(g))) || (drain_res_valid && (res_ctx[3:2] == 2'(g)))),
      .test_en (test_en),
      .gclk    (cx_clk[g])
    );

    always_ff @(posedge cx_clk[g]) begin
      if (cx_take && (cx_alloc[3:2] == 2'(g))) begin
        line_q[cx_alloc[1:0]] <= d_line;
        fail_q[cx_alloc[1:0]] <= d_fail;
      end
      if (drain_res_valid && (res_ctx[3:2] == 2'(g))) begin
        pos_q[res_ctx[1:0]] <= drain_res_pos;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_context
      assign cx_line[4*g + k] = line_q[k];
      assign cx_fail[4*g + k] = fail_q[k];
      assign cx_pos[4*g + k] = pos_q[k];
    end
  end

  // Line state updates
  logic [WL-1:0] free_now;
  logic [6:0]    res_line;

  assign res_line = line_by_ctx[res_ctx];

  always_comb begin
    for (int i = 0; i < WL; i++) begin
      free_now[i] = 1'b0;
      if (l_state[i] == L_DRAIN) begin
        if (drain_res_valid && drain_res_refused && res_line == 7'(i)) begin
          free_now[i] = 1'b1;
        end
        if ((l_cmd_done[i] || (wcmd_acc_valid && wcmd_acc_line == 7'(i)))
            && (l_tag_done[i] || (upd_valid && upd_ready && uq_line[uq_rd] == 7'(i)))) begin
          free_now[i] = 1'b1;
        end
      end
    end
  end

  assign line_free_vec = free_now;

  // Four gates, one a pair of fields. The drain's start is too late for an enable (its line comes from
  // the drain queue's head), so the gates open whenever the drain engine could start a line, and the
  // start itself selects on D.
  logic upd_fire;
  logic line_en;
  logic flag_en;
  logic track_en;
  logic [3:0] line_group_en;
  logic [3:0] line_clk;

  assign upd_fire = upd_valid && upd_ready;
  assign line_en = !rst_n || ia_alloc || ia_merge || ia_close || bw_line_done || d_idle_queued || drain_res_valid
                   || wcmd_acc_valid || upd_fire;
  assign flag_en = !rst_n || ia_alloc || ia_close || bw_line_done;
  assign track_en = !rst_n || ia_alloc || d_idle_queued || drain_res_valid || wcmd_acc_valid;
  assign line_group_en = {track_en, flag_en, line_en, line_en};

  for (genvar g = 0; g < 4; g++) begin : g_line_state
    ime_clock_gate u_line_cg (
      .clk     (clk),
      .en      (line_group_en[g]),
      .test_en (test_en),
      .gclk    (line_clk[g])
    );
  end

  // State
  always_ff @(posedge line_clk[0]) begin
    for (int i = 0; i < WL; i++) begin
      if (!rst_n) begin
        l_state[i] <= L_FREE;
      end else if (ia_alloc && free_line == 7'(i)) begin
        l_state[i] <= L_BUSY;
      end else begin
        if (ia_merge && ia_merge_ok && ia_line == 7'(i)) begin
          l_state[i] <= L_BUSY;
        end
        if (bw_line_done && bq_line[bq_rd] == 7'(i) && !bw_line_again
            && !(ia_merge && ia_merge_ok && ia_line == 7'(i))) begin
          l_state[i] <= L_OPEN;
        end
        if (d_start && dq_head == 7'(i)) begin
          l_state[i] <= L_DRAIN;
        end
        if (free_now[i]) begin
          l_state[i] <= L_FREE;
        end
      end
    end
  end

  // Newest line of an address, tag written
  always_ff @(posedge line_clk[1]) begin
    if (!rst_n) begin
      l_newest <= '0;
      l_tag_done <= '0;
    end else begin
      for (int i = 0; i < WL; i++) begin
        if (ia_alloc && free_line == 7'(i)) begin
          l_newest[i] <= 1'b1;
          l_tag_done[i] <= 1'b0;
        end else begin
          if (ia_alloc && q_match_addr[i]) begin
            l_newest[i] <= 1'b0;
          end
          if (upd_fire && uq_line[uq_rd] == 7'(i)) begin
            l_tag_done[i] <= 1'b1;
          end
          if (free_now[i]) begin
            l_newest[i] <= 1'b0;
          end
        end
      end
    end
  end

  // Closed and full
  // A new line of the address closes the older ones, so a later write of their key cannot merge into a
  // line that drains ahead of the new one
  always_ff @(posedge line_clk[2]) begin
    if (!rst_n) begin
      l_closed <= '0;
      l_full <= '0;
    end else begin
      for (int i = 0; i < WL; i++) begin
        if (ia_alloc && free_line == 7'(i)) begin
          l_closed[i] <= 1'b0;
          l_full[i] <= 1'b0;
        end else begin
          if (ia_alloc && q_match_addr[i]) begin
            l_closed[i] <= 1'b1;
          end
          if (ia_close && ia_line == 7'(i)) begin
            l_closed[i] <= 1'b1;
          end
          if (bw_line_done && bq_line[bq_rd] == 7'(i)) begin
            l_full[i] <= bw_line_full;
          end
        end
      end
    end
  end

  // Lookup and command progress
  always_ff @(posedge line_clk[3]) begin
    if (!rst_n) begin
      l_lookup <= '0;
      l_cmd_done <= '0;
    end else begin
      for (int i = 0; i < WL; i++) begin
        if (ia_alloc && free_line == 7'(i)) begin
          l_lookup[i] <= 1'b0;
          l_cmd_done[i] <= 1'b0;
        end else begin
          if (d_start && dq_head == 7'(i)) begin
            l_lookup[i] <= 1'b1;
          end
          if (drain_res_valid && res_line == 7'(i)) begin
            l_lookup[i] <= 1'b0;
          end
          if (wcmd_acc_valid && wcmd_acc_line == 7'(i)) begin
            l_cmd_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  assign raw_line_busy = (l_state[ia_line[4:0]] != L_FREE);

  // Older reads of each write line's address
  // A write line records the lookup entries that held a read of its address when the write was
  // taken in, and each bit clears when its entry leaves the table. So the line's counter is read
  // after theirs, and a younger read, which waits for the line, never holds the line back.
  logic [7:0] war_held;
  logic       war_en;
  logic [3:0] war_clk;

  always_comb begin
    war_held = '0;
    for (int i = 0; i < WL; i++) begin
      war_held = war_held | l_war[i];
    end
  end

  assign war_en = !rst_n || ia_alloc || ia_merge || ((war_held & ~job_valid) != '0);

  // One gate for eight lines
  for (genvar g = 0; g < 4; g++) begin : g_war_group
    logic [7:0] held_q [8];

    ime_clock_gate u_war_cg (
      .clk     (clk),
      .en      (war_en),
      .test_en (test_en),
      .gclk    (war_clk[g])
    );

    always_ff @(posedge war_clk[g]) begin
      for (int k = 0; k < 8; k++) begin
        if (!rst_n) begin
          held_q[k] <= '0;
        end else if (ia_alloc && free_line == 7'(8*g + k)) begin
          held_q[k] <= war_entries & job_valid;
        end else if (ia_merge && ia_merge_ok && ia_line == 7'(8*g + k)) begin
          held_q[k] <= (held_q[k] | war_entries) & job_valid;
        end else begin
          held_q[k] <= held_q[k] & job_valid;
        end
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_line
      assign l_war[8*g + k] = held_q[k];
    end
  end

  // A merge needs the line still open when the intake acts
  assign ia_merge_ok = (l_state[ia_line[4:0]] == L_OPEN || l_state[ia_line[4:0]] == L_BUSY) && !l_closed[ia_line[4:0]];

  // Key in use by any write line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_busy <= 1'b0;
    end else begin
      key_busy <= 1'b0;
      for (int i = 0; i < WL; i++) begin
        if (l_state[i] != L_FREE && l_key[i] == cfg_key_select) begin
          key_busy <= 1'b1;
        end
      end
    end
  end

  logic no_write_lines;

  always_comb begin
    no_write_lines = 1'b1;
    for (int i = 0; i < WL; i++) begin
      if (l_state[i] != L_FREE) begin
        no_write_lines = 1'b0;
      end
    end
  end

  assign idle = no_write_lines && (bq_count == '0) && !pw_full && !skid_full && (cx_count == 5'd0)
                && (uq_count == 2'd0) && (d_state == D_IDLE) && (s_state == S_IDLE) && !s_pad_pending
                && (k_state == K_IDLE);

  // A flush marks the lines in use when it starts and waits only for those, so writes that keep
  // arriving cannot hold it. A line passes through L_FREE before it is allocated again, which
  // clears its mark.
  logic [WL-1:0] l_flush_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_flush_wait <= '0;
    end else begin
      for (int i = 0; i < WL; i++) begin
        if (flush_start) begin
          l_flush_wait[i] <= (l_state[i] != L_FREE);
        end else if (l_state[i] == L_FREE) begin
          l_flush_wait[i] <= 1'b0;
        end
      end
    end
  end

  assign flush_lines_drained = ~|l_flush_wait;

  // Checked only once a reset has acted, so a random start state is never judged
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A pad never arrives while the previous one still waits for the port
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pad_valid && pw_full && !pw_gnt));
    end
  end

endmodule
