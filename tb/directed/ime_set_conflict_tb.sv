// Directed testbench: writes and reads whose metadata lines crowd one or two sets of each cache
module ime_set_conflict_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ime_ref_pkg::*;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERR_MAC = 16'h0010;
  localparam logic [15:0] REG_CTR_BASE_LO = 16'h0020;
  localparam logic [15:0] REG_CTR_BASE_HI = 16'h0024;
  localparam logic [15:0] REG_MAC_BASE_LO = 16'h0028;
  localparam logic [15:0] REG_MAC_BASE_HI = 16'h002C;
  localparam logic [15:0] REG_KEY_SELECT = 16'h0030;
  localparam logic [15:0] REG_KEY_CMD = 16'h003C;
  localparam logic [15:0] REG_KEY_ENC0 = 16'h0100;
  localparam logic [15:0] REG_KEY_MAC0 = 16'h0110;
  localparam logic [15:0] REG_HPOW1 = 16'h0120;

  localparam int KEY_A = 5;
  localparam logic [39:0] CTR_BASE = 40'h80_0000_0000;
  localparam logic [39:0] MAC_BASE = 40'hC0_0000_0000;
  localparam logic [39:0] MIXED_BASE = 40'h00_0010_0000;
  localparam logic [39:0] COLD_BASE = 40'h00_0020_0000;

  // Metadata line m sits in set m mod 32 of both caches, since both bases are multiples of 32 lines.
  // The cold runs offer writes whose metadata lines all sit in one set, four to eight of them, so
  // nearly every write needs two fills that evict lines other writes still wait for. The mixed run
  // writes 32 data lines whose metadata lines are four in each of two sets, with a read after about
  // half of the writes.
  localparam int MIXED_SETS = 2;
  localparam int MIXED_PER_SET = 4;
  localparam int MIXED_WRITES = 500;
  localparam int READY_PCT = 60;
  localparam int STALL_CYCLES = 10000;

  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         fe_req_valid;
  logic         fe_req_ready;
  logic         fe_req_write;
  logic [39:0]  fe_req_addr;
  logic [5:0]   fe_req_key;
  logic [11:0]  fe_req_id;
  logic         fe_wdata_valid;
  logic         fe_wdata_ready;
  logic [255:0] fe_wdata;
  logic [31:0]  fe_wdata_strb;
  logic         fe_wdata_last;
  logic         fe_rsp_valid;
  logic [255:0] fe_rsp_data;
  logic [11:0]  fe_rsp_id;
  logic         fe_rsp_poison;
  logic         fe_rsp_last;
  logic         sched_cmd_valid;
  logic         sched_cmd_ready;
  logic         sched_cmd_write;
  logic [39:0]  sched_cmd_addr;
  logic [7:0]   sched_cmd_id;
  logic         sched_wdata_valid;
  logic         sched_wdata_ready;
  logic [255:0] sched_wdata;
  logic         sched_wdata_last;
  logic         sched_rdata_valid;
  logic [255:0] sched_rdata;
  logic [7:0]   sched_rdata_id;
  logic         sched_rdata_last;
  logic         sched_rdata_credit;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  iowaite_ime dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .fe_req_valid       (fe_req_valid),
    .fe_req_ready       (fe_req_ready),
    .fe_req_write       (fe_req_write),
    .fe_req_addr        (fe_req_addr),
    .fe_req_key         (fe_req_key),
    .fe_req_id          (fe_req_id),
    .fe_wdata_valid     (fe_wdata_valid),
    .fe_wdata_ready     (fe_wdata_ready),
    .fe_wdata           (fe_wdata),
    .fe_wdata_strb      (fe_wdata_strb),
    .fe_wdata_last      (fe_wdata_last),
    .fe_rsp_valid       (fe_rsp_valid),
    .fe_rsp_data        (fe_rsp_data),
    .fe_rsp_id          (fe_rsp_id),
    .fe_rsp_poison      (fe_rsp_poison),
    .fe_rsp_last        (fe_rsp_last),
    .sched_cmd_valid    (sched_cmd_valid),
    .sched_cmd_ready    (sched_cmd_ready),
    .sched_cmd_write    (sched_cmd_write),
    .sched_cmd_addr     (sched_cmd_addr),
    .sched_cmd_id       (sched_cmd_id),
    .sched_wdata_valid  (sched_wdata_valid),
    .sched_wdata_ready  (sched_wdata_ready),
    .sched_wdata        (sched_wdata),
    .sched_wdata_last   (sched_wdata_last),
    .sched_rdata_valid  (sched_rdata_valid),
    .sched_rdata        (sched_rdata),
    .sched_rdata_id     (sched_rdata_id),
    .sched_rdata_last   (sched_rdata_last),
    .sched_rdata_credit (sched_rdata_credit),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (32'd0),
    .scan_out           (scan_out)
  );

  int sched_reads_pending;
  int sched_writes_pending;
  int sched_credits;
  int sched_held_passed;
  logic checking = 1'b0;
  logic cmd_stall = 1'b0;
  int   ready_pct = 100;
  int   wdata_pct = 100;
  int   delay_min = 24;
  int   delay_max = 200;
  bit trace;

  ime_sched_model u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checking           (checking),
    .min_delay          (delay_min),
    .max_delay          (delay_max),
    .cmd_ready_pct      (ready_pct),
    .wdata_ready_pct    (wdata_pct),
    .cmd_hold           (cmd_stall),
    .in_order           (1'b0),
    .hold_addr          (40'd0),
    .hold_lines         (0),
    .trace              (trace),
    .sched_cmd_valid    (sched_cmd_valid),
    .sched_cmd_ready    (sched_cmd_ready),
    .sched_cmd_write    (sched_cmd_write),
    .sched_cmd_addr     (sched_cmd_addr),
    .sched_cmd_id       (sched_cmd_id),
    .sched_wdata_valid  (sched_wdata_valid),
    .sched_wdata_ready  (sched_wdata_ready),
    .sched_wdata        (sched_wdata),
    .sched_wdata_last   (sched_wdata_last),
    .sched_rdata_valid  (sched_rdata_valid),
    .sched_rdata        (sched_rdata),
    .sched_rdata_id     (sched_rdata_id),
    .sched_rdata_last   (sched_rdata_last),
    .sched_rdata_credit (sched_rdata_credit),
    .reads_pending      (sched_reads_pending),
    .writes_pending     (sched_writes_pending),
    .credits            (sched_credits),
    .held_passed        (sched_held_passed)
  );

  // Front-end queues
  typedef struct {
    bit write;
    logic [39:0] addr;
    logic [11:0] id;
  } request_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobes;
    bit last;
  } beat_t;

  request_t requests [$];
  beat_t beats [$];
  logic [11:0] next_id = '0;
  longint core_cycle = 0;
  longint last_progress = 0;
  bit rsp_second = 0;
  logic [255:0] rsp_data0;
  logic [11:0] rsp_id0;
  logic rsp_poison0;

  // Clocks and resets
  int core_high_ps;
  int core_low_ps;

  initial begin
    real period_ns;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;

    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    fe_req_valid = 1'b0;
    fe_req_write = 1'b0;
    fe_req_addr = '0;
    fe_req_key = '0;
    fe_req_id = '0;
    fe_wdata_valid = 1'b0;
    fe_wdata = '0;
    fe_wdata_strb = '0;
    fe_wdata_last = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    model = new;

    fork
      forever begin
        #(core_low_ps * 1ps) core_clk = 1'b1;
        #(core_high_ps * 1ps) core_clk = 1'b0;
      end
      begin
        #3217ps;
        forever begin
          reg_clk = ~reg_clk;
          #5ns;
        end
      end
    join_none

    #100ps;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #60ns;
    core_rst_n = 1'b1;
    #1300ps;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    run();
  end

  initial begin
    #400us;
    model.fail("watchdog: run did not end within 400 us");
    end_run();
  end

  // Front-end drivers and response checks
  always @(posedge core_clk) begin
    bit request_valid;
    bit data_valid;
    core_cycle++;
    model.cycle = core_cycle;

    if (core_rst_n) begin
      request_valid = fe_req_valid;
      if (request_valid && fe_req_ready) begin
        void'(requests.pop_front());
        request_valid = 0;
        last_progress = core_cycle;
      end
      if (!request_valid && requests.size() > 0) begin
        fe_req_write <= requests[0].write;
        fe_req_addr <= requests[0].addr;
        fe_req_key <= 6'(KEY_A);
        fe_req_id <= requests[0].id;
        request_valid = 1;
      end
      fe_req_valid <= request_valid;

      data_valid = fe_wdata_valid;
      if (data_valid && fe_wdata_ready) begin
        void'(beats.pop_front());
        data_valid = 0;
      end
      if (!data_valid && beats.size() > 0) begin
        fe_wdata <= beats[0].data;
        fe_wdata_strb <= beats[0].strobes;
        fe_wdata_last <= beats[0].last;
        data_valid = 1;
      end
      fe_wdata_valid <= data_valid;

      if (rsp_second) begin
        rsp_second = 0;
        if (fe_rsp_valid !== 1'b1 || fe_rsp_last !== 1'b1 || fe_rsp_id !== rsp_id0) begin
          model.fail($sformatf("fe_rsp id %h: second beat missing or wrong", rsp_id0));
        end else begin
          model.check_response(rsp_id0, rsp_poison0, {fe_rsp_data, rsp_data0});
        end
        last_progress = core_cycle;
      end else if (fe_rsp_valid === 1'b1) begin
        rsp_data0 = fe_rsp_data;
        rsp_id0 = fe_rsp_id;
        rsp_poison0 = fe_rsp_poison;
        rsp_second = 1;
      end

      if (requests.size() == 0 && model.expected.size() == 0) begin
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > STALL_CYCLES) begin
        model.fail($sformatf("no progress for %0d cycles: %0d requests queued, %0d reads outstanding",
                             STALL_CYCLES, requests.size(), model.expected.size()));
        end_run();
      end
    end
  end

  // The scheduler takes a write command only after both of its beats. Its ready is drawn a cycle
  // ahead, so the next cycle's command is judged from this one: a command not taken stays, and after
  // a taken or missing one the next may be a write.
  int writes_taken = 0;
  int beats_taken = 0;
  int data_writes_base = 0;

  always @(negedge core_clk) begin
    int writes;
    int beats;
    writes = writes_taken + ((sched_cmd_valid && sched_cmd_ready && sched_cmd_write) ? 1 : 0);
    beats = beats_taken + ((sched_wdata_valid && sched_wdata_ready) ? 1 : 0);
    if (sched_cmd_valid && !sched_cmd_ready) begin
      cmd_stall <= sched_cmd_write && (beats < 2 * (writes + 1));
    end else begin
      cmd_stall <= beats < 2 * (writes + 1);
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      writes_taken <= 0;
      beats_taken <= 0;
    end else begin
      if (sched_cmd_valid && sched_cmd_ready && sched_cmd_write) writes_taken <= writes_taken + 1;
      if (sched_wdata_valid && sched_wdata_ready) beats_taken <= beats_taken + 1;
    end
  end

  // Stimulus

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  task automatic push_read(logic [39:0] addr);
    read_expect_t outcome;
    request_t request;
    request.write = 0;
    request.addr = addr;
    request.id = next_id;
    next_id++;
    outcome = model.accept_read(addr, KEY_A, request.id);
    requests.push_back(request);
  endtask

  task automatic push_write(logic [39:0] addr);
    logic [511:0] data;
    request_t request;
    beat_t beat;
    data = random_line();
    request.write = 1;
    request.addr = addr;
    request.id = next_id;
    next_id++;
    model.accept_write(addr, KEY_A, data, '1);
    requests.push_back(request);
    for (int b = 0; b < 2; b++) begin
      beat.data = data[256*b +: 256];
      beat.strobes = '1;
      beat.last = b == 1;
      beats.push_back(beat);
    end
  endtask

  // Register port, four-phase
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #1ns;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge reg_clk);
    #1ns;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (waited >= 400) model.fail($sformatf("register transfer at %h never acknowledged", addr));
    rdata = reg_rdata;
    #1ns;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_wr(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_rd(logic [15:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic load_key(int id);
    ime_key_t key;
    key.enc = {$urandom(), $urandom(), $urandom(), $urandom()};
    key.mac = {$urandom(), $urandom(), $urandom(), $urandom()};
    key.hpow = hash_powers($urandom() | 32'h1);
    reg_wr(REG_KEY_SELECT, 32'(id));
    for (int n = 0; n < 4; n++) reg_wr(REG_KEY_ENC0 + 16'(4*n), key.enc[127 - 32*n -: 32]);
    for (int n = 0; n < 4; n++) reg_wr(REG_KEY_MAC0 + 16'(4*n), key.mac[127 - 32*n -: 32]);
    for (int n = 1; n <= 8; n++) reg_wr(REG_HPOW1 + 16'(4*(n - 1)), hash_power(key.hpow, n));
    reg_wr(REG_KEY_CMD, 32'd1);
    model.key_load(id, key);
    model.key_set_valid(id, 1);
  endtask

  task automatic wait_quiet();
    logic [31:0] value;
    int polls;
    while (requests.size() > 0 || beats.size() > 0 || model.expected.size() > 0) @(posedge core_clk);
    polls = 0;
    do begin
      reg_rd(REG_STATUS, value);
      polls++;
    end while (!value[0] && polls < 100);
    if (!value[0]) model.fail($sformatf("STATUS.idle never set (STATUS %h)", value));
  endtask

  task automatic wait_flush_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_rd(REG_CTRL, value);
      polls++;
    end while (value[0] && polls < 2000);
    if (value[0]) model.fail("CTRL.FLUSH still set after 2000 polls");
  endtask

  // Data line of the k-th metadata line in a set, and its word within that metadata line
  function automatic logic [39:0] set_line(logic [39:0] base, int set, int k, int word);
    return base + 40'((set + 32 * k) * 16 + word);
  endfunction

  task automatic wait_answered(int writes, int limit);
    longint start;
    start = core_cycle;
    while ((requests.size() > 0 || model.expected.size() > 0 || model.data_writes_east < data_writes_base + writes)
           && core_cycle - start < limit) begin
      @(posedge core_clk);
    end
  endtask

  // Cold requests on one set, timed from the first offer to the last answer (response or write east).
  // Request i goes to metadata line i mod lines of the set.
  task automatic cold_run(int set, int count, int lines, bit with_reads, int delay, int bound);
    longint start;
    int writes;
    delay_min = delay;
    delay_max = delay;
    writes = 0;
    data_writes_base = model.data_writes_east;
    start = core_cycle;
    for (int i = 0; i < count; i++) begin
      if (with_reads && i % 2 == 1) begin
        push_read(set_line(COLD_BASE, set, i % lines, i / lines));
      end else begin
        push_write(set_line(COLD_BASE, set, i % lines, i / lines));
        writes++;
      end
    end
    wait_answered(writes, 4 * bound);
    $display("cold run: %0d requests on %0d metadata lines of set %0d, returns at %0d cycles: %0d cycles (bound %0d)",
             count, lines, set, delay, core_cycle - start, bound);
    if (core_cycle - start >= 4 * bound) begin
      model.fail($sformatf("%0d requests on one set not answered after %0d cycles", count, core_cycle - start));
      end_run();
    end
    if (core_cycle - start > bound) begin
      model.fail($sformatf("%0d requests on one set took %0d cycles, more than %0d served one at a time",
                           count, core_cycle - start, bound));
    end
    wait_quiet();
  endtask

  task automatic run();
    logic [31:0] value;
    reg_wr(REG_CTR_BASE_LO, CTR_BASE[31:0]);
    reg_wr(REG_CTR_BASE_HI, {24'h0, CTR_BASE[39:32]});
    reg_wr(REG_MAC_BASE_LO, MAC_BASE[31:0]);
    reg_wr(REG_MAC_BASE_HI, {24'h0, MAC_BASE[39:32]});
    model.set_bases(CTR_BASE, MAC_BASE);
    load_key(KEY_A);

    // Cold lines for the reads of the cold runs
    // Cold runs with the scheduler always ready. One at a time, a request needs at most two fills and
    // two write-backs, each within its return latency and 50 cycles of the block's own steps.
    cold_run(20, 8, 8, 0, 60, 8 * 4 * (60 + 50));
    cold_run(21, 8, 8, 0, 24, 8 * 4 * (24 + 50));
    cold_run(22, 8, 4, 0, 60, 8 * 4 * (60 + 50));
    cold_run(23, 8, 4, 0, 24, 8 * 4 * (24 + 50));
    cold_run(24, 16, 8, 0, 24, 16 * 4 * (24 + 50));

    // Mixed run on two sets with both readies at 60% and returns in any order
    ready_pct = READY_PCT;
    delay_min = 24;
    delay_max = 200;
    for (int n = 0; n < MIXED_WRITES; n++) begin
      logic [39:0] addr;
      addr = set_line(MIXED_BASE, 6 + $urandom_range(MIXED_SETS - 1), $urandom_range(MIXED_PER_SET - 1), 4 * $urandom_range(3));
      while (requests.size() > 8) @(posedge core_clk);
      push_write(addr);
      if ($urandom_range(1)) push_read(addr);
    end
    wait_quiet();
    ready_pct = 100;

    // Spread run: writes on three lines of each of four sets, slow returns and write data at 50%
    wdata_pct = 50;
    delay_min = 150;
    delay_max = 200;
    for (int n = 0; n < 1500; n++) begin
      logic [39:0] addr;
      addr = set_line(40'h00_0030_0000, 12 + $urandom_range(3), $urandom_range(2), $urandom_range(15));
      while (requests.size() > 14) @(posedge core_clk);
      if ($urandom_range(9) == 0) push_read(addr);
      else push_write(addr);
    end
    wait_quiet();
    $display("spread done at %0d", core_cycle);
    wdata_pct = 100;
    reg_wr(REG_CTRL, 32'h1);
    wait_flush_done();
    model.final_check();
    reg_rd(REG_ERR_MAC, value);
    if (value !== 32'(model.err_mac)) model.fail($sformatf("ERR_MAC %0d, expected %0d", value, model.err_mac));
    end_run();
  endtask

  // Lookup hold: an entry is kept from launching only by a hold on its own metadata set (the
  // specification, section Forward progress: until the held probe goes, the other jobs of its set do
  // not launch, and jobs of other sets go on). Judged at each falling edge against the launch
  // permissions that the rising edge loaded: an entry inserted in the cycle before waits one cycle by
  // design and is not judged.
  logic [7:0] hold_inserted;
  int hold_blocked = 0;
  int hold_other_set = 0;
  int hold_wrong = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      hold_inserted <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (dut.u_lookup.e_valid[i] && !dut.u_lookup.launch_allow[i] && !hold_inserted[i]) begin
          hold_blocked++;
          if (!dut.u_lookup.hold_valid || dut.u_lookup.hold_entry == 3'(i)
              || dut.u_lookup.e_addr[i][8:4] != dut.u_lookup.hold_line) begin
            hold_wrong++;
            if (hold_wrong <= 3) begin
              model.fail($sformatf("lookup entry %0d (set %0d) kept from launching by a hold on set %0d (hold %s, entry %0d)",
                                   i, dut.u_lookup.e_addr[i][8:4], dut.u_lookup.hold_line,
                                   dut.u_lookup.hold_valid ? "on" : "off", dut.u_lookup.hold_entry));
            end
          end
        end
        if (dut.u_lookup.hold_valid && dut.u_lookup.e_valid[i] && dut.u_lookup.launch_allow[i]
            && dut.u_lookup.e_addr[i][8:4] != dut.u_lookup.hold_line) begin
          hold_other_set++;
        end
        hold_inserted[i] <= (dut.u_lookup.wb_insert && dut.u_lookup.wb_entry == 3'(i))
                            || (dut.u_lookup.rd_insert && dut.u_lookup.rd_entry == 3'(i));
      end
    end
  end

  task automatic end_run();
    $display("summary: metadata set conflicts, %0d core cycles, %0d reads checked, %0d metadata write-backs",
             core_cycle, model.reads_checked, model.meta_writes_east);
    $display("summary: lookup hold, %0d entry-cycles held back, %0d of them not by their own set; %0d entry-cycles of other sets free during a hold",
             hold_blocked, hold_wrong, hold_other_set);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", model.failures);
    $finish;
  endtask

endmodule
