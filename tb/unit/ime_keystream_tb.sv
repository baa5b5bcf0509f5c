// Unit testbench of ime_keystream against a plain AES-128 model
`timescale 1ns / 1ps

module ime_keystream_tb #(
  parameter int LANES = 2
);

  import ime_pkg::KS_LATENCY;

  localparam int TAG_W = 16;
  localparam int RANDOM_BLOCKS = 400;
  localparam int SPARSE_BLOCKS = 200;
  localparam int TEST_BLOCKS = 100;
  localparam int RESET_BLOCKS = 100;
  localparam int FULL_RATE_CYCLES = RANDOM_BLOCKS * (3 - LANES);

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_en = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [127:0]     in_block = '0;
  logic [127:0]     in_key = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [127:0]     out_block;
  logic [TAG_W-1:0] out_tag;

  always #0.3545 clk = ~clk;

  ime_keystream #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_block  (in_block),
    .in_key    (in_key),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_block (out_block),
    .out_tag   (out_tag)
  );

  // Reference AES-128, byte 0 in bits [127:120]

  logic [7:0] sbox [256];

  function automatic logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = '0;
    logic [7:0] shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1B : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] field_inverse(input logic [7:0] a);
    for (int b = 1; b < 256; b++) begin
      if (field_multiply(a, 8'(b)) == 8'h01) return 8'(b);
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] sbox_affine(input logic [7:0] a);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = a[i] ^ a[(i + 4) % 8] ^ a[(i + 5) % 8] ^ a[(i + 6) % 8] ^ a[(i + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  initial begin
    for (int x = 0; x < 256; x++) begin
      sbox[x] = sbox_affine(field_inverse(8'(x)));
    end
  end

  function automatic logic [7:0] get_byte(input logic [127:0] value, input int n);
    return value[127 - 8*n -: 8];
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [31:0]  words [44];
    logic [31:0]  temp;
    logic [7:0]   round_constant = 8'h01;
    logic [7:0]   state [16];
    logic [7:0]   next [16];
    logic [127:0] result;

    // Key expansion
    for (int i = 0; i < 4; i++) begin
      words[i] = key[127 - 32*i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      temp = words[i-1];
      if (i % 4 == 0) begin
        temp = {sbox[temp[23:16]], sbox[temp[15:8]], sbox[temp[7:0]], sbox[temp[31:24]]};
        temp[31:24] ^= round_constant;
        round_constant = field_multiply(round_constant, 8'h02);
      end
      words[i] = words[i-4] ^ temp;
    end

    // Rounds, state byte 4c + r is row r of column c
    for (int n = 0; n < 16; n++) begin
      state[n] = get_byte(block, n) ^ words[n / 4][31 - 8*(n % 4) -: 8];
    end
    for (int round = 1; round <= 10; round++) begin
      for (int n = 0; n < 16; n++) begin
        state[n] = sbox[state[n]];
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          next[4*c + r] = state[4*((c + r) % 4) + r];
        end
      end
      state = next;
      if (round != 10) begin
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++) begin
            next[4*c + r] = field_multiply(state[4*c + r], 8'h02)
                            ^ field_multiply(state[4*c + (r + 1) % 4], 8'h03)
                            ^ state[4*c + (r + 2) % 4]
                            ^ state[4*c + (r + 3) % 4];
          end
        end
        state = next;
      end
      for (int n = 0; n < 16; n++) begin
        state[n] ^= words[4*round + n / 4][31 - 8*(n % 4) -: 8];
      end
    end

    for (int n = 0; n < 16; n++) begin
      result[127 - 8*n -: 8] = state[n];
    end
    return result;
  endfunction

  // Scoreboard
  typedef struct {
    longint           due;
    logic [127:0]     block;
    logic [TAG_W-1:0] tag;
  } expected_t;

  expected_t  expected [$];
  longint     cycle = 0;
  int         passed = 0;
  int         failed = 0;
  int         accepted = 0;
  logic       last_ready = 1'b0;
  logic       seen_output = 1'b0;
  logic [127:0] held_block;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endtask

  logic in_reset = 1'b1;
  logic gates_open = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_reset <= !rst_n;
    gates_open <= test_en;
  end

  // Outputs are judged at the falling edge, half a cycle after they changed
  always @(negedge clk) begin
    if (!in_reset) begin
      check(!$isunknown({in_ready, out_valid}), "control output unknown");
      if (LANES == 2) begin
        check(in_ready, "in_ready low with two lanes");
      end else begin
        check(in_ready != last_ready, "in_ready not alternating with one lane");
      end
      last_ready <= in_ready;

      if (out_valid) begin
        if (expected.size() == 0) begin
          fail("result with none expected");
        end else begin
          check(expected[0].due == cycle, $sformatf("result due in cycle %0d", expected[0].due));
          check(!$isunknown({out_block, out_tag}), "result unknown");
          check(out_block == expected[0].block, $sformatf("block %h, expected %h", out_block, expected[0].block));
          check(out_tag == expected[0].tag, $sformatf("tag %h, expected %h", out_tag, expected[0].tag));
          void'(expected.pop_front());
        end
        seen_output <= 1'b1;
        held_block <= out_block;
      end else begin
        if (expected.size() != 0) begin
          check(expected[0].due > cycle, $sformatf("no result in cycle %0d", expected[0].due));
        end
        // With test_en high the gates stay open and the register may change
        if (seen_output && !gates_open) begin
          check(out_block == held_block, "out_block changed while out_valid is low");
        end
        held_block <= out_block;
      end
    end else begin
      check(!out_valid, "out_valid during reset");
      last_ready <= 1'b1;
      held_block <= out_block;
    end
  end

  // Drivers change inputs at the falling edge, after the checks above
  task automatic offer(input logic [127:0] key, input logic [127:0] block, input logic [127:0] result);
    logic   ready_now;
    longint due;
    in_valid = 1'b1;
    in_key = key;
    in_block = block;
    in_tag = TAG_W'($urandom);
    do begin
      ready_now = in_ready;
      due = cycle + longint'(KS_LATENCY);
      @(negedge clk);
    end while (!ready_now);
    expected.push_back('{due: due, block: result, tag: in_tag});
    accepted++;
    in_valid = 1'b0;
  endtask

  task automatic offer_random();
    logic [127:0] key = {$urandom, $urandom, $urandom, $urandom};
    logic [127:0] block = {$urandom, $urandom, $urandom, $urandom};
    offer(key, block, aes_encrypt(key, block));
  endtask

  // Idle inputs carry noise, which must not reach a lane
  task automatic idle(input int cycles);
    repeat (cycles) begin
      in_block = {$urandom, $urandom, $urandom, $urandom};
      in_key = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
    end
  endtask

  task automatic drain();
    while (expected.size() != 0) @(negedge clk);
    idle(4);
  endtask

  int     seed;
  longint start;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    idle(5);
    rst_n = 1'b1;
    idle(3);

    // FIPS-197 Appendix C.1 and Appendix B, back to back
    check(aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
          == 128'h69c4e0d86a7b0430d8cdb78070b4c55a, "reference model fails Appendix C.1");
    check(aes_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734)
          == 128'h3925841d02dc09fbdc118597196a0b32, "reference model fails Appendix B");
    offer(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff, 128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    offer(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734, 128'h3925841d02dc09fbdc118597196a0b32);
    drain();

    // Full rate, one block a cycle with two lanes and one every second cycle with one
    start = cycle;
    repeat (RANDOM_BLOCKS) offer_random();
    check(cycle - start <= longint'(FULL_RATE_CYCLES), $sformatf("%0d blocks took %0d cycles", RANDOM_BLOCKS, cycle - start));
    drain();

    // Random gaps
    repeat (SPARSE_BLOCKS) begin
      idle($urandom_range(0, 3));
      offer_random();
    end
    drain();

    // Clock gates held open by test_en
    test_en = 1'b1;
    repeat (TEST_BLOCKS) offer_random();
    drain();
    test_en = 1'b0;

    // Reset with blocks in flight, then traffic in the first cycle after it
    repeat (30) offer_random();
    rst_n = 1'b0;
    @(posedge clk);
    expected.delete();
    idle(3);
    rst_n = 1'b1;
    repeat (RESET_BLOCKS) offer_random();
    drain();

    check(accepted == 2 + RANDOM_BLOCKS + SPARSE_BLOCKS + TEST_BLOCKS + 30 + RESET_BLOCKS, "blocks accepted");
    $display("LANES %0d: %0d blocks, %0d passed, %0d failed", LANES, accepted, passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(100us);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
