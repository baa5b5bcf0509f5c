// Request intake: west boundary buffers and the in-order allocation of each request.
// A request first queries the write buffer's lines and the lookup's pending reads, then
// acts in the next cycle. A read takes the next reorder-buffer slot and either joins
// the lookup (waiting for the newest write line of its address, which it closes to
// merging) or, with an invalid key, is poisoned. A write merges into its open line or
// takes a free one; it waits while a read of its line has not yet read its counter.
module ime_request (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_en,

  // West ports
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

  input  logic [63:0]  key_valid,

  // Write-buffer line query and actions
  output logic [39:0]  iq_addr,
  output logic [5:0]   iq_key,
  output logic         iq_query,
  output logic         iq_act,
  input  logic         q_merge_hit,
  input  logic [6:0]   q_merge_line,
  input  logic         q_raw_hit,
  input  logic [6:0]   q_raw_line,
  input  logic         raw_line_busy,
  input  logic         free_ok,
  input  logic [6:0]   free_line,
  output logic         ia_alloc,
  output logic         ia_merge,
  input  logic         ia_merge_ok,
  output logic         ia_close,
  output logic [6:0]   ia_line,

  // Beat jobs and beats
  output logic         bj_valid,
  input  logic         bj_ready,
  output logic [1:0]   bj_kind,
  output logic [6:0]   bj_line,
  output logic [11:0]  bj_feid,
  output logic [5:0]   bj_slot,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_strb,
  input  logic         beat_pop,

  // Reorder-buffer slots
  input  logic         slot_ok,
  input  logic [5:0]   slot_next,
  output logic         alloc_valid,
  output logic [5:0]   alloc_key,
  output logic         alloc_poison,

  // Read jobs and the write-after-read check
  output logic         rd_job_valid,
  input  logic         rd_job_ready,
  output logic [39:0]  rd_job_addr,
  output logic [5:0]   rd_job_key,
  output logic [5:0]   rd_job_slot,
  output logic [11:0]  rd_job_feid,
  output logic         rd_job_wait,
  output logic [6:0]   rd_job_wait_line,
  output logic [39:0]  war_addr,

  output logic         evt_key,
  input  logic [5:0]   cfg_key_select,
  output logic         key_busy,
  output logic         idle
);

  localparam logic [1:0] BJ_NEW = 2'd0;
  localparam logic [1:0] BJ_MERGE = 2'd1;
  localparam logic [1:0] BJ_POISON = 2'd2;
  localparam logic [1:0] BJ_DROP = 2'd3;

  // Request buffer: two entries, ready registered at the edge
  logic        rq_write [2];
  logic [39:0] rq_addr [2];
  logic [5:0]  rq_key [2];
  logic [11:0] rq_id [2];
  logic        rq_rd;
  logic        rq_wr;
  logic [1:0]  rq_count;
  logic        rq_push;
  logic        rq_pop;

  // Readies are held low for the whole reset, from its asynchronous assertion on
  logic req_ready_q;
  logic wdata_ready_q;

  assign fe_req_ready = req_ready_q && port_rst_n;
  assign fe_wdata_ready = wdata_ready_q && port_rst_n;
  assign rq_push = fe_req_valid && fe_req_ready;

  // One gate an entry, placed among that entry's registers
  logic [1:0] rq_clk;

  for (genvar e = 0; e < 2; e++) begin : g_rq_entry
    ime_clock_gate u_rq_cg (
      .clk     (clk),
      .en      (rq_push && (rq_wr == 1'(e))),
      .test_en (test_en),
      .gclk    (rq_clk[e])
    );

    logic        write_q;
    logic [39:0] addr_q;
    logic [5:0]  key_q;
    logic [11:0] id_q;

    always_ff @(posedge rq_clk[e]) begin
      if (rq_wr == 1'(e)) begin
        write_q <= fe_req_write;
        addr_q <= fe_req_addr;
        key_q <= fe_req_key;
        id_q <= fe_req_id;
      end
    end

    assign rq_write[e] = write_q;
    assign rq_addr[e] = addr_q;
    assign rq_key[e] = key_q;
    assign rq_id[e] = id_q;
  end

  logic [1:0] rq_count_next;

  assign rq_count_next = rq_count + {1'b0, rq_push} - {1'b0, rq_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_rd <= 1'b0;
      rq_wr <= 1'b0;
      rq_count <= '0;
      req_ready_q <= 1'b0;
    end else begin
      if (rq_push) begin
        rq_wr <= !rq_wr;
      end
      if (rq_pop) begin
        rq_rd <= !rq_rd;
      end
      rq_count <= rq_count_next;
      req_ready_q <= (rq_count_next != 2'd2);
    end
  end

  // Write-data buffer: two beats
  logic [255:0] wd_data [2];
  logic [31:0]  wd_strb [2];
  logic         wd_rd;
  logic         wd_wr;
  logic [1:0]   wd_count;
  logic         wd_push;

  assign wd_push = fe_wdata_valid && fe_wdata_ready;

  // The enable comes almost straight from fe_wdata_valid, late in the cycle, so each beat has one gate
  // a 32-bit word (36 registers), which placement can put beside its own registers.
  localparam int WORDS = 8;

  logic [WORDS-1:0] wd_clk [2];

  for (genvar b = 0; b < 2; b++) begin : g_wd_beat
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      ime_clock_gate u_wd_cg (
        .clk     (clk),
        .en      (wd_push && (wd_wr == 1'(b))),
        .test_en (test_en),
        .gclk    (wd_clk[b][w])
      );

      logic [31:0] data_part;
      logic [3:0]  strb_part;

      always_ff @(posedge wd_clk[b][w]) begin
        data_part <= fe_wdata[32*w +: 32];
        strb_part <= fe_wdata_strb[4*w +: 4];
      end

      assign wd_data[b][32*w +: 32] = data_part;
      assign wd_strb[b][4*w +: 4] = strb_part;
    end
  end

  logic [1:0] wd_count_next;

  assign wd_count_next = wd_count + {1'b0, wd_push} - {1'b0, beat_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_rd <= 1'b0;
      wd_wr <= 1'b0;
      wd_count <= '0;
      wdata_ready_q <= 1'b0;
    end else begin
      if (wd_push) begin
        wd_wr <= !wd_wr;
      end
      if (beat_pop) begin
        wd_rd <= !wd_rd;
      end
      wd_count <= wd_count_next;
      wdata_ready_q <= (wd_count_next != 2'd2);
    end
  end

  assign beat_valid = (wd_count != 2'd0);
  assign beat_data = wd_data[wd_rd];
  assign beat_strb = wd_strb[wd_rd];

  // Head request
  logic        h_valid;
  logic        h_write;
  logic [39:0] h_addr;
  logic [5:0]  h_key;
  logic [11:0] h_id;
  logic        h_key_ok;
  logic        in_act;

  assign h_valid = (rq_count != 2'd0);
  assign h_write = rq_write[rq_rd];
  assign h_addr = rq_addr[rq_rd];
  assign h_key = rq_key[rq_rd];
  assign h_id = rq_id[rq_rd];

  // The key check is registered in the query cycle, for the act cycle that follows
  always_ff @(posedge clk) begin
    if (!in_act) begin
      h_key_ok <= key_valid[h_key];
    end
  end

  // Query, then act; a request that cannot act queries again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_act <= 1'b0;
    end else if (!in_act) begin
      in_act <= h_valid;
    end else begin
      in_act <= 1'b0;
    end
  end

  assign iq_query = h_valid && !in_act;
  assign iq_act = in_act;
  assign iq_addr = h_addr;
  assign iq_key = h_key;
  assign war_addr = h_addr;

  // Actions
  logic act_read_ok;
  logic act_read_poison;
  logic act_write_drop;
  logic act_write_merge;
  logic act_write_alloc;
  logic read_wait;

  assign read_wait = q_raw_hit && raw_line_busy;

  always_comb begin
    act_read_ok = 1'b0;
    act_read_poison = 1'b0;
    act_write_drop = 1'b0;
    act_write_merge = 1'b0;
    act_write_alloc = 1'b0;
    if (in_act && !h_write && slot_ok) begin
      if (h_key_ok) begin
        act_read_ok = rd_job_ready;
      end else begin
        act_read_poison = bj_ready;
      end
    end
    if (in_act && h_write && bj_ready) begin
      if (!h_key_ok) begin
        act_write_drop = 1'b1;
      end else if (q_merge_hit) begin
        act_write_merge = ia_merge_ok;
      end else begin
        act_write_alloc = free_ok;
      end
    end
  end

  assign rq_pop = act_read_ok || act_read_poison || act_write_drop || act_write_merge || act_write_alloc;

  assign ia_alloc = act_write_alloc;
  assign ia_merge = in_act && h_write && h_key_ok && q_merge_hit && bj_ready;
  assign ia_close = act_read_ok && q_raw_hit;
  always_comb begin
    if (h_write) begin
      ia_line = q_merge_line;
    end else begin
      ia_line = q_raw_line;
    end
  end

  assign alloc_valid = act_read_ok || act_read_poison;
  assign alloc_key = h_key;
  assign alloc_poison = act_read_poison;

  assign rd_job_valid = in_act && !h_write && slot_ok && h_key_ok;
  assign rd_job_addr = h_addr;
  assign rd_job_key = h_key;
  assign rd_job_slot = slot_next;
  assign rd_job_feid = h_id;
  assign rd_job_wait = read_wait;
  assign rd_job_wait_line = q_raw_line;

  always_comb begin
    bj_valid = 1'b0;
    bj_kind = BJ_NEW;
    bj_line = free_line;
    bj_feid = h_id;
    bj_slot = slot_next;
    if (in_act && h_write) begin
      if (!h_key_ok) begin
        bj_valid = 1'b1;
        bj_kind = BJ_DROP;
      end else if (act_write_merge) begin
        bj_valid = 1'b1;
        bj_kind = BJ_MERGE;
        bj_line = q_merge_line;
      end else if (act_write_alloc) begin
        bj_valid = 1'b1;
        bj_kind = BJ_NEW;
        bj_line = free_line;
      end
    end
    if (in_act && !h_write && !h_key_ok && slot_ok) begin
      bj_valid = 1'b1;
      bj_kind = BJ_POISON;
      bj_line = 7'd72 + {1'b0, slot_next};
    end
  end

  assign evt_key = act_read_poison || act_write_drop;

  // Keys of requests still in the boundary buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_busy <= 1'b0;
    end else begin
      key_busy <= ((rq_count != 2'd0) && rq_key[rq_rd] == cfg_key_select)
                  || ((rq_count == 2'd2) && rq_key[!rq_rd] == cfg_key_select);
    end
  end

  assign idle = (rq_count == 2'd0) && (wd_count == 2'd0) && !in_act;

endmodule
