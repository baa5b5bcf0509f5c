// AES round unit of a lane, used for round UNIT on a block's first pass and UNIT + 5 on its second
//
// The first stage inverts the sixteen state bytes and the four bytes of the rotated last key
// word in GF((2^4)^2). The second stage applies the affine step, ShiftRows and MixColumns,
// finishes the next round key from the inverted key bytes and adds it to the state. The fifth
// unit skips MixColumns on the second pass, which is round 10.
module ime_aes_round
  import ime_aes_pkg::*;
#(
  parameter int UNIT = 1,
  parameter int TAG_W = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_valid,
  input  logic [127:0]     in_state,
  input  logic [127:0]     in_key,
  input  logic [TAG_W-1:0] in_tag,
  input  logic             in_second,
  output logic             out_valid,
  output logic [127:0]     out_state,
  output logic [127:0]     out_key,
  output logic [TAG_W-1:0] out_tag,
  output logic             out_second
);

  localparam bit LAST = (UNIT == 5);

  // Copy 0 of the second-pass flag picks the round constant. In the last unit two more copies
  // pick between the mixed and unmixed state, 64 multiplexers each.
  localparam int COPIES = LAST ? 3 : 1;

  localparam int A_W = 128 + 128 + 32 + TAG_W + COPIES;
  localparam int B_W = 128 + 128 + TAG_W + 1;

  // Byte n of a state or key sits in bits [127-8n -: 8]

  // Inversion of state bytes and rotated key word
  logic [127:0] inverted;
  logic [31:0]  rotated;
  logic [31:0]  rotated_inverted;

  assign rotated = {in_key[23:0], in_key[31:24]};

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      inverted[8*n +: 8] = gf256_inverse(in_state[8*n +: 8]);
    end
    for (int n = 0; n < 4; n++) begin
      rotated_inverted[8*n +: 8] = gf256_inverse(rotated[8*n +: 8]);
    end
  end

  // First stage
  logic                a_valid;
  logic [127:0]        a_inverted;
  logic [127:0]        a_key;
  logic [31:0]         a_rotated_inverted;
  logic [TAG_W-1:0]    a_tag;
  logic [COPIES-1:0]   a_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  ime_aes_stage #(
    .W (A_W)
  ) u_stage_a (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .d       ({{COPIES{in_second}}, in_tag, rotated_inverted, in_key, inverted}),
    .q       ({a_second, a_tag, a_rotated_inverted, a_key, a_inverted})
  );

  // Affine step and ShiftRows
  logic [127:0] substituted;
  logic [127:0] shifted;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      substituted[8*n +: 8] = affine(a_inverted[8*n +: 8]);
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[127 - 8*(4*c + r) -: 8] = substituted[127 - 8*(4*((c + r) % 4) + r) -: 8];
      end
    end
  end

  // MixColumns
  logic [127:0] mixed;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        mixed[127 - 8*(4*c + r) -: 8] = xtime(shifted[127 - 8*(4*c + r) -: 8] ^ shifted[127 - 8*(4*c + (r + 1) % 4) -: 8])
                                        ^ shifted[127 - 8*(4*c + (r + 1) % 4) -: 8]
                                        ^ shifted[127 - 8*(4*c + (r + 2) % 4) -: 8]
                                        ^ shifted[127 - 8*(4*c + (r + 3) % 4) -: 8];
      end
    end
  end

  // Next round key
  logic [7:0]   round_constant;
  logic [31:0]  temp;
  logic [127:0] round_key;

  assign round_constant = a_second[0] ? ROUND_CONSTANT[UNIT + 4] : ROUND_CONSTANT[UNIT - 1];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      temp[8*n +: 8] = affine(a_rotated_inverted[8*n +: 8]);
    end
    temp[31:24] = temp[31:24] ^ round_constant;
  end

  assign round_key[127:96] = a_key[127:96] ^ temp;
  assign round_key[95:64] = a_key[127:96] ^ a_key[95:64] ^ temp;
  assign round_key[63:32] = a_key[127:96] ^ a_key[95:64] ^ a_key[63:32] ^ temp;
  assign round_key[31:0] = a_key[127:96] ^ a_key[95:64] ^ a_key[63:32] ^ a_key[31:0] ^ temp;

  // AddRoundKey
  logic [127:0] next_state;

  if (LAST) begin : final_round
    always_comb begin
      for (int n = 0; n < 16; n++) begin
        next_state[8*n +: 8] = (a_second[1 + n / 8] ? shifted[8*n +: 8] : mixed[8*n +: 8]) ^ round_key[8*n +: 8];
      end
    end
  end else begin : middle_round
    assign next_state = mixed ^ round_key;
  end

  // Second stage
  logic b_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  ime_aes_stage #(
    .W (B_W)
  ) u_stage_b (
    .clk     (clk),
    .en      (a_valid),
    .test_en (test_en),
    .d       ({a_second[0], a_tag, round_key, next_state}),
    .q       ({out_second, out_tag, out_key, out_state})
  );

  assign out_valid = b_valid;

endmodule
