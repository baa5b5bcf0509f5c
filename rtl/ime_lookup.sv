// Lookup pipeline: job table, metadata probes and keystream issue.
// Reads from the intake and merge reads and drains from the write buffer wait in an
// 8-entry job table. A ready job probes both caches at once; when both hit, the counter
// (and for a read the stored tag) comes back five cycles later, the key is read and the
// five counter blocks enter the keystream lanes. A job that misses stays in the table
// until a fill of the cache it missed completes, so later jobs to other lines go on. A job that
// keeps missing because other jobs' fills evict its lines takes its set to itself until it hits.
module ime_lookup
  import ime_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Read jobs from the intake
  input  logic         rd_job_valid,
  output logic         rd_job_ready,
  input  logic [39:0]  rd_job_addr,
  input  logic [5:0]   rd_job_key,
  input  logic [5:0]   rd_job_slot,
  input  logic [11:0]  rd_job_feid,
  input  logic         rd_job_wait,
  input  logic [6:0]   rd_job_wait_line,

  // Merge reads and drains from the write buffer
  input  logic         wb_job_valid,
  output logic         wb_job_ready,
  input  logic         wb_job_merge,
  input  logic [39:0]  wb_job_addr,
  input  logic [5:0]   wb_job_key,
  input  logic [5:0]   wb_job_slot,

  // Reads in the table that a new write line of the intake's address must let go first
  input  logic [39:0]  war_addr,
  output logic [7:0]   war_entries,
  output logic [7:0]   job_valid,

  input  logic [31:0]  line_free_vec,
  input  logic         pin_first_valid,
  input  logic [5:0]   pin_first_slot,

  // Lookup hold, to both caches
  output logic         fill_hold,
  output logic [4:0]   fill_hold_line,
  output logic         probe_held,

  // Counter cache
  output logic         ctr_probe_valid,
  output logic         probe_load,
  output logic [1:0]   ctr_probe_op,
  output logic [39:0]  ctr_probe_addr,
  input  logic         ctr_probe_ready,
  input  logic         ctr_probe_hit,
  input  logic         ctr_probe_fetch,
  output logic         ctr_probe_go,
  input  logic [31:0]  ctr_probe_word,
  input  logic         ctr_fill_done,
  input  logic         ctr_fills_active,

  // Tag cache
  output logic         mac_probe_valid,
  output logic [1:0]   mac_probe_op,
  output logic         mac_probe_pinany,
  output logic [39:0]  mac_probe_addr,
  input  logic         mac_probe_ready,
  input  logic         mac_probe_hit,
  input  logic         mac_probe_fetch,
  input  logic         mac_probe_pinwait,
  input  logic [9:0]   mac_probe_pos,
  output logic         mac_probe_go,
  input  logic [31:0]  mac_probe_word,
  input  logic         mac_fill_done,
  input  logic         mac_fills_active,

  // Key store, encryption and MAC keys
  output logic         k0_rd,
  output logic [5:0]   k0_id,
  input  logic [127:0] k0_enc,
  input  logic [127:0] k0_mac,

  // Keystream lanes
  output logic         ks_in_valid,
  input  logic         ks_in_ready,
  output logic [127:0] ks_in_block,
  output logic [127:0] ks_in_key,
  output logic [15:0]  ks_in_tag,
  input  logic         ks_out_valid,
  input  logic [127:0] ks_out_block,
  input  logic [15:0]  ks_out_tag,

  // Read commands (front-end reads and merge reads)
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [39:0]  cmd_addr,
  output logic [7:0]   cmd_id,

  // Keystream blocks to the reorder buffer
  output logic         ksw_valid,
  output logic [5:0]   ksw_slot,
  output logic [1:0]   ksw_block,
  output logic [127:0] ksw_data,

  // Pads to the write buffer's mask entries
  output logic         pad_valid,
  output logic [63:0]  pad_data,
  output logic [1:0]   pad_kind,
  output logic [5:0]   pad_slot,
  output logic         pad_lost,

  // Lookup results for drains and merge reads
  output logic         drain_res_valid,
  output logic [5:0]   drain_res_slot,
  output logic         drain_res_refused,
  output logic [9:0]   drain_res_pos,
  output logic         merge_res_valid,

  output logic         evt_sat,
  output logic         ctr_warn_set,
  output logic         idle
);

  localparam int ENTRIES = 8;
  localparam int READ_RESERVE = 2;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;

  localparam logic [1:0] OP_RD = 2'd0;
  localparam logic [1:0] OP_INC = 2'd1;
  localparam logic [1:0] OP_PIN = 2'd2;

  localparam logic [1:0] ST_READY = 2'd0;
  localparam logic [1:0] ST_WAIT_LINE = 2'd1;
  localparam logic [1:0] ST_WAIT_FILL = 2'd2;
  localparam logic [1:0] ST_BUSY = 2'd3;

  localparam int HOLD_MISSES = 3;

  localparam int CREDITS_ISSUE = 5;
  localparam int AQ = CREDITS_ISSUE - 1;

  // Job table
  logic [ENTRIES-1:0] e_valid;
  logic [1:0]  e_state [ENTRIES];
  logic [1:0]  e_kind [ENTRIES];
  logic [39:0] e_addr [ENTRIES];
  logic [5:0]  e_key [ENTRIES];
  logic [5:0]  e_slot [ENTRIES];
  logic [11:0] e_feid [ENTRIES];
  logic [6:0]  e_wait_line [ENTRIES];
  logic        e_miss_ctr [ENTRIES];
  logic        e_miss_mac [ENTRIES];
  logic        e_pinwait [ENTRIES];
  logic [1:0]  e_misses [ENTRIES];

  // Free entries for insertion
  logic [3:0] free_count;
  logic [2:0] free_first;
  logic [2:0] free_second;
  logic       free_first_ok;
  logic       free_second_ok;

  always_comb begin
    free_count = '0;
    free_first = '0;
    free_second = '0;
    free_first_ok = 1'b0;
    free_second_ok = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!e_valid[i]) begin
        free_count = free_count + 4'd1;
        if (free_first_ok && !free_second_ok) begin
          free_second = 3'(i);
          free_second_ok = 1'b1;
        end
        if (!free_first_ok) begin
          free_first = 3'(i);
          free_first_ok = 1'b1;
        end
      end
    end
  end

  // Drains and merge reads may always use the last entries, so reads never lock them out
  logic wb_insert;
  logic rd_insert;
  logic [2:0] wb_entry;
  logic [2:0] rd_entry;

  assign wb_job_ready = free_first_ok;
  assign wb_insert = wb_job_valid && wb_job_ready;
  assign wb_entry = free_first;
  assign rd_job_ready = wb_insert ? (free_count > 4'(READ_RESERVE + 1)) : (free_count > 4'(READ_RESERVE));
  assign rd_insert = rd_job_valid && rd_job_ready;
  assign rd_entry = wb_insert ? free_second : free_first;

  // Write-after-read: the entries holding a read of the intake's address, registered for its act
  // cycle. The write buffer holds a new write line's drain until they have left the table.
  logic [ENTRIES-1:0] war_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      war_match[i] = e_valid[i] && e_kind[i] == KIND_READ && e_addr[i] == war_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      war_entries <= '0;
    end else begin
      war_entries <= war_match;
    end
  end

  assign job_valid = e_valid;

  // Probe launch: the candidate is chosen a cycle ahead, round-robin after the last one, so the
  // launch decision starts from registers
  logic [2:0] cand;
  logic       cand_ok;
  logic [2:0] next_cand;
  logic       next_cand_ok;
  logic [2:0] credits;
  logic       launch;
  logic [ENTRIES-1:0] launch_allow;

  always_comb begin
    next_cand_ok = 1'b0;
    next_cand = cand;
    for (int k = 1; k <= ENTRIES; k++) begin
      logic [2:0] i;
      i = cand + 3'(k);
      if (!next_cand_ok && e_valid[i] && e_state[i] == ST_READY && launch_allow[i]) begin
        next_cand_ok = 1'b1;
        next_cand = i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand <= '0;
      cand_ok <= 1'b0;
    end else begin
      cand <= next_cand;
      cand_ok <= next_cand_ok;
    end
  end

  always_comb begin
    ctr_probe_addr = e_addr[cand];
    mac_probe_addr = e_addr[cand];
    if (e_kind[cand] == KIND_DRAIN) begin
      ctr_probe_op = OP_INC;
      mac_probe_op = OP_PIN;
    end else begin
      ctr_probe_op = OP_RD;
      mac_probe_op = OP_RD;
    end
  end

  // Only the oldest write context waiting for its lookup may pin a tag set's second way
  assign mac_probe_pinany = pin_first_valid && (e_slot[cand] == pin_first_slot);

  assign launch = cand_ok && e_valid[cand] && (e_state[cand] == ST_READY) && ctr_probe_ready && mac_probe_ready
                  && (credits != 3'd0);
  assign ctr_probe_valid = launch;
  assign probe_load = cand_ok;
  assign mac_probe_valid = launch;


  // Stage tracking of launched jobs
  logic [5:1] st_valid;
  logic [2:0] st_index [1:5];
  logic [9:0] s4_pos;
  logic [9:0] s5_pos;
  logic [1:0] s5_kind;
  logic [5:0] s5_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= '0;
    end else begin
      st_valid[1] <= launch;
      st_valid[2] <= st_valid[1];
      st_valid[3] <= st_valid[2];
      st_valid[4] <= st_valid[3] && ctr_probe_hit && mac_probe_hit;
      st_valid[5] <= st_valid[4];
    end
  end

  logic stage_clk;

  ime_clock_gate u_stage_cg (
    .clk     (clk),
    .en      (launch | (|st_valid)),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    st_index[1] <= cand;
    st_index[2] <= st_index[1];
    st_index[3] <= st_index[2];
    st_index[4] <= st_index[3];
    st_index[5] <= st_index[4];
    s4_pos <= mac_probe_pos;
    s5_pos <= s4_pos;
  end

  // The stage gate's clock arrives late, so these launch from the ungated clock
  always_ff @(posedge clk) begin
    if (st_valid[4]) begin
      s5_kind <= e_kind[st_index[4]];
      s5_slot <= e_slot[st_index[4]];
    end
  end

  logic go;

  assign go = st_valid[3] && ctr_probe_hit && mac_probe_hit;
  assign ctr_probe_go = go;
  assign mac_probe_go = go;

  // Results five cycles after launch. The entry's kind and slot are taken a stage early, so the
  // drain result that frees a write line (and wakes the entries that wait for it) starts from
  // registers; a job's payload never changes between launch and its result.
  logic [2:0]  r_index;
  logic [1:0]  r_kind;
  logic [31:0] r_ctr;
  logic        r_saturated;
  logic        r_lost;
  logic        r_to_issue;

  assign r_index = st_index[5];
  assign r_kind = s5_kind;
  assign r_ctr = ctr_probe_word;
  assign r_saturated = (r_ctr[31:1] == 31'h7FFF_FFFF);
  assign r_lost = (r_ctr == 32'hFFFF_FFFF);
  assign r_to_issue = st_valid[5] && !((r_kind != KIND_READ) && r_saturated);

  assign drain_res_valid = st_valid[5] && (r_kind == KIND_DRAIN);
  assign drain_res_slot = s5_slot;
  assign drain_res_refused = r_saturated;
  assign drain_res_pos = s5_pos;
  assign merge_res_valid = st_valid[5] && (r_kind == KIND_MERGE) && r_saturated;
  assign evt_sat = st_valid[5] && (r_kind == KIND_DRAIN) && r_saturated;
  // The new counter has bit 31 set
  assign ctr_warn_set = st_valid[5] && (r_kind == KIND_DRAIN) && !r_saturated && (r_ctr[31] || r_ctr[30:0] == 31'h7FFF_FFFF);

  // Issue queue between the results and the block issuer; with the issuer it holds every credit
  logic [2:0]  aq_count;
  logic [1:0]  aq_wr_ptr;
  logic [1:0]  aq_rd_ptr;
  logic [2:0]  aq_index [AQ];
  logic [31:0] aq_ctr [AQ];
  logic [31:0] aq_tag [AQ];
  logic        aq_lost [AQ];
  logic        aq_pop;

  // One gate an entry
  for (genvar e = 0; e < AQ; e++) begin : g_aq_entry
    logic        entry_clk;
    logic [2:0]  index_q;
    logic [31:0] ctr_q;
    logic [31:0] tag_q;
    logic        lost_q;

    ime_clock_gate u_aq_cg (
      .clk     (clk),
      .en      (r_to_issue && (aq_wr_ptr == 2'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (aq_wr_ptr == 2'(e)) begin
        index_q <= r_index;
        ctr_q <= (r_kind == KIND_DRAIN) ? r_ctr + 32'd1 : r_ctr;
        tag_q <= mac_probe_word;
        lost_q <= (r_kind == KIND_READ) && r_lost;
      end
    end

    assign aq_index[e] = index_q;
    assign aq_ctr[e] = ctr_q;
    assign aq_tag[e] = tag_q;
    assign aq_lost[e] = lost_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aq_count <= '0;
      aq_wr_ptr <= '0;
      aq_rd_ptr <= '0;
    end else begin
      if (r_to_issue) begin
        aq_wr_ptr <= (aq_wr_ptr == 2'(AQ - 1)) ? 2'd0 : aq_wr_ptr + 2'd1;
      end
      if (aq_pop) begin
        aq_rd_ptr <= (aq_rd_ptr == 2'(AQ - 1)) ? 2'd0 : aq_rd_ptr + 2'd1;
      end
      aq_count <= aq_count + {2'd0, r_to_issue} - {2'd0, aq_pop};
    end
  end

  // Block issuer: key read, then five blocks (four encryption, one MAC pad)
  logic        bi_active;
  logic [2:0]  bi_block;
  logic [2:0]  bi_index;
  logic [39:0] bi_addr;
  logic [31:0] bi_ctr;
  logic [31:0] bi_tag;
  logic        bi_lost;
  logic [127:0] key_enc;
  logic [127:0] key_mac;
  logic        key_pending;
  logic        bi_fire;
  logic        bi_last;
  logic        cmd_full;

  assign bi_fire = bi_active && ks_in_ready && !(bi_last && cmd_full);
  assign bi_last = (bi_block == 3'd4);

  // Read the next job's key early enough that its first block follows the current last one
  logic key_read_ok;

  always_comb begin
    key_read_ok = !bi_active || (bi_last && bi_fire);
    if (LANES == 2 && bi_active && bi_block == 3'd3 && bi_fire && !cmd_full) begin
      key_read_ok = 1'b1;
    end
  end

  assign k0_rd = (aq_count != 3'd0) && !key_pending && key_read_ok;
  assign k0_id = e_key[aq_index[aq_rd_ptr]];
  assign aq_pop = key_pending;

  // Key and job move into the issuer together, one cycle after the key read
  // Six gates on the same enable: a half key each, the address, and the counter with the tag
  logic [5:0] bi_load_clk;

  for (genvar g = 0; g < 6; g++) begin : g_bi_load
    ime_clock_gate u_bi_load_cg (
      .clk     (clk),
      .en      (key_pending),
      .test_en (test_en),
      .gclk    (bi_load_clk[g])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_key_half
    logic [63:0] enc_q;
    logic [63:0] mac_q;

    always_ff @(posedge bi_load_clk[h]) begin
      enc_q <= k0_enc[64*h +: 64];
    end

    always_ff @(posedge bi_load_clk[2 + h]) begin
      mac_q <= k0_mac[64*h +: 64];
    end

    assign key_enc[64*h +: 64] = enc_q;
    assign key_mac[64*h +: 64] = mac_q;
  end

  always_ff @(posedge bi_load_clk[4]) begin
    bi_index <= aq_index[aq_rd_ptr];
    bi_addr <= e_addr[aq_index[aq_rd_ptr]];
  end

  always_ff @(posedge bi_load_clk[5]) begin
    bi_ctr <= aq_ctr[aq_rd_ptr];
    bi_tag <= aq_tag[aq_rd_ptr];
    bi_lost <= aq_lost[aq_rd_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pending <= 1'b0;
      bi_active <= 1'b0;
      bi_block <= '0;
    end else begin
      key_pending <= k0_rd;
      if (key_pending) begin
        bi_active <= 1'b1;
        bi_block <= '0;
      end else if (bi_fire) begin
        if (bi_last) begin
          bi_active <= 1'b0;
        end
        bi_block <= bi_block + 3'd1;
      end
    end
  end

  logic [1:0] bi_kind;
  logic [5:0] bi_slot;

  assign bi_kind = e_kind[bi_index];
  assign bi_slot = e_slot[bi_index];

  assign ks_in_valid = bi_fire;
  assign ks_in_block = {bi_addr, bi_ctr, 53'd0, bi_block};
  assign ks_in_key = bi_last ? key_mac : key_enc;
  assign ks_in_tag = {5'd0, bi_kind, bi_slot, bi_block};

  // Credits bound the jobs between launch and the last block, so the issue queue never overflows
  logic credit_return;
  logic credit_return_miss;
  logic credit_return_res;

  assign credit_return_miss = st_valid[3] && !(ctr_probe_hit && mac_probe_hit);
  assign credit_return_res = st_valid[5] && !r_to_issue;
  assign credit_return = bi_fire && bi_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS_ISSUE);
    end else begin
      credits <= credits - {2'd0, launch} + {2'd0, credit_return_miss} + {2'd0, credit_return_res} + {2'd0, credit_return};
    end
  end

  // Read command, pushed once the last block has entered a lane
  logic        cmd_pend;
  logic [39:0] cmd_pend_addr;
  logic [7:0]  cmd_pend_id;
  logic        cmd_load;

  assign cmd_full = cmd_pend && !cmd_ready;
  assign cmd_load = bi_fire && bi_last && (bi_kind != KIND_DRAIN) && !bi_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pend <= 1'b0;
    end else if (cmd_load) begin
      cmd_pend <= 1'b1;
    end else if (cmd_ready) begin
      cmd_pend <= 1'b0;
    end
  end

  logic cmd_clk;

  ime_clock_gate u_cmd_cg (
    .clk     (clk),
    .en      (cmd_load),
    .test_en (test_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_pend_addr <= bi_addr;
    cmd_pend_id <= {2'b00, bi_slot};
  end

  assign cmd_valid = cmd_pend;
  assign cmd_addr = cmd_pend_addr;
  assign cmd_id = cmd_pend_id;

  // Pad queue: what each job's MAC pad needs when it leaves the lanes; the lanes hold at
  // most one job every five cycles, so six entries cover KS_LATENCY up to 25
  localparam int PQ = 6;

  logic [2:0]  pq_wr;
  logic [2:0]  pq_rd;
  logic [1:0]  pq_kind [PQ];
  logic [5:0]  pq_slot [PQ];
  logic [11:0] pq_feid [PQ];
  logic [31:0] pq_tag [PQ];
  logic        pq_lost [PQ];
  logic        pq_push;
  logic        pq_pop;

  assign pq_push = bi_fire && bi_last;
  assign pq_pop = ks_out_valid && (ks_out_tag[2:0] == 3'd4);

  // One gate an entry
  for (genvar e = 0; e < PQ; e++) begin : g_pq_entry
    logic        entry_clk;
    logic [1:0]  kind_q;
    logic [5:0]  slot_q;
    logic [11:0] feid_q;
    logic [31:0] tag_q;
    logic        lost_q;

    ime_clock_gate u_pq_cg (
      .clk     (clk),
      .en      (pq_push && (pq_wr == 3'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (pq_wr == 3'(e)) begin
        kind_q <= bi_kind;
        slot_q <= bi_slot;
        feid_q <= e_feid[bi_index];
        tag_q <= bi_tag;
        lost_q <= bi_lost;
      end
    end

    assign pq_kind[e] = kind_q;
    assign pq_slot[e] = slot_q;
    assign pq_feid[e] = feid_q;
    assign pq_tag[e] = tag_q;
    assign pq_lost[e] = lost_q;
  end

  logic [3:0] pq_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_wr <= '0;
      pq_rd <= '0;
      pq_count <= '0;
    end else begin
      if (pq_push) begin
        pq_wr <= (pq_wr == 3'(PQ - 1)) ? 3'd0 : pq_wr + 3'd1;
      end
      if (pq_pop) begin
        pq_rd <= (pq_rd == 3'(PQ - 1)) ? 3'd0 : pq_rd + 3'd1;
      end
      pq_count <= pq_count + {3'd0, pq_push} - {3'd0, pq_pop};
    end
  end

  // Lane outputs: keystream blocks to the reorder buffer, pads to the mask entries
  assign ksw_valid = ks_out_valid && (ks_out_tag[2:0] != 3'd4);
  assign ksw_slot = ks_out_tag[8:3];
  assign ksw_block = ks_out_tag[1:0];
  assign ksw_data = ks_out_block;

  logic [31:0] pad_word;

  assign pad_word = ks_out_block[31:0];
  assign pad_valid = pq_pop;

  // Queue reads span all 8 pointer values, and the entries past the last one read as zero, so that
  // no read leaves the arrays
  logic [1:0]  kind_by_entry [8];
  logic [5:0]  slot_by_entry [8];
  logic [7:0]  lost_by_entry;
  logic [11:0] feid_by_entry [8];
  logic [31:0] tag_by_entry [8];
  logic [11:0] pad_feid;
  logic [31:0] pad_tag;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      kind_by_entry[q] = '0;
      slot_by_entry[q] = '0;
      feid_by_entry[q] = '0;
      tag_by_entry[q] = '0;
    end
    lost_by_entry = '0;
    for (int q = 0; q < PQ; q++) begin
      kind_by_entry[q] = pq_kind[q];
      slot_by_entry[q] = pq_slot[q];
      lost_by_entry[q] = pq_lost[q];
      feid_by_entry[q] = pq_feid[q];
      tag_by_entry[q] = pq_tag[q];
    end
  end

  assign pad_kind = kind_by_entry[pq_rd];
  assign pad_slot = slot_by_entry[pq_rd];
  assign pad_lost = lost_by_entry[pq_rd];
  assign pad_feid = feid_by_entry[pq_rd];
  assign pad_tag = tag_by_entry[pq_rd];

  always_comb begin
    if (pad_kind == KIND_DRAIN) begin
      pad_data = {32'd0, pad_word};
    end else begin
      pad_data = {20'd0, pad_feid, pad_word ^ pad_tag};
    end
  end

  // Job table updates
  logic               entry_free [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i] = 1'b0;
      if (credit_return_res && r_index == 3'(i)) begin
        entry_free[i] = 1'b1;
      end
      if (bi_fire && bi_last && bi_index == 3'(i)) begin
        entry_free[i] = 1'b1;
      end
    end
  end

  // Payload fields, written only at insertion
  // One gate an entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_table_entry
    logic        entry_clk;
    logic        wb_here;
    logic        rd_here;
    logic [1:0]  kind_q;
    logic [39:0] addr_q;
    logic [5:0]  key_q;
    logic [5:0]  slot_q;
    logic [11:0] feid_q;
    logic [6:0]  wait_line_q;

    assign wb_here = wb_insert && (wb_entry == 3'(i));
    assign rd_here = rd_insert && (rd_entry == 3'(i));

    ime_clock_gate u_table_cg (
      .clk     (clk),
      .en      (wb_here || rd_here),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (wb_here) begin
        kind_q <= wb_job_merge ? KIND_MERGE : KIND_DRAIN;
        addr_q <= wb_job_addr;
        key_q <= wb_job_key;
        slot_q <= wb_job_slot;
        feid_q <= '0;
        wait_line_q <= '0;
      end else if (rd_here) begin
        kind_q <= KIND_READ;
        addr_q <= rd_job_addr;
        key_q <= rd_job_key;
        slot_q <= rd_job_slot;
        feid_q <= rd_job_feid;
        wait_line_q <= rd_job_wait_line;
      end
    end

    assign e_kind[i] = kind_q;
    assign e_addr[i] = addr_q;
    assign e_key[i] = key_q;
    assign e_slot[i] = slot_q;
    assign e_feid[i] = feid_q;
    assign e_wait_line[i] = wait_line_q;
  end

  // Entry state
  logic wake_ctr;
  logic wake_mac;

  assign wake_ctr = ctr_fill_done || !ctr_fills_active;
  assign wake_mac = mac_fill_done || !mac_fills_active;

  logic pin_wake;

  assign pin_wake = |line_free_vec;

  // A miss counts toward the hold only when it starts a fill, so that a job reaches the hold once its
  // lines have been fetched three times. A miss on a line that a fill is still fetching, one that
  // finds every fill slot busy and a refused pin wait without counting, since each ends as the
  // fills and older write contexts finish.
  logic miss_counts;

  assign miss_counts = (!ctr_probe_hit && ctr_probe_fetch) || (!mac_probe_hit && mac_probe_fetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        e_state[i] <= ST_READY;
        e_miss_ctr[i] <= 1'b0;
        e_miss_mac[i] <= 1'b0;
        e_pinwait[i] <= 1'b0;
        e_misses[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (wb_insert && wb_entry == 3'(i)) begin
          e_valid[i] <= 1'b1;
          e_state[i] <= ST_READY;
          e_misses[i] <= '0;
        end else if (rd_insert && rd_entry == 3'(i)) begin
          e_valid[i] <= 1'b1;
          e_misses[i] <= '0;
          if (rd_job_wait && !line_free_vec[rd_job_wait_line[4:0]]) begin
            e_state[i] <= ST_WAIT_LINE;
          end else begin
            e_state[i] <= ST_READY;
          end
        end else if (entry_free[i]) begin
          e_valid[i] <= 1'b0;
        end else begin
          case (e_state[i])
            ST_READY: begin
              if (launch && cand == 3'(i)) begin
                e_state[i] <= ST_BUSY;
              end
            end
            ST_WAIT_LINE: begin
              if (line_free_vec[e_wait_line[i][4:0]]) begin
                e_state[i] <= ST_READY;
              end
            end
            ST_WAIT_FILL: begin
              // A drain refused its pin waits for a write line to retire (its pins go with it)
              if (e_pinwait[i] ? (pin_wake || mac_fill_done)
                               : ((e_miss_ctr[i] && wake_ctr) || (e_miss_mac[i] && wake_mac))) begin
                e_state[i] <= ST_READY;
              end
            end
            default: begin
              // A refused pin is no tag miss. With a counter miss as well, the job waits for the
              // counter fill, since waking on an idle tag cache retried it without end.
              if (credit_return_miss && st_index[3] == 3'(i)) begin
                e_state[i] <= ST_WAIT_FILL;
                e_miss_ctr[i] <= !ctr_probe_hit;
                e_miss_mac[i] <= !mac_probe_hit && !mac_probe_pinwait;
                e_pinwait[i] <= mac_probe_pinwait && ctr_probe_hit;
                if (miss_counts && e_misses[i] != 2'(HOLD_MISSES)) begin
                  e_misses[i] <= e_misses[i] + 2'd1;
                end
              end
            end
          endcase
        end
      end
    end
  end

  // Lookup hold. A job whose misses have started HOLD_MISSES fills, because other jobs' fills keep
  // evicting its lines, takes the hold. Until its probe goes, the other jobs of its set (data line
  // address bits 8 to 4, which give the set in both caches) do not launch, and the caches start
  // no other fill in that set and keep their last idle fill slot for it. A drain may only pin freely
  // as the oldest write context waiting for its lookup, so a drain that is not that one hands its
  // turn to that one. The turn passes round-robin among the entries. The choice works on the wishes
  // of the cycle before, and a hold ends the cycle after its probe goes, which keeps both the table's
  // state and the caches' acceptance off the path to launch_allow. A hold given to an entry that has
  // meanwhile probed or been reused lasts until that entry's next probe, which costs only time.
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_stuck;
  logic [ENTRIES-1:0] hold_want;
  logic [ENTRIES-1:0] hold_want_q;
  logic               hold_done_q;
  logic               drain_stuck;
  logic               hold_valid;
  logic [2:0]         hold_entry;
  logic [4:0]         hold_line;
  logic               hold_done;
  logic               hold_found;
  logic [2:0]         hold_next;
  logic               hold_on_next;
  logic [2:0]         hold_entry_next;
  logic [4:0]         hold_line_next;

  always_comb begin
    drain_stuck = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_first[i] = e_valid[i] && e_kind[i] == KIND_DRAIN && pin_first_valid && e_slot[i] == pin_first_slot;
      entry_stuck[i] = e_valid[i] && e_state[i] != ST_BUSY && e_misses[i] == 2'(HOLD_MISSES);
      if (entry_stuck[i] && e_kind[i] == KIND_DRAIN && !entry_first[i]) begin
        drain_stuck = 1'b1;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      hold_want[i] = (entry_stuck[i] && (e_kind[i] != KIND_DRAIN || entry_first[i]))
                     || (drain_stuck && entry_first[i] && e_state[i] != ST_BUSY);
    end
    hold_found = 1'b0;
    hold_next = hold_entry;
    for (int k = 1; k <= ENTRIES; k++) begin
      logic [2:0] i;
      i = hold_entry + 3'(k);
      if (!hold_found && hold_want_q[i]) begin
        hold_found = 1'b1;
        hold_next = i;
      end
    end
  end

  assign hold_done = (go && st_index[3] == hold_entry) || entry_free[hold_entry];

  always_comb begin
    if (hold_valid) begin
      hold_on_next = !hold_done_q;
      hold_entry_next = hold_entry;
      hold_line_next = hold_line;
    end else begin
      hold_on_next = hold_found;
      hold_entry_next = hold_next;
      hold_line_next = e_addr[hold_next][8:4];
    end
  end

  // Entries of the held set. A new hold's set comes from a table of address matches between entries,
  // which stands beside the round-robin choice rather than behind it.
  logic [ENTRIES-1:0] same_set [ENTRIES];
  logic [ENTRIES-1:0] in_hold_set;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        same_set[i][j] = e_addr[i][8:4] == e_addr[j][8:4];
      end
      in_hold_set[i] = hold_valid ? (e_addr[i][8:4] == hold_line) : same_set[i][hold_next];
    end
  end

  // An entry inserted in this cycle has no address to compare yet, so it waits a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_entry <= '0;
      hold_line <= '0;
      hold_want_q <= '0;
      hold_done_q <= 1'b0;
      launch_allow <= '1;
    end else begin
      hold_valid <= hold_on_next;
      hold_entry <= hold_entry_next;
      hold_line <= hold_line_next;
      hold_want_q <= hold_want;
      hold_done_q <= hold_valid && !hold_done_q && hold_done;
      for (int i = 0; i < ENTRIES; i++) begin
        launch_allow[i] <= !hold_on_next || hold_entry_next == 3'(i)
                           || (!(wb_insert && wb_entry == 3'(i)) && !(rd_insert && rd_entry == 3'(i)) && !in_hold_set[i]);
      end
    end
  end

  assign fill_hold = hold_valid;
  assign fill_hold_line = hold_line;
  assign probe_held = hold_valid && cand == hold_entry;

  assign idle = (e_valid == '0) && (st_valid == '0) && (aq_count == 3'd0) && !bi_active && !key_pending
                && (pq_count == 4'd0) && !cmd_pend;

  // Checked only once a reset has acted, so a random start state is never judged
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The pad queue covers every job inside the lanes
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pq_push && !pq_pop && pq_count == 4'(PQ)));
      assert (!(r_to_issue && aq_count == 3'(AQ) && !aq_pop));
      assert (!st_valid[5] || (s5_kind == e_kind[r_index] && s5_slot == e_slot[r_index]));
    end
  end

endmodule
