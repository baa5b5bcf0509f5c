// Unit testbench of ime_reg_port with ime_key_store, on asynchronous clocks
`timescale 1ps / 1ps

module ime_reg_port_tb;

  localparam int LANES = 2;
  localparam int RESET_MIN_PS = 50000;
  localparam int ACK_TIMEOUT = 400;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] ERR_SATURATED = 16'h000C;
  localparam logic [15:0] ERR_MAC = 16'h0010;
  localparam logic [15:0] ERR_MERGE = 16'h0014;
  localparam logic [15:0] ERR_KEY = 16'h0018;
  localparam logic [15:0] ERR_REG = 16'h001C;
  localparam logic [15:0] CTR_BASE_LO = 16'h0020;
  localparam logic [15:0] CTR_BASE_HI = 16'h0024;
  localparam logic [15:0] MAC_BASE_LO = 16'h0028;
  localparam logic [15:0] MAC_BASE_HI = 16'h002C;
  localparam logic [15:0] KEY_SELECT = 16'h0030;
  localparam logic [15:0] KEY_VALID_LO = 16'h0034;
  localparam logic [15:0] KEY_VALID_HI = 16'h0038;
  localparam logic [15:0] KEY_CMD = 16'h003C;
  localparam logic [15:0] KEY_WORD0 = 16'h0100;

  // Clocks: 709 ps core, 10 ns register clock whose phase drifts at random
  logic core_clk;
  logic reg_clk;
  int   reg_period;

  initial begin
    core_clk = 1'b0;
    forever begin
      #354 core_clk = 1'b1;
      #355 core_clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1234;
    forever begin
      reg_period = 10000 + $urandom_range(0, 8) - 4;
      #(reg_period / 2) reg_clk = 1'b1;
      #(reg_period - reg_period / 2) reg_clk = 1'b0;
    end
  end

  // Design
  logic        core_rst_n;
  logic        core_rst_n_sync;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] cfg_ctr_base;
  logic [39:0] cfg_mac_base;
  logic [5:0]  cfg_key_select;
  logic        cfg_flush_start;
  logic        sts_idle;
  logic        sts_flush_busy;
  logic        sts_key_busy;
  logic        sts_ctr_warn_set;
  logic        evt_sat;
  logic        evt_mac;
  logic        evt_merge;
  logic        evt_key;
  logic        cfg_key_wr;
  logic [3:0]  cfg_key_word;
  logic [5:0]  cfg_key_id;
  logic [31:0] cfg_key_data;
  logic        cfg_key_done;
  logic        cfg_key_set;
  logic        cfg_key_clr;
  logic [63:0] key_valid;
  logic        k0_rd;
  logic [5:0]  k0_id;
  logic [127:0] k0_enc;
  logic [127:0] k0_mac;
  logic        k1_rd;
  logic [5:0]  k1_id;
  logic [255:0] k1_hpow;

  ime_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  ime_reg_port #(
    .LANES (LANES)
  ) dut (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .test_mode        (1'b0),
    .test_en          (1'b0),
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .cfg_ctr_base     (cfg_ctr_base),
    .cfg_mac_base     (cfg_mac_base),
    .cfg_key_select   (cfg_key_select),
    .cfg_flush_start  (cfg_flush_start),
    .sts_idle         (sts_idle),
    .sts_flush_busy   (sts_flush_busy),
    .sts_key_busy     (sts_key_busy),
    .sts_ctr_warn_set (sts_ctr_warn_set),
    .evt_sat          (evt_sat),
    .evt_mac          (evt_mac),
    .evt_merge        (evt_merge),
    .evt_key          (evt_key),
    .cfg_key_wr       (cfg_key_wr),
    .cfg_key_word     (cfg_key_word),
    .cfg_key_id       (cfg_key_id),
    .cfg_key_data     (cfg_key_data),
    .cfg_key_done     (cfg_key_done),
    .cfg_key_set      (cfg_key_set),
    .cfg_key_clr      (cfg_key_clr),
    .key_valid        (key_valid)
  );

  ime_key_store keys (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_en      (1'b0),
    .k0_rd        (k0_rd),
    .k0_id        (k0_id),
    .k0_enc       (k0_enc),
    .k0_mac       (k0_mac),
    .k1_rd        (k1_rd),
    .k1_id        (k1_id),
    .k1_hpow      (k1_hpow),
    .key_valid    (key_valid),
    .cfg_key_wr   (cfg_key_wr),
    .cfg_key_word (cfg_key_word),
    .cfg_key_id   (cfg_key_id),
    .cfg_key_data (cfg_key_data),
    .cfg_key_done (cfg_key_done),
    .cfg_key_set  (cfg_key_set),
    .cfg_key_clr  (cfg_key_clr)
  );

  // Errors
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endtask

  // Reference state
  logic [39:0]  m_ctr_base;
  logic [39:0]  m_mac_base;
  logic [5:0]   m_key_select;
  logic         m_ctr_warn;
  int           m_count [5];
  logic [63:0]  m_valid;
  logic [255:0] m_key0 [64];
  logic [255:0] m_key1 [64];
  logic [7:0]   m_known0 [64];
  logic [7:0]   m_known1 [64];
  int           busy_id = -1;
  int           flush_pulses = 0;

  function automatic int counter_index(input logic [15:0] addr);
    return int'((addr - ERR_SATURATED) >> 2);
  endfunction

  task automatic model_core_reset();
    m_ctr_base = '0;
    m_mac_base = '0;
    m_key_select = '0;
    m_ctr_warn = 1'b0;
    m_valid = '0;
    for (int i = 0; i < 5; i++) begin
      m_count[i] = 0;
    end
  endtask

  // Entry position of key word n (0-3 Kenc, 4-7 Kmac, 8-15 H^1..H^8)
  function automatic int entry_word(input int n);
    return (n < 8) ? 7 - n : n - 8;
  endfunction

  task automatic model_key_word(input int id, input int n, input logic [31:0] value, input logic known);
    int w;
    w = entry_word(n);
    if (n < 8) begin
      m_key0[id][32*w +: 32] = value;
      m_known0[id][w] = known;
    end else begin
      m_key1[id][32*w +: 32] = value;
      m_known1[id][w] = known;
    end
  endtask

  function automatic logic [31:0] expected_read(input logic [15:0] addr);
    case (addr)
      ID: return {28'h494D_450, 4'(LANES)};
      CTRL: return {31'd0, sts_flush_busy};
      STATUS: return {28'd0, m_ctr_warn, sts_key_busy, sts_flush_busy, sts_idle};
      ERR_SATURATED, ERR_MAC, ERR_MERGE, ERR_KEY, ERR_REG: return 32'(m_count[counter_index(addr)]);
      CTR_BASE_LO: return m_ctr_base[31:0];
      CTR_BASE_HI: return {24'd0, m_ctr_base[39:32]};
      MAC_BASE_LO: return m_mac_base[31:0];
      MAC_BASE_HI: return {24'd0, m_mac_base[39:32]};
      KEY_SELECT: return {26'd0, m_key_select};
      KEY_VALID_LO: return m_valid[31:0];
      KEY_VALID_HI: return m_valid[63:32];
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_write(input logic [15:0] addr, input logic [31:0] value);
    case (addr)
      STATUS: m_ctr_warn = m_ctr_warn & ~value[3];
      ERR_SATURATED, ERR_MAC, ERR_MERGE, ERR_KEY, ERR_REG: m_count[counter_index(addr)] = 0;
      CTR_BASE_LO: m_ctr_base[31:0] = value;
      CTR_BASE_HI: m_ctr_base[39:32] = value[7:0];
      MAC_BASE_LO: m_mac_base[31:0] = value;
      MAC_BASE_HI: m_mac_base[39:32] = value[7:0];
      KEY_SELECT: m_key_select = value[5:0];
      KEY_CMD: begin
        if (value == 32'd1) begin
          m_valid[m_key_select] = 1'b1;
        end else if (value == 32'd2) begin
          m_valid[m_key_select] = 1'b0;
        end
      end
      default: begin
        if (addr >= KEY_WORD0 && addr < KEY_WORD0 + 16'h40 && addr[1:0] == 2'd0) begin
          model_key_word(m_key_select, int'(addr[5:2]), value, 1'b1);
          m_valid[m_key_select] = 1'b0;
        end
      end
    endcase
  endtask

  // Core-side stimulus: status inputs, events and pipeline key reads
  int   event_rate = 0;
  int   read_rate = 0;
  logic last_k0_rd = 1'b0;
  logic last_k1_rd = 1'b0;
  logic [5:0] last_k0_id;
  logic [5:0] last_k1_id;
  int   pipeline_checks = 0;
  logic [3:0] event_now;
  logic [255:0] key0_entry;

  initial begin
    sts_idle = 1'b0;
    sts_flush_busy = 1'b0;
    sts_key_busy = 1'b0;
    sts_ctr_warn_set = 1'b0;
    evt_sat = 1'b0;
    evt_mac = 1'b0;
    evt_merge = 1'b0;
    evt_key = 1'b0;
    k0_rd = 1'b0;
    k1_rd = 1'b0;
    k0_id = '0;
    k1_id = '0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n_sync && $isunknown({cfg_flush_start, cfg_key_wr, cfg_key_set, cfg_key_clr, cfg_key_done, key_valid,
                                       cfg_ctr_base, cfg_mac_base, cfg_key_select})) begin
      fail("core-side output unknown after reset");
    end

    // Events that the design samples at this edge
    if (core_rst_n_sync) begin
      event_now = {evt_key, evt_merge, evt_mac, evt_sat};
      for (int i = 0; i < 4; i++) begin
        if (event_now[i] && m_count[i] < 65535) begin
          m_count[i]++;
        end
      end
      if (sts_ctr_warn_set) begin
        m_ctr_warn = 1'b1;
      end
      if (cfg_flush_start) begin
        flush_pulses++;
      end
    end

    // Pipeline reads issued in the last cycle
    key0_entry = {k0_enc, k0_mac};
    if (last_k0_rd && int'(last_k0_id) != busy_id) begin
      for (int w = 0; w < 8; w++) begin
        if (m_known0[last_k0_id][w] && key0_entry[32*w +: 32] !== m_key0[last_k0_id][32*w +: 32]) begin
          fail($sformatf("key0 entry %0d word %0d reads %h, expected %h", last_k0_id, w,
                         key0_entry[32*w +: 32], m_key0[last_k0_id][32*w +: 32]));
        end
      end
      pipeline_checks++;
    end
    if (last_k1_rd && int'(last_k1_id) != busy_id) begin
      for (int w = 0; w < 8; w++) begin
        if (m_known1[last_k1_id][w] && k1_hpow[32*w +: 32] !== m_key1[last_k1_id][32*w +: 32]) begin
          fail($sformatf("key1 entry %0d word %0d reads %h, expected %h", last_k1_id, w,
                         k1_hpow[32*w +: 32], m_key1[last_k1_id][32*w +: 32]));
        end
      end
      pipeline_checks++;
    end
    last_k0_rd = k0_rd;
    last_k1_rd = k1_rd;
    last_k0_id = k0_id;
    last_k1_id = k1_id;

    // Next cycle's inputs
    #1;
    evt_sat = ($urandom_range(1, 100) <= event_rate);
    evt_mac = ($urandom_range(1, 100) <= event_rate);
    evt_merge = ($urandom_range(1, 100) <= event_rate);
    evt_key = ($urandom_range(1, 100) <= event_rate);
    k0_rd = ($urandom_range(1, 100) <= read_rate);
    k1_rd = ($urandom_range(1, 100) <= read_rate);
    k0_id = 6'($urandom);
    k1_id = 6'($urandom);
  end

  // reg_ack must be low whenever reg_rst_n is, once a reg_clk edge has let the reset act
  logic reg_clk_seen = 1'b0;

  always @(posedge reg_clk) begin
    reg_clk_seen <= 1'b1;
    if (reg_clk_seen && $isunknown({reg_ack, reg_rdata})) begin
      fail("reg_ack or reg_rdata unknown");
    end
  end

  always @(reg_rst_n or reg_ack) begin
    #1;
    if (reg_clk_seen && !reg_rst_n && reg_ack) begin
      fail("reg_ack high during the reg_clk reset");
    end
  end

  // Requester
  task automatic reg_step();
    @(posedge reg_clk);
    #1;
  endtask

  longint ack_time = 0;
  longint core_reset_end = 0;

  // One transfer. done is 0 when the requester gave it up because its own reset came.
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic done);
    int waited;
    logic [31:0] first_rdata;
    done = 1'b0;
    rdata = 'x;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (!done) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #1;
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        done = 1'b1;
        ack_time = $time;
      end else begin
        waited++;
        if (waited == ACK_TIMEOUT) begin
          fail($sformatf("no reg_ack for address %h", addr));
        end
      end
    end
    #1;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    first_rdata = rdata;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack) begin
        break;
      end
      if (reg_rdata !== first_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    #1;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic done;
    transfer(1'b0, addr, 32'd0, rdata, done);
  endtask

  task automatic reg_write_model(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic done;
    transfer(1'b1, addr, value, rdata, done);
    if (done) begin
      model_write(addr, value);
      if (rdata !== 32'd0) begin
        fail($sformatf("write to %h returned data %h", addr, rdata));
      end
    end
  endtask

  task automatic check_read(input logic [15:0] addr);
    logic [31:0] rdata;
    logic [31:0] expected;
    reg_read(addr, rdata);
    expected = expected_read(addr);
    if (rdata !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", addr, rdata, expected));
    end
  endtask

  logic [15:0] all_registers [16] = '{ID, CTRL, STATUS, ERR_SATURATED, ERR_MAC, ERR_MERGE, ERR_KEY, ERR_REG,
                                      CTR_BASE_LO, CTR_BASE_HI, MAC_BASE_LO, MAC_BASE_HI, KEY_SELECT,
                                      KEY_VALID_LO, KEY_VALID_HI, KEY_CMD};

  task automatic check_all();
    for (int i = 0; i < 16; i++) begin
      check_read(all_registers[i]);
    end
    for (int n = 0; n < 16; n++) begin
      check_read(KEY_WORD0 + 16'(4 * n));
    end
    if (cfg_ctr_base !== m_ctr_base || cfg_mac_base !== m_mac_base || cfg_key_select !== m_key_select) begin
      fail("configuration outputs differ from the registers");
    end
  endtask

  // STATUS.reg_abort must read as given, and reads as 0 right after
  task automatic expect_abort(input logic aborted);
    logic [31:0] rdata;
    reg_read(STATUS, rdata);
    if (rdata[31] !== aborted) begin
      fail($sformatf("STATUS.reg_abort %b, expected %b", rdata[31], aborted));
    end
    reg_read(STATUS, rdata);
    if (rdata[31] !== 1'b0) begin
      fail("STATUS.reg_abort not cleared by the read");
    end
  endtask

  // Resets
  task automatic core_reset_pulse(input int length_ps);
    core_rst_n = 1'b0;
    #(length_ps);
    model_core_reset();
    core_rst_n = 1'b1;
    core_reset_end = $time;
  endtask

  task automatic reg_reset_pulse(input int length_ps);
    reg_rst_n = 1'b0;
    #(length_ps);
    reg_rst_n = 1'b1;
  endtask

  int aborted_trials = 0;
  int late_trials = 0;
  int counted_trials = 0;

  // A transfer for the reset trials; key writes are slowed by pipeline reads
  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } access_t;

  function automatic access_t pick_access(input int kind);
    access_t a;
    a.wdata = $urandom;
    case (kind)
      0: begin
        a.write = 1'b0;
        a.addr = KEY_SELECT;
      end
      1: begin
        a.write = 1'b1;
        a.addr = CTR_BASE_LO;
      end
      2: begin
        a.write = 1'b1;
        a.addr = KEY_WORD0 + 16'(4 * $urandom_range(0, 15));
      end
      3: begin
        a.write = 1'b0;
        a.addr = STATUS;
      end
      default: begin
        a.write = 1'b1;
        a.addr = KEY_CMD;
        a.wdata = 32'd1;
      end
    endcase
    return a;
  endfunction

  // Key write whose effect is unknown: the word may hold the old or the new value
  task automatic key_word_unknown(input int id, input logic [15:0] addr);
    model_key_word(id, int'(addr[5:2]), 'x, 1'b0);
  endtask

  // Core reset alone at a given offset into a transfer; a negative offset starts the transfer inside the reset
  task automatic core_reset_trial(input int offset_ps, input int length_ps, input int kind);
    access_t     a;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] status;
    logic        done;
    int          select;
    longint      trial_ack;
    a = pick_access(kind);
    select = int'(m_key_select);
    expected = a.write ? 32'd0 : expected_read(a.addr);
    read_rate = (kind == 2) ? 90 : 30;
    busy_id = int'(m_key_select);
    fork
      begin
        if (offset_ps < 0) begin
          #(-offset_ps);
          reg_step();
        end
        transfer(a.write, a.addr, a.wdata, rdata, done);
      end
      begin
        if (offset_ps > 0) begin
          #(offset_ps);
        end
        core_reset_pulse(length_ps);
      end
    join
    trial_ack = ack_time;
    read_rate = 30;
    reg_step();
    reg_read(STATUS, status);

    // Aborted, done before the reset (and then cleared by it), or done after it
    if (status[31]) begin
      if (rdata !== 32'd0) begin
        fail($sformatf("aborted transfer returned %h", rdata));
      end
      if (a.write && a.addr >= KEY_WORD0) begin
        key_word_unknown(select, a.addr);
      end
      aborted_trials++;
    end else if (trial_ack > core_reset_end) begin
      expected = a.write ? 32'd0 : expected_read(a.addr);
      if (rdata !== expected) begin
        fail($sformatf("transfer to %h after the reset gave %h, expected %h", a.addr, rdata, expected));
      end
      if (a.write) begin
        model_write(a.addr, a.wdata);
      end
      late_trials++;
    end else begin
      if (rdata !== expected) begin
        fail($sformatf("transfer to %h before the reset gave %h, expected %h", a.addr, rdata, expected));
      end
      if (a.write && a.addr >= KEY_WORD0) begin
        model_key_word(select, int'(a.addr[5:2]), a.wdata, 1'b1);
      end
    end
    busy_id = -1;
    check_all();
  endtask

  // reg_clk reset alone at a given offset into a transfer
  task automatic reg_reset_trial(input int offset_ps, input int length_ps, input int kind, input logic hold_reads);
    access_t     a;
    logic [31:0] rdata;
    logic [31:0] value;
    logic        done;
    int          count_before;
    a = pick_access(kind);
    read_rate = hold_reads ? 100 : ((kind == 2) ? 90 : 30);
    busy_id = int'(m_key_select);
    count_before = m_count[4];
    fork
      transfer(a.write, a.addr, a.wdata, rdata, done);
      begin
        #(offset_ps);
        reg_reset_pulse(length_ps);
      end
    join

    // First access after the reset: a read, with key reads still blocking the macro
    reg_step();
    fork
      reg_read(ID, rdata);
      begin
        if (hold_reads) begin
          #($urandom_range(20000, 200000));
          read_rate = 30;
        end
      end
    join
    read_rate = 30;
    if (rdata !== expected_read(ID)) begin
      fail($sformatf("first read after the reg_clk reset gave %h", rdata));
    end

    // The cut transfer may have taken effect
    if (done && a.write) begin
      model_write(a.addr, a.wdata);
    end
    if (!done) begin
      if (a.write && a.addr == CTR_BASE_LO) begin
        reg_read(CTR_BASE_LO, value);
        if (value === a.wdata) begin
          m_ctr_base[31:0] = value;
        end
      end
      if (a.write && a.addr == KEY_CMD) begin
        reg_read(KEY_VALID_LO, value);
        m_valid[31:0] = value;
        reg_read(KEY_VALID_HI, value);
        m_valid[63:32] = value;
      end
      if (a.write && a.addr >= KEY_WORD0) begin
        key_word_unknown(int'(m_key_select), a.addr);
        reg_read(m_key_select < 32 ? KEY_VALID_LO : KEY_VALID_HI, value);
        m_valid[m_key_select] = value[m_key_select % 32];
      end
    end
    reg_read(ERR_REG, value);
    if (value == count_before + 1) begin
      m_count[4] = count_before + 1;
      counted_trials++;
    end else if (value != count_before) begin
      fail($sformatf("ERR_REG %0d after one reset, was %0d", value, count_before));
    end
    busy_id = -1;
    expect_abort(1'b0);
    check_all();
  endtask

  // Test sequence
  int          seed;
  logic [31:0] rdata;
  logic [31:0] value;
  logic [3:0]  order [16];
  logic [31:0] words [16];
  int          id;
  int          count_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < 64; i++) begin
      m_known0[i] = '0;
      m_known1[i] = '0;
    end
    model_core_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(RESET_MIN_PS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_step();

    // Reset values
    check_all();
    expect_abort(1'b0);

    // Read-write registers and masking of unused bits
    for (int round = 0; round < 6; round++) begin
      reg_write_model(CTR_BASE_LO, $urandom);
      reg_write_model(CTR_BASE_HI, $urandom);
      reg_write_model(MAC_BASE_LO, $urandom);
      reg_write_model(MAC_BASE_HI, $urandom);
      reg_write_model(KEY_SELECT, $urandom);
      check_all();
    end

    // Writes to read-only, write-only and unused addresses change nothing
    foreach (all_registers[i]) begin
      if (all_registers[i] inside {ID, KEY_VALID_LO, KEY_VALID_HI}) begin
        reg_write_model(all_registers[i], $urandom);
      end
    end
    reg_write_model(16'h0040, $urandom);
    reg_write_model(16'h00FC, $urandom);
    reg_write_model(16'h0140, $urandom);
    reg_write_model(16'h0022, $urandom);
    reg_write_model(16'h0101, $urandom);
    reg_write_model(16'h8020, $urandom);
    reg_write_model(16'hFFFC, $urandom);
    check_read(16'h0040);
    check_read(16'h0022);
    check_read(16'h8020);
    check_read(16'hFFFC);
    check_all();

    // Status inputs and the counter warning
    for (int i = 0; i < 8; i++) begin
      @(posedge core_clk);
      #1;
      {sts_idle, sts_flush_busy, sts_key_busy} = 3'(i);
      check_read(STATUS);
      check_read(CTRL);
    end
    @(posedge core_clk);
    #1;
    sts_ctr_warn_set = 1'b1;
    @(posedge core_clk);
    #1;
    sts_ctr_warn_set = 1'b0;
    check_read(STATUS);
    reg_write_model(STATUS, 32'hFFFF_FFF7);
    check_read(STATUS);
    reg_write_model(STATUS, 32'h0000_0008);
    check_read(STATUS);

    // Flush start: exactly one pulse for a write of bit 0
    count_before = flush_pulses;
    reg_write_model(CTRL, 32'd1);
    reg_write_model(CTRL, 32'hFFFF_FFFE);
    reg_write_model(CTRL, 32'd3);
    reg_step();
    if (flush_pulses != count_before + 2) begin
      fail($sformatf("%0d flush pulses for two starts", flush_pulses - count_before));
    end

    // Counters: random counts, clears, then saturation
    for (int round = 0; round < 3; round++) begin
      event_rate = $urandom_range(5, 60);
      repeat ($urandom_range(50, 3000)) @(posedge core_clk);
      event_rate = 0;
      repeat (2) @(posedge core_clk);
      for (int c = 0; c < 5; c++) begin
        check_read(ERR_SATURATED + 16'(4 * c));
      end
      reg_write_model(ERR_MAC, $urandom);
      reg_write_model(ERR_KEY, 32'd0);
      check_all();
    end
    event_rate = 100;
    repeat (66000) @(posedge core_clk);
    event_rate = 0;
    repeat (2) @(posedge core_clk);
    check_all();
    for (int c = 0; c < 5; c++) begin
      reg_write_model(ERR_SATURATED + 16'(4 * c), $urandom);
    end
    check_all();

    // Keys: all sixteen words in random order under pipeline reads, then the valid commands
    for (int trial = 0; trial < 24; trial++) begin
      id = (trial < 4) ? 63 * (trial % 2) : $urandom_range(0, 63);
      read_rate = (trial % 4) * 30;
      reg_write_model(KEY_SELECT, 32'(id));
      busy_id = id;
      reg_write_model(KEY_CMD, 32'd1);
      for (int n = 0; n < 16; n++) begin
        order[n] = 4'(n);
        words[n] = $urandom;
      end
      order.shuffle();
      for (int n = 0; n < 16; n++) begin
        reg_write_model(KEY_WORD0 + 16'(4 * order[n]), words[order[n]]);
        if (n == 0) begin
          check_read(id < 32 ? KEY_VALID_LO : KEY_VALID_HI);
        end
      end
      busy_id = -1;
      repeat (200) @(posedge core_clk);
      reg_write_model(KEY_CMD, 32'd3);
      reg_write_model(KEY_CMD, 32'd0);
      check_read(KEY_VALID_LO);
      check_read(KEY_VALID_HI);
      reg_write_model(KEY_CMD, 32'd1);
      check_read(KEY_VALID_LO);
      check_read(KEY_VALID_HI);
      if (trial % 3 == 0) begin
        reg_write_model(KEY_CMD, 32'd2);
      end
      check_all();
    end
    read_rate = 100;
    repeat (500) @(posedge core_clk);
    read_rate = 30;
    if (pipeline_checks < 1000) begin
      fail("too few pipeline key reads were checked");
    end

    // A pipeline read in every cycle holds off the key write until it stops
    reg_write_model(KEY_SELECT, 32'd5);
    read_rate = 100;
    busy_id = 5;
    fork
      reg_write_model(KEY_WORD0 + 16'h24, 32'h1234_5678);
      begin
        repeat (300) @(posedge core_clk);
        if (reg_ack) begin
          fail("key write finished under a continuous pipeline read");
        end
        #1;
        read_rate = 30;
      end
    join
    busy_id = -1;
    repeat (3) @(posedge core_clk);

    // A transfer that starts in a long core reset is aborted and has no effect
    read_rate = 30;
    core_rst_n = 1'b0;
    #(RESET_MIN_PS);
    model_core_reset();
    reg_step();
    transfer(1'b1, KEY_SELECT, 32'd9, rdata, value[0]);
    if (rdata !== 32'd0) begin
      fail("transfer during the core reset returned data");
    end
    #(100000);
    core_rst_n = 1'b1;
    reg_step();
    expect_abort(1'b1);
    check_all();

    // Each reset at the shortest length, swept across the phases of a transfer
    for (int trial = 0; trial < 200; trial++) begin
      core_reset_trial((trial * 1713) % 220000 - 60000, RESET_MIN_PS + ((trial % 5 == 4) ? $urandom_range(0, 100000) : 0),
                       trial % 5);
    end
    if (aborted_trials < 20 || late_trials < 5) begin
      fail($sformatf("%0d core reset trials aborted and %0d completed after the reset", aborted_trials, late_trials));
    end
    for (int trial = 0; trial < 150; trial++) begin
      reg_reset_trial((trial * 1877) % 160000, RESET_MIN_PS + ((trial % 5 == 4) ? $urandom_range(0, 100000) : 0),
                      trial % 5, (trial % 7 == 3));
    end
    if (counted_trials < 20) begin
      fail($sformatf("only %0d reg_clk reset trials were counted", counted_trials));
    end

    // Access in the first reg_clk cycle after each reset ends
    for (int trial = 0; trial < 40; trial++) begin
      #($urandom_range(0, 20000));
      if (trial % 3 != 1) begin
        core_reset_pulse(RESET_MIN_PS + $urandom_range(0, 3000));
      end
      if (trial % 3 != 0) begin
        reg_reset_pulse(RESET_MIN_PS + $urandom_range(0, 3000));
      end
      reg_step();
      value = $urandom;
      reg_write_model(CTR_BASE_LO, value);
      check_read(CTR_BASE_LO);
      expect_abort(1'b0);
    end

    // Both resets together, from inside a transfer
    for (int trial = 0; trial < 40; trial++) begin
      fork
        transfer(1'b1, KEY_SELECT, $urandom, rdata, value[0]);
        begin
          #($urandom_range(0, 100000));
          fork
            core_reset_pulse(RESET_MIN_PS + $urandom_range(0, 20000));
            reg_reset_pulse(RESET_MIN_PS + $urandom_range(0, 20000));
          join
        end
      join
      reg_step();
      expect_abort(1'b0);
      check_all();
    end

    $display("checked %0d pipeline key reads; core reset trials: %0d aborted, %0d served after the reset; %0d reg_clk reset trials counted",
             pipeline_checks, aborted_trials, late_trials, counted_trials);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
