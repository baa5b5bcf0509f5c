// Self-test of the reference model against known answers
module ime_ref_tb;
  import ime_ref_pkg::*;

  int checks;
  int errors;

  task automatic expect_equal(string name, logic [511:0] value, logic [511:0] expected);
    checks++;
    if (value !== expected) begin
      errors++;
      $display("UNIT FAIL: %s: %h, expected %h", name, value, expected);
    end
  endtask

  // FIPS-197 Appendix B and C.1
  task automatic check_aes();
    expect_equal("FIPS-197 B", aes128_encrypt(128'h2b7e1516_28aed2a6_abf71588_09cf4f3c,
                                              128'h3243f6a8_885a308d_313198a2_e0370734),
                 128'h3925841d_02dc09fb_dc118597_196a0b32);
    expect_equal("FIPS-197 C.1", aes128_encrypt(128'h00010203_04050607_08090a0b_0c0d0e0f,
                                                128'h00112233_44556677_8899aabb_ccddeeff),
                 128'h69c4e0d8_6a7b0430_d8cdb780_70b4c55a);
    expect_equal("S-box 00", sbox(8'h00), 8'h63);
    expect_equal("S-box 53", sbox(8'h53), 8'hed);
  endtask

  // x^32 reduces to x^7 + x^3 + x^2 + 1; products from an independent model (tests/cases/ref_vectors.py)
  task automatic check_gf();
    logic [31:0] a, b, c, power;
    expect_equal("x^31 * x", gf32_mul(32'h8000_0000, 32'h0000_0002), 32'h0000_008D);
    expect_equal("x^16 * x^16", gf32_mul(32'h0001_0000, 32'h0001_0000), 32'h0000_008D);
    expect_equal("product 0", gf32_mul(32'he7d80068, 32'hb9096a04), 32'hd7ab1ab2);
    expect_equal("product 1", gf32_mul(32'hafae5a3b, 32'hc963cfe0), 32'h77b9b98b);
    expect_equal("product 2", gf32_mul(32'hc439f34a, 32'he1454c40), 32'hb058a7c3);
    expect_equal("product 3", gf32_mul(32'he794ee14, 32'h26b563b1), 32'hc9f578b0);

    // The field has 2^32 elements, so x^(2^32) = x
    power = 32'h2;
    for (int i = 0; i < 32; i++) power = gf32_mul(power, power);
    expect_equal("x^(2^32)", power, 32'h2);

    for (int i = 0; i < 20; i++) begin
      a = $urandom();
      b = $urandom();
      c = $urandom();
      expect_equal("commutative", gf32_mul(a, b), gf32_mul(b, a));
      expect_equal("distributive", gf32_mul(a, b ^ c), gf32_mul(a, b) ^ gf32_mul(a, c));
      expect_equal("identity", gf32_mul(a, 32'h1), a);
    end
  endtask

  // The per-beat form of the hash against the plain sum of c_j H^(16-j)
  task automatic check_hash_forms();
    logic [511:0] cipher;
    logic [31:0] h, power, direct;
    for (int trial = 0; trial < 8; trial++) begin
      h = $urandom();
      for (int j = 0; j < 16; j++) cipher[32*j +: 32] = $urandom();
      direct = '0;
      for (int j = 0; j < 16; j++) begin
        power = 32'h1;
        for (int n = 0; n < 16 - j; n++) power = gf32_mul(power, h);
        direct ^= gf32_mul(cipher[32*j +: 32], power);
      end
      expect_equal("hash forms", line_hash(cipher, hash_powers(h)), direct);
    end
  endtask

  // Whole lines from the independent model
  task automatic check_line(logic [127:0] enc, logic [127:0] mac, logic [31:0] h, logic [39:0] addr, logic [31:0] ctr,
                            logic [511:0] plain, logic [511:0] cipher, logic [31:0] tag);
    ime_key_t key;
    key.enc = enc;
    key.mac = mac;
    key.hpow = hash_powers(h);
    expect_equal("line cipher", plain ^ keystream(enc, addr, ctr), cipher);
    expect_equal("line tag", line_tag(cipher, key, addr, ctr), tag);
  endtask

  // Model predictions: write, write-back, partial merge, key mismatch, saturation
  task automatic check_model();
    ime_ref_model reference;
    ime_key_t key;
    logic [511:0] plain, cipher, update;
    read_expect_t outcome;
    reference = new;
    reference.set_bases(40'h80_0000_0000, 40'hC0_0000_0000);
    key.enc = 128'h1;
    key.mac = 128'h2;
    key.hpow = hash_powers(32'h1234_5677);
    reference.key_load(3, key);
    reference.key_set_valid(3, 1);
    key.enc = 128'h5;
    reference.key_load(4, key);
    reference.key_set_valid(4, 1);

    expect_equal("counter line", reference.ctr_line(40'h00_0000_1234), 40'h80_0000_0123);
    reference.set_bases(40'h80_0000_0000, 40'hFF_F000_0000);
    expect_equal("tag line wraps", reference.mac_line(40'h10_0000_0025), 40'h00_F000_0002);
    reference.set_bases(40'h80_0000_0000, 40'hC0_0000_0000);

    plain = {16{32'hA5A5_0001}};
    reference.accept_write(40'h100, 3, plain, '1);
    cipher = plain ^ keystream(reference.key_value[3].enc, 40'h100, 32'h1);
    reference.east_write(40'h100, cipher);
    expect_equal("counter after write", reference.lines[40'h100].ctr, 32'h1);
    expect_equal("tag after write", reference.lines[40'h100].tag,
                 line_tag(cipher, reference.key_value[3], 40'h100, 32'h1));

    update = {16{32'h0000_FFFF}};
    reference.accept_write(40'h100, 3, update, 64'h0000_0000_0000_00F0);
    outcome = reference.accept_read(40'h100, 3, 12'h7);
    expect_equal("partial merge", outcome.plain, merge_bytes(plain, update, 64'hF0));
    outcome = reference.accept_read(40'h100, 4, 12'h8);
    expect_equal("other key poisons", outcome.outcome, READ_POISON_MAC);
    outcome = reference.accept_read(40'h200, 3, 12'h9);
    expect_equal("fresh line poisons", outcome.outcome, READ_POISON_MAC);

    reference.preset_line(40'h300, 3, plain, 32'hFFFF_FFFD);
    reference.accept_write(40'h300, 3, update, '1);
    reference.accept_write(40'h300, 3, update, '1);
    outcome = reference.accept_read(40'h300, 3, 12'hA);
    expect_equal("saturated line", outcome.outcome, READ_POISON_LOST);
    expect_equal("saturation count", reference.err_sat, 1);
    expect_equal("model failures", reference.failures, 0);
  endtask

  initial begin
    checks = 0;
    errors = 0;
    check_aes();
    check_gf();
    check_hash_forms();
    check_line(128'hd96e5adfa2beee31ac8be7d742840d2b, 128'h53d23c0bdf43efb219fcfc64e7aa8576, 32'h92ac3d42,
               40'h2be7ca430e, 32'h06e82a01,
               512'ha0187b4d51209e8f332726d0356a41526977a41b730bed9c94a67f00f335c3577972a36d51b31a6c20050ed31a6e72b91333bc1cfe6c2b036820212c69599354,
               512'h0b51192c58e0d9eca88bdfbc61d6a4cfa5c5c051addc5281451aad1911199ce61a8bab8fb680ef1373fe20ff1a1ea010f622a528c8473ca26cb9fa3f3b277ffc,
               32'h3f13c5e8);
    check_line(128'h542861cd55e7d67eae6ac4a9e89c5bc7, 128'h8491cabea0afe35617bcc74d6d683cf8, 32'hce3ad2b2,
               40'h7dd775f593, 32'h67a9b05c,
               512'h41bc858eb0b4362e4e18a3634891a61bc3b1b366b1852ac840e0529930b9f6091570bc621832c9e233aa391808fc20813e1dcfb592bde31c34d2ea1614daf467,
               512'he7ae46b14ca6d5cb59304d2eb4a1262f3e0cf4866c484ec4a5a6d2051a2b93fa5b88d0a1ee46f0830afe7fe3e92beb90106b243cb608c9ef30b92c953adae565,
               32'h0947a00b);
    check_model();
    $display("reference self-test: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "UNIT FAIL");
    $display("UNIT PASS");
    $finish;
  end

endmodule
