// Scheduler interface: east boundary registers, command queue, credits, the arrival
// path and the line buffer that feeds write data east and lines into the MAC unit.
// Arriving lines are registered twice; the second register parks each beat in the
// write buffer and, when the expected hash is already in place, checks the line in the
// MAC unit on the same two cycles. Other MAC work (write tags, late checks) waits for two
// free MAC cycles, which are known one cycle ahead from the two arrival registers.
module ime_sched_if #(
  parameter bit EAST_HOLD = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_en,

  // East ports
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

  // Read commands from the lookup
  input  logic         rcmd_valid,
  output logic         rcmd_ready,
  input  logic [39:0]  rcmd_addr,
  input  logic [7:0]   rcmd_id,

  // Fill commands from the caches
  input  logic         ctr_fcmd_valid,
  output logic         ctr_fcmd_ready,
  input  logic [39:0]  ctr_fcmd_addr,
  input  logic [7:0]   ctr_fcmd_id,
  input  logic         mac_fcmd_valid,
  output logic         mac_fcmd_ready,
  input  logic [39:0]  mac_fcmd_addr,
  input  logic [7:0]   mac_fcmd_id,

  // Write-backs from the caches
  input  logic         ctr_wbk_valid,
  output logic         ctr_wbk_ready,
  input  logic [39:0]  ctr_wbk_addr,
  input  logic         ctr_wbk_beat_valid,
  input  logic [255:0] ctr_wbk_beat_data,
  input  logic         mac_wbk_valid,
  output logic         mac_wbk_ready,
  input  logic [39:0]  mac_wbk_addr,
  input  logic         mac_wbk_beat_valid,
  input  logic [255:0] mac_wbk_beat_data,

  // Write-backs granted while a cache's flush walk runs, and whether any is still on its way east
  input  logic         ctr_wbk_flush,
  input  logic         mac_wbk_flush,
  output logic         flush_wbk_east,

  // Write-buffer users of the line buffer
  input  logic         ctb_req,
  output logic         ctb_gnt,
  input  logic         ctb_late,
  input  logic [39:0]  ctb_addr,
  input  logic [6:0]   ctb_line,
  input  logic [5:0]   ctb_key,
  input  logic [5:0]   ctb_tag,
  input  logic         ctb_pad_valid,
  input  logic         ctb_beat_valid,
  input  logic         ctb_beat_index,
  input  logic         ctb_beat_rob,
  input  logic [255:0] wb_rdata,
  input  logic [255:0] rob_rdata,
  input  logic [63:0]  mask_rdata,
  output logic         wcmd_acc_valid,
  output logic [6:0]   wcmd_acc_line,
  input  logic         upd_space,

  // Arrival: parking and the expected-hash read
  output logic         park_valid,
  output logic [6:0]   park_line,
  output logic         park_beat,
  output logic [255:0] park_data,
  output logic         park_next,
  output logic         amr_valid,
  output logic [6:0]   amr_line,
  output logic         amr_next,
  output logic [5:0]   arr_slot,
  input  logic [5:0]   arr_key,
  input  logic         arr_check,
  output logic         arr_start,
  output logic         arr_start_check,
  output logic         parked_valid,
  output logic [5:0]   parked_slot,
  output logic         ctr_fill_parked_valid,
  output logic [1:0]   ctr_fill_parked_slot,
  output logic         mac_fill_parked_valid,
  output logic [1:0]   mac_fill_parked_slot,

  // Fill lines written straight into their cache from the boundary register
  output logic         ctr_fill_arrive,
  output logic         mac_fill_arrive,
  output logic [1:0]   fill_arrive_slot,
  output logic [255:0] fill_arrive_data,
  output logic [255:0] fill_late_data,
  input  logic         ctr_fill_direct,
  input  logic         mac_fill_direct,

  // Key store, H powers
  output logic         k1_rd,
  output logic [5:0]   k1_id,
  input  logic [255:0] k1_hpow,

  // MAC unit
  output logic         mac_in_valid,
  output logic         mac_in_first,
  output logic [255:0] mac_in_data,
  output logic [255:0] mac_in_hpow,
  output logic [31:0]  mac_in_pad,
  output logic [15:0]  mac_in_tag,
  input  logic         mac_out_valid,
  input  logic [31:0]  mac_out_mac,
  input  logic         mac_out_zero,
  input  logic [15:0]  mac_out_tag,

  // MAC results
  output logic         chk_valid,
  output logic [5:0]   chk_slot,
  output logic         chk_ok,
  output logic         chk_next_valid,
  output logic [5:0]   chk_next_slot,
  output logic         wtag_valid,
  output logic [5:0]   wtag_slot,
  output logic [31:0]  wtag_value,

  output logic         idle
);

  import ime_pkg::*;

  localparam logic [6:0] MERGE_LINE = 7'd127;
  localparam logic [5:0] MERGE_ID = 6'(MERGE_SLOT);
  localparam int READ_SLOTS = 51;
  localparam int QD = 2;

  // Command queue behind the command output register
  logic        cq_write [QD];
  logic [39:0] cq_addr [QD];
  logic [7:0]  cq_id [QD];
  logic        cq_drain [QD];
  logic [6:0]  cq_line [QD];
  logic        cq_rd;
  logic        cq_wr;
  logic [1:0]  cq_count;

  logic        push;
  logic        push_write;
  logic [39:0] push_addr;
  logic [7:0]  push_id;
  logic        push_drain;
  logic [6:0]  push_line;
  logic        cq_space;

  assign cq_space = (cq_count != 2'(QD));

  // Line buffer ownership
  typedef enum logic [1:0] {
    OWN_WB,
    OWN_CTR,
    OWN_MAC
  } owner_t;

  logic        cb_busy;
  owner_t      cb_owner;
  logic        cb_to_east;
  logic        cb_to_mac;
  logic        cb_write_tag;
  logic [5:0]  cb_tag;
  logic [5:0]  cb_key;
  logic [31:0] cb_pad;
  logic        cb_pad_ok;
  logic [1:0]  cb_loaded;
  logic [1:0]  cb_sent;
  logic        cb_fed;
  logic        cb_wbk_beat;
  logic [255:0] cb_beat0;
  logic [255:0] cb_beat1;
  logic         beat_in_valid;
  logic         beat_in_index;
  logic [255:0] beat_in_data;

  // Pushes: one a cycle; a line-buffer grant carries its write command. The buffer is free
  // again in the cycle its last use finishes.
  logic cb_done;
  logic cb_free;
  logic gnt_ctr;
  logic gnt_mac;
  logic gnt_wb;

  always_comb begin
    push = 1'b0;
    push_write = 1'b0;
    push_addr = '0;
    push_id = '0;
    push_drain = 1'b0;
    push_line = '0;
    gnt_ctr = 1'b0;
    gnt_mac = 1'b0;
    gnt_wb = 1'b0;
    rcmd_ready = 1'b0;
    ctr_fcmd_ready = 1'b0;
    mac_fcmd_ready = 1'b0;
    if (cq_space) begin
      if (cb_free && ctr_wbk_valid) begin
        gnt_ctr = 1'b1;
        push = 1'b1;
        push_write = 1'b1;
        push_addr = ctr_wbk_addr;
      end else if (cb_free && mac_wbk_valid) begin
        gnt_mac = 1'b1;
        push = 1'b1;
        push_write = 1'b1;
        push_addr = mac_wbk_addr;
      end else if (cb_free && ctb_req) begin
        gnt_wb = 1'b1;
        if (!ctb_late) begin
          push = 1'b1;
          push_write = 1'b1;
          push_addr = ctb_addr;
          push_drain = 1'b1;
          push_line = ctb_line;
        end
      end else if (rcmd_valid) begin
        rcmd_ready = 1'b1;
        push = 1'b1;
        push_addr = rcmd_addr;
        push_id = rcmd_id;
      end else if (ctr_fcmd_valid) begin
        ctr_fcmd_ready = 1'b1;
        push = 1'b1;
        push_addr = ctr_fcmd_addr;
        push_id = ctr_fcmd_id;
      end else if (mac_fcmd_valid) begin
        mac_fcmd_ready = 1'b1;
        push = 1'b1;
        push_addr = mac_fcmd_addr;
        push_id = mac_fcmd_id;
      end
    end
  end

  assign ctr_wbk_ready = gnt_ctr;
  assign mac_wbk_ready = gnt_mac;
  assign ctb_gnt = gnt_wb;

  // Command output register, loaded from the queue
  logic cmd_take;
  logic cmd_load;
  logic cmd_valid_q;
  logic wdata_valid_q;
  logic wd_take_q;
  logic credit_q;
  logic cmd_drain_q;
  logic [6:0] cmd_line_q;

  // The scheduler's readies only reach one register each (boundary timing), so a handshake is
  // seen a cycle late: the output valid drops for that cycle, and the register reloads at its end.
  // That limits each port to one transfer every two cycles, well above the line rate.
  logic cmd_take_q;

  assign cmd_take = cmd_take_q;
  assign cmd_load = (cq_count != 2'd0) && (!cmd_valid_q || cmd_take_q);

  logic [QD-1:0] cq_clk;

  for (genvar e = 0; e < QD; e++) begin : g_cq_entry
    logic        write_q;
    logic [39:0] addr_q;
    logic [7:0]  id_q;
    logic        drain_q;
    logic [6:0]  line_q;

    ime_clock_gate u_cq_cg (
      .clk     (clk),
      .en      (push && (cq_wr == 1'(e))),
      .test_en (test_en),
      .gclk    (cq_clk[e])
    );

    always_ff @(posedge cq_clk[e]) begin
      if (cq_wr == 1'(e)) begin
        write_q <= push_write;
        addr_q <= push_addr;
        id_q <= push_id;
        drain_q <= push_drain;
        line_q <= push_line;
      end
    end

    assign cq_write[e] = write_q;
    assign cq_addr[e] = addr_q;
    assign cq_id[e] = id_q;
    assign cq_drain[e] = drain_q;
    assign cq_line[e] = line_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_rd <= '0;
      cq_wr <= '0;
      cq_count <= '0;
    end else begin
      if (push) begin
        cq_wr <= !cq_wr;
      end
      if (cmd_load) begin
        cq_rd <= !cq_rd;
      end
      cq_count <= cq_count + {1'b0, push} - {1'b0, cmd_load};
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
    sched_cmd_write <= cq_write[cq_rd];
    sched_cmd_addr <= cq_addr[cq_rd];
    sched_cmd_id <= cq_id[cq_rd];
    cmd_drain_q <= cq_drain[cq_rd];
    cmd_line_q <= cq_line[cq_rd];
  end

  // Valids and the credit are held low for the whole reset, from its asynchronous assertion on
  assign sched_cmd_valid = cmd_valid_q && !cmd_take_q && port_rst_n;
  assign sched_wdata_valid = wdata_valid_q && !wd_take_q && port_rst_n;
  assign sched_rdata_credit = credit_q && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_take_q <= 1'b0;
    end else begin
      cmd_take_q <= sched_cmd_valid && sched_cmd_ready;
      if (cmd_load) begin
        cmd_valid_q <= 1'b1;
      end else if (cmd_take_q) begin
        cmd_valid_q <= 1'b0;
      end
    end
  end

  assign wcmd_acc_valid = cmd_take && cmd_drain_q;
  assign wcmd_acc_line = cmd_line_q;

  // Arrival registers: boundary, then the park and check stage
  logic         br_valid;
  logic [255:0] br_data;
  logic [7:0]   br_id;
  logic         br_last;
  logic         br_clk;

  ime_clock_gate u_br_cg (
    .clk     (clk),
    .en      (sched_rdata_valid),
    .test_en (test_en),
    .gclk    (br_clk)
  );

  always_ff @(posedge br_clk) begin
    br_id <= sched_rdata_id;
    br_last <= sched_rdata_last;
  end

  // Data in quarters, each with its own gate
  for (genvar g = 0; g < 4; g++) begin : g_br_quarter
    logic        data_clk;
    logic [63:0] data_q;

    ime_clock_gate u_br_data_cg (
      .clk     (clk),
      .en      (sched_rdata_valid),
      .test_en (test_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= sched_rdata[64*g +: 64];
    end

    assign br_data[64*g +: 64] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
    end else begin
      br_valid <= sched_rdata_valid;
    end
  end

  // Classify the line at its first beat
  logic       br_fill;
  logic       br_slot_line;
  logic [6:0] br_line;
  logic       br_check;

  // Fill IDs are 64 to 66 (counter cache) and 68 to 70 (MAC cache), and each parks in the
  // write-buffer line of the same number
  assign br_fill = (br_id[7:3] == 5'b01000) && (br_id[1:0] != 2'd3);
  assign br_slot_line = !br_id[7] && !br_id[6] && ((br_id[5:0] < 6'(READ_SLOTS)) || (br_id[5:0] == MERGE_ID));

  always_comb begin
    if (br_fill) begin
      br_line = br_id[6:0];
    end else if (br_id[5:0] == MERGE_ID) begin
      br_line = MERGE_LINE;
    end else begin
      br_line = 7'd72 + {1'b0, br_id[5:0]};
    end
  end

  // A fill line skips parking when its cache takes both beats from the boundary register. The
  // cache answers at the first beat, and the answer holds for the second.
  logic fill_direct_first;
  logic fill_direct;
  logic br_park;

  assign ctr_fill_arrive = br_valid && !br_last && br_fill && !br_id[2];
  assign mac_fill_arrive = br_valid && !br_last && br_fill && br_id[2];
  assign fill_arrive_slot = br_id[1:0];
  assign fill_arrive_data = br_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_direct_first <= 1'b0;
    end else if (br_valid) begin
      fill_direct_first <= !br_last && (ctr_fill_direct || mac_fill_direct);
    end
  end

  assign fill_direct = br_last ? fill_direct_first : (ctr_fill_direct || mac_fill_direct);
  assign br_park = br_slot_line || (br_fill && !fill_direct);

  assign arr_slot = br_id[5:0];
  assign br_check = br_slot_line && arr_check;
  assign arr_start = br_valid && !br_last && br_slot_line;
  assign arr_start_check = br_check;

  logic         ar_valid;
  logic [255:0] ar_data;
  logic         ar_last;
  logic [6:0]   ar_line;
  logic         ar_check;
  logic         ar_fill;
  logic [2:0]   ar_fill_index;
  logic [5:0]   ar_slot;
  logic         ar_clk;
  logic         line_check;

  ime_clock_gate u_ar_cg (
    .clk     (clk),
    .en      (br_valid),
    .test_en (test_en),
    .gclk    (ar_clk)
  );

  // The check decision of the first beat holds for the second
  always_ff @(posedge ar_clk) begin
    ar_last <= br_last;
    ar_line <= br_line;
    ar_fill <= br_fill;
    ar_fill_index <= br_id[2:0];
    ar_slot <= br_id[5:0];
    ar_check <= br_last ? line_check : br_check;
  end

  for (genvar g = 0; g < 4; g++) begin : g_ar_quarter
    logic        data_clk;
    logic [63:0] data_q;

    ime_clock_gate u_ar_data_cg (
      .clk     (clk),
      .en      (br_valid),
      .test_en (test_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= br_data[64*g +: 64];
    end

    assign ar_data[64*g +: 64] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      line_check <= 1'b0;
    end else begin
      ar_valid <= br_valid && br_park;
      if (br_valid && !br_last) begin
        line_check <= br_check;
      end
    end
  end

  assign park_valid = ar_valid;
  assign park_line = ar_line;
  assign park_beat = ar_last;
  assign park_data = ar_data;
  assign fill_late_data = ar_data;
  assign park_next = br_valid && br_park;
  assign amr_valid = ar_valid && ar_check && !ar_last;
  assign amr_line = ar_line;
  assign amr_next = br_valid && !br_last && br_check;

  assign parked_valid = ar_valid && ar_last && !ar_fill;
  assign parked_slot = ar_slot;
  assign ctr_fill_parked_valid = ar_valid && ar_last && ar_fill && !ar_fill_index[2];
  assign ctr_fill_parked_slot = ar_fill_index[1:0];
  assign mac_fill_parked_valid = ar_valid && ar_last && ar_fill && ar_fill_index[2];
  assign mac_fill_parked_slot = ar_fill_index[1:0];

  // Credits: four after reset, then one for each line stored
  logic [3:0] credit_pending;
  logic       credit_pulse;
  logic       fill_taken;

  assign fill_taken = br_valid && br_last && fill_direct_first;

  assign credit_pulse = (credit_pending != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 4'(CREDITS);
      credit_q <= 1'b0;
    end else begin
      credit_pending <= credit_pending - {3'd0, credit_pulse} + {3'd0, (ar_valid && ar_last) || fill_taken};
      credit_q <= credit_pulse;
    end
  end

  // MAC cycles taken by arrivals now and in the next cycle
  logic mac_busy_now;
  logic mac_busy_next;

  assign mac_busy_now = ar_valid && ar_check;
  assign mac_busy_next = (br_valid && !br_last && br_check) || (ar_valid && ar_check && !ar_last);

  // Line buffer feed into the MAC unit: H powers one cycle ahead, then two beats
  typedef enum logic [1:0] {
    CF_IDLE,
    CF_HPOW,
    CF_SECOND
  } feed_state_t;

  feed_state_t cf_state;
  logic        cf_ready;
  logic        cf_key_read;
  logic        cf_first;

  // The H powers are read as the first beat lands; the second beat and the pad may land with
  // the first MAC cycle
  logic beat0_here;
  logic beat1_here;
  logic pad_here;

  assign beat0_here = cb_loaded[0] || (beat_in_valid && !beat_in_index);
  assign beat1_here = cb_loaded[1] || (beat_in_valid && beat_in_index);
  assign pad_here = cb_pad_ok || ctb_pad_valid;
  assign cf_ready = cb_busy && cb_to_mac && !cb_fed && (!cb_write_tag || upd_space);
  assign cf_key_read = (cf_state == CF_IDLE) && cf_ready && beat0_here && !(br_valid && !br_last && br_check);
  assign cf_first = (cf_state == CF_HPOW) && cb_loaded[0] && beat1_here && pad_here && !mac_busy_now && !mac_busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_state <= CF_IDLE;
    end else begin
      case (cf_state)
        CF_IDLE: begin
          if (cf_key_read) begin
            cf_state <= CF_HPOW;
          end
        end
        CF_HPOW: begin
          cf_state <= cf_first ? CF_SECOND : CF_IDLE;
        end
        CF_SECOND: begin
          cf_state <= CF_IDLE;
        end
        default: begin
          cf_state <= CF_IDLE;
        end
      endcase
    end
  end

  // Key reads for the H powers: arrivals first
  always_comb begin
    k1_rd = 1'b0;
    k1_id = arr_key;
    if (br_valid && !br_last && br_check) begin
      k1_rd = 1'b1;
      k1_id = arr_key;
    end else if (cf_key_read) begin
      k1_rd = 1'b1;
      k1_id = cb_key;
    end
  end

  // MAC inputs
  always_comb begin
    mac_in_valid = 1'b0;
    mac_in_first = 1'b0;
    mac_in_data = ar_data;
    mac_in_hpow = k1_hpow;
    mac_in_pad = mask_rdata[31:0];
    mac_in_tag = {9'd0, 1'b0, ar_slot};
    if (ar_valid && ar_check) begin
      mac_in_valid = 1'b1;
      mac_in_first = !ar_last;
    end else if (cf_first) begin
      mac_in_valid = 1'b1;
      mac_in_first = 1'b1;
      mac_in_data = cb_beat0;
      mac_in_tag = {9'd0, cb_write_tag, cb_tag};
    end else if (cf_state == CF_SECOND) begin
      mac_in_valid = 1'b1;
      mac_in_data = cb_beat1;
      mac_in_pad = cb_pad;
      mac_in_tag = {9'd0, cb_write_tag, cb_tag};
    end
  end

  // Checks in the MAC unit, so the reorder buffer knows a result one cycle ahead
  localparam int AHEAD = MAC_LATENCY - 1;

  logic [AHEAD-1:0] chk_pipe_valid;
  logic [5:0]       chk_pipe_slot [AHEAD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_pipe_valid <= '0;
    end else begin
      chk_pipe_valid <= {chk_pipe_valid[AHEAD-2:0], mac_in_valid && mac_in_first && !mac_in_tag[6]};
    end
  end

  always_ff @(posedge clk) begin
    chk_pipe_slot[0] <= mac_in_tag[5:0];
    for (int i = 1; i < AHEAD; i++) begin
      chk_pipe_slot[i] <= chk_pipe_slot[i - 1];
    end
  end

  assign chk_next_valid = chk_pipe_valid[AHEAD-1];
  assign chk_next_slot = chk_pipe_slot[AHEAD-1];

  // MAC results: tag checks to the reorder buffer, write tags to the write buffer
  assign chk_valid = mac_out_valid && !mac_out_tag[6];
  assign chk_slot = mac_out_tag[5:0];
  assign chk_ok = mac_out_zero;
  assign wtag_valid = mac_out_valid && mac_out_tag[6];
  assign wtag_slot = mac_out_tag[5:0];
  assign wtag_value = mac_out_mac;

  // Line buffer state
  logic cb_grant;
  logic cb_wbk_beat_valid;
  logic [255:0] cb_wbk_data;
  logic wd_load;
  logic wd_beat;
  logic wd_free;
  logic cb_next_ready;
  logic cb_take;
  logic [255:0] cb_next_data;
  logic hold_valid;
  logic hold_load;
  logic hold_last;
  logic [255:0] hold_data;

  assign cb_grant = gnt_ctr || gnt_mac || gnt_wb;
  assign cb_wbk_beat_valid = (cb_owner == OWN_CTR) ? ctr_wbk_beat_valid : ((cb_owner == OWN_MAC) ? mac_wbk_beat_valid : 1'b0);
  assign cb_wbk_data = (cb_owner == OWN_CTR) ? ctr_wbk_beat_data : mac_wbk_beat_data;


  always_comb begin
    beat_in_valid = 1'b0;
    beat_in_index = 1'b0;
    beat_in_data = cb_wbk_data;
    if (cb_busy && cb_owner == OWN_WB && ctb_beat_valid) begin
      beat_in_valid = 1'b1;
      beat_in_index = ctb_beat_index;
      beat_in_data = ctb_beat_rob ? (wb_rdata ^ rob_rdata) : wb_rdata;
    end else if (cb_busy && cb_wbk_beat_valid) begin
      beat_in_valid = 1'b1;
      beat_in_index = cb_wbk_beat;
    end
  end

  // Beat buffer: one gate for each quarter of a beat
  for (genvar g = 0; g < 4; g++) begin : g_cb_quarter
    logic        beat0_clk;
    logic        beat1_clk;
    logic [63:0] beat0_q;
    logic [63:0] beat1_q;

    ime_clock_gate u_cb0_cg (
      .clk     (clk),
      .en      (beat_in_valid && !beat_in_index),
      .test_en (test_en),
      .gclk    (beat0_clk)
    );

    ime_clock_gate u_cb1_cg (
      .clk     (clk),
      .en      (beat_in_valid && beat_in_index),
      .test_en (test_en),
      .gclk    (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_q <= beat_in_data[64*g +: 64];
    end

    always_ff @(posedge beat1_clk) begin
      beat1_q <= beat_in_data[64*g +: 64];
    end

    assign cb_beat0[64*g +: 64] = beat0_q;
    assign cb_beat1[64*g +: 64] = beat1_q;
  end

  // East write data: the output register and, at two lanes (EAST_HOLD), a hold register for the
  // beat behind it. The output register sees the scheduler's ready a cycle late and takes a beat
  // every second cycle at best, so the hold takes the line buffer's next beat meanwhile, which frees
  // the buffer for the next line as its last beat leaves. One lane needs a line every ten cycles,
  // which the output register alone gives.
  assign wd_free = !wdata_valid_q || wd_take_q;
  assign cb_next_ready = cb_busy && cb_to_east && (cb_sent != 2'b11) && cb_loaded[cb_sent[0]];
  assign cb_take = cb_next_ready && (EAST_HOLD ? !hold_valid : wd_free);
  assign cb_next_data = cb_sent[0] ? cb_beat1 : cb_beat0;
  assign hold_load = EAST_HOLD && cb_take && !wd_free;
  assign wd_load = wd_free && (hold_valid || cb_next_ready);
  assign wd_beat = hold_valid ? hold_last : cb_sent[0];

  logic [3:0] hold_clk;

  for (genvar g = 0; g < (EAST_HOLD ? 4 : 0); g++) begin : g_hold_quarter
    logic [63:0] data_q;

    ime_clock_gate u_hold_cg (
      .clk     (clk),
      .en      (hold_load),
      .test_en (test_en),
      .gclk    (hold_clk[g])
    );

    always_ff @(posedge hold_clk[g]) begin
      data_q <= cb_next_data[64*g +: 64];
    end

    assign hold_data[64*g +: 64] = data_q;
  end

  if (EAST_HOLD) begin : g_hold_state
    always_ff @(posedge hold_clk[0]) begin
      hold_last <= cb_sent[0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
      end else if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (wd_free) begin
        hold_valid <= 1'b0;
      end
    end
  end else begin : g_no_hold
    assign hold_clk = '0;
    assign hold_valid = 1'b0;
    assign hold_last = 1'b0;
    assign hold_data = '0;
  end

  logic [3:0] wd_clk;

  for (genvar g = 0; g < 4; g++) begin : g_wd_quarter
    logic [63:0] data_q;

    ime_clock_gate u_wd_cg (
      .clk     (clk),
      .en      (wd_load),
      .test_en (test_en),
      .gclk    (wd_clk[g])
    );

    always_ff @(posedge wd_clk[g]) begin
      data_q <= hold_valid ? hold_data[64*g +: 64] : cb_next_data[64*g +: 64];
    end

    assign sched_wdata[64*g +: 64] = data_q;
  end

  // The last flag rides with the first quarter's gate
  always_ff @(posedge wd_clk[0]) begin
    sched_wdata_last <= wd_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdata_valid_q <= 1'b0;
      wd_take_q <= 1'b0;
    end else begin
      wd_take_q <= sched_wdata_valid && sched_wdata_ready;
      if (wd_load) begin
        wdata_valid_q <= 1'b1;
      end else if (wd_take_q) begin
        wdata_valid_q <= 1'b0;
      end
    end
  end

  assign cb_free = !cb_busy || cb_done;
  // The east side counts from its registered state, so the scheduler's ready never reaches the grants
  assign cb_done = cb_busy && (cb_loaded == 2'b11) && (!cb_to_east || cb_sent == 2'b11 || (EAST_HOLD && cb_sent[0] && cb_take))
                   && (!cb_to_mac || cb_fed || cf_state == CF_SECOND);

  logic desc_clk;

  ime_clock_gate u_desc_cg (
    .clk     (clk),
    .en      (cb_grant || ctb_pad_valid),
    .test_en (test_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (cb_grant) begin
      cb_key <= ctb_key;
      cb_tag <= ctb_tag;
      cb_write_tag <= gnt_wb && !ctb_late;
    end
    if (ctb_pad_valid) begin
      cb_pad <= mask_rdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_busy <= 1'b0;
      cb_owner <= OWN_WB;
      cb_to_east <= 1'b0;
      cb_to_mac <= 1'b0;
      cb_pad_ok <= 1'b0;
      cb_loaded <= '0;
      cb_sent <= '0;
      cb_fed <= 1'b0;
      cb_wbk_beat <= 1'b0;
    end else begin
      if (cb_grant) begin
        cb_busy <= 1'b1;
        cb_owner <= gnt_ctr ? OWN_CTR : (gnt_mac ? OWN_MAC : OWN_WB);
        cb_to_east <= !(gnt_wb && ctb_late);
        cb_to_mac <= gnt_wb;
        cb_pad_ok <= 1'b0;
        cb_loaded <= '0;
        cb_sent <= '0;
        cb_fed <= 1'b0;
        cb_wbk_beat <= 1'b0;
      end else if (cb_done) begin
        cb_busy <= 1'b0;
      end else begin
        if (ctb_pad_valid) begin
          cb_pad_ok <= 1'b1;
        end
        if (beat_in_valid) begin
          cb_loaded[beat_in_index] <= 1'b1;
        end
        if (cb_busy && cb_owner != OWN_WB && cb_wbk_beat_valid) begin
          cb_wbk_beat <= 1'b1;
        end
        if (cb_take) begin
          cb_sent <= {cb_sent[0], 1'b1};
        end
        if (cf_state == CF_SECOND) begin
          cb_fed <= 1'b1;
        end
      end
    end
  end

  // Flush write-backs on their way east: in the queue, in the command register, in the line buffer,
  // in the hold register or in the write data register
  logic          push_flush;
  logic [QD-1:0] cq_flush;
  logic          cmd_flush_q;
  logic          cb_flush_q;
  logic          hold_flush_q;
  logic          wd_flush_q;

  assign push_flush = (gnt_ctr && ctr_wbk_flush) || (gnt_mac && mac_wbk_flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_flush <= '0;
      cmd_flush_q <= 1'b0;
      cb_flush_q <= 1'b0;
      hold_flush_q <= 1'b0;
      wd_flush_q <= 1'b0;
    end else begin
      if (push) begin
        cq_flush[cq_wr] <= push_flush;
      end
      if (cmd_load) begin
        cmd_flush_q <= cq_flush[cq_rd];
      end else if (cmd_take_q) begin
        cmd_flush_q <= 1'b0;
      end
      if (cb_grant) begin
        cb_flush_q <= push_flush;
      end else if (cb_done) begin
        cb_flush_q <= 1'b0;
      end
      if (hold_load) begin
        hold_flush_q <= cb_flush_q;
      end else if (hold_valid && wd_free) begin
        hold_flush_q <= 1'b0;
      end
      if (wd_load) begin
        wd_flush_q <= hold_valid ? hold_flush_q : cb_flush_q;
      end else if (wd_take_q) begin
        wd_flush_q <= 1'b0;
      end
    end
  end

  assign flush_wbk_east = ((cq_count != 2'd0) && cq_flush[cq_rd]) || ((cq_count == 2'(QD)) && cq_flush[!cq_rd])
                          || cmd_flush_q || cb_flush_q || hold_flush_q || wd_flush_q;

  assign idle = !cb_busy && (cq_count == 2'd0) && !sched_cmd_valid && !sched_wdata_valid && !hold_valid && !br_valid && !ar_valid
                && (cf_state == CF_IDLE);

endmodule
