// Self-checking testbench of iowaite_ime
module iowaite_ime_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ime_ref_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERR_SATURATED = 16'h000C;
  localparam logic [15:0] REG_ERR_MAC = 16'h0010;
  localparam logic [15:0] REG_ERR_MERGE = 16'h0014;
  localparam logic [15:0] REG_ERR_KEY = 16'h0018;
  localparam logic [15:0] REG_ERR_REG = 16'h001C;
  localparam logic [15:0] REG_CTR_BASE_LO = 16'h0020;
  localparam logic [15:0] REG_CTR_BASE_HI = 16'h0024;
  localparam logic [15:0] REG_MAC_BASE_LO = 16'h0028;
  localparam logic [15:0] REG_MAC_BASE_HI = 16'h002C;
  localparam logic [15:0] REG_KEY_SELECT = 16'h0030;
  localparam logic [15:0] REG_KEY_VALID_LO = 16'h0034;
  localparam logic [15:0] REG_KEY_VALID_HI = 16'h0038;
  localparam logic [15:0] REG_KEY_CMD = 16'h003C;
  localparam logic [15:0] REG_KEY_ENC0 = 16'h0100;
  localparam logic [15:0] REG_KEY_MAC0 = 16'h0110;
  localparam logic [15:0] REG_HPOW1 = 16'h0120;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_KEY_BUSY = 2;
  localparam int STATUS_CTR_WARN = 3;
  localparam int STATUS_REG_ABORT = 31;

  localparam logic [27:0] ID_PREFIX = 28'h494D_450;
  localparam real RESET_MIN_NS = 50.0;
  localparam int READY_AFTER_RESET = 100;
  localparam int KEY_A = 5;
  localparam int KEY_B = 42;
  localparam int KEY_NEVER = 17;
  localparam int FRONT_END_SLOTS = 51;
  localparam int WRITE_LINES = 32;
  localparam logic [39:0] FULL_BUFFER_BASE = 40'h00_0000_3000;
  localparam logic [39:0] FLUSHED_BASE = 40'h00_0000_8000;
  localparam logic [39:0] CTR_BASE = 40'h80_0000_0000;
  localparam logic [39:0] MAC_BASE = 40'hC0_0000_0000;

  // Ports of the block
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
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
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
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Scheduler knobs
  int sched_min_delay = 24;
  int sched_max_delay = 200;
  int sched_cmd_ready_pct = 100;
  int sched_wdata_ready_pct = 100;
  logic sched_cmd_hold = 1'b0;
  logic sched_in_order = 1'b0;
  logic [39:0] sched_hold_addr = '0;
  int sched_hold_lines = 0;
  int sched_held_passed;
  int sched_reads_pending;
  int sched_writes_pending;
  int sched_credits;
  logic checking = 1'b0;

  ime_sched_model u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checking           (checking),
    .min_delay          (sched_min_delay),
    .max_delay          (sched_max_delay),
    .cmd_ready_pct      (sched_cmd_ready_pct),
    .wdata_ready_pct    (sched_wdata_ready_pct),
    .cmd_hold           (sched_cmd_hold),
    .in_order           (sched_in_order),
    .hold_addr          (sched_hold_addr),
    .hold_lines         (sched_hold_lines),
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
    int key;
    logic [11:0] id;
    int gap;
    bit frees_beat;
  } request_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobes;
    bit last;
    int write_index;
    bit held;
    int hold_cycles;
  } beat_t;

  typedef struct {
    int count;
    int reads_pct;
    int partial_pct;
    int stream_pct;
    logic [39:0] hot_base;
    int hot_lines;
    logic [39:0] stream_base;
    int stream_lines;
    int gap_max;
    int depth;
  } traffic_t;

  request_t requests [$];
  beat_t beats [$];
  string test_name;
  int seed;
  bit trace;
  longint core_cycle;
  int core_reset_edges;
  int reg_reset_edges;
  int since_release;
  bit ready_seen;
  int since_accept;
  int write_pushed;
  int writes_accepted_west;
  int wdata_lead;
  int wdata_stall_pct;
  logic [11:0] next_id;
  bit stop_traffic;
  int stream_position;
  int active_keys [2];
  int active_key_count;
  longint last_progress;

  // Merge window: a held beat waits for the next request that frees one, plus its hold cycles
  longint beat_release [$];
  bit merge_watch;
  longint watch_write_cycles [$];
  longint watch_last_beat_cycles [$];
  int east_line_writes [logic [39:0]];

  // Response assembly and figures
  bit rsp_second;
  logic [255:0] rsp_data0;
  logic [11:0] rsp_id0;
  logic rsp_poison0;
  int accepted_requests;
  int window_first;
  int window_last;
  longint window_first_cycle;
  longint window_last_cycle;
  realtime window_first_time;
  realtime window_last_time;
  int release_max;
  int release_count;
  int release_any_max;
  int west_offered_cycles;
  int west_stalled_cycles;

  // Register side bookkeeping
  bit reg_ack_prev;
  int reg_transfers;
  int core_resets;
  int reg_resets;
  int err_reg_min;
  int err_reg_max;

  // Clocks, core_clk from +period_ns and reg_clk at 10 ns with a random phase
  int core_high_ps;
  int core_low_ps;
  int reg_phase_ps;

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    reg_phase_ps = 200 + $urandom_range(9600);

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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_cycle = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    since_release = 0;
    ready_seen = 0;
    since_accept = 0;
    write_pushed = 0;
    writes_accepted_west = 0;
    wdata_lead = 2;
    wdata_stall_pct = 0;
    next_id = '0;
    stop_traffic = 0;
    stream_position = 0;
    active_keys[0] = KEY_A;
    active_keys[1] = KEY_B;
    active_key_count = 1;
    last_progress = 0;
    rsp_second = 0;
    rsp_data0 = '0;
    rsp_id0 = '0;
    rsp_poison0 = 1'b0;
    accepted_requests = 0;
    window_first = -1;
    window_last = -1;
    window_first_cycle = 0;
    window_last_cycle = 0;
    window_first_time = 0;
    window_last_time = 0;
    release_max = 0;
    release_count = 0;
    release_any_max = 0;
    west_offered_cycles = 0;
    west_stalled_cycles = 0;
    reg_ack_prev = 0;
    reg_transfers = 0;
    core_resets = 0;
    reg_resets = 0;
    err_reg_min = 0;
    err_reg_max = 0;
    model = new;

    fork
      forever begin
        #(core_low_ps * 1ps) core_clk = 1'b1;
        #(core_high_ps * 1ps) core_clk = 1'b0;
      end
      begin
        #(reg_phase_ps * 1ps);
        forever begin
          reg_clk = ~reg_clk;
          #5ns;
        end
      end
    join_none

    // Both resets fall before the first clock edge, so that the asynchronous assertion sees an edge
    #100ps;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    run_test();
  end

  // Watchdog
  initial begin
    #120us;
    model.fail("watchdog: run did not end within 120 us");
    end_run();
  end

  // Front-end drivers, response checks and reset checks
  always @(posedge core_clk) begin
    bit request_valid;
    bit data_valid;
    int release_cycles;
    logic [39:0] head_addr;
    core_cycle++;
    model.cycle = core_cycle;

    if (!core_rst_n) begin
      core_reset_edges++;
      since_release = 0;
      ready_seen = 0;
      rsp_second = 0;
      fe_req_valid <= 1'b0;
      fe_wdata_valid <= 1'b0;
      if (core_reset_edges >= 2) begin
        if ({fe_req_ready, fe_wdata_ready, fe_rsp_valid, sched_cmd_valid, sched_wdata_valid, sched_rdata_credit} !== '0) begin
          model.fail($sformatf("west or east port active during core reset (edge %0d): ready %b %b, valid %b %b %b, credit %b",
                               core_reset_edges, fe_req_ready, fe_wdata_ready, fe_rsp_valid, sched_cmd_valid,
                               sched_wdata_valid, sched_rdata_credit));
        end
        checking <= 1'b1;
      end
    end else begin
      since_release++;
      if (fe_req_ready === 1'b1) ready_seen = 1;
      if (since_release == READY_AFTER_RESET && !ready_seen) begin
        model.fail($sformatf("fe_req_ready still low %0d cycles after core reset", READY_AFTER_RESET));
      end
      if (checking && $isunknown({fe_req_ready, fe_wdata_ready, fe_rsp_valid})) begin
        model.fail("west control output unknown");
      end

      // Requests, each after its gap in cycles from the previous acceptance
      since_accept++;
      request_valid = fe_req_valid;
      if (request_valid) begin
        west_offered_cycles++;
        if (!fe_req_ready) west_stalled_cycles++;
      end
      if (request_valid && fe_req_ready) begin
        if (trace) begin
          $display("trace %0d: west %s %h key %0d id %h", core_cycle, requests[0].write ? "write" : "read",
                   requests[0].addr, requests[0].key, requests[0].id);
        end
        accepted_requests++;
        model.protocol_checks++;
        if (requests[0].write) writes_accepted_west++;
        if (accepted_requests == window_first) begin
          window_first_cycle = core_cycle;
          window_first_time = $realtime;
        end
        if (accepted_requests == window_last) begin
          window_last_cycle = core_cycle;
          window_last_time = $realtime;
        end
        void'(requests.pop_front());
        request_valid = 0;
        since_accept = 0;
        last_progress = core_cycle;
      end
      if (!request_valid && requests.size() > 0 && since_accept >= requests[0].gap) begin
        fe_req_write <= requests[0].write;
        fe_req_addr <= requests[0].addr;
        fe_req_key <= 6'(requests[0].key);
        fe_req_id <= requests[0].id;
        if (requests[0].frees_beat) beat_release.push_back(core_cycle);
        request_valid = 1;
      end
      fe_req_valid <= request_valid;

      // Write data, at most wdata_lead writes ahead of their requests
      data_valid = fe_wdata_valid;
      if (data_valid && fe_wdata_ready) begin
        if (beats[0].held) void'(beat_release.pop_front());
        void'(beats.pop_front());
        model.protocol_checks++;
        data_valid = 0;
      end
      if (!data_valid && beats.size() > 0 && beats[0].write_index < writes_accepted_west + wdata_lead &&
          beat_free(beats[0]) && $urandom_range(99) >= wdata_stall_pct) begin
        fe_wdata <= beats[0].data;
        fe_wdata_strb <= beats[0].strobes;
        fe_wdata_last <= beats[0].last;
        data_valid = 1;
      end
      fe_wdata_valid <= data_valid;

      // Read responses, two consecutive beats, checked in request order
      if (rsp_second) begin
        rsp_second = 0;
        if (fe_rsp_valid !== 1'b1) begin
          model.fail("fe_rsp: second beat missing");
        end else begin
          if (fe_rsp_last !== 1'b1 || fe_rsp_id !== rsp_id0 || fe_rsp_poison !== rsp_poison0) begin
            model.fail($sformatf("fe_rsp id %h: second beat has last %b, id %h, poison %b", rsp_id0, fe_rsp_last,
                                 fe_rsp_id, fe_rsp_poison));
          end
          if (trace) $display("trace %0d: west response id %h poison %b", core_cycle, rsp_id0, rsp_poison0);
          model.check_response(rsp_id0, rsp_poison0, {fe_rsp_data, rsp_data0});
          model.protocol_checks++;
          last_progress = core_cycle;
        end
      end else if (fe_rsp_valid === 1'b1) begin
        if (fe_rsp_last !== 1'b0) model.fail($sformatf("fe_rsp id %h: first beat has last set", fe_rsp_id));
        rsp_data0 = fe_rsp_data;
        rsp_id0 = fe_rsp_id;
        rsp_poison0 = fe_rsp_poison;
        rsp_second = 1;
        if (model.expected.size() > 0) begin
          head_addr = model.expected[0].addr;
          if (model.arrival.exists(head_addr)) begin
            release_cycles = int'(core_cycle - model.arrival[head_addr]);
            model.arrival.delete(head_addr);
            if (release_cycles > release_any_max) release_any_max = release_cycles;
            if (model.expected[0].timed) begin
              release_count++;
              if (release_cycles > release_max) release_max = release_cycles;
            end
          end
        end
      end

      // Hang detection
      if (requests.size() == 0 && model.expected.size() == 0) begin
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > 20000) begin
        model.fail($sformatf("no progress for 20000 cycles: %0d requests queued, %0d reads outstanding",
                             requests.size(), model.expected.size()));
        end_run();
      end
    end
  end

  // Four-phase register handshake
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && reg_ack !== 1'b0) model.fail("reg_ack high while reg_rst_n is asserted");
    end else if (checking) begin
      reg_reset_edges = 0;
      if ($isunknown(reg_ack)) model.fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !reg_ack_prev && !reg_req) model.fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && reg_ack_prev && reg_req) model.fail("reg_ack fell while reg_req was held");
    end
    reg_ack_prev = reg_ack === 1'b1;
  end

  // Stimulus helpers

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [63:0] random_strobes();
    logic [63:0] strobes;
    case ($urandom_range(4))
      0: strobes = 64'h0000_0000_FFFF_FFFF;
      1: strobes = 64'hFFFF_FFFF_0000_0000;
      2: strobes = 64'h1 << $urandom_range(63);
      default: strobes = {$urandom(), $urandom()};
    endcase
    if (&strobes) strobes[$urandom_range(63)] = 1'b0;
    return strobes;
  endfunction

  function automatic ime_key_t random_key();
    ime_key_t key;
    key.enc = {$urandom(), $urandom(), $urandom(), $urandom()};
    key.mac = {$urandom(), $urandom(), $urandom(), $urandom()};
    key.hpow = hash_powers($urandom() | 32'h1);
    return key;
  endfunction

  function automatic int key_for(logic [39:0] addr);
    return active_keys[int'(addr[39:4] % 36'(active_key_count))];
  endfunction

  task automatic push_read(logic [39:0] addr, int key, int gap = 0, bit timed = 0);
    request_t request;
    read_expect_t outcome;
    request.write = 0;
    request.addr = addr;
    request.key = key;
    request.id = next_id;
    request.gap = gap;
    next_id++;
    outcome = model.accept_read(addr, key, request.id, timed);
    requests.push_back(request);
  endtask

  task automatic push_write(logic [39:0] addr, int key, logic [511:0] data, logic [63:0] strobes, int gap = 0);
    request_t request;
    beat_t beat;
    request.write = 1;
    request.addr = addr;
    request.key = key;
    request.id = next_id;
    request.gap = gap;
    next_id++;
    model.accept_write(addr, key, data, strobes);
    requests.push_back(request);
    for (int b = 0; b < 2; b++) begin
      beat.data = data[256*b +: 256];
      beat.strobes = strobes[32*b +: 32];
      beat.last = b == 1;
      beat.write_index = write_pushed;
      beats.push_back(beat);
    end
    write_pushed++;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_room(int depth);
    while (requests.size() >= depth) @(posedge core_clk);
  endtask

  // Reads taken in by the block and not yet answered
  function automatic int reads_in_block();
    int queued;
    queued = 0;
    foreach (requests[i]) if (!requests[i].write) queued++;
    return model.expected.size() - queued;
  endfunction

  task automatic wait_responses();
    int waited;
    waited = 0;
    while ((requests.size() > 0 || beats.size() > 0 || model.expected.size() > 0) && waited < 60000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 60000) model.fail("requests or read responses still outstanding after 60000 cycles");
  endtask

  task automatic run_traffic(traffic_t traffic);
    logic [39:0] addr;
    logic [63:0] strobes;
    int key;
    int gap;
    for (int n = 0; n < traffic.count && !stop_traffic; n++) begin
      wait_room(traffic.depth);
      if (stop_traffic) break;
      if ($urandom_range(99) < traffic.stream_pct) begin
        addr = traffic.stream_base + 40'(stream_position % traffic.stream_lines);
        stream_position++;
      end else begin
        addr = traffic.hot_base + 40'($urandom_range(traffic.hot_lines - 1));
      end
      key = key_for(addr);
      gap = traffic.gap_max > 0 ? $urandom_range(traffic.gap_max) : 0;
      if ($urandom_range(99) < traffic.reads_pct) begin
        push_read(addr, key, gap);
      end else begin
        strobes = '1;
        if ($urandom_range(99) < traffic.partial_pct && model.partial_ok(addr, key)) strobes = random_strobes();
        push_write(addr, key, random_line(), strobes, gap);
      end
    end
  endtask

  function automatic traffic_t default_traffic();
    traffic_t traffic;
    traffic.count = 200;
    traffic.reads_pct = 50;
    traffic.partial_pct = 0;
    traffic.stream_pct = 0;
    traffic.hot_base = 40'h00_0000_1000;
    traffic.hot_lines = 128;
    traffic.stream_base = 40'h00_0010_0000;
    traffic.stream_lines = 1024;
    traffic.gap_max = 0;
    traffic.depth = 16;
    return traffic;
  endfunction

  task automatic preset_region(logic [39:0] base, int count, int stride = 1);
    logic [39:0] addr;
    for (int i = 0; i < count; i++) begin
      addr = base + 40'(i * stride);
      model.preset_line(addr, key_for(addr), random_line(), 32'(1 + $urandom_range(1000)));
    end
  endtask

  // Register port

  // Drives change 1 ns after a reg_clk edge and reg_ack is sampled at the edge. With prompt set, the request
  // rises after the very next edge, so the caller must already be between edges.
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata,
                            output bit broken, input bit prompt = 0);
    int waited;
    broken = 0;
    rdata = '0;
    if (!prompt) begin
      @(posedge reg_clk);
      #1ns;
    end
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
      if (!reg_rst_n) broken = 1;
    end while (!broken && reg_ack !== 1'b1 && waited < 400);
    if (!broken && waited >= 400) model.fail($sformatf("register transfer at %h never acknowledged", addr));
    rdata = reg_rdata;
    #1ns;
    reg_req = 1'b0;
    waited = 0;
    while (!broken && reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) broken = 1;
    end
    if (!broken && waited >= 400) model.fail($sformatf("register transfer at %h: reg_ack never fell", addr));
    reg_transfers++;
  endtask

  task automatic reg_wr(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit broken;
    reg_access(1, addr, data, unused, broken);
    if (broken) model.fail($sformatf("register write at %h cut by a reset", addr));
  endtask

  task automatic reg_rd(logic [15:0] addr, output logic [31:0] data);
    bit broken;
    reg_access(0, addr, '0, data, broken);
    if (broken) model.fail($sformatf("register read at %h cut by a reset", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_rd(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      model.fail($sformatf("register %s (%h): read %h, expected %h under mask %h", name, addr, value, expected, mask));
    end
  endtask

  task automatic configure(logic [39:0] ctr_base, logic [39:0] mac_base);
    reg_wr(REG_CTR_BASE_LO, ctr_base[31:0]);
    reg_wr(REG_CTR_BASE_HI, {24'h0, ctr_base[39:32]});
    reg_wr(REG_MAC_BASE_LO, mac_base[31:0]);
    reg_wr(REG_MAC_BASE_HI, {24'h0, mac_base[39:32]});
    model.set_bases(ctr_base, mac_base);
  endtask

  // Writing any key word clears the key's valid bit until KEY_CMD = 1
  task automatic write_key_words(int id, ime_key_t key);
    reg_wr(REG_KEY_SELECT, 32'(id));
    model.key_set_valid(id, 0);
    for (int n = 0; n < 4; n++) reg_wr(REG_KEY_ENC0 + 16'(4*n), key.enc[127 - 32*n -: 32]);
    for (int n = 0; n < 4; n++) reg_wr(REG_KEY_MAC0 + 16'(4*n), key.mac[127 - 32*n -: 32]);
    for (int n = 1; n <= 8; n++) reg_wr(REG_HPOW1 + 16'(4*(n - 1)), hash_power(key.hpow, n));
  endtask

  task automatic load_key(int id, ime_key_t key);
    write_key_words(id, key);
    reg_wr(REG_KEY_CMD, 32'd1);
    model.key_load(id, key);
    model.key_set_valid(id, 1);
  endtask

  task automatic setup_block(int key_count);
    configure(CTR_BASE, MAC_BASE);
    active_key_count = key_count;
    for (int k = 0; k < key_count; k++) load_key(active_keys[k], random_key());
  endtask

  task automatic wait_status_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      reg_rd(REG_STATUS, value);
      if (value[STATUS_IDLE]) return;
    end
    model.fail($sformatf("STATUS.idle never set after traffic ended (STATUS %h)", value));
  endtask

  task automatic flush();
    logic [31:0] value;
    reg_wr(REG_CTRL, 32'h1);
    for (int poll = 0; poll < 200; poll++) begin
      reg_rd(REG_CTRL, value);
      if (!value[0]) return;
    end
    model.fail($sformatf("CTRL.FLUSH still set after 200 polls (CTRL %h)", value));
  endtask

  // A reset that falls in the same time step as a clock edge races with the flops that sample it, so
  // every reset starts at least 20 ps away from a rising edge of either clock.
  task automatic clear_of_edges();
    longint now_ps;
    longint core_phase;
    longint reg_phase;
    longint core_period;
    core_period = longint'(core_high_ps + core_low_ps);
    for (int tries = 0; tries < 8; tries++) begin
      now_ps = longint'($realtime * 1000.0);
      core_phase = ((now_ps - longint'(core_low_ps)) % core_period + core_period) % core_period;
      reg_phase = ((now_ps - longint'(reg_phase_ps)) % 64'd10000 + 64'd10000) % 64'd10000;
      if (core_phase >= 20 && core_phase <= core_period - 20 && reg_phase >= 20 && reg_phase <= 9980) return;
      #25ps;
    end
  endtask

  // Core reset of the block, the front end and the scheduler together
  task automatic core_reset_pulse(real length_ns);
    clear_of_edges();
    core_rst_n = 1'b0;
    core_reset_edges = 0;
    requests.delete();
    beats.delete();
    write_pushed = 0;
    writes_accepted_west = 0;
    model.core_reset();
    core_resets++;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real length_ns);
    clear_of_edges();
    reg_rst_n = 1'b0;
    reg_reset_edges = 0;
    reg_req = 1'b0;
    reg_resets++;
    #(length_ns * 1ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic initial_reset(real length_ns);
    core_reset_edges = 0;
    reg_reset_edges = 0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
    #($urandom_range(3000) * 1ps);
    reg_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // End of run

  task automatic check_counters();
    logic [31:0] value;
    reg_rd(REG_ERR_MAC, value);
    if (value !== 32'(model.err_mac)) model.fail($sformatf("ERR_MAC %0d, expected %0d", value, model.err_mac));
    reg_rd(REG_ERR_KEY, value);
    if (value !== 32'(model.err_key)) model.fail($sformatf("ERR_KEY %0d, expected %0d", value, model.err_key));
    reg_rd(REG_ERR_SATURATED, value);
    if (value !== 32'(model.err_sat)) model.fail($sformatf("ERR_SATURATED %0d, expected %0d", value, model.err_sat));
    reg_rd(REG_ERR_MERGE, value);
    if (value < 32'(model.merge_fail_min) || value > 32'(model.merge_fail_max)) begin
      model.fail($sformatf("ERR_MERGE %0d, expected %0d to %0d", value, model.merge_fail_min, model.merge_fail_max));
    end
    reg_rd(REG_ERR_REG, value);
    if (value < 32'(err_reg_min) || value > 32'(err_reg_max)) begin
      model.fail($sformatf("ERR_REG %0d, expected %0d to %0d", value, err_reg_min, err_reg_max));
    end
  endtask

  task automatic finish_run();
    logic [31:0] value;
    int waited;
    stop_traffic = 1;
    wait_responses();
    wait_status_idle();
    flush();
    waited = 0;
    while ((sched_writes_pending != 0 || sched_reads_pending != 0) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) model.fail("scheduler still holds commands after the flush");
    reg_rd(REG_STATUS, value);
    if (!value[STATUS_IDLE] || value[STATUS_FLUSH_BUSY]) model.fail($sformatf("STATUS %h after the flush", value));
    if (value[STATUS_CTR_WARN] !== model.warn_expected) begin
      model.fail($sformatf("STATUS.ctr_warn %b, expected %b", value[STATUS_CTR_WARN], model.warn_expected));
    end
    model.final_check();
    check_counters();
    end_run();
  endtask

  task automatic end_run();
    $display("summary: test %s, seed %0d, %0d core cycles, %0d requests accepted", test_name, seed, core_cycle,
             accepted_requests);
    $display("  west: %0d reads checked (%0d poisoned), %0d writes taken, %0d dropped, %0d refused",
             model.reads_checked, model.reads_poisoned, model.writes_accepted, model.writes_dropped,
             model.writes_refused);
    $display("  east: %0d data writes checked, %0d data reads, %0d metadata reads, %0d metadata write-backs (%0d words)",
             model.data_writes_east, model.data_reads_east, model.meta_reads_east, model.meta_writes_east,
             model.words_checked);
    $display("  protocol: %0d handshake checks, %0d register transfers, %0d core resets, %0d register resets",
             model.protocol_checks, reg_transfers, core_resets, reg_resets);
    $display("  west requests held off in %0d of %0d offered cycles", west_stalled_cycles, west_offered_cycles);
    if (release_any_max > 0) $display("  largest read release seen: %0d cycles", release_any_max);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", model.failures);
    $finish;
  endtask

  // Tests

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "load30": test_load30();
      "idle": test_idle();
      "release": test_release();
      "hazard": test_hazard();
      "miss": test_miss();
      "tamper": test_tamper();
      "keys": test_keys();
      "reset": test_reset();
      "short": test_short();
      default: begin
        model.fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  endtask

  // Sustained mixed traffic with a sequential stream larger than both metadata caches
  task automatic test_workload();
    traffic_t traffic;
    initial_reset(60.0);
    setup_block(2);
    traffic = default_traffic();
    traffic.count = 1800;
    traffic.reads_pct = 55;
    traffic.stream_pct = 70;
    traffic.stream_lines = 1280;
    preset_region(traffic.stream_base, traffic.stream_lines);
    preset_region(traffic.hot_base, traffic.hot_lines);
    window_first = 300;
    window_last = 1500;
    run_traffic(traffic);
    wait_responses();
    $display("FIGURE line_cycles %0.2f", real'(window_last_cycle - window_first_cycle) / real'(window_last - window_first));
    $display("FIGURE power_from_ns %0.1f", window_first_time);
    $display("FIGURE power_to_ns %0.1f", window_last_time);

    // Reads alone, out of order, at the credit limit
    window_first = accepted_requests + 50;
    window_last = accepted_requests + 350;
    traffic.count = 400;
    traffic.reads_pct = 100;
    run_traffic(traffic);
    wait_responses();
    $display("workload: reads alone at %0.2f cycles per line",
             real'(window_last_cycle - window_first_cycle) / real'(window_last - window_first));
    sequence_dr3_cold_stream();
    finish_run();
  endtask

  // The same mix at 30% of the full line rate
  task automatic test_load30();
    traffic_t traffic;
    logic [31:0] id;
    initial_reset(60.0);
    setup_block(2);
    traffic = default_traffic();
    traffic.count = 420;
    traffic.reads_pct = 55;
    traffic.stream_pct = 60;
    traffic.stream_lines = 512;

    // The full rate is about ten cycles a line for each lane, so 30% load is a mean gap of 32 cycles at
    // one lane and 16 at two
    reg_rd(REG_ID, id);
    traffic.gap_max = 64 / int'(id[3:0]);
    preset_region(traffic.stream_base, traffic.stream_lines);
    preset_region(traffic.hot_base, traffic.hot_lines);
    window_first = 50;
    window_last = 400;
    run_traffic(traffic);
    wait_responses();
    $display("FIGURE power_from_ns %0.1f", window_first_time);
    $display("FIGURE power_to_ns %0.1f", window_last_time);
    finish_run();
  endtask

  // Configured and keyed, then idle
  task automatic test_idle();
    traffic_t traffic;
    initial_reset(60.0);
    setup_block(1);
    traffic = default_traffic();
    traffic.count = 32;
    preset_region(traffic.hot_base, traffic.hot_lines);
    run_traffic(traffic);
    wait_responses();
    wait_status_idle();
    $display("FIGURE power_from_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    push_write(traffic.hot_base, KEY_A, random_line(), '1);
    push_read(traffic.hot_base, KEY_A);
    finish_run();
  endtask

  // Release time of reads that hit both metadata caches
  task automatic test_release();
    logic [39:0] base;
    initial_reset(60.0);
    setup_block(1);
    sched_in_order = 1'b1;
    sched_min_delay = 30;
    sched_max_delay = 30;
    base = 40'h00_0000_4000;
    preset_region(base, 64);
    for (int i = 0; i < 64; i++) push_read(base + 40'(i), KEY_A);
    wait_responses();

    for (int i = 0; i < 32; i++) begin
      push_read(base + 40'($urandom_range(63)), KEY_A, 0, 1);
      wait_responses();
    end
    for (int burst = 0; burst < 8; burst++) begin
      for (int i = 0; i < 4; i++) push_read(base + 40'(4*burst + i), KEY_A, 0, 1);
      wait_responses();
    end
    for (int i = 0; i < 8; i++) begin
      push_write(base + 40'(i), KEY_A, random_line(), '1);
      wait_responses();
      wait_cycles(60);
      push_read(base + 40'(i), KEY_A, 0, 1);
      wait_responses();
    end
    $display("release: %0d reads timed", release_count);
    if (release_count == 0) model.fail("no read release was timed");
    $display("FIGURE release_cycles %0d", release_max);
    finish_run();
  endtask

  // Same-line collisions at every cycle offset
  task automatic test_hazard();
    logic [39:0] base;
    logic [39:0] addr;
    int most_reads;
    traffic_t traffic;
    initial_reset(60.0);
    setup_block(2);
    sched_min_delay = 24;
    sched_max_delay = 48;
    wdata_lead = 1;
    base = 40'h00_0002_0000;
    active_key_count = 1;
    preset_region(base, 64);

    // Read after write
    for (int offset = 0; offset < 48; offset++) begin
      addr = base + 40'(offset % 8);
      push_write(addr, KEY_A, random_line(), '1);
      push_read(addr, KEY_A, offset);
      if (offset % 4 == 3) wait_responses();
    end
    wait_responses();

    // Partial write after a full write, into the drain window
    for (int offset = 0; offset < 48; offset++) begin
      addr = base + 40'(8 + (offset % 8));
      push_write(addr, KEY_A, random_line(), '1);
      push_write(addr, KEY_A, random_line(), random_strobes(), offset);
      push_read(addr, KEY_A, $urandom_range(8));
      if (offset % 4 == 3) wait_responses();
    end
    wait_responses();

    // Write after read
    for (int offset = 0; offset < 24; offset++) begin
      addr = base + 40'(16 + (offset % 8));
      push_read(addr, KEY_A);
      push_write(addr, KEY_A, random_line(), '1, offset);
      push_read(addr, KEY_A, 4);
      if (offset % 4 == 3) wait_responses();
    end
    wait_responses();

    // Write after write, full then partial, and a write with no byte enabled
    for (int offset = 0; offset < 24; offset++) begin
      addr = base + 40'(24 + (offset % 8));
      push_write(addr, KEY_A, random_line(), '1);
      push_write(addr, KEY_A, random_line(), random_strobes(), offset);
      push_write(addr, KEY_A, random_line(), random_strobes(), offset / 2);
      if (offset % 8 == 5) push_write(addr, KEY_A, random_line(), '0, 1);
      push_read(addr, KEY_A, $urandom_range(30));
      if (offset % 4 == 3) wait_responses();
    end
    wait_responses();

    // Two key IDs on one line
    addr = base + 40;
    push_write(addr, KEY_B, random_line(), '1);
    push_read(addr, KEY_A, 2);
    push_read(addr, KEY_B);
    push_write(addr, KEY_A, random_line(), 64'h0000_0000_FFFF_FFFF);
    push_read(addr, KEY_A);
    push_read(addr, KEY_B);
    push_write(addr, KEY_A, random_line(), '1);
    push_read(addr, KEY_A);
    push_read(addr, KEY_B);
    addr = base + 41;
    push_write(addr, KEY_A, random_line(), '1);
    push_write(addr, KEY_B, random_line(), '1);
    push_read(addr, KEY_B);
    push_read(addr, KEY_A);
    wait_responses();

    // A rewrite while the drain's command is held east
    addr = base + 48;
    sched_cmd_hold = 1'b1;
    push_write(addr, KEY_A, random_line(), '1);
    wait_cycles(60);
    push_write(addr, KEY_A, random_line(), '1);
    push_write(addr + 1, KEY_A, random_line(), '1);
    wait_cycles(60);
    push_write(addr + 1, KEY_A, random_line(), random_strobes());
    wait_cycles(40);
    sched_cmd_hold = 1'b0;
    push_read(addr, KEY_A);
    push_read(addr + 1, KEY_A);
    wait_responses();

    // A read between two writes to the same bytes returns the first
    addr = base + 50;
    sched_cmd_hold = 1'b1;
    push_write(addr, KEY_A, random_line(), '1);
    push_read(addr, KEY_A, 2);
    push_write(addr, KEY_A, random_line(), '1, 2);
    push_write(addr + 1, KEY_A, random_line(), 64'hFFFF_FFFF_0000_0000);
    push_read(addr + 1, KEY_A, 1);
    push_write(addr + 1, KEY_A, random_line(), 64'hFFFF_FFFF_0000_0000, 1);
    wait_cycles(50);
    sched_cmd_hold = 1'b0;
    push_read(addr, KEY_A);
    push_read(addr + 1, KEY_A);
    wait_responses();

    // Sequence r2_1_slots: reads of A take every front-end slot, the newer ones behind a partial line of A
    addr = base + 60;
    sched_min_delay = 700;
    sched_max_delay = 800;
    for (int i = 0; i < 46; i++) push_read(addr, KEY_A);
    push_write(addr, KEY_A, random_line(), random_strobes());
    for (int i = 0; i < 24; i++) push_read(addr, KEY_A);
    most_reads = 0;
    while (requests.size() > 0 || model.expected.size() > 0) begin
      @(posedge core_clk);
      if (reads_in_block() > most_reads) most_reads = reads_in_block();
      if (core_cycle - last_progress > 5000) break;
    end
    wait_responses();
    $display("hazard: r2_1_slots held %0d reads in the block at once", most_reads);
    if (most_reads < FRONT_END_SLOTS) begin
      model.fail($sformatf("r2_1_slots: at most %0d reads in the block, every one of %0d slots expected", most_reads,
                           FRONT_END_SLOTS));
    end
    sched_min_delay = 24;
    sched_max_delay = 48;
    sequence_r2_1_merge_slot();

    // Sequence m5_credits: five reads on four credits, and the scheduler returns the four younger lines first
    for (int i = 0; i < 5; i++) push_read(base + 40'(i), KEY_A);
    wait_responses();
    sched_hold_addr = base;
    sched_hold_lines = 4;
    for (int i = 0; i < 5; i++) push_read(base + 40'(i), KEY_A);
    wait_responses();
    if (sched_held_passed != 4) model.fail($sformatf("m5_credits: %0d younger lines returned first", sched_held_passed));
    sched_hold_lines = 0;

    // Sequence m2_two_keys: partial A (k0), partial A (k1), full A = Z (k1), then read A (k1) returns Z
    addr = base + 56;
    sched_cmd_hold = 1'b1;
    push_write(base + 62, KEY_A, random_line(), random_strobes());
    push_write(addr, KEY_A, random_line(), random_strobes());
    push_write(addr, KEY_B, random_line(), random_strobes());
    push_write(addr, KEY_B, random_line(), '1);
    wait_cycles(80);
    sched_cmd_hold = 1'b0;
    push_read(addr, KEY_B);
    push_read(addr, KEY_A);
    wait_responses();

    // Sequence m3_close_older: partial A (k1), partial A (k0), full A = Z (k1), then read A (k1) returns Z
    addr = base + 57;
    sched_cmd_hold = 1'b1;
    push_write(base + 63, KEY_A, random_line(), random_strobes());
    push_write(addr, KEY_A, random_line(), random_strobes());
    push_write(addr, KEY_B, random_line(), random_strobes());
    push_write(addr, KEY_A, random_line(), '1);
    wait_cycles(80);
    sched_cmd_hold = 1'b0;
    push_read(addr, KEY_A);
    push_read(addr, KEY_B);
    wait_responses();

    // Sequence m6_merge_window: writes inside the merging rule leave as one line write, writes split by a
    // read, another key or their command east as several, and the review case M-6 both ways
    merge_window(base + 40'h80, base + 40'h200);
    m1_every_line(base + 40'h600);

    // Random collisions on a few lines, with back-pressure east
    traffic = default_traffic();
    traffic.count = 300;
    traffic.hot_base = base;
    traffic.hot_lines = 12;
    traffic.reads_pct = 40;
    traffic.partial_pct = 40;
    traffic.gap_max = 3;
    sched_cmd_ready_pct = 70;
    sched_wdata_ready_pct = 80;
    wdata_stall_pct = 20;
    run_traffic(traffic);
    finish_run();
  endtask

  // Sequence m1_every_line: with commands held east, the second of two writes of A takes each write line in
  // turn while a read of A between them waits in the lookup table for the first write's line. The read must
  // return the first write's data, and the second write's data is read back after the release.
  task automatic m1_every_line(logic [39:0] base);
    logic [39:0] pair;
    logic [39:0] saturated;
    logic [39:0] after;
    preset_region(base, 64);
    saturated = base + 40'h40;
    model.preset_line(saturated, KEY_A, random_line(), CTR_LAST_GOOD);
    after = base + 40'h1E;

    // Warm both caches, since a miss would wait on a fill held east
    for (int i = 0; i <= 64; i++) push_read(base + 40'(i), KEY_A);
    wait_responses();

    for (int line = 0; line < WRITE_LINES; line++) begin
      pair = base + 40'h20 + 40'(line);
      sched_cmd_hold = 1'b1;

      // Line 0: a refused write holds it while the first write of A takes line 1, then frees it
      if (line == 0) begin
        push_write(saturated, KEY_A, random_line(), '1);
        push_write(pair, KEY_A, random_line(), '1);
        push_read(pair, KEY_A, 2);
        while (requests.size() > 0) @(posedge core_clk);
        wait_cycles(60);
      end else begin
        for (int i = 0; i < line - 1; i++) push_write(base + 40'(i), KEY_A, random_line(), '1);
        push_write(pair, KEY_A, random_line(), '1);
        push_read(pair, KEY_A, 2);
      end
      push_write(pair, KEY_A, random_line(), '1, 2);

      // The next allocation clocks every line's read set; on line 31 it waits for the release
      push_write(after, KEY_A, random_line(), '1);
      for (int waited = 0; waited < 1000 && requests.size() > (line == WRITE_LINES - 1 ? 1 : 0); waited++) begin
        @(posedge core_clk);
      end
      wait_cycles(40);
      sched_cmd_hold = 1'b0;
      wait_responses();
      push_read(pair, KEY_A);
      wait_responses();
    end
    wait_status_idle();
  endtask

  // Pipeline model cases on the lookup job table and the metadata caches

  // Sequence m7_wake_together: writes of A+1 and A miss on one cold metadata line, wake on the same fill
  // and probe in consecutive cycles, so the second increment must see the first
  task automatic m7_wake_together(logic [39:0] base);
    for (int round = 0; round < 8; round++) begin
      logic [39:0] pair;
      pair = base + 40'(16 * round) + 40'(2 * (round % 4));
      preset_region(pair, 2);
      push_write(pair + 1, KEY_A, random_line(), '1);
      push_write(pair, KEY_A, random_line(), '1);
      push_write(pair + 1, KEY_A, random_line(), '1, 6);
      push_read(pair, KEY_A);
      push_read(pair + 1, KEY_A);
    end
    wait_responses();
  endtask

  // Sequence m10_fill_behind_write_back: line X is dirty and least recently used in its set of both caches.
  // A fill for Z evicts it while the line buffer holds the write data of line W, then a read of X misses
  // and fills the other way. The fill of X must not go east ahead of the write-back of X.
  task automatic m10_fill_behind_write_back(logic [39:0] base);
    // Presets first, since a miss prefetches the next metadata line
    for (int round = 0; round < 3; round++) begin
      for (int way = 0; way < 3; way++) preset_region(base + 40'(16 * round) + 40'(512 * way), 1);
    end
    for (int round = 0; round < 3; round++) begin
      logic [39:0] x;
      logic [39:0] y;
      logic [39:0] z;
      logic [39:0] w;
      x = base + 40'(16 * round);
      y = x + 40'h200;
      z = x + 40'h400;
      w = base + 40'(16 * (round + 8));
      push_write(x, KEY_A, random_line(), '1);
      push_write(w, KEY_A, random_line(), '1);
      wait_responses();
      wait_cycles(200);
      push_read(y, KEY_A);
      wait_responses();
      wait_cycles(100);

      sched_wdata_ready_pct = 0;
      push_write(w, KEY_A, random_line(), '1);
      wait_cycles(100);
      push_read(z, KEY_A);
      wait_cycles(40 + 8 * round);
      push_read(x, KEY_A);
      wait_cycles(800);
      sched_wdata_ready_pct = 100;
      wait_responses();
    end
  endtask

  // Misses, evictions, a 4 KB stride, flush mid-run, counter warning and saturation
  task automatic test_miss();
    logic [39:0] data_base;
    logic [39:0] warn_line;
    logic [39:0] saturating_line;
    logic [39:0] saturated_line;
    traffic_t traffic;
    initial_reset(60.0);
    configure(CTR_BASE, 40'hFF_F000_0000);
    active_key_count = 1;
    load_key(KEY_A, random_key());
    data_base = 40'h10_0000_0000;
    warn_line = data_base + 40'h8_0000;
    saturating_line = data_base + 40'h8_0100;
    saturated_line = data_base + 40'h8_0200;
    model.preset_line(warn_line, KEY_A, random_line(), 32'h7FFF_FFFE);
    model.preset_line(saturating_line, KEY_A, random_line(), 32'hFFFF_FFFD);
    model.preset_line(saturated_line, KEY_A, random_line(), 32'hFFFF_FFFE);

    // 4 KB stride writes, one metadata line each, then read back after they were evicted
    for (int i = 0; i < 160; i++) begin
      wait_room(16);
      push_write(data_base + 40'(64*i), KEY_A, random_line(), '1);
    end
    for (int i = 0; i < 160; i++) begin
      wait_room(16);
      push_read(data_base + 40'(64*i), KEY_A);
    end
    wait_responses();
    flush();

    // A sequential write stream over two metadata lines, then every line read back
    for (int i = 0; i < 32; i++) push_write(data_base + 40'h4_0000 + 40'(i), KEY_A, random_line(), '1);
    for (int i = 0; i < 32; i++) begin
      wait_room(16);
      push_read(data_base + 40'h4_0000 + 40'(i), KEY_A);
    end
    wait_responses();

    // Scattered traffic over 256 metadata lines
    traffic = default_traffic();
    traffic.count = 300;
    traffic.hot_base = data_base + 40'h2_0000;
    traffic.hot_lines = 4096;
    traffic.partial_pct = 20;
    run_traffic(traffic);
    wait_responses();

    // Sequence m7_counter_forward: write lookups of A+1 then A in consecutive cycles, then A+1 again
    for (int i = 0; i < 32; i++) begin
      logic [39:0] pair;
      pair = data_base + 40'h6_0000 + 40'(16*(i / 4) + 2*(i % 4));
      push_write(pair + 1, KEY_A, random_line(), '1);
      push_write(pair, KEY_A, random_line(), '1);
      push_write(pair + 1, KEY_A, random_line(), '1, i % 6);
      if (i % 4 == 3) push_read(pair + 1, KEY_A);
    end
    wait_responses();

    // Sequence m8_parked_lookups: eight lookups wait on slow fills, then a read of another metadata line
    sched_min_delay = 150;
    sched_max_delay = 200;
    for (int round = 0; round < 3; round++) begin
      logic [39:0] cold;
      cold = data_base + 40'h7_0000 + 40'(4096 * round);
      preset_region(cold, 12, 64);
      for (int i = 0; i < 6; i++) push_read(cold + 40'(64*i), KEY_A);
      for (int i = 6; i < 8; i++) push_write(cold + 40'(64*i), KEY_A, random_line(), '1);
      push_read(cold + 40'(64*8), KEY_A);
      push_write(cold + 40'(64*9), KEY_A, random_line(), random_strobes());
      push_read(cold + 40'(64*10), KEY_A);
      push_read(cold + 40'(64*6), KEY_A);
      wait_responses();
    end

    // Sequence m9_same_set_fills: a merge read and reads wait on fills of one MAC-cache set that take turns
    for (int round = 0; round < 3; round++) begin
      logic [39:0] cold;
      cold = data_base + 40'h8_8000 + 40'(2048 * round);
      for (int way = 0; way < 4; way++) preset_region(cold + 40'(512*way), 2);
      push_write(cold + 1, KEY_A, random_line(), random_strobes());
      push_read(cold, KEY_A);
      for (int way = 1; way < 4; way++) begin
        push_read(cold + 40'(512*way), KEY_A);
        push_write(cold + 40'(512*way + 1), KEY_A, random_line(), random_strobes());
      end
      push_read(cold + 1, KEY_A);
      for (int way = 1; way < 4; way++) push_read(cold + 40'(512*way + 1), KEY_A);
      wait_responses();
    end
    sched_min_delay = 24;
    sched_max_delay = 200;
    m7_wake_together(data_base + 40'hA_0000);
    m10_fill_behind_write_back(data_base + 40'hB_0000);
    sequence_m9_pinned_set();

    // Sequence address_walk: one line for each line-address bit, clear of both metadata regions
    for (int b = 4; b < 39; b++) begin
      logic [39:0] walk;
      walk = 40'h30_0000_0007 ^ (40'h1 << b);
      model.preset_line(walk, KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
      push_read(walk, KEY_A);
      push_write(walk, KEY_A, random_line(), '1);
      push_read(walk, KEY_A, 4);
    end
    wait_responses();

    // Sequence refused_lines: saturated lines refused on write lines 28 and 31, each with a read waiting for it
    // The partial lines ahead wait for their merge reads, so the lines are taken in order from the empty buffer.
    for (int i = 0; i < 11; i++) begin
      model.preset_line(data_base + 40'h9_0000 + 40'(i), KEY_A, random_line(), i % 2 == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    end
    preset_region(data_base + 40'h9_0200, 30);
    preset_region(data_base + 40'h9_4000, 1);
    wait_status_idle();
    sched_cmd_hold = 1'b1;
    for (int i = 0; i < 28; i++) push_write(data_base + 40'h9_0200 + 40'(i), KEY_A, random_line(), random_strobes());
    push_write(data_base + 40'h9_0008, KEY_A, random_line(), '1);
    push_read(data_base + 40'h9_0008, KEY_A);
    for (int i = 28; i < 30; i++) push_write(data_base + 40'h9_0200 + 40'(i), KEY_A, random_line(), random_strobes());
    push_write(data_base + 40'h9_0009, KEY_A, random_line(), '1);
    push_read(data_base + 40'h9_0009, KEY_A);
    while (requests.size() > 0) @(posedge core_clk);
    wait_cycles(100);
    sched_cmd_hold = 1'b0;
    for (int i = 0; i < 30; i++) push_read(data_base + 40'h9_0200 + 40'(i), KEY_A);
    push_read(data_base + 40'h9_0008, KEY_A);
    push_read(data_base + 40'h9_0009, KEY_A);
    wait_responses();
    wait_status_idle();

    // Sequence refused_lines, second part: a line refused while line 28 and a read of it wait on a slow fill
    sched_min_delay = 150;
    sched_max_delay = 200;
    sched_cmd_hold = 1'b1;
    for (int i = 0; i < 28; i++) push_write(data_base + 40'h9_0200 + 40'(i), KEY_A, random_line(), random_strobes());
    push_write(data_base + 40'h9_4000, KEY_A, random_line(), '1);
    push_read(data_base + 40'h9_4000, KEY_A);
    push_write(data_base + 40'h9_000A, KEY_A, random_line(), '1);
    while (requests.size() > 0) @(posedge core_clk);
    wait_cycles(100);
    sched_cmd_hold = 1'b0;
    wait_responses();
    wait_status_idle();
    sched_min_delay = 24;
    sched_max_delay = 200;
    sched_cmd_ready_pct = 20;
    for (int i = 0; i < 48; i++) begin
      if (i % 6 == 5) push_write(data_base + 40'h9_0000 + 40'(i / 6), KEY_A, random_line(), '1);
      else push_write(data_base + 40'h9_0100 + 40'(i), KEY_A, random_line(), '1);
    end
    while (requests.size() > 0) @(posedge core_clk);
    wait_cycles(200);
    sched_cmd_ready_pct = 100;
    for (int i = 0; i < 8; i++) push_read(data_base + 40'h9_0000 + 40'(i), KEY_A);
    for (int i = 0; i < 48; i++) push_read(data_base + 40'h9_0100 + 40'(i), KEY_A);
    wait_responses();

    // Counter warning at 2^31
    push_write(warn_line, KEY_A, random_line(), '1);
    push_read(warn_line, KEY_A);
    wait_responses();
    wait_status_idle();
    reg_expect(REG_STATUS, 32'h8, 32'h0, "STATUS.ctr_warn below 2^31");
    push_write(warn_line, KEY_A, random_line(), '1);
    push_read(warn_line, KEY_A);
    wait_responses();
    wait_status_idle();
    reg_expect(REG_STATUS, 32'h8, 32'h8, "STATUS.ctr_warn at 2^31");
    reg_wr(REG_STATUS, 32'h8);
    model.warn_expected = 0;
    reg_expect(REG_STATUS, 32'h8, 32'h0, "STATUS.ctr_warn after clearing");

    // Saturation, with the last good counter, then refused writes and the lost-write mark
    push_write(saturating_line, KEY_A, random_line(), '1);
    push_read(saturating_line, KEY_A);
    push_write(saturating_line, KEY_A, random_line(), '1);
    push_read(saturating_line, KEY_A);
    push_write(saturating_line, KEY_A, random_line(), '1);
    push_read(saturating_line, KEY_A);
    push_write(saturated_line, KEY_A, random_line(), '1);
    push_read(saturated_line, KEY_A);
    wait_responses();
    finish_run();
  endtask

  // Bit flips in data, counter and tag lines of the memory image
  task automatic test_tamper();
    logic [39:0] base;
    logic [39:0] sweep;
    initial_reset(60.0);
    setup_block(1);
    sched_min_delay = 24;
    sched_max_delay = 40;
    base = 40'h00_0030_0000;
    sweep = 40'h00_0040_0000;
    for (int i = 0; i < 5; i++) preset_region(base + 40'(16*i), 2);
    preset_region(sweep, 192, 16);

    for (int i = 0; i < 5; i++) push_read(base + 40'(16*i), KEY_A);
    push_write(base + 40'(48), KEY_A, random_line(), '1);
    push_read(base + 40'(48), KEY_A);
    wait_responses();
    wait_status_idle();

    // Data lines are not cached, so a flip shows at once
    model.tamper_data(base, $urandom_range(511));
    push_read(base, KEY_A);
    push_read(base + 1, KEY_A);
    wait_responses();

    // Push every metadata line out of both caches before flipping counters and tags
    for (int i = 0; i < 192; i++) begin
      wait_room(16);
      push_read(sweep + 40'(16*i), KEY_A);
    end
    wait_responses();
    wait_status_idle();
    flush();
    // Counter flips go upward so that no counter value is met twice
    model.tamper_ctr(base + 40'(16), 20);
    model.tamper_tag(base + 40'(32), $urandom_range(31));
    model.tamper_tag(base + 40'(48), 0);
    model.tamper_ctr(base + 40'(64), 21 + $urandom_range(9));
    for (int i = 0; i < 5; i++) begin
      push_read(base + 40'(16*i), KEY_A);
      push_read(base + 40'(16*i + 1), KEY_A);
    end
    wait_responses();

    // Rewritten lines verify again
    for (int i = 0; i < 5; i++) begin
      push_write(base + 40'(16*i), KEY_A, random_line(), '1);
      push_read(base + 40'(16*i), KEY_A, 3);
    end
    finish_run();
  endtask

  // Register map, key loading, key-valid bits and invalid key IDs
  task automatic test_keys();
    logic [31:0] value;
    logic [39:0] base;
    ime_key_t key;
    bit busy_seen;
    traffic_t traffic;
    initial_reset(60.0);

    // Values after reset
    reg_rd(REG_ID, value);
    if (value[31:4] !== ID_PREFIX || !(value[3:0] inside {4'd1, 4'd2})) model.fail($sformatf("ID reads %h", value));
    $display("keys: ID %h", value);
    reg_expect(REG_CTRL, '1, '0, "CTRL");
    reg_expect(REG_STATUS, '1, 32'h1, "STATUS");
    reg_expect(REG_ERR_SATURATED, '1, '0, "ERR_SATURATED");
    reg_expect(REG_ERR_MAC, '1, '0, "ERR_MAC");
    reg_expect(REG_ERR_MERGE, '1, '0, "ERR_MERGE");
    reg_expect(REG_ERR_KEY, '1, '0, "ERR_KEY");
    reg_expect(REG_ERR_REG, '1, '0, "ERR_REG");
    reg_expect(REG_CTR_BASE_LO, '1, '0, "CTR_BASE_LO");
    reg_expect(REG_CTR_BASE_HI, '1, '0, "CTR_BASE_HI");
    reg_expect(REG_MAC_BASE_LO, '1, '0, "MAC_BASE_LO");
    reg_expect(REG_MAC_BASE_HI, '1, '0, "MAC_BASE_HI");
    reg_expect(REG_KEY_SELECT, '1, '0, "KEY_SELECT");
    reg_expect(REG_KEY_VALID_LO, '1, '0, "KEY_VALID_LO");
    reg_expect(REG_KEY_VALID_HI, '1, '0, "KEY_VALID_HI");

    // Read/write registers, write-only, unused and unaligned addresses
    reg_wr(REG_CTR_BASE_LO, 32'hA5A5_5A5A);
    reg_expect(REG_CTR_BASE_LO, '1, 32'hA5A5_5A5A, "CTR_BASE_LO");
    reg_wr(REG_CTR_BASE_HI, 32'hFFFF_FF96);
    reg_expect(REG_CTR_BASE_HI, '1, 32'h96, "CTR_BASE_HI");
    reg_wr(REG_MAC_BASE_LO, 32'h5A5A_A5A5);
    reg_expect(REG_MAC_BASE_LO, '1, 32'h5A5A_A5A5, "MAC_BASE_LO");
    reg_wr(REG_MAC_BASE_HI, 32'h0000_0069);
    reg_expect(REG_MAC_BASE_HI, '1, 32'h69, "MAC_BASE_HI");
    reg_wr(REG_KEY_SELECT, 32'hFFFF_FFEA);
    reg_expect(REG_KEY_SELECT, '1, 32'h2A, "KEY_SELECT");
    reg_wr(REG_CTR_BASE_LO + 16'h1, 32'h1111_1111);
    reg_wr(REG_MAC_BASE_LO + 16'h2, 32'h2222_2222);
    reg_expect(REG_CTR_BASE_LO, '1, 32'hA5A5_5A5A, "CTR_BASE_LO after an unaligned write");
    reg_expect(REG_MAC_BASE_LO, '1, 32'h5A5A_A5A5, "MAC_BASE_LO after an unaligned write");
    reg_expect(REG_CTR_BASE_LO + 16'h1, '1, '0, "unaligned 0x0021");
    reg_expect(REG_ID + 16'h3, '1, '0, "unaligned 0x0003");
    reg_wr(16'h0040, 32'hFFFF_FFFF);
    reg_expect(16'h0040, '1, '0, "unused 0x0040");
    reg_expect(16'h00FC, '1, '0, "unused 0x00FC");
    reg_expect(16'h0140, '1, '0, "unused 0x0140");
    reg_expect(16'hFFFC, '1, '0, "unused 0xFFFC");
    reg_expect(REG_KEY_CMD, '1, '0, "KEY_CMD");
    reg_expect(REG_KEY_ENC0, '1, '0, "KEY_ENC0");
    reg_expect(REG_KEY_MAC0 + 16'hC, '1, '0, "KEY_MAC3");
    reg_expect(REG_HPOW1 + 16'h1C, '1, '0, "HPOW8");
    reg_wr(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, '1, '0, "CTRL after writing 0 to FLUSH");

    // Keys in both halves of the valid bits
    setup_block(2);
    reg_expect(REG_KEY_VALID_LO, '1, 32'h1 << KEY_A, "KEY_VALID_LO");
    reg_expect(REG_KEY_VALID_HI, '1, 32'h1 << (KEY_B - 32), "KEY_VALID_HI");
    base = 40'h00_0000_2000;
    active_key_count = 2;
    preset_region(base, 64);
    traffic = default_traffic();
    traffic.count = 100;
    traffic.hot_base = base;
    traffic.hot_lines = 64;
    run_traffic(traffic);
    wait_responses();

    // Key IDs that are not valid poison reads and drop writes
    push_read(base, KEY_NEVER);
    push_write(base + 1, KEY_NEVER, random_line(), '1);
    push_read(base + 1, key_for(base + 1));
    wait_responses();
    reg_wr(REG_KEY_SELECT, KEY_A);
    reg_wr(REG_KEY_CMD, 32'd2);
    model.key_set_valid(KEY_A, 0);
    reg_expect(REG_KEY_VALID_LO, '1, '0, "KEY_VALID_LO after clear");
    push_read(base + 2, KEY_A);
    push_write(base + 2, KEY_A, random_line(), '1);
    push_read(base + 3, KEY_A);
    wait_responses();
    reg_wr(REG_KEY_CMD, 32'd1);
    model.key_set_valid(KEY_A, 1);
    reg_expect(REG_KEY_VALID_LO, '1, 32'h1 << KEY_A, "KEY_VALID_LO after set");
    for (int i = 0; i < 4; i++) push_read(base + 40'(i), key_for(base + 40'(i)));
    wait_responses();

    // One key word clears the valid bit until KEY_CMD
    key = random_key();
    reg_wr(REG_KEY_SELECT, KEY_B);
    reg_wr(REG_KEY_MAC0, key.mac[127:96]);
    model.key_set_valid(KEY_B, 0);
    reg_expect(REG_KEY_VALID_HI, '1, '0, "KEY_VALID_HI after a key word");
    push_read(base + 16, KEY_B);
    push_write(base + 16, KEY_B, random_line(), '1);
    wait_responses();
    load_key(KEY_B, key);
    push_read(base + 16, KEY_B);
    push_write(base + 16, KEY_B, random_line(), '1);
    push_read(base + 16, KEY_B);
    wait_responses();

    // key_busy while requests for the selected key are in flight
    reg_wr(REG_KEY_SELECT, KEY_A);
    sched_min_delay = 150;
    sched_max_delay = 200;
    for (int i = 0; i < 16; i++) push_read(base + 40'(32 + i), KEY_A);
    busy_seen = 0;
    for (int poll = 0; poll < 4 && !busy_seen; poll++) begin
      reg_rd(REG_STATUS, value);
      if (value[STATUS_KEY_BUSY]) busy_seen = 1;
    end
    if (!busy_seen) model.fail("STATUS.key_busy never seen while reads of the selected key were in flight");
    wait_responses();
    wait_status_idle();
    reg_expect(REG_STATUS, 32'h4, 32'h0, "STATUS.key_busy after the reads");
    sched_min_delay = 24;
    sched_max_delay = 200;

    // A new key under an old ID, after which earlier lines no longer verify
    load_key(KEY_A, random_key());
    for (int i = 0; i < 8; i++) push_read(base + 40'(32 + i), KEY_A);
    for (int i = 0; i < 8; i++) push_write(base + 40'(32 + i), KEY_A, random_line(), '1);
    for (int i = 0; i < 8; i++) push_read(base + 40'(32 + i), KEY_A);
    wait_responses();
    wait_status_idle();

    // Error counters clear on a write
    reg_expect(REG_ERR_KEY, '1, 32'(model.err_key), "ERR_KEY");
    reg_expect(REG_ERR_MAC, '1, 32'(model.err_mac), "ERR_MAC");
    reg_wr(REG_ERR_KEY, 32'h1234);
    reg_wr(REG_ERR_MAC, 32'h0);
    model.err_key = 0;
    model.err_mac = 0;
    reg_expect(REG_ERR_KEY, '1, '0, "ERR_KEY after clearing");
    reg_expect(REG_ERR_MAC, '1, '0, "ERR_MAC after clearing");

    traffic.count = 150;
    traffic.partial_pct = 20;
    run_traffic(traffic);
    finish_run();
  endtask

  // Each reset alone and both together, mid-traffic and in each cycle of a register transfer
  task automatic test_reset();
    logic [31:0] value;
    logic [31:0] previous;
    bit broken;
    bit second_broken;
    int ack_cycles;
    traffic_t traffic;
    logic [39:0] base;
    ime_key_t kept_key;
    initial_reset(RESET_MIN_NS);
    setup_block(1);
    base = 40'h00_0000_6000;
    preset_region(base, 64);
    traffic = default_traffic();
    traffic.count = 400;
    traffic.hot_base = base;
    traffic.hot_lines = 64;
    traffic.partial_pct = 20;

    // Core reset alone, mid-traffic, with the first request after it meeting an invalid key
    stop_traffic = 0;
    fork
      run_traffic(traffic);
      begin
        wait_cycles(300 + $urandom_range(100));
        #($urandom_range(700) * 1ps);
        core_reset_pulse(RESET_MIN_NS);
        stop_traffic = 1;
      end
    join
    push_read(base, KEY_A);
    push_write(base + 1, KEY_A, random_line(), '1);
    reg_expect(REG_ID, 32'hFFFF_FFF0, {ID_PREFIX, 4'h0}, "ID right after core reset");
    wait_responses();
    reg_expect(REG_KEY_VALID_LO, '1, '0, "KEY_VALID_LO after core reset");
    reg_expect(REG_STATUS, 32'h8000_0000, 32'h0, "STATUS.reg_abort after a core reset with no transfer");
    setup_block(1);
    stop_traffic = 0;
    traffic.count = 100;
    run_traffic(traffic);
    wait_responses();

    // Register reset alone, mid-traffic and mid-transfer, while the core keeps its keys
    stop_traffic = 0;
    traffic.count = 300;
    fork
      run_traffic(traffic);
      begin
        fork
          reg_access(0, REG_ID, '0, value, broken);
          begin
            repeat (4) @(posedge reg_clk);
            #($urandom_range(9000) * 1ps);
            reg_reset_pulse(RESET_MIN_NS);
            reg_access(0, REG_ERR_REG, '0, previous, second_broken, 1);
          end
        join
        if (!broken) model.fail("register transfer not cut by reg_rst_n");
        if (second_broken || previous !== 32'h1) model.fail($sformatf("ERR_REG reads %h after a register reset", previous));
        err_reg_min = 1;
        err_reg_max = 1;
        reg_expect(REG_KEY_SELECT, 32'h3F, 32'(KEY_A), "KEY_SELECT after a register reset");
      end
    join
    wait_responses();

    // How long a transfer takes undisturbed
    ack_cycles = 0;
    fork
      reg_access(0, REG_ID, '0, value, broken);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        while (reg_ack !== 1'b1) begin
          @(posedge reg_clk);
          ack_cycles++;
        end
      end
    join
    $display("reset: register read acknowledged after %0d reg_clk cycles", ack_cycles);

    // Register reset in each cycle of a transfer
    reg_rd(REG_ERR_REG, previous);
    for (int cycle = 0; cycle <= ack_cycles + 3; cycle++) begin
      fork
        reg_access(1, REG_KEY_SELECT, 32'(cycle % 64), value, broken);
        begin
          @(posedge reg_clk);
          repeat (cycle + 1) @(posedge reg_clk);
          #($urandom_range(9000) * 1ps);
          reg_reset_pulse(RESET_MIN_NS);
        end
      join
      @(posedge reg_clk);
      reg_rd(REG_ERR_REG, value);
      if (value < previous || value > previous + 1) begin
        model.fail($sformatf("ERR_REG went from %0d to %0d after one register reset", previous, value));
      end
      if (cycle >= 2 && cycle < ack_cycles - 1 && value != previous + 1) begin
        model.fail($sformatf("register reset %0d cycles into a transfer not counted in ERR_REG", cycle));
      end
      previous = value;
    end
    err_reg_min = int'(previous);
    err_reg_max = int'(previous);

    // Core reset in each cycle of a register transfer, where an aborted read returns 0 and sets reg_abort
    for (int cycle = 0; cycle <= ack_cycles + 3; cycle++) begin
      fork
        reg_access(0, REG_ID, '0, value, broken);
        begin
          @(posedge reg_clk);
          repeat (cycle + 1) @(posedge reg_clk);
          #($urandom_range(9000) * 1ps);
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      if (broken) model.fail("register transfer cut by a core reset");
      if (value !== '0 && value[31:4] !== ID_PREFIX) model.fail($sformatf("ID read across a core reset gave %h", value));
      reg_rd(REG_STATUS, previous);
      if (value === '0 && !previous[STATUS_REG_ABORT]) model.fail("aborted register read without STATUS.reg_abort");
      reg_expect(REG_STATUS, 32'h8000_0000, '0, "STATUS.reg_abort after reading it");
    end
    err_reg_min = 0;
    err_reg_max = 0;

    // A transfer that starts during a core reset ends with 0, and a register reset clears reg_abort
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        #5ns;
        reg_access(0, REG_ID, '0, value, broken);
      end
    join
    if (broken || value !== '0) model.fail($sformatf("ID read started during a core reset gave %h", value));
    // Sequence abort_kept: a write to STATUS leaves reg_abort set
    reg_wr(REG_STATUS, 32'h0000_0008);
    reg_expect(REG_STATUS, 32'h8000_0000, 32'h8000_0000, "STATUS.reg_abort after a write to STATUS");
    reg_reset_pulse(RESET_MIN_NS);
    reg_expect(REG_STATUS, 32'h8000_0000, '0, "STATUS.reg_abort after a register reset");

    // Both resets together, then traffic again
    stop_traffic = 0;
    traffic.count = 200;
    fork
      run_traffic(traffic);
      begin
        wait_cycles(200);
        fork
          core_reset_pulse(RESET_MIN_NS);
          begin
            #($urandom_range(2000) * 1ps);
            reg_reset_pulse(RESET_MIN_NS);
          end
        join
        stop_traffic = 1;
      end
    join
    reg_expect(REG_ERR_REG, '1, '0, "ERR_REG after both resets");
    setup_block(1);
    for (int i = 0; i < 8; i++) push_read(base + 40'(i), KEY_A);
    stop_traffic = 0;
    traffic.count = 150;
    run_traffic(traffic);
    wait_responses();
    wait_status_idle();

    // Sequence r2_3_flush_reset: flush, core reset, same keys, old lines read back and rewritten with new counters
    kept_key = random_key();
    load_key(KEY_A, kept_key);
    for (int i = 0; i < 48; i++) push_write(FLUSHED_BASE + 40'(i % 32), KEY_A, random_line(), '1);
    for (int i = 0; i < 8; i++) push_write(FLUSHED_BASE + 40'(4*i), KEY_A, random_line(), random_strobes());
    for (int i = 0; i < 8; i++) push_read(FLUSHED_BASE + 40'(i), KEY_A);
    wait_responses();
    wait_status_idle();
    flush();
    core_reset_pulse(RESET_MIN_NS);
    configure(CTR_BASE, MAC_BASE);
    load_key(KEY_A, kept_key);
    for (int i = 0; i < 32; i++) push_read(FLUSHED_BASE + 40'(i), KEY_A);
    for (int i = 0; i < 32; i++) push_write(FLUSHED_BASE + 40'(i), KEY_A, random_line(), '1);
    for (int i = 0; i < 32; i++) push_read(FLUSHED_BASE + 40'(i), KEY_A);
    finish_run();
  endtask

  // Scheduler returns at the 24-cycle minimum and below it
  task automatic test_short();
    traffic_t traffic;
    initial_reset(60.0);
    setup_block(1);
    traffic = default_traffic();
    traffic.hot_lines = 96;
    traffic.count = 250;
    traffic.reads_pct = 60;
    traffic.partial_pct = 20;
    traffic.gap_max = 2;
    preset_region(traffic.hot_base, 32);
    sched_min_delay = 24;
    sched_max_delay = 24;
    run_traffic(traffic);
    wait_responses();
    sched_min_delay = 1;
    sched_max_delay = 23;
    stop_traffic = 0;
    run_traffic(traffic);
    wait_responses();

    // Sequence m4_full_buffer: every write line holds a partial line, then partial A, read A and partial B
    preset_region(FULL_BUFFER_BASE, WRITE_LINES + 2);
    sched_cmd_hold = 1'b1;
    for (int i = 0; i < WRITE_LINES; i++) push_write(FULL_BUFFER_BASE + 40'(i), KEY_A, random_line(), random_strobes());
    push_write(FULL_BUFFER_BASE + 40'(WRITE_LINES), KEY_A, random_line(), random_strobes());
    push_read(FULL_BUFFER_BASE + 40'(WRITE_LINES), KEY_A);
    push_write(FULL_BUFFER_BASE + 40'(WRITE_LINES + 1), KEY_A, random_line(), random_strobes());
    wait_cycles(300);
    if (requests.size() == 0) model.fail("m4_full_buffer: the write buffer took every request while it was full");
    sched_cmd_hold = 1'b0;
    for (int i = 0; i < WRITE_LINES + 2; i++) push_read(FULL_BUFFER_BASE + 40'(i), KEY_A);
    wait_responses();
    finish_run();
  endtask


  // Merge window

  function automatic bit beat_free(beat_t beat);
    return !beat.held || (beat_release.size() > 0 && core_cycle >= beat_release[0] + longint'(beat.hold_cycles));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && merge_watch) begin
      if (fe_req_valid && fe_req_ready && fe_req_write) watch_write_cycles.push_back(core_cycle);
      if (fe_wdata_valid && fe_wdata_ready && fe_wdata_last) watch_last_beat_cycles.push_back(core_cycle);
      if (sched_cmd_valid && sched_cmd_ready && sched_cmd_write) begin
        if (east_line_writes.exists(sched_cmd_addr)) east_line_writes[sched_cmd_addr]++;
        else east_line_writes[sched_cmd_addr] = 1;
      end
    end
  end

  function automatic int east_writes_to(logic [39:0] addr);
    return east_line_writes.exists(addr) ? east_line_writes[addr] : 0;
  endfunction

  // The last beat of the newest write waits for the next request that frees it
  task automatic hold_last_beat(int cycles);
    beat_t beat;
    beat = beats.pop_back();
    beat.held = 1;
    beat.hold_cycles = cycles;
    beats.push_back(beat);
  endtask

  task automatic free_held_beat();
    request_t request;
    request = requests.pop_back();
    request.frees_beat = 1;
    requests.push_back(request);
  endtask

  // A write that directly follows a write of its line and key whose last beat is held until this request is
  // offered, which puts it inside the merging rule
  task automatic push_merging_write(logic [39:0] addr, int key, logic [511:0] data, logic [63:0] strobes);
    request_t request;
    beat_t beat;
    request.write = 1;
    request.addr = addr;
    request.key = key;
    request.id = next_id;
    request.gap = 0;
    request.frees_beat = 1;
    next_id++;
    model.accept_merged_write(addr, key, data, strobes);
    requests.push_back(request);
    for (int b = 0; b < 2; b++) begin
      beat.data = data[256*b +: 256];
      beat.strobes = strobes[32*b +: 32];
      beat.last = b == 1;
      beat.write_index = write_pushed;
      beat.held = 0;
      beat.hold_cycles = 0;
      beats.push_back(beat);
    end
    write_pushed++;
  endtask

  task automatic merge_start(output int writes_before, output logic [31:0] errors_before, input logic [39:0] addr);
    wait_responses();
    wait_status_idle();
    reg_rd(REG_ERR_MERGE, errors_before);
    writes_before = east_writes_to(addr);
    watch_write_cycles.delete();
    watch_last_beat_cycles.delete();
    beat_release.delete();
    merge_watch = 1;
  endtask

  // Waits for the write command of the pending line east, so that the next write must take a new line
  task automatic wait_line_sent(logic [39:0] addr, int writes_before);
    int waited;
    waited = 0;
    while (east_writes_to(addr) == writes_before && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) model.fail($sformatf("merge window: no write command to %h within 5000 cycles", addr));
    model.line_sent(addr);
  endtask

  // Checks the line writes east and the failed merge reads of one group of writes, with -1 for a count that
  // the rule leaves free, then reads the line back. The first joined writes after the first one must each
  // have been accepted no later than the last beat of the write before them.
  task automatic merge_finish(output int writes, input logic [39:0] addr, input int key, input string name,
                              input int writes_before, input logic [31:0] errors_before, input int joined,
                              input int expected_writes, input int expected_errors);
    logic [31:0] errors;
    wait_responses();
    wait_status_idle();
    merge_watch = 0;
    writes = east_writes_to(addr) - writes_before;
    for (int k = 0; k < joined; k++) begin
      if (watch_write_cycles.size() <= k + 1 || watch_last_beat_cycles.size() <= k) begin
        model.fail($sformatf("merge window %s: acceptances of write %0d not seen", name, k + 1));
      end else if (watch_write_cycles[k + 1] > watch_last_beat_cycles[k]) begin
        model.fail($sformatf("merge window %s: bench accepted write %0d %0d cycles after the last beat before it", name,
                             k + 1, watch_write_cycles[k + 1] - watch_last_beat_cycles[k]));
      end
    end
    if (expected_writes >= 0 && writes != expected_writes) begin
      model.fail($sformatf("merge window %s: %0d line writes to %h east, expected %0d", name, writes, addr,
                           expected_writes));
    end
    reg_rd(REG_ERR_MERGE, errors);
    if (expected_errors >= 0 && errors - errors_before != 32'(expected_errors)) begin
      model.fail($sformatf("merge window %s: ERR_MERGE rose by %0d, expected %0d", name, errors - errors_before,
                           expected_errors));
    end
    push_read(addr, key);
    wait_responses();
  endtask

  // Sequence m6_merge_window
  task automatic merge_window(logic [39:0] valid_base, logic [39:0] fresh_base);
    logic [39:0] addr;
    logic [63:0] strobes;
    logic [31:0] errors_before;
    int writes_before;
    int writes;
    string merged;
    string outcome;
    string held;
    preset_region(valid_base, 16);

    // Full then partial on a written line, the second request 0 to 3 cycles ahead of the first's last beat
    held = "";
    for (int hold = 0; hold < 4; hold++) begin
      addr = valid_base + 40'(hold);
      merge_start(writes_before, errors_before, addr);
      push_write(addr, KEY_A, random_line(), '1);
      hold_last_beat(hold);
      push_merging_write(addr, KEY_A, random_line(), random_strobes());
      merge_finish(writes, addr, KEY_A, $sformatf("hold %0d", hold), writes_before, errors_before, 1, 1, 0);
      if (watch_write_cycles.size() == 2 && watch_last_beat_cycles.size() > 0) begin
        held = {held, $sformatf(" %0d", watch_last_beat_cycles[0] - watch_write_cycles[1])};
      end
    end
    $display("hazard: m6_merge_window, first write's last beat accepted N cycles after the second request:%s", held);

    // Three writes in a chain leave as one line
    addr = valid_base + 4;
    merge_start(writes_before, errors_before, addr);
    push_write(addr, KEY_A, random_line(), random_strobes());
    hold_last_beat(0);
    push_merging_write(addr, KEY_A, random_line(), random_strobes());
    hold_last_beat(1);
    push_merging_write(addr, KEY_A, random_line(), random_strobes());
    merge_finish(writes, addr, KEY_A, "chain", writes_before, errors_before, 2, 1, 0);

    // Every write line in turn: commands are held east, so each pair takes the next free line
    addr = fresh_base + 40'h100;
    merge_start(writes_before, errors_before, addr);
    sched_cmd_hold = 1'b1;
    for (int line = 0; line < WRITE_LINES; line++) begin
      push_write(addr + 40'(line), KEY_A, random_line(), '1);
      hold_last_beat(line % 4);
      push_merging_write(addr + 40'(line), KEY_A, random_line(), random_strobes());
    end
    // The wait is bounded, because a buffer that fills while commands are held drains only after the release
    for (int waited = 0; waited < 2000 && (requests.size() > 0 || beats.size() > 0); waited++) @(posedge core_clk);
    wait_cycles(20);
    sched_cmd_hold = 1'b0;
    wait_responses();
    wait_status_idle();
    merge_watch = 0;
    for (int line = 0; line < WRITE_LINES; line++) begin
      if (watch_write_cycles.size() < 2 * WRITE_LINES || watch_last_beat_cycles.size() < 2 * WRITE_LINES) begin
        model.fail("merge window, every line: acceptances not seen");
        break;
      end
      if (watch_write_cycles[2 * line + 1] > watch_last_beat_cycles[2 * line]) begin
        model.fail($sformatf("merge window, line %0d: bench accepted the second write %0d cycles late", line,
                             watch_write_cycles[2 * line + 1] - watch_last_beat_cycles[2 * line]));
      end
      if (east_writes_to(addr + 40'(line)) != 1) begin
        model.fail($sformatf("merge window, line %0d: %0d line writes to %h east, expected 1", line,
                             east_writes_to(addr + 40'(line)), addr + 40'(line)));
      end
      push_read(addr + 40'(line), KEY_A);
    end
    wait_responses();

    // Review case M-6 on never-written lines: two halves that cover the line, then complementary strobes,
    // then bytes 0 and 1, each merged and then drained apart
    for (int pattern = 0; pattern < 3; pattern++) begin
      case (pattern)
        0: strobes = 64'h0000_0000_FFFF_FFFF;
        1: begin
          strobes = {$urandom(), $urandom()};
          if (&strobes || strobes == '0) strobes = 64'h5555_5555_5555_5555;
        end
        default: strobes = 64'h1;
      endcase
      for (int apart = 0; apart < 2; apart++) begin
        addr = fresh_base + 40'(2 * pattern + apart);
        merge_start(writes_before, errors_before, addr);
        push_write(addr, KEY_A, random_line(), strobes);
        if (apart) begin
          wait_line_sent(addr, writes_before);
          push_write(addr, KEY_A, random_line(), pattern == 2 ? 64'h2 : ~strobes);
          merge_finish(writes, addr, KEY_A, $sformatf("M-6 pattern %0d apart", pattern), writes_before, errors_before,
                       0, 2, 2);
        end else begin
          hold_last_beat(pattern);
          push_merging_write(addr, KEY_A, random_line(), pattern == 2 ? 64'h2 : ~strobes);
          merge_finish(writes, addr, KEY_A, $sformatf("M-6 pattern %0d merged", pattern), writes_before, errors_before,
                       1, 1, pattern == 2 ? 1 : 0);
        end
      end
    end

    // A read of the line, or a write of it under another key, between two writes closes the first line
    addr = valid_base + 5;
    merge_start(writes_before, errors_before, addr);
    push_write(addr, KEY_A, random_line(), '1);
    hold_last_beat(0);
    push_read(addr, KEY_A);
    push_write(addr, KEY_A, random_line(), random_strobes());
    free_held_beat();
    merge_finish(writes, addr, KEY_A, "read between", writes_before, errors_before, 0, 2, 0);
    addr = valid_base + 6;
    merge_start(writes_before, errors_before, addr);
    push_write(addr, KEY_A, random_line(), '1);
    hold_last_beat(0);
    push_write(addr, KEY_B, random_line(), '1);
    push_write(addr, KEY_A, random_line(), '1);
    free_held_beat();
    merge_finish(writes, addr, KEY_A, "key between", writes_before, errors_before, 0, 3, 0);

    // Outside the rule merging is free: the second request 0 to 7 cycles after the first's last beat
    merged = "";
    for (int gap = 0; gap < 8; gap++) begin
      addr = valid_base + 40'(8 + gap);
      merge_start(writes_before, errors_before, addr);
      push_write(addr, KEY_A, random_line(), '1);
      push_write(addr, KEY_A, random_line(), random_strobes(), gap);
      merge_finish(writes, addr, KEY_A, $sformatf("gap %0d", gap), writes_before, errors_before, 0, -1, 0);
      if (watch_write_cycles.size() == 2 && watch_last_beat_cycles.size() > 0) begin
        outcome = writes == 1 ? "merged" : "apart";
        merged = {merged, $sformatf(" %0d:%s", watch_write_cycles[1] - watch_last_beat_cycles[0], outcome)};
      end
    end
    $display("hazard: m6_merge_window, second write accepted N cycles after the first's last beat:%s", merged);
  endtask

  // Directed sequences for the planted faults of the design review

  // Sequence dr3_cold_stream: reads of 256 consecutive lines whose metadata is not cached. With next-line
  // prefetch the stream keeps the lanes busy, so it must run within 15% of ten cycles a line for each lane.
  task automatic sequence_dr3_cold_stream();
    logic [39:0] base;
    logic [31:0] id;
    int first;
    longint first_cycle;
    longint last_cycle;
    real cycles_per_line;
    real limit;
    base = 40'h00_0060_0000;
    preset_region(base, 256);
    reg_rd(REG_ID, id);
    limit = 11.5 / real'(id[3:0]);
    first = accepted_requests;
    for (int i = 0; i < 256; i++) push_read(base + 40'(i), key_for(base + 40'(i)));
    while (accepted_requests < first + 32) @(posedge core_clk);
    first_cycle = core_cycle;
    while (accepted_requests < first + 224) @(posedge core_clk);
    last_cycle = core_cycle;
    wait_responses();
    cycles_per_line = real'(last_cycle - first_cycle) / 192.0;
    $display("workload: dr3_cold_stream at %0.2f cycles per line", cycles_per_line);
    if (cycles_per_line > limit) begin
      model.fail($sformatf("dr3_cold_stream: %0.2f cycles per line, limit %0.2f", cycles_per_line, limit));
    end
  endtask

  // Sequence r2_1_merge_slot: a read of A waits for a partial line of A, whose merge read must wait for an
  // older full line of A that misses on slow fills. Reads of cached lines meanwhile take every other
  // front-end slot, and their data waits behind the read of A, so only a slot of its own lets the merge
  // read start.
  task automatic sequence_r2_1_merge_slot();
    logic [39:0] line_a;
    logic [39:0] others;
    line_a = 40'h00_0005_0080;
    others = 40'h00_0004_0100;
    preset_region(line_a, 1);
    preset_region(others, FRONT_END_SLOTS);
    for (int i = 0; i < FRONT_END_SLOTS; i++) push_read(others + 40'(i), KEY_A);
    wait_responses();
    sched_min_delay = 900;
    sched_max_delay = 1000;
    push_write(line_a, KEY_A, random_line(), '1);
    push_write(line_a, KEY_A, random_line(), random_strobes(), 20);
    push_read(line_a, KEY_A);
    for (int i = 0; i < FRONT_END_SLOTS; i++) push_read(others + 40'(i), KEY_A);
    wait_responses();
    sched_min_delay = 24;
    sched_max_delay = 48;
  endtask

  // Sequence m9_pinned_set: write O misses on a MAC-cache set whose other way holds the line of write P,
  // and P pins that way, but P sends only after O. A read X that misses on the same set a little later
  // leaves one way for two fills, so each fill must stay in the cache until the job that waited for it
  // has hit. Four rounds on four sets vary the delay of X.
  task automatic sequence_m9_pinned_set();
    logic [39:0] base;
    for (int round = 0; round < 4; round++) begin
      base = 40'h20_0000_0140 + 40'(32 * round);
      for (int i = 0; i < 3; i++) preset_region(base + 40'(512*i), 1);
      push_read(base + 40'd512, KEY_A);
      wait_responses();
      sched_min_delay = 100;
      sched_max_delay = 150;
      push_write(base, KEY_A, random_line(), '1);
      push_write(base + 40'd512, KEY_A, random_line(), '1);
      push_read(base + 40'd1024, KEY_A, 10 + 20 * round);
      wait_responses();
      sched_min_delay = 24;
      sched_max_delay = 200;
    end
  endtask

endmodule
