// Reorder buffer: 51 front-end read slots released in request order, the merge-read
// slot 63, and the keystream of every slot (write contexts included) in rob0..rob3.
// A slot is released once its tag check has passed (or failed, or it was poisoned at
// intake) and its keystream is written; the head may also release in the same cycle
// that the MAC unit reports its check. Lane output lands in a two-entry buffer, so a
// release, which needs the port on two consecutive cycles, never waits for it.
module ime_reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_en,

  // Slot allocation at intake
  output logic         slot_ok,
  output logic [5:0]   slot_next,
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_key,
  input  logic         alloc_poison,

  // Keystream blocks from the lanes
  input  logic         ksw_valid,
  input  logic [5:0]   ksw_slot,
  input  logic [1:0]   ksw_block,
  input  logic [127:0] ksw_data,
  output logic         ksw_done_valid,
  output logic [5:0]   ksw_done_slot,

  // Mask entry written: expected hash and ID, or only the ID of a poisoned read
  input  logic         mw_done_valid,
  input  logic [5:0]   mw_done_slot,
  input  logic         mw_done_lost,
  input  logic         poison_mask_done,
  input  logic [5:0]   poison_mask_slot,

  // Arrival
  input  logic         arr_next_valid,
  input  logic [5:0]   arr_next_slot,
  input  logic [5:0]   arr_slot,
  output logic [5:0]   arr_key,
  output logic         arr_check,
  input  logic         arr_start,
  input  logic         arr_start_check,
  input  logic         parked_valid,
  input  logic [5:0]   parked_slot,

  // Tag check results, and the slot whose result comes in the next cycle
  input  logic         chk_valid,
  input  logic [5:0]   chk_slot,
  input  logic         chk_ok,
  input  logic         chk_next_valid,
  input  logic [5:0]   chk_next_slot,

  // Late check
  output logic         lck_req,
  output logic [5:0]   lck_slot,
  output logic [5:0]   lck_key,
  input  logic         lck_busy,

  // Merge slot for the write buffer's drain engine
  output logic         merge_checked,
  output logic         merge_check_ok,
  output logic         merge_ks_ready,
  input  logic         merge_alloc,
  input  logic [5:0]   merge_key,
  input  logic         merge_release,

  // Release through the write buffer's ports
  input  logic         rel_wb_ok,
  output logic         rel_start,
  output logic [6:0]   rel_line,
  input  logic [255:0] wb_rdata,
  input  logic [63:0]  mask_rdata,

  // Coordinated reads from the write buffer
  output logic         rob_read_ok,
  input  logic         rob_rd_valid,
  input  logic [6:0]   rob_rd_entry,
  output logic [255:0] rob_rdata,

  // Front-end read response
  output logic         fe_rsp_valid,
  output logic [255:0] fe_rsp_data,
  output logic [11:0]  fe_rsp_id,
  output logic         fe_rsp_poison,
  output logic         fe_rsp_last,

  output logic         evt_mac,
  output logic         evt_merge,

  input  logic [5:0]   cfg_key_select,
  output logic         key_busy,
  output logic         idle
);

  localparam int RS = 51;
  // Slot state covers the read slots and, at index 51, the merge slot
  localparam int NS = 52;
  localparam logic [5:0] MI = 6'd51;
  localparam logic [5:0] MERGE_SLOT = 6'd63;

  localparam logic [2:0] SL_FREE = 3'd0;
  localparam logic [2:0] SL_PEND = 3'd1;
  localparam logic [2:0] SL_PARKED = 3'd2;
  localparam logic [2:0] SL_OK = 3'd3;
  localparam logic [2:0] SL_BAD = 3'd4;
  localparam logic [2:0] SL_POISON = 3'd5;

  // Macros: one 256-bit entry per beat, slot s at entries 2s and 2s+1. The low half (rob0,
  // rob1) takes the even blocks and the high half (rob2, rob3) the odd ones, each on its own port.
  logic         lo_ce;
  logic         lo_we;
  logic [6:0]   lo_addr;
  logic [127:0] lo_wdata;
  logic         hi_ce;
  logic         hi_we;
  logic [6:0]   hi_addr;
  logic [127:0] hi_wdata;

  ime_sram_128x64 rob0 (.clk(clk), .ce(lo_ce), .we(lo_we), .addr(lo_addr), .wdata(lo_wdata[63:0]), .rdata(rob_rdata[63:0]));
  ime_sram_128x64 rob1 (.clk(clk), .ce(lo_ce), .we(lo_we), .addr(lo_addr), .wdata(lo_wdata[127:64]), .rdata(rob_rdata[127:64]));
  ime_sram_128x64 rob2 (.clk(clk), .ce(hi_ce), .we(hi_we), .addr(hi_addr), .wdata(hi_wdata[63:0]), .rdata(rob_rdata[191:128]));
  ime_sram_128x64 rob3 (.clk(clk), .ce(hi_ce), .we(hi_we), .addr(hi_addr), .wdata(hi_wdata[127:64]), .rdata(rob_rdata[255:192]));

  // Slot state
  logic [2:0] sl_state [NS];
  logic [NS-1:0] sl_ks;
  logic [NS-1:0] sl_mask;
  logic [NS-1:0] sl_chk_pending;
  logic [NS-1:0] sl_in_check;
  logic [5:0] sl_key [RS];

  function automatic logic [5:0] sx(input logic [5:0] slot);
    return (slot == MERGE_SLOT) ? MI : slot;
  endfunction

  function automatic logic slot_here(input logic [5:0] slot);
    return (slot < 6'(RS)) || (slot == MERGE_SLOT);
  endfunction

  // Allocation pointer, release head
  logic [5:0] alloc_ptr;
  logic [5:0] head;
  logic [5:0] count;

  function automatic logic [5:0] next_slot(input logic [5:0] s);
    return (s == 6'(RS - 1)) ? 6'd0 : s + 6'd1;
  endfunction

  assign slot_ok = (count != 6'(RS));
  assign slot_next = alloc_ptr;

  // Keystream blocks wait in a one-block hold per half while a read has the port
  logic         lo_hold;
  logic [127:0] lo_hold_data;
  logic [6:0]   lo_hold_entry;
  logic         hi_hold;
  logic [127:0] hi_hold_data;
  logic [6:0]   hi_hold_entry;
  logic         lo_in;
  logic         hi_in;
  logic         read_now;
  logic         lo_write;
  logic         hi_write;
  logic         lo_from_hold;
  logic         hi_from_hold;
  logic [6:0]   lo_entry;
  logic [6:0]   hi_entry;
  logic [6:0]   in_entry;

  assign lo_in = ksw_valid && !ksw_block[0];
  assign hi_in = ksw_valid && ksw_block[0];
  assign in_entry = {ksw_slot, ksw_block[1]};

  // Release engine
  logic       rel_second;
  logic [5:0] rel_slot_q;
  logic       rel_poison_q;
  logic       rel_spec_q;
  logic       rel_poison_now;
  logic       rel_beat0;
  logic       rel_beat1;
  logic       head_bypass;
  logic       head_ready;
  logic       head_poison;
  logic       head_spec;
  logic [2:0] head_state;
  logic       head_mask;
  logic       head_ks;
  logic       head_chk_pending;
  logic       head_in_check;
  logic [5:0] head_key;

  // Reads by the head or an arriving slot span all 64 slot numbers, so that no read leaves the
  // arrays. Numbers past the last slot repeat the last four slot states, which keeps the upper
  // quarter of each select a 4:1 select on the release path, and read no key.
  logic [2:0]   state_by_slot [64];
  logic [5:0]   key_by_slot [64];
  logic [63:0]  mask_by_slot;
  logic [63:0]  ks_by_slot;
  logic [63:0]  chk_pending_by_slot;
  logic [63:0]  in_check_by_slot;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      key_by_slot[i] = '0;
    end
    for (int i = 0; i < RS; i++) begin
      key_by_slot[i] = sl_key[i];
    end
    for (int i = 0; i < NS; i++) begin
      state_by_slot[i] = sl_state[i];
      mask_by_slot[i] = sl_mask[i];
      ks_by_slot[i] = sl_ks[i];
      chk_pending_by_slot[i] = sl_chk_pending[i];
      in_check_by_slot[i] = sl_in_check[i];
    end
    for (int i = NS; i < 64; i++) begin
      state_by_slot[i] = sl_state[NS - 4 + i % 4];
      mask_by_slot[i] = sl_mask[NS - 4 + i % 4];
      ks_by_slot[i] = sl_ks[NS - 4 + i % 4];
      chk_pending_by_slot[i] = sl_chk_pending[NS - 4 + i % 4];
      in_check_by_slot[i] = sl_in_check[NS - 4 + i % 4];
    end
  end

  assign head_state = state_by_slot[head];
  assign head_mask = mask_by_slot[head];
  assign head_ks = ks_by_slot[head];
  assign head_chk_pending = chk_pending_by_slot[head];
  assign head_in_check = in_check_by_slot[head];
  assign head_key = key_by_slot[head];
  assign head_bypass = chk_valid && (chk_slot == head) && (head_state == SL_PARKED);

  // The head may also start its release one cycle before its check result, which then decides
  // the poison as the first beat is loaded; a line arriving five cycles behind parks clear of it
  always_comb begin
    head_ready = 1'b0;
    head_poison = 1'b0;
    head_spec = 1'b0;
    if (count != 6'd0 && head_mask) begin
      if (head_state == SL_POISON || head_state == SL_BAD) begin
        head_ready = 1'b1;
        head_poison = 1'b1;
      end
      if ((head_state == SL_OK || head_bypass) && head_ks) begin
        head_ready = 1'b1;
        head_poison = head_bypass && !chk_ok;
      end
      if (head_state == SL_PARKED && !head_bypass && chk_next_valid && chk_next_slot == head && head_ks) begin
        head_ready = 1'b1;
        head_spec = 1'b1;
      end
    end
  end

  assign rel_start = head_ready && rel_wb_ok && !rel_second && !lo_hold && !hi_hold;
  assign rel_line = 7'd72 + {1'b0, head};

  // Port: a read takes both halves; a lane block arriving meanwhile waits in its hold. A release
  // (two cycles) needs both holds empty, a single read only that no block meets a full hold.
  assign rob_read_ok = !rel_start && !rel_second && !(lo_hold && lo_in) && !(hi_hold && hi_in);
  assign read_now = rel_start || rel_second || rob_rd_valid;
  assign lo_write = !read_now && (lo_hold || lo_in);
  assign hi_write = !read_now && (hi_hold || hi_in);
  assign lo_from_hold = lo_hold;
  assign hi_from_hold = hi_hold;
  assign lo_entry = lo_from_hold ? lo_hold_entry : in_entry;
  assign hi_entry = hi_from_hold ? hi_hold_entry : in_entry;

  always_comb begin
    logic [6:0] read_entry;
    if (rel_start) begin
      read_entry = {head, 1'b0};
    end else if (rel_second) begin
      read_entry = {rel_slot_q, 1'b1};
    end else begin
      read_entry = rob_rd_entry;
    end
    lo_ce = read_now || lo_write;
    lo_we = lo_write;
    lo_addr = lo_write ? lo_entry : read_entry;
    lo_wdata = lo_from_hold ? lo_hold_data : ksw_data;
    hi_ce = read_now || hi_write;
    hi_we = hi_write;
    hi_addr = hi_write ? hi_entry : read_entry;
    hi_wdata = hi_from_hold ? hi_hold_data : ksw_data;
  end

  // A block that cannot be written now, or arrives while its hold is being written, is held
  logic lo_hold_load;
  logic hi_hold_load;

  assign lo_hold_load = lo_in && (read_now || lo_hold);
  assign hi_hold_load = hi_in && (read_now || hi_hold);

  // One gate for each 64-bit half of a hold; the entry rides with the first
  for (genvar g = 0; g < 2; g++) begin : g_hold_part
    logic        lo_part_clk;
    logic        hi_part_clk;
    logic [63:0] lo_part_q;
    logic [63:0] hi_part_q;

    ime_clock_gate u_lo_cg (
      .clk     (clk),
      .en      (lo_hold_load),
      .test_en (test_en),
      .gclk    (lo_part_clk)
    );

    ime_clock_gate u_hi_cg (
      .clk     (clk),
      .en      (hi_hold_load),
      .test_en (test_en),
      .gclk    (hi_part_clk)
    );

    always_ff @(posedge lo_part_clk) begin
      lo_part_q <= ksw_data[64*g +: 64];
    end

    always_ff @(posedge hi_part_clk) begin
      hi_part_q <= ksw_data[64*g +: 64];
    end

    assign lo_hold_data[64*g +: 64] = lo_part_q;
    assign hi_hold_data[64*g +: 64] = hi_part_q;

    if (g == 0) begin : g_entry
      always_ff @(posedge lo_part_clk) begin
        lo_hold_entry <= in_entry;
      end

      always_ff @(posedge hi_part_clk) begin
        hi_hold_entry <= in_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_hold <= 1'b0;
      hi_hold <= 1'b0;
    end else begin
      lo_hold <= lo_hold_load || (lo_hold && !lo_write);
      hi_hold <= hi_hold_load || (hi_hold && !hi_write);
    end
  end

  // A slot's keystream is complete once blocks 2 and 3 (the halves of its second entry) are both in
  logic       b3_waits;
  logic [5:0] b3_wait_slot;
  logic       lo_b2_left;
  logic       done_b3;
  logic       done_b2;

  assign lo_b2_left = lo_hold && lo_hold_entry[0] && !lo_write;
  assign done_b3 = hi_write && hi_entry[0] && !(lo_b2_left && lo_hold_entry[6:1] == hi_entry[6:1]);
  assign done_b2 = lo_write && lo_from_hold && lo_entry[0] && b3_waits && (b3_wait_slot == lo_entry[6:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_waits <= 1'b0;
    end else if (hi_write && hi_entry[0] && !done_b3) begin
      b3_waits <= 1'b1;
      b3_wait_slot <= hi_entry[6:1];
    end else if (done_b2) begin
      b3_waits <= 1'b0;
    end
  end

  assign ksw_done_valid = done_b3 || done_b2;
  assign ksw_done_slot = done_b3 ? hi_entry[6:1] : lo_entry[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_second <= 1'b0;
      rel_beat0 <= 1'b0;
      rel_beat1 <= 1'b0;
    end else begin
      rel_second <= rel_start;
      rel_beat0 <= rel_start;
      rel_beat1 <= rel_beat0;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_start) begin
      rel_slot_q <= head;
      rel_poison_q <= head_poison;
      rel_spec_q <= head_spec;
    end
    if (rel_beat0) begin
      rel_poison_q <= rel_poison_now;
    end
  end

  assign rel_poison_now = rel_spec_q ? !chk_ok : rel_poison_q;

  // Response registers at the west edge
  logic [11:0] rsp_id_q;
  logic        rsp_clk;
  logic        rsp_poison;

  assign rsp_poison = rel_beat0 ? rel_poison_now : rel_poison_q;

  ime_clock_gate u_rsp_cg (
    .clk     (clk),
    .en      (rel_beat0 | rel_beat1),
    .test_en (test_en),
    .gclk    (rsp_clk)
  );

  // Data in quarters, each with its own gate
  for (genvar g = 0; g < 4; g++) begin : g_rsp_quarter
    logic        data_clk;
    logic [63:0] data_q;

    ime_clock_gate u_rsp_data_cg (
      .clk     (clk),
      .en      (rel_beat0 | rel_beat1),
      .test_en (test_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rsp_poison) begin
        data_q <= '0;
      end else begin
        data_q <= wb_rdata[64*g +: 64] ^ rob_rdata[64*g +: 64];
      end
    end

    assign fe_rsp_data[64*g +: 64] = data_q;
  end

  always_ff @(posedge rsp_clk) begin
    if (rel_beat0) begin
      rsp_id_q <= mask_rdata[43:32];
    end
    fe_rsp_poison <= rsp_poison;
    fe_rsp_last <= rel_beat1;
  end

  assign fe_rsp_id = rsp_id_q;

  logic rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rel_beat0 | rel_beat1;
    end
  end

  // Held low for the whole reset, from its asynchronous assertion on
  assign fe_rsp_valid = rsp_valid_q && port_rst_n;

  // Arrival: key for the H powers, and whether the expected hash is already in place
  // The key is looked up as the beat enters the scheduler interface's boundary register and is
  // registered beside it, which keeps the slot choice off the key store's address. A slot's key and
  // the merge key stay put while its read is outstanding.
  logic [5:0] key_by_id [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      key_by_id[i] = merge_key;
    end
    for (int i = 0; i < RS; i++) begin
      key_by_id[i] = sl_key[i];
    end
  end

  always_ff @(posedge clk) begin
    if (arr_next_valid) begin
      arr_key <= key_by_id[arr_next_slot];
    end
  end
  assign arr_check = slot_here(arr_slot) && mask_by_slot[sx(arr_slot)] && (state_by_slot[sx(arr_slot)] == SL_PEND);

  // Late check of the head, or of the merge slot, when the arrival could not check it
  logic late_head;
  logic late_merge;

  assign late_head = (count != 6'd0) && (head_state == SL_PARKED) && head_mask && !head_chk_pending && !head_in_check;
  assign late_merge = (sl_state[MI] == SL_PARKED) && sl_mask[MI] && !sl_chk_pending[MI] && !sl_in_check[MI];
  assign lck_req = (late_head || late_merge) && !lck_busy;
  assign lck_slot = late_head ? head : MERGE_SLOT;
  assign lck_key = late_head ? head_key : merge_key;

  // Merge slot status
  assign merge_checked = (sl_state[MI] == SL_OK) || (sl_state[MI] == SL_BAD);
  assign merge_check_ok = (sl_state[MI] == SL_OK);
  assign merge_ks_ready = sl_ks[MI];

  assign evt_mac = chk_valid && (chk_slot != MERGE_SLOT) && !chk_ok;
  assign evt_merge = chk_valid && (chk_slot == MERGE_SLOT) && !chk_ok;

  // Slot state updates
  logic slot_en;
  logic slot_clk;

  assign slot_en = !rst_n || alloc_valid || merge_alloc || ksw_done_valid || mw_done_valid || poison_mask_done
                   || arr_start || parked_valid || lck_req || chk_valid || rel_start || merge_release;

  ime_clock_gate u_pointer_cg (
    .clk     (clk),
    .en      (slot_en),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_ptr <= next_slot(alloc_ptr);
      end
      if (rel_start) begin
        head <= next_slot(head);
      end
      count <= count + {5'd0, alloc_valid} - {5'd0, rel_start};
    end
  end

  // Per-slot state, one gate for eight slots, all on the same enable. Each slot compares the update
  // slots with its own number, so an update to a slot number that is not here changes nothing.
  logic chk_update;

  assign chk_update = chk_valid && slot_here(chk_slot) && !(rel_beat0 && rel_spec_q && chk_slot == rel_slot_q);

  for (genvar g = 0; g < (NS + 7) / 8; g++) begin : g_slot_group
    localparam int SIZE = (8 * g + 8 <= NS) ? 8 : NS - 8 * g;

    logic            group_clk;
    logic [2:0]      state_q [SIZE];
    logic [SIZE-1:0] ks_q;
    logic [SIZE-1:0] mask_q;
    logic [SIZE-1:0] chk_pending_q;
    logic [SIZE-1:0] in_check_q;

    ime_clock_gate u_slot_cg (
      .clk     (clk),
      .en      (slot_en),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < SIZE; k++) begin
        if (!rst_n) begin
          state_q[k] <= SL_FREE;
          ks_q[k] <= 1'b0;
          mask_q[k] <= 1'b0;
          chk_pending_q[k] <= 1'b0;
          in_check_q[k] <= 1'b0;
        end else begin
          if (alloc_valid && alloc_ptr == 6'(8*g + k)) begin
            state_q[k] <= alloc_poison ? SL_POISON : SL_PEND;
            ks_q[k] <= 1'b0;
            mask_q[k] <= 1'b0;
            chk_pending_q[k] <= 1'b0;
            in_check_q[k] <= 1'b0;
          end
          if (merge_alloc && MI == 6'(8*g + k)) begin
            state_q[k] <= SL_PEND;
          end
          if (ksw_done_valid && slot_here(ksw_done_slot) && sx(ksw_done_slot) == 6'(8*g + k)) begin
            ks_q[k] <= 1'b1;
          end
          if (mw_done_valid && sx(mw_done_slot) == 6'(8*g + k)) begin
            mask_q[k] <= 1'b1;
            if (mw_done_lost) begin
              state_q[k] <= SL_POISON;
            end
          end
          if (poison_mask_done && poison_mask_slot == 6'(8*g + k)) begin
            mask_q[k] <= 1'b1;
          end
          if (arr_start && arr_start_check && slot_here(arr_slot) && sx(arr_slot) == 6'(8*g + k)) begin
            chk_pending_q[k] <= 1'b1;
          end
          if (parked_valid && slot_here(parked_slot) && sx(parked_slot) == 6'(8*g + k)) begin
            state_q[k] <= SL_PARKED;
          end
          if (lck_req && sx(lck_slot) == 6'(8*g + k)) begin
            in_check_q[k] <= 1'b1;
          end
          if (chk_update && sx(chk_slot) == 6'(8*g + k)) begin
            state_q[k] <= chk_ok ? SL_OK : SL_BAD;
            chk_pending_q[k] <= 1'b0;
            in_check_q[k] <= 1'b0;
          end
          if (rel_start && head == 6'(8*g + k)) begin
            state_q[k] <= SL_FREE;
          end
          if (merge_release && MI == 6'(8*g + k)) begin
            state_q[k] <= SL_FREE;
            ks_q[k] <= 1'b0;
            mask_q[k] <= 1'b0;
            chk_pending_q[k] <= 1'b0;
            in_check_q[k] <= 1'b0;
          end
        end
      end
    end

    for (genvar k = 0; k < SIZE; k++) begin : g_slot
      assign sl_state[8*g + k] = state_q[k];
      assign sl_ks[8*g + k] = ks_q[k];
      assign sl_mask[8*g + k] = mask_q[k];
      assign sl_chk_pending[8*g + k] = chk_pending_q[k];
      assign sl_in_check[8*g + k] = in_check_q[k];
    end
  end

  // Keys of read slots; the merge slot takes the key of its line
  // One gate for eight slots
  for (genvar g = 0; g < (RS + 7) / 8; g++) begin : g_key_group
    localparam int SIZE = (8 * g + 8 <= RS) ? 8 : RS - 8 * g;

    logic       key_clk;
    logic [5:0] key_q [SIZE];

    ime_clock_gate u_key_cg (
      .clk     (clk),
      .en      (alloc_valid && (alloc_ptr[5:3] == 3'(g))),
      .test_en (test_en),
      .gclk    (key_clk)
    );

    always_ff @(posedge key_clk) begin
      for (int k = 0; k < SIZE; k++) begin
        if (alloc_ptr == 6'(8*g + k)) begin
          key_q[k] <= alloc_key;
        end
      end
    end

    for (genvar k = 0; k < SIZE; k++) begin : g_slot
      assign sl_key[8*g + k] = key_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_busy <= 1'b0;
    end else begin
      key_busy <= 1'b0;
      for (int i = 0; i < RS; i++) begin
        if (sl_state[i] != SL_FREE && sl_key[i] == cfg_key_select) begin
          key_busy <= 1'b1;
        end
      end
    end
  end

  // Checked only once a reset has acted, so a random start state is never judged
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // One block a half is enough at both sizes. A half gets at most one block in two cycles (its
  // blocks alternate with the other half's, and one lane gives one block in two cycles). A release,
  // the only two-cycle read, starts with both holds empty, and a single read waits while a block
  // meets a full hold. Read returns park in the write buffer and never take this port, so the read
  // credits do not enter the sizing. An overflow would lose keystream, so it stops the bench.
  lo_half_rate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) lo_in |=> !lo_in);
  hi_half_rate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) hi_in |=> !hi_in);
  lo_hold_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(lo_hold && read_now && lo_in));
  hi_hold_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(hi_hold && read_now && hi_in));

  assign idle = (count == 6'd0) && (sl_state[MI] == SL_FREE) && !lo_hold && !hi_hold && !rel_second && !rel_beat1;

endmodule
