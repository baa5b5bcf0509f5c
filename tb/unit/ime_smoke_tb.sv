// Smoke bench of the control path: round trips through a simple scheduler model
`timescale 1ps / 1ps
module ime_smoke_tb;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #354 core_clk = !core_clk;
  always #5000 reg_clk = !reg_clk;

  // West
  logic         fe_req_valid = 1'b0;
  logic         fe_req_ready;
  logic         fe_req_write = 1'b0;
  logic [39:0]  fe_req_addr = '0;
  logic [5:0]   fe_req_key = '0;
  logic [11:0]  fe_req_id = '0;
  logic         fe_wdata_valid = 1'b0;
  logic         fe_wdata_ready;
  logic [255:0] fe_wdata = '0;
  logic [31:0]  fe_wdata_strb = '0;
  logic         fe_wdata_last = 1'b0;
  logic         fe_rsp_valid;
  logic [255:0] fe_rsp_data;
  logic [11:0]  fe_rsp_id;
  logic         fe_rsp_poison;
  logic         fe_rsp_last;

  // East
  logic         sched_cmd_valid;
  logic         sched_cmd_ready = 1'b1;
  logic         sched_cmd_write;
  logic [39:0]  sched_cmd_addr;
  logic [7:0]   sched_cmd_id;
  logic         sched_wdata_valid;
  logic         sched_wdata_ready = 1'b1;
  logic [255:0] sched_wdata;
  logic         sched_wdata_last;
  logic         sched_rdata_valid = 1'b0;
  logic [255:0] sched_rdata = '0;
  logic [7:0]   sched_rdata_id = '0;
  logic         sched_rdata_last = 1'b0;
  logic         sched_rdata_credit;

  // South
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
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

`ifdef SMOKE_TRACE
  ime_trace u_trace ();
  ime_trace2 u_trace2 ();
  ime_trace4 u_trace4 ();
  ime_stats u_stats ();
  ime_trace5 u_trace5 ();
