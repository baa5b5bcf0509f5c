// Directed testbench: flushes written while reads and writes keep arriving
module ime_flush_steady_tb;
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
  localparam logic [39:0] LINE_BASE = 40'h00_0010_0000;

  // Sizes: 300 data lines at a stride of 5 lines touch 94 counter and 94 tag lines, more than either
  // cache holds. At most four requests wait at the front end, which gives a request every 10 to 36
  // cycles.
  localparam int LINES = 300;
  localparam int STRIDE = 5;
  localparam int WAITING = 4;
  localparam int WARM_CYCLES = 3000;
  localparam int POLL_CYCLES = 200;
  localparam int ROUNDS = 3;
  localparam int ROUND_GAP = 500;
  localparam int AFTER_REQUESTS = 300;
  localparam int STALL_CYCLES = 10000;

  // FLUSH must read 0 within this many cycles of its write. Over seeds 1 to 40 at both sizes it read
  // 0 after 4,161 cycles at most, in the runs with partial writes, whose lines drain one merge read
  // at a time. The bound leaves about 45% above that.
  localparam int FLUSH_BOUND = 6000;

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
  bit trace;

  // Returns 24 to 124 cycles after their commands, in any order, and the scheduler always ready
  ime_sched_model u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checking           (checking),
    .min_delay          (24),
    .max_delay          (124),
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
  int taken = 0;
  int answered = 0;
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
    #150us;
    model.fail("watchdog: run did not end within 150 us");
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
        taken++;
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
        answered++;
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

  task automatic push_write(logic [39:0] addr, logic [63:0] strobes);
    logic [511:0] data;
    request_t request;
    beat_t beat;
    data = random_line();
    request.write = 1;
    request.addr = addr;
    request.id = next_id;
    next_id++;
    model.accept_write(addr, KEY_A, data, strobes);
    requests.push_back(request);
    for (int b = 0; b < 2; b++) begin
      beat.data = data[256*b +: 256];
      beat.strobes = strobes[32*b +: 32];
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

  task automatic wait_drained();
    while (requests.size() > 0 || beats.size() > 0 || model.expected.size() > 0) @(posedge core_clk);
  endtask

  // Traffic while traffic_on is set: reads and writes, half each. With partial_writes set, half of the
  // writes cover one 32-byte half of the line.
  bit traffic_on = 0;
  bit partial_writes = 0;

  task automatic traffic();
    logic [39:0] addr;
    logic [63:0] strobes;
    forever begin
      @(posedge core_clk);
      if (traffic_on && requests.size() < WAITING) begin
        addr = LINE_BASE + 40'(STRIDE * $urandom_range(LINES - 1));
        if ($urandom_range(1)) begin
          strobes = '1;
          if (partial_writes && $urandom_range(1)) begin
            strobes = $urandom_range(1) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
          end
          push_write(addr, strobes);
        end else begin
          push_read(addr);
        end
      end
    end
  endtask

  // One flush amid the traffic, with CTRL read every 200 cycles after the write
  int flushes_written = 0;
  int flushes = 0;
  longint fall_min = 0;
  longint fall_max = 0;

  task automatic flush_round(output bit ended);
    logic [31:0] value;
    longint written;
    longint fall;
    int polls;
    int taken_before;
    int answered_before;
    reg_wr(REG_CTRL, 32'h1);
    written = core_cycle;
    flushes_written++;
    taken_before = taken;
    answered_before = answered;
    polls = 0;
    do begin
      polls++;
      while (core_cycle < written + polls * POLL_CYCLES) @(posedge core_clk);
      reg_rd(REG_CTRL, value);
      fall = core_cycle - written;
    end while (value[0] && fall <= FLUSH_BOUND);
    ended = !value[0];
    if (!ended) begin
      model.fail($sformatf("CTRL.FLUSH still 1 %0d cycles after the write, with %0d requests taken in and %0d reads answered meanwhile",
                           fall, taken - taken_before, answered - answered_before));
      return;
    end
    $display("flush %0d: FLUSH read 0 %0d cycles after the write, %0d requests taken in and %0d reads answered meanwhile",
             flushes, fall, taken - taken_before, answered - answered_before);
    if (taken == taken_before) model.fail("no request taken in while the flush ran");
    if (flushes == 0 || fall < fall_min) fall_min = fall;
    if (fall > fall_max) fall_max = fall;
    flushes++;
  endtask

  // 3,000 cycles of traffic, then flushes in turn while it goes on, and 300 more requests after the
  // last one has ended
  task automatic steady_run(bit partial);
    bit ended;
    longint started;
    int taken_start;
    int taken_after;
    int answered_after;
    partial_writes = partial;
    traffic_on = 1;
    started = core_cycle;
    taken_start = taken;
    repeat (WARM_CYCLES) @(posedge core_clk);
    $display("%s writes: %0d requests taken in over the first %0d cycles", partial ? "partial" : "full",
             taken - taken_start, WARM_CYCLES);

    for (int round = 0; round < ROUNDS; round++) begin
      flush_round(ended);
      if (!ended) break;
      if (round < ROUNDS - 1) repeat (ROUND_GAP) @(posedge core_clk);
    end

    taken_after = taken;
    answered_after = answered;
    if (ended) begin
      while (taken - taken_after < AFTER_REQUESTS) @(posedge core_clk);
    end
    traffic_on = 0;
    wait_drained();
    if (ended) begin
      $display("%0d requests taken in and %0d reads answered after the last flush ended", taken - taken_after,
               answered - answered_after);
    end

    // A flush left running ends once the traffic stops
    wait_flush_done();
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
    for (int i = 0; i < LINES; i++) begin
      model.preset_line(LINE_BASE + 40'(STRIDE * i), KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
    end

    fork
      traffic();
    join_none
    steady_run(0);
    steady_run(1);

    // One more flush from the idle block leaves memory complete
    reg_wr(REG_CTRL, 32'h1);
    wait_flush_done();
    $display("flushes ended amid traffic: %0d of %0d, FLUSH read 0 from %0d to %0d cycles after the write",
             flushes, flushes_written, fall_min, fall_max);
    model.final_check();
    reg_rd(REG_ERR_MAC, value);
    if (value !== 32'(model.err_mac)) model.fail($sformatf("ERR_MAC %0d, expected %0d", value, model.err_mac));
    end_run();
  endtask

  task automatic end_run();
    $display("summary: flushes amid steady traffic, %0d core cycles, %0d requests taken in, %0d reads checked, %0d metadata write-backs",
             core_cycle, taken, model.reads_checked, model.meta_writes_east);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", model.failures);
    $finish;
  endtask

endmodule
