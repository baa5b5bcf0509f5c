// Unit testbench of ime_mac_unit against a shift-and-add GF(2^32) model
`timescale 1ps / 1ps

module ime_mac_unit_tb;

  localparam int TAG_W = 16;
  localparam int LATENCY = ime_pkg::MAC_LATENCY;
  localparam logic [31:0] REDUCTION = 32'h0000_008D;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic             in_first;
  logic [255:0]     in_data;
  logic [255:0]     in_hpow;
  logic [31:0]      in_pad;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [31:0]      out_mac;
  logic             out_zero;
  logic [TAG_W-1:0] out_tag;

  ime_mac_unit #(
    .TAG_W (TAG_W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .in_hpow   (in_hpow),
    .in_pad    (in_pad),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_mac   (out_mac),
    .out_zero  (out_zero),
    .out_tag   (out_tag)
  );

  // 709 ps core clock
  initial begin
    clk = 1'b0;
    forever begin
      #354 clk = 1'b1;
      #355 clk = 1'b0;
    end
  end

  // Reference arithmetic
  function automatic logic [31:0] gf_mul(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] result;
    logic [31:0] shifted;
    result = '0;
    shifted = a;
    for (int i = 0; i < 32; i++) begin
      if (b[i]) begin
        result = result ^ shifted;
      end
      if (shifted[31]) begin
        shifted = (shifted << 1) ^ REDUCTION;
      end else begin
        shifted = shifted << 1;
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] gf_power(input logic [31:0] h, input int n);
    logic [31:0] result;
    result = 32'd1;
    for (int i = 0; i < n; i++) begin
      result = gf_mul(result, h);
    end
    return result;
  endfunction

  // Hash by its definition: sum of c_j * H^(16-j)
  function automatic logic [31:0] line_hash(input logic [511:0] line, input logic [31:0] h);
    logic [31:0] result;
    result = '0;
    for (int j = 0; j < 16; j++) begin
      result = result ^ gf_mul(line[32*j +: 32], gf_power(h, 16 - j));
    end
    return result;
  endfunction

  // Hash from arbitrary power words, beat by beat
  function automatic logic [31:0] word_hash(input logic [511:0] line, input logic [255:0] hpow);
    logic [31:0] beat_sum [2];
    for (int b = 0; b < 2; b++) begin
      beat_sum[b] = '0;
      for (int k = 0; k < 8; k++) begin
        beat_sum[b] = beat_sum[b] ^ gf_mul(line[256*b + 32*k +: 32], hpow[32*(7-k) +: 32]);
      end
    end
    return gf_mul(beat_sum[0], hpow[255:224]) ^ beat_sum[1];
  endfunction

  function automatic logic [255:0] power_words(input logic [31:0] h);
    logic [255:0] words;
    for (int n = 1; n <= 8; n++) begin
      words[32*n-32 +: 32] = gf_power(h, n);
    end
    return words;
  endfunction

  function automatic logic [255:0] random_256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Scoreboard
  typedef struct {
    longint          due;
    logic [31:0]     mac;
    logic [TAG_W-1:0] tag;
  } expect_t;

  expect_t expected [$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      zeros = 0;
  logic    held_valid = 1'b0;
  logic [31:0] held_mac;
  logic    held_zero;
  logic [TAG_W-1:0] held_tag;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && $isunknown(out_valid)) begin
      fail("out_valid unknown after reset");
    end
    if (rst_n) begin
      if (expected.size() > 0 && expected[0].due == cycle) begin
        if (!out_valid) begin
          fail("out_valid missing");
        end else if (out_mac !== expected[0].mac) begin
          fail($sformatf("out_mac %h, expected %h", out_mac, expected[0].mac));
        end else if (out_zero !== (expected[0].mac == 32'd0)) begin
          fail($sformatf("out_zero %b for mac %h", out_zero, expected[0].mac));
        end else if (out_tag !== expected[0].tag) begin
          fail($sformatf("out_tag %h, expected %h", out_tag, expected[0].tag));
        end
        checked++;
        if (expected[0].mac == 32'd0) begin
          zeros++;
        end
        void'(expected.pop_front());
      end else if (out_valid) begin
        fail("out_valid without a line");
      end
      if (!out_valid && held_valid) begin
        if (out_mac !== held_mac || out_zero !== held_zero || out_tag !== held_tag) begin
          fail("outputs changed while out_valid was low");
        end
      end
    end
    held_valid <= rst_n && (out_valid || held_valid);
    if (out_valid) begin
      held_mac <= out_mac;
      held_zero <= out_zero;
      held_tag <= out_tag;
    end
  end

  // Inputs change 1 ps after the edge, once the monitor and the design have sampled
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Drive one line over two consecutive cycles; other fields carry noise
  task automatic send_line(input logic [511:0] line, input logic [255:0] hpow, input logic [31:0] pad,
                           input logic [TAG_W-1:0] tag, input logic [31:0] hash);
    expect_t entry;
    in_valid = 1'b1;
    in_first = 1'b1;
    in_data = line[255:0];
    in_hpow = hpow;
    in_pad = $urandom;
    in_tag = TAG_W'($urandom);
    entry.due = cycle + LATENCY;
    entry.mac = hash ^ pad;
    entry.tag = tag;
    expected.push_back(entry);
    step();
    in_first = 1'b0;
    in_data = line[511:256];
    in_hpow = random_256();
    in_pad = pad;
    in_tag = tag;
    step();
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      in_valid = 1'b0;
      in_first = ($urandom_range(0, 1) == 1);
      in_data = random_256();
      in_hpow = random_256();
      in_pad = $urandom;
      in_tag = TAG_W'($urandom);
      step();
    end
  endtask

  // Random line; mode 0 consistent powers, 1 arbitrary words, 2 zero tag, 3 tag with one bit set
  task automatic random_line(input int mode);
    logic [511:0] line;
    logic [31:0]  h;
    logic [255:0] hpow;
    logic [31:0]  hash;
    logic [31:0]  pad;
    line = {random_256(), random_256()};
    h = $urandom;
    if (mode == 1) begin
      hpow = random_256();
      hash = word_hash(line, hpow);
    end else begin
      hpow = power_words(h);
      hash = line_hash(line, h);
    end
    case (mode)
      2: pad = hash;
      3: pad = hash ^ (32'd1 << $urandom_range(0, 31));
      default: pad = $urandom;
    endcase
    send_line(line, hpow, pad, TAG_W'($urandom), hash);
  endtask

  task automatic drain();
    idle(LATENCY + 2);
    if (expected.size() != 0) begin
      fail($sformatf("%0d lines never completed", expected.size()));
      expected.delete();
    end
  endtask

  // Known case: H = 1 makes the hash the XOR of all words
  task automatic known_line();
    logic [511:0] line;
    logic [31:0]  sum;
    line = {random_256(), random_256()};
    sum = '0;
    for (int j = 0; j < 16; j++) begin
      sum = sum ^ line[32*j +: 32];
    end
    send_line(line, {8{32'd1}}, 32'd0, '0, sum);
  endtask

  int seed;
  int lines;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    in_hpow = '0;
    in_pad = '0;
    in_tag = '0;
    repeat (3) step();
    rst_n = 1'b1;
    idle(2);

    // Known answers
    for (int i = 0; i < 8; i++) begin
      known_line();
    end
    drain();

    // Full rate: a line every second cycle
    for (int i = 0; i < 600; i++) begin
      random_line(i % 2);
    end
    drain();

    // Random gaps and forced zero tags
    for (int i = 0; i < 600; i++) begin
      random_line($urandom_range(0, 3));
      idle($urandom_range(0, 3));
    end
    drain();

    // Reset with lines in flight, then a line in the first cycle after it
    for (int trial = 0; trial < 20; trial++) begin
      lines = $urandom_range(1, 4);
      for (int i = 0; i < lines; i++) begin
        random_line(0);
      end
      in_valid = 1'b0;
      rst_n = 1'b0;
      expected.delete();
      repeat ($urandom_range(1, 3)) step();
      rst_n = 1'b1;
      if (trial % 2 == 0) begin
        idle(LATENCY + 2);
      end
      random_line(0);
      random_line(2);
      drain();
    end

    if (zeros == 0) begin
      fail("no zero tag was checked");
    end
    $display("checked %0d lines, %0d with a zero tag", checked, zeros);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
