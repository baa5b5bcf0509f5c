// Metadata cache for counters or stored tags: 2 ways, 32 sets, 64-byte lines.
// A probe reads both tag macros, compares, and reads the hit way's data macro once the
// lookup has seen both caches hit; a counter increment writes the entry back two cycles
// later. Misses allocate one of three fill slots, which evict (with write-back when dirty),
// fetch the line through the scheduler, and copy it from its parked write-buffer line.
// Every port user reserves its macro cycles ahead in small busy vectors, so nothing that
// has started ever waits.
module ime_meta_cache #(
  parameter int KIND = 0,
  parameter int FILL_LINE_BASE = 64,
  parameter int FILL_ID_BASE = 64,
  parameter bit LATE_FILLS = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [39:0]  cfg_base,

  // Probe from the lookup pipeline
  input  logic         probe_valid,
  input  logic         probe_load,
  input  logic [1:0]   probe_op,
  input  logic [39:0]  probe_addr,
  output logic         probe_ready,
  output logic         probe_hit,
  output logic         probe_fetch,
  input  logic         probe_pinany,
  output logic         probe_pinwait,
  output logic [9:0]   probe_pos,
  input  logic         probe_go,
  output logic [31:0]  probe_word,

  // Stored-tag update, read-modify-write of one word
  input  logic         upd_valid,
  input  logic [9:0]   upd_pos,
  input  logic [31:0]  upd_value,
  output logic         upd_ready,

  // Ways with a stored-tag update outstanding, never evicted
  input  logic [63:0]  pinned,

  // Lookup hold: only the held job's probe starts a fill in its set or takes the last idle slot
  input  logic         fill_hold,
  input  logic [4:0]   fill_hold_line,
  input  logic         probe_held,

  output logic         fill_done,

  // Fill read commands
  output logic         fcmd_valid,
  input  logic         fcmd_ready,
  output logic [39:0]  fcmd_addr,
  output logic [7:0]   fcmd_id,

  // Write-back: command and line buffer are granted together
  output logic         wbk_valid,
  input  logic         wbk_ready,
  output logic [39:0]  wbk_addr,
  output logic         wbk_beat_valid,
  output logic [255:0] wbk_beat_data,

  // Fill data parked in the write buffer, and its copy
  input  logic         fill_parked_valid,
  input  logic [1:0]   fill_parked_slot,
  output logic         fcp_req,
  output logic [7:0]   fcp_addr,
  input  logic         fcp_gnt,
  input  logic [255:0] wb_rdata,

  // Fill line at the scheduler interface's boundary register, taken straight in when the ports allow
  input  logic         fill_arrive,
  input  logic [1:0]   fill_arrive_slot,
  input  logic [255:0] fill_arrive_data,
  input  logic [255:0] fill_late_data,
  output logic         fill_direct,

  input  logic         flush_start,
  output logic         flush_busy,
  output logic         fills_active,
  output logic         idle
);

  localparam logic [1:0] OP_RD = 2'd0;
  localparam logic [1:0] OP_INC = 2'd1;
  localparam logic [1:0] OP_PIN = 2'd2;
  localparam logic [1:0] OP_PREFETCH = 2'd3;

  localparam int VEC = 8;
  localparam int FILLS = 3;

  // Macro ports
  logic         data_ce [2];
  logic         data_we [2];
  logic [5:0]   data_addr [2];
  logic [255:0] data_wdata [2];
  logic [255:0] data_rdata [2];
  logic         tag_ce [2];
  logic         tag_we [2];
  logic [4:0]   tag_addr [2];
  logic [45:0]  tag_wdata [2];
  logic [45:0]  tag_rdata [2];

  if (KIND == 0) begin : g_counter
    ime_sram_64x256 ctr_data0 (.clk(clk), .ce(data_ce[0]), .we(data_we[0]), .addr(data_addr[0]), .wdata(data_wdata[0]), .rdata(data_rdata[0]));
    ime_sram_64x256 ctr_data1 (.clk(clk), .ce(data_ce[1]), .we(data_we[1]), .addr(data_addr[1]), .wdata(data_wdata[1]), .rdata(data_rdata[1]));
    ime_sram_32x46 ctr_tag0 (.clk(clk), .ce(tag_ce[0]), .we(tag_we[0]), .addr(tag_addr[0]), .wdata(tag_wdata[0]), .rdata(tag_rdata[0]));
    ime_sram_32x46 ctr_tag1 (.clk(clk), .ce(tag_ce[1]), .we(tag_we[1]), .addr(tag_addr[1]), .wdata(tag_wdata[1]), .rdata(tag_rdata[1]));
  end else begin : g_tag
    ime_sram_64x256 mac_data0 (.clk(clk), .ce(data_ce[0]), .we(data_we[0]), .addr(data_addr[0]), .wdata(data_wdata[0]), .rdata(data_rdata[0]));
    ime_sram_64x256 mac_data1 (.clk(clk), .ce(data_ce[1]), .we(data_we[1]), .addr(data_addr[1]), .wdata(data_wdata[1]), .rdata(data_rdata[1]));
    ime_sram_32x46 mac_tag0 (.clk(clk), .ce(tag_ce[0]), .we(tag_we[0]), .addr(tag_addr[0]), .wdata(tag_wdata[0]), .rdata(tag_rdata[0]));
    ime_sram_32x46 mac_tag1 (.clk(clk), .ce(tag_ce[1]), .we(tag_we[1]), .addr(tag_addr[1]), .wdata(tag_wdata[1]), .rdata(tag_rdata[1]));
  end

  // Line state
  logic [31:0] valid [2];
  logic [31:0] dirty [2];
  logic [31:0] filling [2];
  logic [31:0] lru;

  // Busy vectors: bit k reserves the port k cycles from now
  logic [VEC-1:0] dp_busy;
  logic [VEC-1:0] rq_busy;
  logic [VEC-1:0] tp_busy;
  logic [VEC-1:0] probe_block;
  logic [4:0]     block_set;
  logic [VEC-1:0] dp_take;
  logic [VEC-1:0] rq_take;
  logic [VEC-1:0] tp_take;
  logic [VEC-1:0] block_take;

  // Probe pipeline
  logic        s1_valid;
  logic [1:0]  s1_op;
  logic [4:0]  s1_set;
  logic [39:0] s1_line;
  logic        s1_pf;
  logic [39:0] s1_meta;
  logic [3:0]  s1_word;
  logic        s2_valid;
  logic [1:0]  s2_op;
  logic [4:0]  s2_set;
  logic [34:0] s2_tag;
  logic [3:0]  s2_word;
  logic        s3_valid;
  logic [1:0]  s3_op;
  logic [4:0]  s3_set;
  logic [3:0]  s3_word;
  logic        s3_hit;
  logic        s3_fetch;
  logic        s1_pinany;
  logic        s2_pinany;
  logic        s1_held;
  logic        s2_held;
  logic        s3_pinwait;
  logic [7:4]  sp_pin;
  logic        s6_way;
  logic        s7_way;
  logic        s3_way;
  logic        s4_valid;
  logic        s4_any;
  logic        s5_any;
  logic        s6_any;
  logic        s7_any;
  logic        s4_inc;
  logic        s4_way;
  logic [4:0]  s4_set;
  logic [3:0]  s4_word;
  logic        s5_inc;
  logic        s5_way;
  logic [4:0]  s5_set;
  logic [3:0]  s5_word;

  logic [4:0]  probe_set;
  logic        port_hold;

  // Next-line prefetch: a demand miss fetches the line after it, and the first hit on a
  // prefetched line fetches the three lines after that, so a sequential stream keeps three lines
  // in hand (a line already present or on its way costs only a tag read). Three lines last 240
  // cycles at two lanes, which covers the scheduler's slowest return of 200 cycles and the fill's
  // own steps; two did not.
  logic        pf_start;
  logic [1:0]  pf_count;
  logic [39:0] pf_line;
  logic [31:0] pf_way [2];
  logic        f_pf [FILLS];
  logic [31:0] res_word;
  logic [255:0] rq;

  // Update pipeline
  logic        u1_valid;
  logic        u2_valid;
  logic [9:0]  u_pos;
  logic [31:0] u_value;

  // Fill slots
  typedef enum logic [2:0] {
    F_IDLE,
    F_VICTIM,
    F_VTAG,
    F_WBREQ,
    F_WBREAD,
    F_CMD,
    F_WAIT,
    F_COPY
  } fill_state_t;

  fill_state_t f_state [FILLS];
  logic [34:0] f_tag [FILLS];
  logic [4:0]  f_set [FILLS];
  logic        f_way [FILLS];
  logic [34:0] f_vtag [FILLS];
  logic        f_beat [FILLS];
  logic        f_parked [FILLS];

  // Flush walker
  typedef enum logic [2:0] {
    W_IDLE,
    W_CHECK,
    W_VTAG,
    W_WBREQ,
    W_WBREAD,
    W_NEXT
  } flush_state_t;

  flush_state_t w_state;
  logic [5:0]   w_index;
  logic [34:0]  w_vtag;
  logic         w_beat;

  // Victim tag capture, write-back data capture
  logic         vtag_pending;
  logic         vtag_owner_flush;
  logic [1:0]   vtag_owner_slot;
  logic         vtag_way;
  logic         wbk_read_pending;

  // Copy capture
  logic         fcp_cap_pending;
  logic [1:0]   fcp_cap_slot;
  logic         fcp_cap_beat;
  logic         fcp_wr_pending;
  logic [1:0]   fcp_wr_slot;
  logic         fcp_wr_beat;

  // Probe address to set at launch (the low bits of the sum need only the low bits); the whole
  // metadata line address is added one stage later, while the tags are read
  assign probe_set = cfg_base[4:0] + probe_addr[8:4];

  assign s1_meta = s1_line + (s1_pf ? 40'd0 : cfg_base);

  // Victim choice for each fill slot. A set stays out of eviction while a probe that writes it
  // (increment) or pins it is in flight: a pin reaches the pinned vector two cycles after the
  // probe's last stage.
  logic        victim_ok [FILLS];
  logic        victim_way [FILLS];
  logic        s2_mod;
  logic        s3_mod;
  logic        s4_mod;
  logic        s5_mod;
  logic        s6_mod;
  logic        s7_mod;
  logic [4:0]  s6_set;
  logic [4:0]  s7_set;

  assign s2_mod = s2_valid && (s2_op == OP_INC || s2_op == OP_PIN);
  assign s3_mod = s3_valid && (s3_op == OP_INC || s3_op == OP_PIN);

  function automatic logic set_busy(input logic [4:0] set);
    return (s2_mod && s2_set == set) || (s3_mod && s3_set == set) || (s4_mod && s4_set == set)
           || (s5_mod && s5_set == set) || (s6_mod && s6_set == set) || (s7_mod && s7_set == set)
           || ((u1_valid || u2_valid) && u_pos[9:5] == set);
  endfunction

  // A filled way stays out of eviction for a while, so the jobs that waited for it can hit it
  // before a fill to the same set takes it again (two jobs on one free way thrashed otherwise)
  localparam int PROTECT = 31;

  logic       prot_valid [FILLS];
  logic [4:0] prot_set [FILLS];
  logic       prot_way [FILLS];
  logic [4:0] prot_time [FILLS];

  function automatic logic protected_way(input logic [4:0] set, input logic way);
    logic hit;
    hit = 1'b0;
    for (int f = 0; f < FILLS; f++) begin
      hit = hit || (prot_valid[f] && prot_set[f] == set && prot_way[f] == way);
    end
    return hit;
  endfunction

  // The way the flush walker is checking or writing back stays out of eviction, so its tag and data
  // are still the line's when they are read
  logic walk_hold;

  assign walk_hold = (w_state == W_CHECK) || (w_state == W_VTAG) || (w_state == W_WBREQ) || (w_state == W_WBREAD);

  function automatic logic walked_way(input logic [4:0] set, input logic way);
    return walk_hold && w_index[5:1] == set && w_index[0] == way;
  endfunction

  // Fill slot summary
  logic [FILLS-1:0] f_idle;
  logic [FILLS-1:0] f_unsent;
  logic [FILLS-1:0] prot_live;
  logic [1:0]       first_idle;

  always_comb begin
    first_idle = '0;
    for (int f = FILLS - 1; f >= 0; f--) begin
      f_idle[f] = (f_state[f] == F_IDLE);
      f_unsent[f] = (f_state[f] == F_VTAG) || (f_state[f] == F_WBREQ);
      prot_live[f] = prot_valid[f];
      if (f_idle[f]) begin
        first_idle = 2'(f);
      end
    end
  end

  // The choice is made a cycle ahead and registered. A probe in stage 1 then already counts as in
  // flight, and a victim start of either slot drops the choice, since it changes the set state.
  logic victim_ok_c [FILLS];
  logic victim_way_c [FILLS];
  logic victim_held_c [FILLS];

  always_comb begin
    for (int f = 0; f < FILLS; f++) begin
      logic [4:0] set;
      logic       free0;
      logic       free1;
      logic       evict0;
      logic       evict1;
      set = f_set[f];
      free0 = !valid[0][set] && !filling[0][set];
      free1 = !valid[1][set] && !filling[1][set];
      evict0 = valid[0][set] && !filling[0][set] && !pinned[{set, 1'b0}] && !protected_way(set, 1'b0)
               && !walked_way(set, 1'b0);
      evict1 = valid[1][set] && !filling[1][set] && !pinned[{set, 1'b1}] && !protected_way(set, 1'b1)
               && !walked_way(set, 1'b1);
      victim_ok_c[f] = 1'b1;
      if (free0) begin
        victim_way_c[f] = 1'b0;
      end else if (free1) begin
        victim_way_c[f] = 1'b1;
      end else if (lru[set] ? evict1 : evict0) begin
        victim_way_c[f] = lru[set];
      end else if (lru[set] ? evict0 : evict1) begin
        victim_way_c[f] = !lru[set];
      end else begin
        victim_way_c[f] = 1'b0;
        victim_ok_c[f] = 1'b0;
      end
      victim_held_c[f] = 1'b0;
      if (set_busy(set) || (s1_valid && (s1_op == OP_INC || s1_op == OP_PIN) && s1_set == set)) begin
        victim_held_c[f] = victim_ok_c[f];
        victim_ok_c[f] = 1'b0;
      end
    end
  end

  // Direct fill: each beat is loaded into the read-modify-write register and written into its macro a
  // cycle later, the tag with the second beat. A beat can be loaded from the boundary register in its
  // arrival cycle or from the scheduler interface's arrival register one cycle later, which gives three
  // timings (loads at 0 and +1, at 0 and +2, at +1 and +2), tried in that order against the
  // reservations. Otherwise the line parks in the write buffer and is copied from there. The later
  // timings are built only at two lanes (LATE_FILLS). At one lane the port has room, and they moved
  // only the bench's window figure (9.99 to 10.01 cycles a line with the same block rate), so one lane
  // keeps the on-time fill.
  logic       fill_waits;
  logic       fill_on_time;
  logic       fill_second_late;
  logic       fill_both_late;
  logic       fill_direct_second;
  logic       fill_first_late;
  logic       fill_second_wait;
  logic       fill_second_from_late;
  logic       fill_load_now;
  logic [1:0] fill_direct_slot;

  always_comb begin
    fill_waits = 1'b0;
    for (int f = 0; f < FILLS; f++) begin
      if (fill_arrive_slot == 2'(f) && f_state[f] == F_WAIT && !f_parked[f]) begin
        fill_waits = 1'b1;
      end
    end
  end

  assign fill_on_time = !rq_busy[0] && !rq_busy[1] && !dp_busy[1] && !dp_busy[2] && !tp_busy[2] && !fcp_cap_pending;
  assign fill_second_late = LATE_FILLS && !rq_busy[0] && !rq_busy[2] && !dp_busy[1] && !dp_busy[3] && !tp_busy[3] && !fcp_cap_pending;
  assign fill_both_late = LATE_FILLS && !rq_busy[1] && !rq_busy[2] && !dp_busy[2] && !dp_busy[3] && !tp_busy[3];

  assign fill_direct = fill_arrive && fill_waits && (fill_on_time || fill_second_late || fill_both_late);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_direct_second <= 1'b0;
      fill_first_late <= 1'b0;
      fill_second_wait <= 1'b0;
      fill_second_from_late <= 1'b0;
    end else begin
      fill_direct_second <= fill_direct && fill_on_time;
      fill_first_late <= fill_direct && !fill_on_time && !fill_second_late;
      fill_second_wait <= fill_direct && !fill_on_time;
      fill_second_from_late <= fill_second_wait;
    end
  end

  assign fill_load_now = fill_direct && (fill_on_time || fill_second_late);

  always_ff @(posedge clk) begin
    if (fill_direct) begin
      fill_direct_slot <= fill_arrive_slot;
    end
  end

  // Tag update: read now, capture at +1, write at +2; one at a time. It goes ahead of a fill copy,
  // so that its start does not wait for the write buffer's grant, which comes late in the cycle.
  logic upd_go;

  assign upd_go = upd_valid && !u1_valid && !u2_valid && !dp_busy[0] && !rq_busy[1] && !dp_busy[2]
                  && !(fill_direct && (fill_on_time || !fill_second_late));

  // Copy of a parked fill line: wb read now, capture at +1, macro write at +2
  logic [1:0] fcp_slot;

  always_comb begin
    fcp_req = 1'b0;
    fcp_addr = '0;
    fcp_slot = '0;
    for (int f = 0; f < FILLS; f++) begin
      if (!fcp_req && f_state[f] == F_COPY && !rq_busy[1] && !dp_busy[2] && !tp_busy[2] && !fcp_cap_pending
          && !fill_direct && !upd_go) begin
        fcp_req = 1'b1;
        fcp_slot = 2'(f);
        fcp_addr = {7'(FILL_LINE_BASE + f), f_beat[f]};
      end
    end
  end

  // Port arbitration for this cycle, highest priority first
  logic       fcp_start;
  logic       upd_start;
  logic       wbr_start;
  logic       wbr_flush;
  logic [1:0] wbr_slot;
  logic       vtag_start;
  logic       vtag_flush;
  logic [1:0] vtag_slot;
  logic       probe_start;
  logic       victim_start;
  logic [1:0] victim_slot;

  always_comb begin
    logic [VEC-1:0] dp;
    logic [VEC-1:0] rq_b;
    logic [VEC-1:0] tp;
    dp = dp_busy;
    rq_b = rq_busy;
    tp = tp_busy;
    fcp_start = 1'b0;
    upd_start = 1'b0;
    wbr_start = 1'b0;
    wbr_flush = 1'b0;
    wbr_slot = '0;
    vtag_start = 1'b0;
    vtag_flush = 1'b0;
    vtag_slot = '0;
    victim_start = 1'b0;
    victim_slot = '0;

    if (fill_direct && fill_on_time) begin
      rq_b[1] = 1'b1;
      dp[1] = 1'b1;
      dp[2] = 1'b1;
      tp[2] = 1'b1;
    end else if (fill_direct && fill_second_late) begin
      rq_b[2] = 1'b1;
      dp[1] = 1'b1;
      dp[3] = 1'b1;
      tp[3] = 1'b1;
    end else if (fill_direct) begin
      rq_b[1] = 1'b1;
      rq_b[2] = 1'b1;
      dp[2] = 1'b1;
      dp[3] = 1'b1;
      tp[3] = 1'b1;
    end

    if (fcp_req && fcp_gnt) begin
      fcp_start = 1'b1;
      rq_b[1] = 1'b1;
      dp[2] = 1'b1;
      tp[2] = 1'b1;
    end

    if (upd_go) begin
      upd_start = 1'b1;
      dp[0] = 1'b1;
      rq_b[1] = 1'b1;
      dp[2] = 1'b1;
    end

    // Write-back data reads
    if (!dp[0] && !wbk_read_pending) begin
      for (int f = 0; f < FILLS; f++) begin
        if (!wbr_start && f_state[f] == F_WBREAD) begin
          wbr_start = 1'b1;
          wbr_slot = 2'(f);
        end
      end
      if (!wbr_start && w_state == W_WBREAD) begin
        wbr_start = 1'b1;
        wbr_flush = 1'b1;
      end
      if (wbr_start) begin
        dp[0] = 1'b1;
      end
    end

    // Victim tag reads
    if (!tp[0] && !vtag_pending) begin
      for (int f = 0; f < FILLS; f++) begin
        if (!vtag_start && f_state[f] == F_VTAG) begin
          vtag_start = 1'b1;
          vtag_slot = 2'(f);
        end
      end
      if (!vtag_start && w_state == W_VTAG) begin
        vtag_start = 1'b1;
        vtag_flush = 1'b1;
      end
      if (vtag_start) begin
        tp[0] = 1'b1;
      end
    end

    // Victim selection uses no port, but waits for an empty probe pipeline
    for (int f = 0; f < FILLS; f++) begin
      if (!victim_start && f_state[f] == F_VICTIM && victim_ok[f]) begin
        victim_start = 1'b1;
        victim_slot = 2'(f);
      end
    end

    // Probe: tag read at +1, data read at +3, and for an increment capture at +4 and write at +5
    probe_ready = !tp[1] && !dp[3] && !(probe_block[0] && probe_set == block_set) && !pf_start && !port_hold;

    if (probe_op == OP_INC) begin
      probe_ready = probe_ready && !rq_b[4] && !dp[5];
    end
  end

  assign probe_start = probe_valid && probe_ready;

  // Port patience. A probe books its ports three to five cycles ahead, and a probe that writes or
  // pins a set keeps that set out of victim choice, so a steady run of probes can keep a victim tag
  // read, a write-back read, a fill copy or a victim choice out for good. After PORT_PATIENCE
  // cycles in which one of them waited for a booked port, or a victim choice found a way but its
  // set busy, new probes are held until it starts.
  localparam int PORT_PATIENCE = 7;

  logic       port_wait;
  logic [2:0] port_wait_count;
  logic       victim_held [FILLS];

  always_comb begin
    port_wait = 1'b0;
    for (int f = 0; f < FILLS; f++) begin
      if ((f_state[f] == F_VTAG && !vtag_start) || (f_state[f] == F_WBREAD && !wbr_start)
          || (f_state[f] == F_COPY && !fcp_req) || (f_state[f] == F_VICTIM && victim_held[f])) begin
        port_wait = 1'b1;
      end
    end
    if ((w_state == W_VTAG && !vtag_start) || (w_state == W_WBREAD && !wbr_start)) begin
      port_wait = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_wait_count <= '0;
    end else if (!port_wait) begin
      port_wait_count <= '0;
    end else if (port_wait_count != 3'(PORT_PATIENCE)) begin
      port_wait_count <= port_wait_count + 3'd1;
    end
  end

  assign port_hold = (port_wait_count == 3'(PORT_PATIENCE));

  // Registered victim choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FILLS; f++) begin
        victim_ok[f] <= 1'b0;
        victim_held[f] <= 1'b0;
      end
    end else begin
      for (int f = 0; f < FILLS; f++) begin
        victim_ok[f] <= (f_state[f] == F_VICTIM) && victim_ok_c[f] && !victim_start;
        victim_held[f] <= (f_state[f] == F_VICTIM) && victim_held_c[f] && !victim_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FILLS; f++) begin
      victim_way[f] <= victim_way_c[f];
    end
  end

  // A prefetch probe only reads the tags; it takes the cycle from the lookup (which sees the cache not
  // ready) and waits for a free fill slot, which a probe in the first stages may still take
  assign pf_start = (pf_count != 2'd0) && !tp_busy[1] && !(probe_block[0] && pf_line[4:0] == block_set)
                    && (|f_idle) && (!fill_hold || two_idle) && !s1_valid && !s2_valid;

  assign upd_ready = upd_start;

  always_comb begin
    dp_take = '0;
    rq_take = '0;
    tp_take = '0;
    block_take = '0;
    if (fcp_start) begin
      rq_take[1] = 1'b1;
      dp_take[2] = 1'b1;
      tp_take[2] = 1'b1;
    end
    if (fill_direct && fill_on_time) begin
      rq_take[1] = 1'b1;
      dp_take[1] = 1'b1;
      dp_take[2] = 1'b1;
      tp_take[2] = 1'b1;
    end else if (fill_direct && fill_second_late) begin
      rq_take[2] = 1'b1;
      dp_take[1] = 1'b1;
      dp_take[3] = 1'b1;
      tp_take[3] = 1'b1;
    end else if (fill_direct) begin
      rq_take[1] = 1'b1;
      rq_take[2] = 1'b1;
      dp_take[2] = 1'b1;
      dp_take[3] = 1'b1;
      tp_take[3] = 1'b1;
    end
    if (upd_start) begin
      dp_take[0] = 1'b1;
      rq_take[1] = 1'b1;
      dp_take[2] = 1'b1;
    end
    if (wbr_start) begin
      dp_take[0] = 1'b1;
    end
    if (vtag_start) begin
      tp_take[0] = 1'b1;
    end
    if (pf_start) begin
      tp_take[1] = 1'b1;
    end
    if (probe_start) begin
      tp_take[1] = 1'b1;
      dp_take[3] = 1'b1;
      if (probe_op == OP_INC) begin
        rq_take[4] = 1'b1;
        dp_take[5] = 1'b1;
        // Later probes of this set must read the entry after this write
        block_take[1] = 1'b1;
        block_take[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_busy <= '0;
      rq_busy <= '0;
      tp_busy <= '0;
      probe_block <= '0;
    end else begin
      dp_busy <= (dp_busy | dp_take) >> 1;
      rq_busy <= (rq_busy | rq_take) >> 1;
      tp_busy <= (tp_busy | tp_take) >> 1;
      probe_block <= (probe_block | block_take) >> 1;
      if (block_take[1]) begin
        block_set <= probe_set;
      end
    end
  end

  // Probe pipeline registers
  logic       probe_pipe_en;
  logic [2:0] probe_pipe_clk;

  // The first stage loads whenever the lookup has a candidate, launched or not, so the gate
  // enable does not wait for the launch decision
  assign probe_pipe_en = probe_load | pf_start | s1_valid | s2_valid | s3_valid | s4_any | s5_any | s6_any;

  // Three gates on the same enable: stage 1, stage 2, and stages 3 to 7
  for (genvar g = 0; g < 3; g++) begin : g_probe_part
    ime_clock_gate u_probe_cg (
      .clk     (clk),
      .en      (probe_pipe_en),
      .test_en (test_en),
      .gclk    (probe_pipe_clk[g])
    );
  end

  always_ff @(posedge probe_pipe_clk[0]) begin
    if (pf_start) begin
      s1_op <= OP_PREFETCH;
      s1_set <= pf_line[4:0];
      s1_line <= pf_line;
      s1_pf <= 1'b1;
      s1_pinany <= 1'b0;
      s1_held <= 1'b0;
      s1_word <= '0;
    end else begin
      s1_op <= probe_op;
      s1_set <= probe_set;
      s1_line <= {4'd0, probe_addr[39:4]};
      s1_pf <= 1'b0;
      s1_pinany <= probe_pinany;
      s1_held <= probe_held;
      s1_word <= probe_addr[3:0];
    end
  end

  always_ff @(posedge probe_pipe_clk[1]) begin
    s2_op <= s1_op;
    s2_pinany <= s1_pinany;
    s2_held <= s1_held;
    s2_set <= s1_set;
    s2_tag <= s1_meta[39:5];
    s2_word <= s1_word;
  end

  always_ff @(posedge probe_pipe_clk[2]) begin
    s3_op <= s2_op;
    s3_set <= s2_set;
    s3_word <= s2_word;
    s4_way <= s3_way;
    s4_set <= s3_set;
    s4_word <= s3_word;
    s5_way <= s4_way;
    s5_set <= s4_set;
    s5_word <= s4_word;
    s6_set <= s5_set;
    s7_set <= s6_set;
    s6_way <= s5_way;
    s7_way <= s6_way;
  end

  // Hit: tag macro output against the probe tag
  logic hit0;
  logic hit1;

  assign hit0 = valid[0][s2_set] && !filling[0][s2_set] && (tag_rdata[0][34:0] == s2_tag);
  assign hit1 = valid[1][s2_set] && !filling[1][s2_set] && (tag_rdata[1][34:0] == s2_tag);

  // Pin refusal (tag cache): a write context that is not the oldest one waiting for its lookup
  // may not pin a way while the set's other way is pinned or being pinned; it then sees a miss
  // without a fill. So a set never has both ways pinned by contexts younger than the oldest
  // one, which could then never get its line. A pin reaches the pinned vector by stage 7.
  logic pin_other0;
  logic pin_other1;
  logic pin_refuse;

  always_comb begin
    pin_other0 = pinned[{s2_set, 1'b0}];
    pin_other1 = pinned[{s2_set, 1'b1}];
    if (s3_valid && s3_op == OP_PIN && s3_hit && s3_set == s2_set) begin
      if (s3_way) pin_other1 = 1'b1; else pin_other0 = 1'b1;
    end
    if (sp_pin[4] && s4_set == s2_set) begin
      if (s4_way) pin_other1 = 1'b1; else pin_other0 = 1'b1;
    end
    if (sp_pin[5] && s5_set == s2_set) begin
      if (s5_way) pin_other1 = 1'b1; else pin_other0 = 1'b1;
    end
    if (sp_pin[6] && s6_set == s2_set) begin
      if (s6_way) pin_other1 = 1'b1; else pin_other0 = 1'b1;
    end
    if (sp_pin[7] && s7_set == s2_set) begin
      if (s7_way) pin_other1 = 1'b1; else pin_other0 = 1'b1;
    end
    pin_refuse = (KIND == 1) && s2_valid && (s2_op == OP_PIN) && !s2_pinany
                 && ((hit0 && pin_other1) || (hit1 && pin_other0));
  end

  always_ff @(posedge probe_pipe_clk[2]) begin
    s3_hit <= (hit0 | hit1) && !pin_refuse;
    s3_pinwait <= pin_refuse;
    s3_way <= hit1;
  end

  assign probe_pinwait = s3_pinwait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_pin <= '0;
    end else begin
      sp_pin[4] <= s3_valid && probe_go && s3_hit && (s3_op == OP_PIN);
      sp_pin[5] <= sp_pin[4];
      sp_pin[6] <= sp_pin[5];
      sp_pin[7] <= sp_pin[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_any <= 1'b0;
      s5_any <= 1'b0;
      s6_any <= 1'b0;
      s7_any <= 1'b0;
      s4_mod <= 1'b0;
      s5_mod <= 1'b0;
      s6_mod <= 1'b0;
      s7_mod <= 1'b0;
      s4_inc <= 1'b0;
      s5_inc <= 1'b0;
    end else begin
      s4_any <= s3_valid;
      s5_any <= s4_any;
      s6_any <= s5_any;
      s7_any <= s6_any;
      s4_mod <= s3_mod;
      s5_mod <= s4_mod;
      s6_mod <= s5_mod;
      s7_mod <= s6_mod;
      s1_valid <= probe_start | pf_start;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid && probe_go && s3_hit && (s3_op != OP_PIN);
      // Only the counter cache increments, and the constant takes the adder off the tag cache's writes
      s4_inc <= (KIND == 0) && s3_valid && probe_go && s3_hit && (s3_op == OP_INC);
      s5_inc <= s4_inc;
    end
  end

  assign probe_hit = s3_hit;
  assign probe_fetch = s3_fetch;
  assign probe_pos = {s3_set, s3_way, s3_word};

  // Word select after the data read
  logic [255:0] s4_rdata;
  logic         rd_way_q;
  logic [255:0] rd_bus;

  // At most one data macro is read in a cycle, so one way select serves every reader
  always_ff @(posedge clk) begin
    if (s3_valid && probe_go && s3_hit && (s3_op != OP_PIN)) begin
      rd_way_q <= s3_way;
    end else if (upd_start) begin
      rd_way_q <= upd_pos[4];
    end else if (wbr_start) begin
      rd_way_q <= wbr_flush ? w_index[0] : f_way[wbr_slot];
    end
  end

  assign rd_bus = rd_way_q ? data_rdata[1] : data_rdata[0];
  logic [31:0]  s4_word_value;

  assign s4_rdata = rd_bus;
  assign s4_word_value = s4_rdata[32 * s4_word[2:0] +: 32];

  logic word_clk;

  ime_clock_gate u_word_cg (
    .clk     (clk),
    .en      (s4_valid),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    res_word <= s4_word_value;
  end

  assign probe_word = res_word;

  // Read-modify-write register: increments, tag updates and fill copies
  logic        rq_load;
  logic [255:0] rq_next;

  always_comb begin
    rq_load = 1'b0;
    rq_next = s4_rdata;
    if (s4_inc) begin
      rq_load = 1'b1;
      rq_next = s4_rdata;
    end
    if (u1_valid) begin
      rq_load = 1'b1;
      rq_next = rd_bus;
    end
    if (fcp_cap_pending) begin
      rq_load = 1'b1;
      rq_next = wb_rdata;
    end
    if (fill_load_now || fill_direct_second) begin
      rq_load = 1'b1;
      rq_next = fill_arrive_data;
    end
    if (fill_first_late || fill_second_from_late) begin
      rq_load = 1'b1;
      rq_next = fill_late_data;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_rq_quarter
    logic        quarter_clk;
    logic [63:0] quarter_q;

    ime_clock_gate u_rq_cg (
      .clk     (clk),
      .en      (rq_load),
      .test_en (test_en),
      .gclk    (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter_q <= rq_next[64*g +: 64];
    end

    assign rq[64*g +: 64] = quarter_q;
  end

  // Word replacement for increments (the lost-write mark, all ones, stays) and tag updates
  logic [2:0]   mod_word;
  logic [31:0]  inc_old;
  logic [31:0]  mod_value;
  logic [255:0] mod_line;

  assign mod_word = s5_inc ? s5_word[2:0] : u_pos[2:0];
  assign inc_old = rq[32 * s5_word[2:0] +: 32];

  always_comb begin
    if (s5_inc) begin
      mod_value = (inc_old == 32'hFFFF_FFFF) ? inc_old : inc_old + 32'd1;
    end else begin
      mod_value = u_value;
    end
    // Word select by a loop with constant slices: a slice at a variable offset on the left
    // lost the value in the open synthesis front end used by sign-off.
    mod_line = rq;
    for (int w = 0; w < 8; w++) begin
      if ((s5_inc || u2_valid) && mod_word == w[2:0]) begin
        mod_line[32 * w +: 32] = mod_value;
      end
    end
  end

  // Tag update pipeline
  // Only the tag cache takes updates
  if (KIND == 1) begin : g_update
    logic upd_clk;

    ime_clock_gate u_upd_cg (
      .clk     (clk),
      .en      (upd_start),
      .test_en (test_en),
      .gclk    (upd_clk)
    );

    always_ff @(posedge upd_clk) begin
      u_pos <= upd_pos;
      u_value <= upd_value;
    end
  end else begin : g_no_update
    assign u_pos = '0;
    assign u_value = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
    end else begin
      u1_valid <= upd_start;
      u2_valid <= u1_valid;
    end
  end

  // Fill copy tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcp_cap_pending <= 1'b0;
      fcp_wr_pending <= 1'b0;
    end else begin
      fcp_cap_pending <= fcp_start;
      fcp_wr_pending <= fcp_cap_pending || fill_load_now || fill_direct_second || fill_first_late
                        || fill_second_from_late;
    end
  end

  always_ff @(posedge clk) begin
    if (fcp_start) begin
      fcp_cap_slot <= fcp_slot;
      fcp_cap_beat <= f_beat[fcp_slot];
    end
    if (fcp_cap_pending) begin
      fcp_wr_slot <= fcp_cap_slot;
      fcp_wr_beat <= fcp_cap_beat;
    end
    if (fill_load_now) begin
      fcp_wr_slot <= fill_arrive_slot;
      fcp_wr_beat <= 1'b0;
    end
    if (fill_first_late) begin
      fcp_wr_slot <= fill_direct_slot;
      fcp_wr_beat <= 1'b0;
    end
    if (fill_direct_second || fill_second_from_late) begin
      fcp_wr_slot <= fill_direct_slot;
      fcp_wr_beat <= 1'b1;
    end
  end

  // Write-back reads and victim tag reads complete one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vtag_pending <= 1'b0;
      wbk_read_pending <= 1'b0;
    end else begin
      vtag_pending <= vtag_start;
      wbk_read_pending <= wbr_start;
    end
  end

  always_ff @(posedge clk) begin
    if (vtag_start) begin
      vtag_owner_flush <= vtag_flush;
      vtag_owner_slot <= vtag_slot;
      vtag_way <= vtag_flush ? w_index[0] : f_way[vtag_slot];
    end
  end

  assign wbk_beat_valid = wbk_read_pending;
  assign wbk_beat_data = rd_bus;

  // Macro port drive
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      data_ce[w] = 1'b0;
      data_we[w] = 1'b0;
      data_addr[w] = '0;
      data_wdata[w] = mod_line;
      tag_ce[w] = 1'b0;
      tag_we[w] = 1'b0;
      tag_addr[w] = s1_set;
      tag_wdata[w] = '0;
    end

    // Probe tag read
    if (s1_valid) begin
      tag_ce[0] = 1'b1;
      tag_ce[1] = 1'b1;
      tag_addr[0] = s1_set;
      tag_addr[1] = s1_set;
    end

    // Victim tag read
    if (vtag_start) begin
      for (int w = 0; w < 2; w++) begin
        tag_ce[w] = 1'b1;
        tag_addr[w] = vtag_flush ? w_index[5:1] : f_set[vtag_slot];
      end
    end

    // Fill tag write with the second beat
    if (fcp_wr_pending && fcp_wr_beat) begin
      for (int w = 0; w < 2; w++) begin
        if (w[0] == f_way[fcp_wr_slot]) begin
          tag_ce[w] = 1'b1;
          tag_we[w] = 1'b1;
          tag_addr[w] = f_set[fcp_wr_slot];
          tag_wdata[w] = {11'd0, f_tag[fcp_wr_slot]};
        end
      end
    end

    // Probe data read of the hit way
    if (s3_valid && probe_go && s3_hit && (s3_op != OP_PIN)) begin
      data_ce[s3_way] = 1'b1;
      data_addr[s3_way] = {s3_set, s3_word[3]};
    end

    // Increment write
    if (s5_inc) begin
      data_ce[s5_way] = 1'b1;
      data_we[s5_way] = 1'b1;
      data_addr[s5_way] = {s5_set, s5_word[3]};
    end

    // Tag update read and write
    if (upd_start) begin
      data_ce[upd_pos[4]] = 1'b1;
      data_addr[upd_pos[4]] = {upd_pos[9:5], upd_pos[3]};
    end
    if (u2_valid) begin
      data_ce[u_pos[4]] = 1'b1;
      data_we[u_pos[4]] = 1'b1;
      data_addr[u_pos[4]] = {u_pos[9:5], u_pos[3]};
    end

    // Write-back data read
    if (wbr_start) begin
      if (wbr_flush) begin
        data_ce[w_index[0]] = 1'b1;
        data_addr[w_index[0]] = {w_index[5:1], w_beat};
      end else begin
        data_ce[f_way[wbr_slot]] = 1'b1;
        data_addr[f_way[wbr_slot]] = {f_set[wbr_slot], f_beat[wbr_slot]};
      end
    end

    // Fill copy write
    if (fcp_wr_pending) begin
      data_ce[f_way[fcp_wr_slot]] = 1'b1;
      data_we[f_way[fcp_wr_slot]] = 1'b1;
      data_addr[f_way[fcp_wr_slot]] = {f_set[fcp_wr_slot], fcp_wr_beat};
    end
  end

  // Miss handling: start a fill unless one is already fetching this line
  logic miss_seen;
  logic miss_dup;
  logic miss_slot_free;
  logic [1:0] miss_slot;
  logic miss_take;
  logic [4:0] hold_set;
  logic two_idle;
  logic miss_held_back;

  assign hold_set = cfg_base[4:0] + fill_hold_line;
  assign two_idle = (f_idle[0] && f_idle[1]) || (f_idle[0] && f_idle[2]) || (f_idle[1] && f_idle[2]);
  assign miss_held_back = fill_hold && !s2_held && (s2_set == hold_set || !two_idle);

  always_comb begin
    miss_seen = s2_valid && !(hit0 | hit1);
    miss_dup = 1'b0;
    for (int f = 0; f < FILLS; f++) begin
      if (f_state[f] != F_IDLE && f_tag[f] == s2_tag && f_set[f] == s2_set) begin
        miss_dup = 1'b1;
      end
    end
    miss_slot_free = |f_idle;
    miss_slot = first_idle;
    miss_take = miss_seen && !miss_dup && miss_slot_free && !miss_held_back;
  end

  // Whether the probe's miss started a fill, for the lookup's hold
  always_ff @(posedge probe_pipe_clk[2]) begin
    s3_fetch <= miss_take;
  end

  logic        pf_demand;
  logic        pf_touch;
  logic [39:0] s2_line;

  // A touch clears its way's mark a cycle later, which keeps the tag compare off the state gates. Until
  // then the mark reads as cleared, so a second probe of the line does not count as a touch.
  logic       touch_q;
  logic       touch_way_q;
  logic [4:0] touch_set_q;
  logic [1:0] pf_live;

  assign pf_live[0] = pf_way[0][s2_set] && !(touch_q && !touch_way_q && touch_set_q == s2_set);
  assign pf_live[1] = pf_way[1][s2_set] && !(touch_q && touch_way_q && touch_set_q == s2_set);

  assign s2_line = {s2_tag, s2_set};
  assign pf_demand = miss_seen && (s2_op != OP_PREFETCH);
  assign pf_touch = s2_valid && (s2_op != OP_PREFETCH) && ((hit0 && pf_live[0]) || (hit1 && pf_live[1]));

  logic        pf_en;
  logic        pf_clk;
  // A demand miss that follows one on the line before, or on another word of the same line,
  // starts a stream three lines deep; any other takes only the next line, so a stride does not
  // fill the cache with unused lines. The second case finds a stream while its first line is
  // still on its way.
  logic        pfq_demand;
  logic        pfq_touch;
  logic [39:0] pfq_line;
  logic [7:0]  pfq_low;
  logic [3:0]  pfq_word;
  logic [7:0]  last_miss;
  logic [3:0]  last_word;
  logic        pfq_stream;
  logic        pfq_clk;

  // Triggers are registered first, which keeps the tag compare off the prefetch address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfq_demand <= 1'b0;
      pfq_touch <= 1'b0;
      touch_q <= 1'b0;
    end else begin
      pfq_demand <= pf_demand;
      pfq_touch <= pf_touch;
      touch_q <= pf_touch;
    end
  end

  ime_clock_gate u_pfq_cg (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (test_en),
    .gclk    (pfq_clk)
  );

  always_ff @(posedge pfq_clk) begin
    touch_way_q <= hit1;
    touch_set_q <= s2_set;
    pfq_line <= s2_line + 40'd1;
    pfq_low <= s2_line[7:0];
    pfq_word <= s2_word;
  end

  assign pf_en = !rst_n || pfq_demand || pfq_touch || pf_start;

  ime_clock_gate u_pf_cg (
    .clk     (clk),
    .en      (pf_en),
    .test_en (test_en),
    .gclk    (pf_clk)
  );

  always_ff @(posedge pf_clk) begin
    if (!rst_n) begin
      last_miss <= '0;
      last_word <= '0;
    end else if (pfq_demand) begin
      last_miss <= pfq_low;
      last_word <= pfq_word;
    end
  end

  assign pfq_stream = (pfq_low == last_miss + 8'd1) || (pfq_low == last_miss && pfq_word != last_word);

  always_ff @(posedge pf_clk) begin
    if (!rst_n) begin
      pf_count <= '0;
    end else if (pf_count == 2'd0 && pfq_demand) begin
      pf_count <= pfq_stream ? 2'd3 : 2'd1;
      pf_line <= pfq_line;
    end else if (pf_count == 2'd0 && pfq_touch) begin
      pf_count <= 2'd3;
      pf_line <= pfq_line;
    end else if (pf_start) begin
      pf_count <= pf_count - 2'd1;
      pf_line <= pf_line + 40'd1;
    end
  end

  // Fill slot state machines
  logic wbk_req_flush;
  logic [1:0] wbk_req_slot;

  always_comb begin
    wbk_valid = 1'b0;
    wbk_addr = '0;
    wbk_req_flush = 1'b0;
    wbk_req_slot = '0;
    // The victim tag lands one cycle after its read, so a request waits for it
    for (int f = 0; f < FILLS; f++) begin
      if (!wbk_valid && f_state[f] == F_WBREQ && !vtag_pending) begin
        wbk_valid = 1'b1;
        wbk_addr = {f_vtag[f], f_set[f]};
        wbk_req_slot = 2'(f);
      end
    end
    if (!wbk_valid && w_state == W_WBREQ && !vtag_pending) begin
      wbk_valid = 1'b1;
      wbk_addr = {w_vtag, w_index[5:1]};
      wbk_req_flush = 1'b1;
    end
  end

  logic [1:0] fcmd_slot;
  logic wbk_unsent;

  // A fill command waits while a write-back of this cache is not yet granted (M-10). The victim may be
  // the line it fetches, and fill commands do not need the line buffer, so the fill could pass it.
  assign wbk_unsent = |f_unsent;

  always_comb begin
    fcmd_valid = 1'b0;
    fcmd_addr = '0;
    fcmd_id = '0;
    fcmd_slot = '0;
    for (int f = 0; f < FILLS; f++) begin
      if (!fcmd_valid && f_state[f] == F_CMD && !wbk_unsent) begin
        fcmd_valid = 1'b1;
        fcmd_addr = {f_tag[f], f_set[f]};
        fcmd_id = 8'(FILL_ID_BASE + f);
        fcmd_slot = 2'(f);
      end
    end
  end

  logic fill_state_en;

  // The gate opens for every probe at stage 2 rather than for its miss, which keeps the tag compare off
  // the gate's enable
  assign fill_state_en = !rst_n || s2_valid || !(&f_idle) || fill_parked_valid;

  // One gate for each fill slot, all on the same enable
  for (genvar f = 0; f < FILLS; f++) begin : g_fill_slot
    logic        slot_clk;
    fill_state_t state_q;
    logic        parked_q;
    logic        beat_q;
    logic [34:0] tag_q;
    logic [4:0]  set_q;
    logic        pf_q;
    logic        way_q;

    ime_clock_gate u_fill_cg (
      .clk     (clk),
      .en      (fill_state_en),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        state_q <= F_IDLE;
        parked_q <= 1'b0;
        beat_q <= 1'b0;
      end else begin
        if (fill_parked_valid && fill_parked_slot == 2'(f)) begin
          parked_q <= 1'b1;
        end
        case (state_q)
          F_IDLE: begin
            if (miss_take && miss_slot == 2'(f)) begin
              state_q <= F_VICTIM;
              tag_q <= s2_tag;
              set_q <= s2_set;
              pf_q <= (s2_op == OP_PREFETCH);
              parked_q <= 1'b0;
            end
          end
          F_VICTIM: begin
            if (victim_start && victim_slot == 2'(f)) begin
              way_q <= victim_way[f];
              beat_q <= 1'b0;
              if (valid[victim_way[f]][set_q] && dirty[victim_way[f]][set_q]) begin
                state_q <= F_VTAG;
              end else begin
                state_q <= F_CMD;
              end
            end
          end
          F_VTAG: begin
            if (vtag_start && !vtag_flush && vtag_slot == 2'(f)) begin
              state_q <= F_WBREQ;
            end
          end
          F_WBREQ: begin
            if (wbk_ready && !wbk_req_flush && wbk_req_slot == 2'(f)) begin
              state_q <= F_WBREAD;
            end
          end
          F_WBREAD: begin
            if (wbr_start && !wbr_flush && wbr_slot == 2'(f)) begin
              beat_q <= !beat_q;
              if (beat_q) begin
                state_q <= F_CMD;
              end
            end
          end
          F_CMD: begin
            if (fcmd_ready && fcmd_slot == 2'(f)) begin
              state_q <= F_WAIT;
            end
          end
          F_WAIT: begin
            if (fcp_wr_pending && fcp_wr_beat && fcp_wr_slot == 2'(f)) begin
              state_q <= F_IDLE;
            end else if (parked_q || (fill_parked_valid && fill_parked_slot == 2'(f))) begin
              state_q <= F_COPY;
              beat_q <= 1'b0;
            end
          end
          F_COPY: begin
            if (fcp_start && fcp_slot == 2'(f)) begin
              beat_q <= !beat_q;
            end
            if (fcp_wr_pending && fcp_wr_beat && fcp_wr_slot == 2'(f)) begin
              state_q <= F_IDLE;
            end
          end
          default: begin
            state_q <= F_IDLE;
          end
        endcase
      end
    end

    assign f_state[f] = state_q;
    assign f_beat[f] = beat_q;
    assign f_parked[f] = parked_q;
    assign f_tag[f] = tag_q;
    assign f_set[f] = set_q;
    assign f_pf[f] = pf_q;
    assign f_way[f] = way_q;
  end

  // Victim tags come back one cycle after their read
  // One gate for each owner: the fill slots and the flush walk
  for (genvar f = 0; f < FILLS; f++) begin : g_vtag_slot
    logic        slot_clk;
    logic        slot_load;
    logic [34:0] vtag_q;

    assign slot_load = vtag_pending && !vtag_owner_flush && (vtag_owner_slot == 2'(f));

    ime_clock_gate u_vtag_cg (
      .clk     (clk),
      .en      (slot_load),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        vtag_q <= tag_rdata[vtag_way][34:0];
      end
    end

    assign f_vtag[f] = vtag_q;
  end

  logic w_vtag_clk;

  ime_clock_gate u_vtag_cg (
    .clk     (clk),
    .en      (vtag_pending && vtag_owner_flush),
    .test_en (test_en),
    .gclk    (w_vtag_clk)
  );

  always_ff @(posedge w_vtag_clk) begin
    if (vtag_pending && vtag_owner_flush) begin
      w_vtag <= tag_rdata[vtag_way][34:0];
    end
  end

  assign fill_done = fcp_wr_pending && fcp_wr_beat;

  logic prot_clk;

  ime_clock_gate u_prot_cg (
    .clk     (clk),
    .en      (!rst_n || fill_done || (|prot_live)),
    .test_en (test_en),
    .gclk    (prot_clk)
  );

  always_ff @(posedge prot_clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FILLS; f++) begin
        prot_valid[f] <= 1'b0;
      end
    end else begin
      for (int f = 0; f < FILLS; f++) begin
        if (fill_done && fcp_wr_slot == 2'(f)) begin
          prot_valid[f] <= 1'b1;
          prot_set[f] <= f_set[f];
          prot_way[f] <= f_way[f];
          prot_time[f] <= 5'(PROTECT);
        end else if (prot_valid[f]) begin
          prot_time[f] <= prot_time[f] - 5'd1;
          if (prot_time[f] == 5'd0) begin
            prot_valid[f] <= 1'b0;
          end
        end
      end
    end
  end
  assign fills_active = !(&f_idle);

  // Flush walker: write back every way that is dirty when the walk reaches it. Fills, probes and
  // updates go on meanwhile. A way whose victim write-back has not been granted yet is waited for,
  // so that the walk ends only after every dirty line it passed has a granted write-back.
  logic w_valid_way;
  logic w_filling_way;
  logic w_dirty_way;

  assign w_valid_way = valid[w_index[0]][w_index[5:1]] && !filling[w_index[0]][w_index[5:1]];
  assign w_filling_way = filling[w_index[0]][w_index[5:1]];
  assign w_dirty_way = dirty[w_index[0]][w_index[5:1]];

  logic walk_clk;

  ime_clock_gate u_walk_cg (
    .clk     (clk),
    .en      (!rst_n || flush_start || (w_state != W_IDLE)),
    .test_en (test_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      w_state <= W_IDLE;
      w_index <= '0;
      w_beat <= 1'b0;
    end else begin
      case (w_state)
        W_IDLE: begin
          if (flush_start) begin
            w_state <= W_CHECK;
            w_index <= '0;
          end
        end
        W_CHECK: begin
          // A victim start in this cycle was chosen before the way was held
          if (!w_dirty_way || !(w_valid_way || w_filling_way)) begin
            w_state <= W_NEXT;
          end else if (w_valid_way && !victim_start) begin
            w_state <= W_VTAG;
          end
        end
        W_VTAG: begin
          if (vtag_start && vtag_flush) begin
            w_state <= W_WBREQ;
          end
        end
        W_WBREQ: begin
          if (wbk_ready && wbk_req_flush) begin
            w_state <= W_WBREAD;
            w_beat <= 1'b0;
          end
        end
        W_WBREAD: begin
          if (wbr_start && wbr_flush) begin
            w_beat <= !w_beat;
            if (w_beat) begin
              w_state <= W_NEXT;
            end
          end
        end
        W_NEXT: begin
          w_index <= w_index + 6'd1;
          if (w_index == 6'd63) begin
            w_state <= W_IDLE;
          end else begin
            w_state <= W_CHECK;
          end
        end
        default: begin
          w_state <= W_IDLE;
        end
      endcase
    end
  end

  assign flush_busy = (w_state != W_IDLE);

  // Line state updates
  logic state_en;

  assign state_en = !rst_n || (s3_valid && probe_go) || victim_start || fill_done || s5_inc || u2_valid || touch_q
                    || (wbk_ready && wbk_valid);

  // Five gates on the same enable, one for each field
  logic [4:0] state_clk;

  for (genvar g = 0; g < 5; g++) begin : g_state_field
    ime_clock_gate u_state_cg (
      .clk     (clk),
      .en      (state_en),
      .test_en (test_en),
      .gclk    (state_clk[g])
    );
  end

  // Valid
  always_ff @(posedge state_clk[0]) begin
    if (!rst_n) begin
      valid[0] <= '0;
      valid[1] <= '0;
    end else begin
      if (victim_start) begin
        valid[victim_way[victim_slot]][f_set[victim_slot]] <= 1'b0;
      end
      if (fill_done) begin
        valid[f_way[fcp_wr_slot]][f_set[fcp_wr_slot]] <= 1'b1;
      end
    end
  end

  // Dirty. The line stays dirty if written during its own write-back, so clear at the grant
  always_ff @(posedge state_clk[1]) begin
    if (!rst_n) begin
      dirty[0] <= '0;
      dirty[1] <= '0;
    end else begin
      if (wbk_ready && wbk_valid) begin
        if (wbk_req_flush) begin
          dirty[w_index[0]][w_index[5:1]] <= 1'b0;
        end else begin
          dirty[f_way[wbk_req_slot]][f_set[wbk_req_slot]] <= 1'b0;
        end
      end
      if (s5_inc) begin
        dirty[s5_way][s5_set] <= 1'b1;
      end
      if (u2_valid) begin
        dirty[u_pos[4]][u_pos[9:5]] <= 1'b1;
      end
      if (fill_done) begin
        dirty[f_way[fcp_wr_slot]][f_set[fcp_wr_slot]] <= 1'b0;
      end
    end
  end

  // Filling
  always_ff @(posedge state_clk[2]) begin
    if (!rst_n) begin
      filling[0] <= '0;
      filling[1] <= '0;
    end else begin
      if (victim_start) begin
        filling[victim_way[victim_slot]][f_set[victim_slot]] <= 1'b1;
      end
      if (fill_done) begin
        filling[f_way[fcp_wr_slot]][f_set[fcp_wr_slot]] <= 1'b0;
      end
    end
  end

  // Replacement order
  always_ff @(posedge state_clk[3]) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (s3_valid && probe_go && s3_hit) begin
        lru[s3_set] <= !s3_way;
      end
      if (fill_done) begin
        lru[f_set[fcp_wr_slot]] <= !f_way[fcp_wr_slot];
      end
    end
  end

  // Prefetched, not yet touched
  always_ff @(posedge state_clk[4]) begin
    if (!rst_n) begin
      pf_way[0] <= '0;
      pf_way[1] <= '0;
    end else begin
      if (touch_q) begin
        pf_way[touch_way_q][touch_set_q] <= 1'b0;
      end
      if (fill_done) begin
        pf_way[f_way[fcp_wr_slot]][f_set[fcp_wr_slot]] <= f_pf[fcp_wr_slot];
      end
    end
  end

  assign idle = (pf_count == 2'd0) && (&f_idle) && (w_state == W_IDLE)
                && !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_inc && !u1_valid && !u2_valid;

  // Checked only once a reset has acted, so a random start state is never judged
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A line is never held in both ways
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && s2_valid) begin
      assert (!(hit0 && hit1));
    end
  end

endmodule
