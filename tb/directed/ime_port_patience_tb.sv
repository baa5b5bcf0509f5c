// Directed testbench: metadata misses on a set that a stream of refused writes keeps busy
module ime_port_patience_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ime_ref_pkg::*;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERR_SATURATED = 16'h000C;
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

  // The sixteen hot lines share one counter line and one tag line, in set 21 of both caches. Lines
  // 512 apart fall in the same sets with other metadata lines.
  localparam logic [39:0] HOT_BASE = 40'h00_0040_0150;
  localparam logic [39:0] SET_STRIDE = 40'h200;
  localparam int COLD_READS = 8;
  localparam int WRITE_GAP = 5;
  localparam int READ_BOUND = 1000;
  localparam int IDLE_CYCLES = 4000;
  localparam int STALL_CYCLES = 20000;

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

  ime_sched_model u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checking           (checking),
    .min_delay          (24),
    .max_delay          (200),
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
  int taken = 0;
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

  // Front-end drivers and response checks
  always @(posedge core_clk) begin
    bit request_valid;
    bit data_valid;
    core_cycle++;
    model.cycle = core_cycle;

    if (core_rst_n) begin
      request_valid = fe_req_valid;
      if (request_valid && fe_req_ready) begin
        taken++;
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

  task automatic setup_block();
    reg_wr(REG_CTR_BASE_LO, CTR_BASE[31:0]);
    reg_wr(REG_CTR_BASE_HI, {24'h0, CTR_BASE[39:32]});
    reg_wr(REG_MAC_BASE_LO, MAC_BASE[31:0]);
    reg_wr(REG_MAC_BASE_HI, {24'h0, MAC_BASE[39:32]});
    model.set_bases(CTR_BASE, MAC_BASE);
    load_key(KEY_A);
  endtask

  task automatic expect_idle(string what);
    logic [31:0] value;
    longint since;
    while (requests.size() > 0 || beats.size() > 0 || model.expected.size() > 0) @(posedge core_clk);
    since = core_cycle;
    do begin
      reg_rd(REG_STATUS, value);
    end while (value !== 32'h0000_0001 && core_cycle - since < IDLE_CYCLES);
    if (value !== 32'h0000_0001) begin
      model.fail($sformatf("%s: STATUS %h for %0d cycles after the last request, expected 00000001", what, value,
                           core_cycle - since));
    end
  endtask

  // Dirty metadata is flushed so that memory holds every counter and tag for the final check
  task automatic end_checks();
    logic [31:0] value;
    int polls;
    reg_wr(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_rd(REG_CTRL, value);
      polls++;
    end while (value[0] && polls < 400);
    if (value[0]) model.fail("CTRL.FLUSH still set after 400 polls");
    repeat (2000) @(posedge core_clk);
    model.final_check();
    reg_rd(REG_ERR_MAC, value);
    if (value !== 32'(model.err_mac)) model.fail($sformatf("ERR_MAC %0d, expected %0d", value, model.err_mac));
    reg_rd(REG_ERR_SATURATED, value);
    if (value !== 32'(model.err_sat)) model.fail($sformatf("ERR_SATURATED %0d, expected %0d", value, model.err_sat));
  endtask

  // Refused write stream
  bit stream_stop = 0;
  bit stream_done = 0;
  int stream_writes = 0;

  // Every hot line starts at counter FFFFFFFE, so each write to it is refused at its lookup. A refused
  // line needs no lane, so the drain engine launches one about every four cycles, at either size, and
  // each launch keeps the set out of victim choice for the seven probe stages. One write every five
  // cycles stays below the engine's rate, so no write finds an open line of its address to merge into.
  task automatic refused_stream();
    for (int n = 0; !stream_stop; n++) begin
      push_write(HOT_BASE + 40'(n % 16), '1);
      stream_writes++;
      repeat (WRITE_GAP) @(posedge core_clk);
    end
    stream_done = 1;
  endtask

  function automatic logic [39:0] set_line(int number);
    return HOT_BASE + SET_STRIDE * 40'(number);
  endfunction

  // A cold read waits for a counter fill and a tag fill in the busy set, then for its data. A victim
  // choice that finds its set busy for seven cycles holds new probes, and the seven probe stages then
  // empty. With a dirty victim's write-back, two reads east of at most 200 cycles each and the lanes,
  // a read takes about 500 cycles, so READ_BOUND leaves twice that.
  task automatic cold_read(int number, output bit answered);
    longint start;
    int writes_before;
    start = core_cycle;
    writes_before = stream_writes;
    push_read(set_line(number));
    while (model.expected.size() > 0 && core_cycle - start < READ_BOUND) @(posedge core_clk);
    answered = model.expected.size() == 0;
    if (!answered) begin
      model.fail($sformatf("read of %h not answered within %0d cycles while %0d refused writes kept its set busy",
                           set_line(number), READ_BOUND, stream_writes - writes_before));
    end else begin
      $display("cold read %0d: answered in %0d cycles beside %0d refused writes", number, core_cycle - start,
               stream_writes - writes_before);
    end
  endtask

  task automatic run();
    bit answered;
    setup_block();

    // Memory image
    for (int w = 0; w < 16; w++) model.preset_line(HOT_BASE + 40'(w), KEY_A, random_line(), 32'hFFFF_FFFE);
    for (int i = 1; i <= COLD_READS + 1; i++) begin
      model.preset_line(set_line(i), KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
    end

    // Both ways of the set in both caches: the hot lines, and a dirty line for the first fill to evict
    push_write(HOT_BASE, '1);
    push_write(set_line(COLD_READS + 1), '1);
    expect_idle("warm");

    // Cold reads one at a time, while the stream runs
    fork
      refused_stream();
    join_none
    repeat (200) @(posedge core_clk);
    for (int i = 1; i <= COLD_READS; i++) begin
      cold_read(i, answered);
      if (!answered) break;
    end
    stream_stop = 1;
    wait (stream_done);
    expect_idle("after the stream");

    end_checks();
    end_run();
  endtask

  task automatic end_run();
    $display("summary: misses beside refused writes, %0d core cycles, %0d requests taken in, %0d reads checked",
             core_cycle, taken, model.reads_checked);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", model.failures);
    $finish;
  endtask

endmodule