`endif

  int errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end



  // Knobs
  int min_delay = 24;
  int max_delay = 60;
  int ready_pct = 100;

  // Scheduler and memory model
  logic [511:0] mem [logic [39:0]];

  typedef struct {
    logic [39:0] addr;
    logic [7:0]  id;
    longint      due;
    int          writes_before;
    bit          snap_valid;
    logic [511:0] snap;
  } rd_t;

  rd_t         pend [$];
  logic [39:0] wcmd_q [$];
  logic [255:0] wbeat_q [$];
  int          wcmd_count = 0;
  int          wcommit_count = 0;
  int          credits = 0;
  int          reads_issued = 0;
  int          writes_issued = 0;

  function automatic logic [511:0] mem_get(logic [39:0] a);
    if (mem.exists(a)) begin
      return mem[a];
    end
    return '0;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (sched_rdata_credit) begin
        credits++;
      end
      if (sched_cmd_valid && sched_cmd_ready) begin
        if (sched_cmd_write) begin
          wcmd_q.push_back(sched_cmd_addr);
          wcmd_count++;
          writes_issued++;
        end else begin
          rd_t r;
          r.addr = sched_cmd_addr;
          r.id = sched_cmd_id;
          r.due = cycle + min_delay + $urandom_range(0, max_delay - min_delay);
          r.writes_before = wcmd_count;
          r.snap_valid = 0;
          pend.push_back(r);
          reads_issued++;
        end
      end
      if (sched_wdata_valid && sched_wdata_ready) begin
        wbeat_q.push_back(sched_wdata);
        if (sched_wdata_last !== (wbeat_q.size() % 2 == 0)) begin
          $display("ERROR %0d: sched_wdata_last out of step", cycle);
          errors++;
        end
      end
      // A read sees exactly the writes accepted before it, as the scheduler keeps that order
      for (int i = 0; i < pend.size(); i++) begin
        if (!pend[i].snap_valid && pend[i].writes_before == wcommit_count) begin
          pend[i].snap = mem_get(pend[i].addr);
          pend[i].snap_valid = 1;
        end
      end
      while (wcmd_q.size() > 0 && wbeat_q.size() >= 2) begin
        for (int i = 0; i < pend.size(); i++) begin
          if (!pend[i].snap_valid && pend[i].writes_before == wcommit_count) begin
            pend[i].snap = mem_get(pend[i].addr);
            pend[i].snap_valid = 1;
          end
        end
        mem[wcmd_q[0]] = {wbeat_q[1], wbeat_q[0]};
        void'(wcmd_q.pop_front());
        void'(wbeat_q.pop_front());
        void'(wbeat_q.pop_front());
        wcommit_count++;
      end
    end
    sched_cmd_ready <= ($urandom_range(1, 100) <= ready_pct);
    sched_wdata_ready <= ($urandom_range(1, 100) <= ready_pct);
  end

  // Return lines out of order, two consecutive beats, only on a credit
  bit           ret_second = 0;
  logic [511:0] ret_line;

  always @(posedge core_clk) begin
    if (ret_second) begin
      sched_rdata_valid <= 1'b1;
      sched_rdata <= ret_line[511:256];
      sched_rdata_last <= 1'b1;
      ret_second <= 0;
    end else begin
      int pick;
      int n;
      sched_rdata_valid <= 1'b0;
      sched_rdata_last <= 1'b0;
      n = 0;
      pick = -1;
      if (core_rst_n && credits > 0) begin
        for (int i = 0; i < pend.size(); i++) begin
          if (pend[i].due <= cycle && pend[i].snap_valid) begin
            n++;
            if ($urandom_range(1, n) == 1) begin
              pick = i;
            end
          end
        end
      end
      if (pick >= 0) begin
        rd_t r;
        r = pend[pick];
        pend.delete(pick);
        ret_line = r.snap;
        credits--;
        sched_rdata_valid <= 1'b1;
        sched_rdata_id <= r.id;
        sched_rdata <= ret_line[255:0];
        sched_rdata_last <= 1'b0;
        ret_second <= 1;
      end
    end
  end

  // Reference of what the front end wrote, per line
  typedef struct {
    logic [511:0] data;
    logic [5:0]   key;
    logic         valid;
  } ref_t;

  ref_t ref_mem [logic [39:0]];

  typedef struct {
    logic [11:0]  id;
    logic         poison;
    logic [511:0] data;
    longint       issued;
  } exp_t;

  exp_t exp_q [$];
  int   responses = 0;
  int   poisoned = 0;
  logic [63:0] key_ok = '0;

  // Response checker
  logic [255:0] first_beat;
  logic         first_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && fe_rsp_valid) begin
      if (!fe_rsp_last) begin
        if (first_seen) begin
          $display("ERROR %0d: two first beats", cycle);
          errors++;
        end
        first_beat = fe_rsp_data;
        first_seen = 1'b1;
      end else begin
        exp_t e;
        if (!first_seen) begin
          $display("ERROR %0d: last beat without first", cycle);
          errors++;
        end
        first_seen = 1'b0;
        if (exp_q.size() == 0) begin
          $display("ERROR %0d: unexpected response id %0h", cycle, fe_rsp_id);
          errors++;
        end else begin
          e = exp_q.pop_front();
          responses++;
          if (fe_rsp_poison) begin
            poisoned++;
          end
          if (fe_rsp_id !== e.id || fe_rsp_poison !== e.poison
              || (!e.poison && {fe_rsp_data, first_beat} !== e.data)
              || (e.poison && {fe_rsp_data, first_beat} !== '0)) begin
            $display("ERROR %0d: response id %0h poison %0d, expected id %0h poison %0d (issued at %0d)",
                     cycle, fe_rsp_id, fe_rsp_poison, e.id, e.poison, e.issued);
            errors++;
          end
        end
      end
    end else if (core_rst_n && first_seen) begin
      $display("ERROR %0d: beats not consecutive", cycle);
      errors++;
      first_seen = 1'b0;
    end
  end

  // Register transfers, four-phase
  task automatic reg_access(input logic wr, input logic [15:0] a, input logic [31:0] d, output logic [31:0] q);
    @(posedge reg_clk);
    reg_write <= wr;
    reg_addr <= a;
    reg_wdata <= d;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    q = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic reg_wr(input logic [15:0] a, input logic [31:0] d);
    logic [31:0] q;
    reg_access(1'b1, a, d, q);
  endtask

  task automatic reg_rd(input logic [15:0] a, output logic [31:0] q);
    reg_access(1'b0, a, 32'd0, q);
  endtask

  task automatic load_key(input logic [5:0] k);
    reg_wr(16'h0030, {26'd0, k});
    for (int w = 0; w < 4; w++) begin
      reg_wr(16'h0100 + 16'(4 * w), {k, 2'(w), 24'h5A17C3} ^ 32'h1234_5678);
      reg_wr(16'h0110 + 16'(4 * w), {k, 2'(w), 24'hC0FFEE} ^ 32'h8765_4321);
    end
    for (int n = 0; n < 8; n++) begin
      reg_wr(16'h0120 + 16'(4 * n), {k, 3'(n), 23'h2468A} ^ 32'hDEAD_BEEF);
    end
    reg_wr(16'h003C, 32'd1);
    key_ok[k] = 1'b1;
  endtask

  // Front-end requests
  logic [255:0] beat_q [$];
  logic [31:0]  strb_q [$];

  always @(posedge core_clk) begin
    if (fe_wdata_valid && fe_wdata_ready) begin
      void'(beat_q.pop_front());
      void'(strb_q.pop_front());
    end
    if (beat_q.size() > 0) begin
      fe_wdata_valid <= 1'b1;
      fe_wdata <= beat_q[0];
      fe_wdata_strb <= strb_q[0];
      fe_wdata_last <= (beat_q.size() % 2 == 1);
    end else begin
      fe_wdata_valid <= 1'b0;
    end
  end

  int next_id = 0;

  // Requests go out from a clocked process, so they never race the design's own edge
  typedef struct {
    logic        wr;
    logic [39:0] addr;
    logic [5:0]  key;
    logic [11:0] id;
  } req_t;

  req_t req_q [$];
  int   req_sent = 0;

  always @(posedge core_clk) begin
    if (fe_req_valid && fe_req_ready) begin
      void'(req_q.pop_front());
      req_sent++;
    end
    if (req_q.size() > 0 && !(fe_req_valid && fe_req_ready && req_q.size() == 0)) begin
      fe_req_valid <= 1'b1;
      fe_req_write <= req_q[0].wr;
      fe_req_addr <= req_q[0].addr;
      fe_req_key <= req_q[0].key;
      fe_req_id <= req_q[0].id;
    end else begin
      fe_req_valid <= 1'b0;
    end
  end

  task automatic send_req(input logic wr, input logic [39:0] a, input logic [5:0] k);
    req_t r;
    int target;
    r.wr = wr;
    r.addr = a;
    r.key = k;
    r.id = 12'(next_id);
    next_id++;
    req_q.push_back(r);
    target = req_sent + req_q.size();
    while (req_q.size() > 1) begin
      @(posedge core_clk);
    end
  endtask

  task automatic write_line(input logic [39:0] a, input logic [5:0] k, input logic [511:0] d, input logic [63:0] strb);
    ref_t r;
    beat_q.push_back(d[255:0]);
    strb_q.push_back(strb[31:0]);
    beat_q.push_back(d[511:256]);
    strb_q.push_back(strb[63:32]);
    if (key_ok[k]) begin
      r = ref_mem.exists(a) ? ref_mem[a] : '{data: '0, key: '0, valid: 1'b0};
      if (strb == '1) begin
        r.data = d;
        r.key = k;
        r.valid = 1'b1;
      end else if (r.valid && r.key == k) begin
        for (int b = 0; b < 64; b++) begin
          if (strb[b]) begin
            r.data[8 * b +: 8] = d[8 * b +: 8];
          end
        end
      end else begin
        r.valid = 1'b0;
      end
      ref_mem[a] = r;
    end
    send_req(1'b1, a, k);
  endtask

  task automatic read_line(input logic [39:0] a, input logic [5:0] k);
    exp_t e;
    e.id = 12'(next_id);
    e.issued = cycle;
    e.poison = 1'b1;
    e.data = '0;
    if (key_ok[k] && ref_mem.exists(a) && ref_mem[a].valid && ref_mem[a].key == k) begin
      e.poison = 1'b0;
      e.data = ref_mem[a].data;
    end
    exp_q.push_back(e);
    send_req(1'b0, a, k);
  endtask

  function automatic logic [511:0] rand_line();
    logic [511:0] x;
    for (int i = 0; i < 16; i++) begin
      x[32 * i +: 32] = $urandom();
    end
    return x;
  endfunction

  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while ((exp_q.size() > 0 || beat_q.size() > 0) && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    repeat (100) @(posedge core_clk);
  endtask

  // Release latency: last beat in to first beat out, for lines with nothing older pending
  longint last_in = 0;
  int     worst_release = 0;
  bit     measure = 0;

  always @(posedge core_clk) begin
    if (sched_rdata_valid && sched_rdata_last && sched_rdata_id < 64) begin
      last_in = cycle;
    end
    if (measure && fe_rsp_valid && !fe_rsp_last) begin
      if (int'(cycle - last_in) > worst_release) begin
        worst_release = int'(cycle - last_in);
      end
    end
  end

  string test;
  int seed = 1;
  int n_ops = 400;

  initial begin
    logic [31:0] q;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ops=%d", n_ops));
    void'($urandom(seed));
    if (test == "stall") begin
      ready_pct = 40;
    end
    if (test == "short") begin
      min_delay = 4;
      max_delay = 30;
    end

    repeat (3) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);

    reg_wr(16'h0020, 32'h0010_0000);
    reg_wr(16'h0028, 32'h0020_0000);
    load_key(6'd1);
    load_key(6'd2);
    reg_rd(16'h0034, q);
    if (q[2:1] != 2'b11) begin
      $display("ERROR: key valid bits %h", q);
      errors++;
    end

    if (test == "basic") begin
      logic [511:0] d;
      d = rand_line();
      write_line(40'h100, 6'd1, d, '1);
      read_line(40'h100, 6'd1);
      read_line(40'h200, 6'd1);
      read_line(40'h100, 6'd2);
      write_line(40'h100, 6'd1, rand_line(), {32'h0, 32'hFFFF_0000});
      read_line(40'h100, 6'd1);
      read_line(40'h100, 6'd5);
      write_line(40'h300, 6'd5, rand_line(), '1);
      wait_quiet(5000);
    end

    if (test == "release") begin
      measure = 1;
      for (int i = 0; i < 8; i++) begin
        write_line(40'h400 + 40'(i), 6'd1, rand_line(), '1);
      end
      wait_quiet(5000);
      for (int i = 0; i < 8; i++) begin
        read_line(40'h400 + 40'(i), 6'd1);
        wait_quiet(2000);
      end
      $display("FIGURE release_cycles %0d", worst_release);
    end

    if (test == "random" || test == "stall" || test == "short") begin
      for (int i = 0; i < n_ops; i++) begin
        logic [39:0] a;
        int r;
        a = 40'h1000 + 40'($urandom_range(0, 31));
        r = $urandom_range(0, 99);
        if (r < 40) begin
          write_line(a, 6'd1, rand_line(), '1);
        end else if (r < 50) begin
          logic [63:0] s;
          s = {$urandom(), $urandom()};
          write_line(a, 6'd1, rand_line(), s);
        end else begin
          read_line(a, 6'd1);
        end
      end
      wait_quiet(20000);
    end

    if (test == "stream") begin
      longint t0;
      longint t1;
      longint t2;
      t0 = cycle;
      for (int i = 0; i < n_ops; i++) begin
        write_line(40'h20000 + 40'(i), 6'd1, rand_line(), '1);
      end
      while (!dut.sts_idle) @(posedge core_clk);
      t1 = cycle;
      for (int i = 0; i < n_ops; i++) begin
        read_line(40'h20000 + 40'(i), 6'd1);
      end
      wait_quiet(50000);
      t2 = cycle;
      $display("writes %0.2f cycles/line, reads %0.2f cycles/line", real'(t1 - t0) / real'(n_ops), real'(t2 - t1 - 100) / real'(n_ops));
      $display("FIGURE line_cycles %0.2f", real'(t2 - t0 - 100) / real'(2 * n_ops));
    end

    if (test == "sat") begin
      logic [511:0] m;
      m = '0;
      m[31:0] = 32'hFFFF_FFFE;
      mem[40'h10_0050] = m;
      m[31:0] = 32'h7FFF_FFFF;
      mem[40'h10_0051] = m;
      write_line(40'h500, 6'd1, rand_line(), '1);
      ref_mem[40'h500].valid = 1'b0;
      read_line(40'h500, 6'd1);
      write_line(40'h500, 6'd1, rand_line(), '1);
      ref_mem[40'h500].valid = 1'b0;
      read_line(40'h500, 6'd1);
      write_line(40'h510, 6'd1, rand_line(), '1);
      read_line(40'h510, 6'd1);
      wait_quiet(5000);
      reg_rd(16'h000C, q);
      if (q != 32'd2) begin
        $display("ERROR: ERR_SATURATED %0d, expected 2", q);
        errors++;
      end
      reg_rd(16'h0008, q);
      if (!q[3]) begin
        $display("ERROR: ctr_warn not set, STATUS %h", q);
        errors++;
      end
    end

    if (test == "tamper") begin
      write_line(40'h600, 6'd1, rand_line(), '1);
      write_line(40'h601, 6'd1, rand_line(), '1);
      wait_quiet(5000);
      while (!dut.sts_idle) @(posedge core_clk);
      mem[40'h600][300] = !mem[40'h600][300];
      ref_mem[40'h600].valid = 1'b0;
      read_line(40'h600, 6'd1);
      read_line(40'h601, 6'd1);
      wait_quiet(5000);
      reg_rd(16'h0010, q);
      if (q != 32'd1) begin
        $display("ERROR: ERR_MAC %0d, expected 1", q);
        errors++;
      end
    end

    if (test == "hot") begin
      longint t0;
      longint t1;
      for (int i = 0; i < 64; i++) begin
        write_line(40'h40000 + 40'(i), 6'd1, rand_line(), '1);
      end
      while (!dut.sts_idle) @(posedge core_clk);
      t0 = cycle;
      for (int i = 0; i < n_ops; i++) begin
        write_line(40'h40000 + 40'(i % 64), 6'd1, rand_line(), '1);
      end
      while (!dut.sts_idle) @(posedge core_clk);
      t1 = cycle;
      for (int i = 0; i < n_ops; i++) begin
        read_line(40'h40000 + 40'(i % 64), 6'd1);
      end
      wait_quiet(50000);
      $display("hot writes %0.2f cycles/line, reads %0.2f cycles/line", real'(t1 - t0) / real'(n_ops), real'(cycle - t1 - 100) / real'(n_ops));
    end

    if (test == "mix") begin
      longint t0;
      t0 = cycle;
      for (int i = 0; i < n_ops; i++) begin
        logic [39:0] a;
        a = 40'h30000 + 40'($urandom_range(0, 255));
        if ($urandom_range(0, 1) == 0) begin
          write_line(a, 6'd1, rand_line(), '1);
        end else begin
          read_line(a, 6'd1);
        end
      end
      wait_quiet(50000);
      $display("FIGURE line_cycles %0.2f", real'(cycle - t0 - 100) / real'(n_ops));
    end

    repeat (200) @(posedge core_clk);
    reg_wr(16'h0004, 32'd1);
    reg_rd(16'h0008, q);
    while (q[1]) begin
      reg_rd(16'h0008, q);
    end
    reg_rd(16'h0008, q);
    $display("status %h reads %0d writes %0d responses %0d poisoned %0d pending %0d", q, reads_issued, writes_issued,
             responses, poisoned, exp_q.size());
    if (exp_q.size() != 0) begin
      $display("ERROR: %0d responses missing", exp_q.size());
      errors++;
    end
    if (!q[0]) begin
      $display("ERROR: not idle at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200 * 1000 * 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
