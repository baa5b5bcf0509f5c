// Directed testbench: the line rate of three sustained mixes of full-line reads and writes
module ime_line_rate_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ime_ref_pkg::*;

  localparam logic [15:0] REG_ID = 16'h0000;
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
  localparam int KEY_B = 42;
  localparam logic [39:0] CTR_BASE = 40'h80_0000_0000;
  localparam logic [39:0] MAC_BASE = 40'hC0_0000_0000;
  localparam logic [39:0] STREAM_BASE = 40'h00_0010_0000;
  localparam logic [39:0] SCATTER_BASE = 40'h00_0000_1000;
  localparam int REQUESTS = 1800;
  localparam int WINDOW_FIRST = 300;
  localparam int WINDOW_LAST = 1500;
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

  // Workload, set from +workload before the run
  int min_delay = 24;
  int max_delay = 200;

  ime_sched_model u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checking           (checking),
    .min_delay          (min_delay),
    .max_delay          (max_delay),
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

  typedef struct {
    string name;
    int reads_pct;
    int key_count;
    int first_key;
    int second_key;
    bit random_key;
    int stream_pct;
    int stream_lines;
    int scatter_lines;
    int reuse_distance;
    int request_depth;
    int beat_depth;
    int front_depth;
    int write_lead;
  } workload_t;

  workload_t workload;

  // Front-end queues
  typedef struct {
    bit write;
    logic [39:0] addr;
    int key;
    logic [11:0] id;
  } request_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobes;
    bit last;
    int write_index;
  } beat_t;

  request_t requests [$];
  beat_t beats [$];
  int taken = 0;
  int writes_taken = 0;
  int writes_pushed = 0;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;
  longint release_cycle = 0;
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
    string name;
    int random_key;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    if (!$value$plusargs("workload=%s", name)) name = "a";
    if (!$value$plusargs("random_key=%d", random_key)) random_key = 0;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    model = new;
    select_workload(name);
    workload.random_key = random_key != 0 && workload.key_count > 1;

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

  // Workload a is the mix of the locked bench's workload run under one key. Workload b has more writes, a
  // stream four times what the metadata caches hold, two keys, faster returns and a shallow front end whose
  // write beats may run ahead of their requests. Workload c is b under key IDs 1 and 2, with at most six
  // requests and write beats together waiting at the front end.
  task automatic select_workload(string name);
    workload.name = name;
    workload.first_key = KEY_A;
    workload.second_key = KEY_B;
    workload.front_depth = 3 * REQUESTS;
    case (name)
      "a": begin
        workload.reads_pct = 55;
        workload.key_count = 1;
        workload.stream_pct = 70;
        workload.stream_lines = 1280;
        workload.scatter_lines = 128;
        workload.reuse_distance = 0;
        workload.request_depth = 16;
        workload.beat_depth = 2 * REQUESTS;
        workload.write_lead = 2;
        min_delay = 24;
        max_delay = 200;
      end
      "b": begin
        workload.reads_pct = 50;
        workload.key_count = 2;
        workload.stream_pct = 50;
        workload.stream_lines = 4096;
        workload.scatter_lines = 384;
        workload.reuse_distance = 80;
        workload.request_depth = 6;
        workload.beat_depth = 6;
        workload.write_lead = REQUESTS;
        min_delay = 24;
        max_delay = 64;
      end
      "c": begin
        workload.reads_pct = 50;
        workload.key_count = 2;
        workload.first_key = 1;
        workload.second_key = 2;
        workload.stream_pct = 50;
        workload.stream_lines = 4096;
        workload.scatter_lines = 384;
        workload.reuse_distance = 80;
        workload.request_depth = 6;
        workload.beat_depth = 6;
        workload.front_depth = 6;
        workload.write_lead = REQUESTS;
        min_delay = 24;
        max_delay = 64;
      end
      default: begin
        model.fail($sformatf("unknown workload %s", name));
        end_run();
      end
    endcase
  endtask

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
        if (taken == WINDOW_FIRST) window_first_cycle = core_cycle;
        if (taken == WINDOW_LAST) window_last_cycle = core_cycle;
        if (requests[0].write) writes_taken++;
        void'(requests.pop_front());
        request_valid = 0;
        last_progress = core_cycle;
      end
      if (!request_valid && requests.size() > 0) begin
        fe_req_write <= requests[0].write;
        fe_req_addr <= requests[0].addr;
        fe_req_key <= 6'(requests[0].key);
        fe_req_id <= requests[0].id;
        request_valid = 1;
      end
      fe_req_valid <= request_valid;

      data_valid = fe_wdata_valid;
      if (data_valid && fe_wdata_ready) begin
        void'(beats.pop_front());
        data_valid = 0;
      end
      if (!data_valid && beats.size() > 0 && beats[0].write_index < writes_taken + workload.write_lead) begin
        fe_wdata <= beats[0].data;
        fe_wdata_strb <= beats[0].strobes;
        fe_wdata_last <= beats[0].last;
        data_valid = 1;
      end
      fe_wdata_valid <= data_valid;

      if (rsp_second) begin
        rsp_second = 0;
        if (fe_rsp_valid !== 1'b1 || fe_rsp_last !== 1'b1 || fe_rsp_id !== rsp_id0 || fe_rsp_poison !== rsp_poison0) begin
          model.fail($sformatf("fe_rsp id %h: second beat missing or wrong", rsp_id0));
        end else begin
          model.check_response(rsp_id0, rsp_poison0, {fe_rsp_data, rsp_data0});
        end
        last_progress = core_cycle;
      end else if (fe_rsp_valid === 1'b1) begin
        if (fe_rsp_last !== 1'b0) model.fail($sformatf("fe_rsp id %h: first beat has last set", fe_rsp_id));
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
    end else begin
      release_cycle = core_cycle;
    end
  end

  // Stimulus

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  // Each group of 16 lines, which shares a counter line and a tag line, has one key
  function automatic int key_for(logic [39:0] addr);
    if (workload.key_count == 1 || addr[4] == 1'b0) return workload.first_key;
    return workload.second_key;
  endfunction

  // A random key may differ from the key of the line's last write, and the model then expects the read poisoned
  function automatic int request_key(logic [39:0] addr);
    if (!workload.random_key) return key_for(addr);
    return $urandom_range(1) == 0 ? workload.first_key : workload.second_key;
  endfunction

  task automatic push_read(logic [39:0] addr);
    read_expect_t outcome;
    request_t request;
    request.write = 0;
    request.addr = addr;
    request.key = request_key(addr);
    request.id = next_id;
    next_id++;
    outcome = model.accept_read(addr, request.key, request.id);
    requests.push_back(request);
  endtask

  task automatic push_write(logic [39:0] addr);
    logic [511:0] data;
    request_t request;
    beat_t beat;
    data = random_line();
    request.write = 1;
    request.addr = addr;
    request.key = request_key(addr);
    request.id = next_id;
    next_id++;
    model.accept_write(addr, request.key, data, '1);
    requests.push_back(request);
    for (int b = 0; b < 2; b++) begin
      beat.data = data[256*b +: 256];
      beat.strobes = '1;
      beat.last = b == 1;
      beat.write_index = writes_pushed;
      beats.push_back(beat);
    end
    writes_pushed++;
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
    load_key(workload.first_key);
    if (workload.key_count > 1) load_key(workload.second_key);
  endtask

  task automatic preset_region(logic [39:0] base, int count);
    for (int n = 0; n < count; n++) begin
      model.preset_line(base + 40'(n), key_for(base + 40'(n)), random_line(), 32'(1 + $urandom_range(1000)));
    end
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

  // A scattered line is drawn again while it was used within the last reuse_distance requests
  function automatic logic [39:0] next_address(int n, ref int stream_position, ref int last_use [int]);
    int line;
    if ($urandom_range(99) < workload.stream_pct) begin
      line = stream_position % workload.stream_lines;
      stream_position++;
      return STREAM_BASE + 40'(line);
    end
    do begin
      line = $urandom_range(workload.scatter_lines - 1);
    end while (workload.reuse_distance > 0 && last_use.exists(line) && n - last_use[line] < workload.reuse_distance);
    last_use[line] = n;
    return SCATTER_BASE + 40'(line);
  endfunction

  // The front depth counts queued requests and write beats together
  function automatic bit front_full(int entries);
    return requests.size() + beats.size() + entries > workload.front_depth;
  endfunction

  task automatic run();
    logic [39:0] addr;
    int stream_position;
    int last_use [int];
    real line_cycles;
    setup_block();
    preset_region(STREAM_BASE, workload.stream_lines);
    preset_region(SCATTER_BASE, workload.scatter_lines);

    stream_position = 0;
    // A read waits for a request place only, and a write also for room for both of its beats
    for (int n = 0; n < REQUESTS; n++) begin
      while (requests.size() >= workload.request_depth || front_full(1)) @(posedge core_clk);
      addr = next_address(n, stream_position, last_use);
      if ($urandom_range(99) < workload.reads_pct) begin
        push_read(addr);
      end else begin
        while (beats.size() + 2 > workload.beat_depth || front_full(3)) @(posedge core_clk);
        push_write(addr);
      end
    end
    wait_quiet();

    line_cycles = real'(window_last_cycle - window_first_cycle) / real'(WINDOW_LAST - WINDOW_FIRST);
    $display("FIGURE line_cycles %0.3f", line_cycles);
    $display("WINDOW first %0d last %0d", window_first_cycle - release_cycle, window_last_cycle - release_cycle);

    end_checks();
    end_run();
  endtask

  task automatic end_run();
    $display("summary: workload %s, %0d core cycles, %0d requests taken in, %0d reads checked", workload.name,
             core_cycle, taken, model.reads_checked);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", model.failures);
    $finish;
  endtask

endmodule
