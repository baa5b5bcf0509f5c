// AES field arithmetic in the tower basis GF((2^4)^2)
package ime_aes_pkg;

  // The lanes keep every state and key byte in the tower basis, so the S-box needs no
  // basis change inside the round. GF(2^4) is taken over x^4 + x + 1 and GF(2^8) over
  // y^2 + y + LAMBDA. The isomorphism maps the AES generator x to 8'h58, a root of the
  // AES polynomial in the tower field. The matrices below follow from that choice and
  // give output bit j as the parity of the input bits selected by row j.

  localparam logic [3:0] LAMBDA = 4'hB;

  // Standard basis to tower basis
  localparam logic [7:0] TO_TOWER [8] = '{
    8'b01110101,
    8'b10011000,
    8'b11011000,
    8'b01100110,
    8'b10100010,
    8'b00001100,
    8'b11010010,
    8'b10100000
  };

  // Tower basis to standard basis
  localparam logic [7:0] FROM_TOWER [8] = '{
    8'b10100101,
    8'b10010000,
    8'b11110100,
    8'b11010100,
    8'b00111100,
    8'b01101010,
    8'b00000110,
    8'b11101010
  };

  // S-box affine step, tower basis; the constant is 8'h63 mapped
  localparam logic [7:0] AFFINE [8] = '{
    8'b10001101,
    8'b10111000,
    8'b11001000,
    8'b00001000,
    8'b00111011,
    8'b11010010,
    8'b10000100,
    8'b10001000
  };
  localparam logic [7:0] AFFINE_CONSTANT = 8'h8D;

  // Multiplication by {02}, tower basis
  localparam logic [7:0] XTIME [8] = '{
    8'b00010010,
    8'b00100110,
    8'b01001100,
    8'b10001001,
    8'b01110101,
    8'b10001110,
    8'b00011101,
    8'b00111010
  };

  // Round constants of rounds 1 to 10, tower basis
  localparam logic [7:0] ROUND_CONSTANT [10] = '{
    8'h01,
    8'h58,
    8'h29,
    8'h26,
    8'h47,
    8'h99,
    8'h4D,
    8'hD6,
    8'h38,
    8'hAF
  };

  // GF(2^4) inverses, zero mapped to zero
  localparam logic [3:0] GF16_INVERSE [16] = '{
    4'h0, 4'h1, 4'h9, 4'hE, 4'hD, 4'hB, 4'h7, 4'h6,
    4'hF, 4'h2, 4'hC, 4'h5, 4'hA, 4'h4, 4'h3, 4'h8
  };

  function automatic logic [7:0] linear_map(input logic [7:0] rows [8], input logic [7:0] value);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) begin
      result[j] = ^(rows[j] & value);
    end
    return result;
  endfunction

  function automatic logic [7:0] to_tower(input logic [7:0] value);
    return linear_map(TO_TOWER, value);
  endfunction

  function automatic logic [7:0] from_tower(input logic [7:0] value);
    return linear_map(FROM_TOWER, value);
  endfunction

  function automatic logic [7:0] affine(input logic [7:0] value);
    return linear_map(AFFINE, value) ^ AFFINE_CONSTANT;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return linear_map(XTIME, value);
  endfunction

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (7'({4{b[i]}} & a) << i);
    end

    // Reduce by x^4 = x + 1
    for (int k = 6; k >= 4; k--) begin
      product = product ^ (7'({5{product[k]}} & 5'b10011) << (k - 4));
    end
    return product[3:0];
  endfunction

  // Inverse of a*y + b is (a*y + a + b) / (LAMBDA*a^2 + a*b + b^2)
  function automatic logic [7:0] gf256_inverse(input logic [7:0] value);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    high = value[7:4];
    low = value[3:0];
    norm = gf16_multiply(gf16_multiply(high, high), LAMBDA) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
    norm_inverse = GF16_INVERSE[norm];
    return {gf16_multiply(high, norm_inverse), gf16_multiply(high ^ low, norm_inverse)};
  endfunction

  // Byte n of a 128-bit value is FIPS-197 byte n (byte 0 in the top bits)
  function automatic logic [127:0] state_to_tower(input logic [127:0] value);
    logic [127:0] result;
    for (int n = 0; n < 16; n++) begin
      result[8*n +: 8] = to_tower(value[8*n +: 8]);
    end
    return result;
  endfunction

  function automatic logic [127:0] state_from_tower(input logic [127:0] value);
    logic [127:0] result;
    for (int n = 0; n < 16; n++) begin
      result[8*n +: 8] = from_tower(value[8*n +: 8]);
    end
    return result;
  endfunction

endpackage
