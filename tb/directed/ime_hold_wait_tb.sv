// Directed testbench: a job whose own metadata lines return slowly while other fills complete
module ime_hold_wait_tb;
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
  localparam logic [39:0] DATA_BASE = 40'h00_0040_0000;

  // Each round queues a job on a cold metadata line of SLOW_SET whose two metadata reads return
  // after SLOW_RETURN cycles, every other read after FAST_RETURN. Cold reads two sets apart, so
  // that no prefetch reaches SLOW_SET, complete fills while it waits, and it probes again after
  // each. Reads of SLOW_SET on a warm metadata line come in meanwhile. Times count from the cycle
  // that the slow job is queued.
  localparam int ROUNDS = 4;
  localparam int SLOW_SET = 9;
  localparam int WARM_LINE = 1;
  localparam int SLOW_RETURN = 200;
  localparam int FAST_RETURN = 24;
  localparam int OTHER_READS = 4;
  localparam int OTHER_FIRST = 20;
  localparam int OTHER_GAP = 45;
  localparam int SAME_SET_READS = 4;
  localparam int SAME_SET_FIRST = 70;
  localparam int SAME_SET_GAP = 25;
  localparam int STALL_CYCLES = 5000;

  // A read of the slow set hits both caches, so its data read leaves east after one lookup and
  // its five blocks, behind at most the blocks of two other jobs, in about 30 cycles. Held behind
  // the slow job it would wait for the slow lines, which come back about 215 cycles into the
  // round, 70 to 145 cycles after these reads are queued.
  localparam int SAME_SET_BOUND = 60;

  // A first miss and two probes after other lines' fills: three misses when every miss counted
  localparam int SLOW_PROBES_MIN = 3;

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

  // The scheduler model draws a read's latency when it accepts the command, so a delay chosen by
  // the command address slows exactly the slow job's two metadata lines.
  int sched_reads_pending;
  int sched_writes_pending;
  int sched_credits;
  int sched_held_passed;
  logic checking = 1'b0;
  bit trace;
  logic [39:0] slow_ctr_line = '0;
  logic [39:0] slow_mac_line = '0;
  int return_delay;

  assign return_delay = (sched_cmd_addr == slow_ctr_line || sched_cmd_addr == slow_mac_line) ? SLOW_RETURN : FAST_RETURN;

  ime_sched_model u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checking           (checking),
    .min_delay          (return_delay),
    .max_delay          (return_delay),
    .cmd_ready_pct      (100),
    .wdata_ready_pct    (100),
    .cmd_hold           (1'b0),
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
    #200us;
    model.fail("watchdog: run did not end within 200 us");
    end_run();
  end

  // Timed reads of the slow set
  longint same_set_queued [logic [39:0]];
  int     same_set_timed = 0;
  longint same_set_longest = 0;

  // Front-end drivers and checks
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

      if (sched_cmd_valid && sched_cmd_ready && !sched_cmd_write && same_set_queued.exists(sched_cmd_addr)) begin
        automatic longint waited = core_cycle - same_set_queued[sched_cmd_addr];
        same_set_queued.delete(sched_cmd_addr);
        same_set_timed++;
        if (waited > same_set_longest) same_set_longest = waited;
        if (waited > SAME_SET_BOUND) begin
          model.fail($sformatf("read of %h on the slow job's set sent east %0d cycles after it was queued, bound %0d",
                               sched_cmd_addr, waited, SAME_SET_BOUND));
        end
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

  // Lookup hold and slow job probes
  logic [39:0] slow_addr = '0;
  bit          slow_active = 0;
  int          slow_probes = 0;
  longint      slow_last_probe = 0;
  int          hold_cycles = 0;
  int          hold_taken = 0;
  bit          hold_before = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && checking) begin
      if (dut.u_lookup.hold_valid && !hold_before) begin
        hold_taken++;
        if (hold_taken <= 3) begin
          model.fail($sformatf("lookup hold taken by entry %0d on set %0d (address %h)", dut.u_lookup.hold_entry,
                               dut.u_lookup.hold_line, dut.u_lookup.e_addr[dut.u_lookup.hold_entry]));
        end
      end
      if (dut.u_lookup.hold_valid) hold_cycles++;
      hold_before = dut.u_lookup.hold_valid;

      if (slow_active && dut.u_lookup.launch && dut.u_lookup.e_addr[dut.u_lookup.cand] == slow_addr) begin
        slow_probes++;
        slow_last_probe = core_cycle;
      end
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

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle) @(posedge core_clk);
  endtask

  // Data line of the k-th metadata line in a set, and its word within that metadata line
  function automatic logic [39:0] set_line(int set, int k, int word);
    return DATA_BASE + 40'((set + 32 * k) * 16 + word);
  endfunction

  // One round, the slow job a read in even rounds and a full-line write in odd ones
  task automatic round(int number);
    longint start;
    logic [39:0] same_set [SAME_SET_READS];
    longint queued [SAME_SET_READS];
    int other;
    int same;
    bit slow_write;

    // Touch the warm line first, so that the slow job's fill evicts the other way of the set
    push_read(set_line(SLOW_SET, WARM_LINE, 15));
    wait_quiet();

    slow_write = number % 2 == 1;
    slow_addr = set_line(SLOW_SET, 2 + number, 0);
    slow_ctr_line = model.ctr_line(slow_addr);
    slow_mac_line = model.mac_line(slow_addr);
    slow_probes = 0;
    slow_active = 1;
    for (int j = 0; j < SAME_SET_READS; j++) same_set[j] = set_line(SLOW_SET, WARM_LINE, SAME_SET_READS * number + j);

    // Slow job and the reads around it
    start = core_cycle;
    if (slow_write) push_write(slow_addr);
    else push_read(slow_addr);
    other = 0;
    same = 0;
    while (other < OTHER_READS || same < SAME_SET_READS) begin
      automatic longint other_at = start + OTHER_FIRST + OTHER_GAP * other;
      automatic longint same_at = start + SAME_SET_FIRST + SAME_SET_GAP * same;
      if (other < OTHER_READS && (same == SAME_SET_READS || other_at <= same_at)) begin
        wait_until(other_at);
        push_read(set_line(SLOW_SET + 2 + 2 * other, 1 + number, 0));
        other++;
      end else begin
        wait_until(same_at);
        same_set_queued[same_set[same]] = core_cycle;
        queued[same] = core_cycle;
        push_read(same_set[same]);
        same++;
      end
    end
    wait_quiet();
    slow_active = 0;

    $display("round %0d: slow %0s of %h probed %0d times, last at cycle %0d of the round",
             number, slow_write ? "write" : "read", slow_addr, slow_probes, slow_last_probe - start);

    // Round coverage
    if (slow_probes < SLOW_PROBES_MIN) begin
      model.fail($sformatf("bench: round %0d: slow job probed %0d times, fewer than %0d", number, slow_probes,
                           SLOW_PROBES_MIN));
    end
    for (int j = 0; j < SAME_SET_READS; j++) begin
      if (queued[j] + SAME_SET_BOUND >= slow_last_probe) begin
        model.fail($sformatf("bench: round %0d: read of %h queued too late to judge", number, same_set[j]));
      end
    end
  endtask

  task automatic run();
    logic [31:0] value;
    reg_wr(REG_CTR_BASE_LO, CTR_BASE[31:0]);
    reg_wr(REG_CTR_BASE_HI, {24'h0, CTR_BASE[39:32]});
    reg_wr(REG_MAC_BASE_LO, MAC_BASE[31:0]);
    reg_wr(REG_MAC_BASE_HI, {24'h0, MAC_BASE[39:32]});
    model.set_bases(CTR_BASE, MAC_BASE);
    load_key(KEY_A);

    // Lines written long ago
    for (int word = 0; word < 16; word++) begin
      model.preset_line(set_line(SLOW_SET, WARM_LINE, word), KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
    end
    for (int number = 0; number < ROUNDS; number++) begin
      model.preset_line(set_line(SLOW_SET, 2 + number, 0), KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
      for (int other = 0; other < OTHER_READS; other++) begin
        model.preset_line(set_line(SLOW_SET + 2 + 2 * other, 1 + number, 0), KEY_A, random_line(),
                          32'(1 + $urandom_range(1000)));
      end
    end

    for (int number = 0; number < ROUNDS; number++) round(number);

    // End-of-run checks
    if (same_set_queued.size() != 0) begin
      model.fail($sformatf("%0d reads of the slow set never sent east", same_set_queued.size()));
    end
    reg_wr(REG_CTRL, 32'h1);
    do reg_rd(REG_CTRL, value); while (value[0]);
    repeat (2000) @(posedge core_clk);
    model.final_check();
    reg_rd(REG_ERR_MAC, value);
    if (value !== 32'(model.err_mac)) model.fail($sformatf("ERR_MAC %0d, expected %0d", value, model.err_mac));
    end_run();
  endtask

  task automatic end_run();
    $display("summary: slow metadata returns, %0d core cycles, %0d reads checked, %0d reads of the slow set timed (longest %0d cycles), %0d lookup holds over %0d cycles",
             core_cycle, model.reads_checked, same_set_timed, same_set_longest, hold_taken, hold_cycles);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", model.failures);
    $finish;
  endtask

endmodule
