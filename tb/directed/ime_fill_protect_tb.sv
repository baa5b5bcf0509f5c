// Directed testbench: jobs that wait for metadata fills of one crowded set, timed from the fill's return
module ime_fill_protect_tb;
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
  localparam logic [39:0] TRIAL_BASE = 40'h00_0040_0000;
  localparam int STALL_CYCLES = 5000;
  localparam int TRIALS = 16;
  localparam int GAP_STEP = 10;

  // The write's counter fetch takes two to five cycles longer than the others, so its counter line
  // comes back about when its tag line does and its last probe can follow the tag line's fill. With
  // eight cycles or more, the read takes the lookup hold first and keeps the write from probing
  // until the protection has ended, so the write loses its tag line on a correct design as well.
  localparam int SKEW_FIRST = 2;

  // Fetches return after RETURN_DELAY cycles. A job that waited for a fill hits on its next
  // probe, which comes while the filled way is protected (32 cycles). From the first beat of the
  // later of its two metadata lines, the copy, those 32 cycles, the lookup and the lanes take well
  // under 100 cycles, and a read adds the return of its own data line. A line lost before that probe
  // costs a second fetch, at least RETURN_DELAY more.
  localparam int RETURN_DELAY = 150;
  localparam int WAIT_LIMIT = RETURN_DELAY + 100;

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
  bit trace;

  // The model draws a read's return when it takes the command, so the delay follows the address
  // in the same cycle
  logic [39:0] late_addr = '0;
  int late_cycles = 0;
  int return_delay;

  always_comb begin
    if (sched_cmd_valid && !sched_cmd_write && sched_cmd_addr == late_addr) begin
      return_delay = RETURN_DELAY + late_cycles;
    end else begin
      return_delay = RETURN_DELAY;
    end
  end

  ime_sched_model u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checking           (checking),
    .min_delay          (return_delay),
    .max_delay          (return_delay),
    .cmd_ready_pct      (100),
    .wdata_ready_pct    (100),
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
    longint not_before;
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

  // Port events
  longint accepted_at [logic [11:0]];
  longint answered_at [logic [11:0]];
  logic [39:0] job_addr [logic [11:0]];
  bit job_write [logic [11:0]];
  logic [11:0] write_pending [logic [39:0]];
  logic [39:0] fetch_addr [logic [7:0]];
  longint returns [logic [39:0]][$];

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

  // Front-end drivers, response checks and the east port's events
  always @(posedge core_clk) begin
    bit request_valid;
    bit data_valid;
    core_cycle++;
    model.cycle = core_cycle;

    if (core_rst_n) begin
      request_valid = fe_req_valid;
      if (request_valid && fe_req_ready) begin
        accepted_at[requests[0].id] = core_cycle;
        void'(requests.pop_front());
        request_valid = 0;
        last_progress = core_cycle;
      end
      if (!request_valid && requests.size() > 0 && requests[0].not_before <= core_cycle) begin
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
        answered_at[fe_rsp_id] = core_cycle;
      end

      if (sched_cmd_valid && sched_cmd_ready) begin
        if (!sched_cmd_write) begin
          fetch_addr[sched_cmd_id] = sched_cmd_addr;
        end else if (write_pending.exists(sched_cmd_addr)) begin
          answered_at[write_pending[sched_cmd_addr]] = core_cycle;
          write_pending.delete(sched_cmd_addr);
        end
        if (trace) $display("%0d east %s %h id %h", core_cycle, sched_cmd_write ? "write" : "read", sched_cmd_addr, sched_cmd_id);
      end
      if (sched_rdata_valid && !sched_rdata_last && fetch_addr.exists(sched_rdata_id)) begin
        returns[fetch_addr[sched_rdata_id]].push_back(core_cycle);
        if (trace) $display("%0d return %h", core_cycle, fetch_addr[sched_rdata_id]);
      end

      if (requests.size() == 0 && model.expected.size() == 0 && write_pending.size() == 0) begin
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > STALL_CYCLES) begin
        model.fail($sformatf("no progress for %0d cycles: %0d requests queued, %0d reads outstanding",
                             STALL_CYCLES, requests.size(), model.expected.size()));
        end_run();
      end
    end
  end

  // The scheduler takes a write command only after both of its beats. Its ready is drawn a cycle
  // ahead, so the next cycle's command is judged from this one.
  int writes_taken = 0;
  int beats_taken = 0;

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

  function automatic logic [11:0] push_read(logic [39:0] addr, int gap = 0);
    read_expect_t outcome;
    request_t request;
    request.write = 0;
    request.addr = addr;
    request.id = next_id;
    request.not_before = core_cycle + gap;
    next_id++;
    if (!model.lines.exists(addr)) model.preset_line(addr, KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
    outcome = model.accept_read(addr, KEY_A, request.id);
    requests.push_back(request);
    job_addr[request.id] = addr;
    job_write[request.id] = 0;
    return request.id;
  endfunction

  function automatic logic [11:0] push_write(logic [39:0] addr, int gap = 0);
    logic [511:0] data;
    request_t request;
    beat_t beat;
    data = random_line();
    request.write = 1;
    request.addr = addr;
    request.id = next_id;
    request.not_before = core_cycle + gap;
    next_id++;
    if (!model.lines.exists(addr)) model.preset_line(addr, KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
    model.accept_write(addr, KEY_A, data, '1);
    requests.push_back(request);
    for (int b = 0; b < 2; b++) begin
      beat.data = data[256*b +: 256];
      beat.strobes = '1;
      beat.last = b == 1;
      beats.push_back(beat);
    end
    job_addr[request.id] = addr;
    job_write[request.id] = 1;
    write_pending[addr] = request.id;
    return request.id;
  endfunction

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
    while (requests.size() > 0 || beats.size() > 0 || model.expected.size() > 0 || write_pending.size() > 0) @(posedge core_clk);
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

  // Data line of metadata line k of a set
  function automatic logic [39:0] set_line(int set, int k);
    return TRIAL_BASE + 40'((set + 32 * k) * 16);
  endfunction

  // Wait of one job: from the first return of the later of its two metadata lines after its
  // acceptance to its answer
  int jobs_timed = 0;
  int worst_wait = 0;

  function automatic longint first_return(logic [39:0] line, longint from, longint last);
    if (!returns.exists(line)) return -1;
    foreach (returns[line][i]) begin
      if (returns[line][i] >= from && returns[line][i] <= last) return returns[line][i];
    end
    return -1;
  endfunction

  task automatic time_job(logic [11:0] id, string label);
    longint start;
    longint ctr_return;
    longint mac_return;
    int waited;
    start = accepted_at[id];
    ctr_return = first_return(model.ctr_line(job_addr[id]), accepted_at[id], answered_at[id]);
    mac_return = first_return(model.mac_line(job_addr[id]), accepted_at[id], answered_at[id]);
    if (ctr_return > start) start = ctr_return;
    if (mac_return > start) start = mac_return;
    if (start == accepted_at[id]) begin
      model.fail($sformatf("%s: %s of %h needed no fill", label, job_write[id] ? "write" : "read", job_addr[id]));
      return;
    end
    waited = int'(answered_at[id] - start);
    $display("%s: %s of %h answered %0d cycles after its fill", label, job_write[id] ? "write" : "read", job_addr[id], waited);
    jobs_timed++;
    if (waited > worst_wait) worst_wait = waited;
    if (waited > WAIT_LIMIT) begin
      model.fail($sformatf("fill wait: %s of %h answered %0d cycles after its fill, more than %0d (%s)",
                           job_write[id] ? "write" : "read", job_addr[id], waited, WAIT_LIMIT, label));
    end
  endtask

  // Pinned set. Write O misses in both caches on a set whose other MAC-cache way holds the line of
  // write P, which P pins until its tag is written, and P sends only after O. Read X misses on the
  // same set a little later, so the fills of O and X share one MAC-cache way, and the line of each
  // must stay until its job has probed again.
  task automatic pinned_trial(int set, int gap, int skew);
    logic [11:0] id [3];
    string label;
    void'(push_read(set_line(set, 1)));
    wait_quiet();
    late_addr = model.ctr_line(set_line(set, 0));
    late_cycles = skew;
    id[0] = push_write(set_line(set, 0));
    id[1] = push_write(set_line(set, 1));
    id[2] = push_read(set_line(set, 2), gap);
    wait_quiet();
    label = $sformatf("set %0d, read %0d cycles later, counter %0d cycles late", set, gap, skew);
    time_job(id[0], label);
    time_job(id[2], label);
  endtask

  task automatic run();
    logic [31:0] value;
    reg_wr(REG_CTR_BASE_LO, CTR_BASE[31:0]);
    reg_wr(REG_CTR_BASE_HI, {24'h0, CTR_BASE[39:32]});
    reg_wr(REG_MAC_BASE_LO, MAC_BASE[31:0]);
    reg_wr(REG_MAC_BASE_HI, {24'h0, MAC_BASE[39:32]});
    model.set_bases(CTR_BASE, MAC_BASE);
    load_key(KEY_A);

    // Trials on even sets, so that the prefetches of one land in sets that no trial uses
    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int k = 0; k < 3; k++) model.preset_line(set_line(2 * trial, k), KEY_A, random_line(), 32'(1 + $urandom_range(1000)));
    end
    for (int trial = 0; trial < TRIALS; trial++) pinned_trial(2 * trial, GAP_STEP * trial, SKEW_FIRST + trial % 4);

    reg_wr(REG_CTRL, 32'h1);
    wait_flush_done();
    model.final_check();
    reg_rd(REG_ERR_MAC, value);
    if (value !== 32'(model.err_mac)) model.fail($sformatf("ERR_MAC %0d, expected %0d", value, model.err_mac));
    end_run();
  endtask

  task automatic end_run();
    $display("summary: fill protection, %0d core cycles, %0d jobs timed (longest wait %0d cycles, limit %0d), %0d reads checked",
             core_cycle, jobs_timed, worst_wait, WAIT_LIMIT, model.reads_checked);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", model.failures);
    $finish;
  endtask

endmodule
