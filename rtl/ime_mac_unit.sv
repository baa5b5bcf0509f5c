// Polynomial hash of a line's sixteen ciphertext words over GF(2^32), XORed with the pad.
// Each beat is multiplied word by word with H^8..H^1 and summed unreduced in one stage. In the
// next stage the first beat's sum is reduced and multiplied by H^8 while the second beat's sum
// is formed, and the last stage adds the two, reduces once and applies the pad. A new line can
// start every second cycle, since the eight word multipliers take the two beats in turn.
module ime_mac_unit #(
  parameter int TAG_W = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [255:0]     in_data,
  input  logic [255:0]     in_hpow,
  input  logic [31:0]      in_pad,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [31:0]      out_mac,
  output logic             out_zero,
  output logic [TAG_W-1:0] out_tag
);

  // Stage control
  logic first_q;
  logic second_q;
  logic sum_first_q;
  logic product_valid_q;
  logic out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
      sum_first_q <= 1'b0;
      product_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      first_q <= in_valid & in_first;
      second_q <= in_valid & ~in_first;
      sum_first_q <= first_q;
      product_valid_q <= sum_first_q;
      out_valid_q <= product_valid_q;
    end
  end

  // Input registers, clocked only for a beat so that idle multipliers hold still
  logic         hpow_load;
  logic         second_load;
  logic         sum_load;
  logic [3:0]   data_clk;
  logic [3:0]   hpow_clk;
  logic         second_clk;
  logic [255:0] data_q;
  logic [255:0] hpow_q;
  logic [31:0]  pad_q;
  logic [TAG_W-1:0] tag_q;

  assign hpow_load = in_valid & in_first;
  assign second_load = in_valid & ~in_first;

  for (genvar g = 0; g < 4; g++) begin : g_input_gate
    ime_clock_gate u_data_gate (
      .clk     (clk),
      .en      (in_valid),
      .test_en (test_en),
      .gclk    (data_clk[g])
    );

    ime_clock_gate u_hpow_gate (
      .clk     (clk),
      .en      (hpow_load),
      .test_en (test_en),
      .gclk    (hpow_clk[g])
    );

    logic [63:0] data_part;
    logic [63:0] hpow_part;

    always_ff @(posedge data_clk[g]) begin
      data_part <= in_data[64*g +: 64];
    end

    always_ff @(posedge hpow_clk[g]) begin
      hpow_part <= in_hpow[64*g +: 64];
    end

    assign data_q[64*g +: 64] = data_part;
    assign hpow_q[64*g +: 64] = hpow_part;
  end

  ime_clock_gate u_second_gate (
    .clk     (clk),
    .en      (second_load),
    .test_en (test_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    pad_q <= in_pad;
    tag_q <= in_tag;
  end

  // Word products: word k of a beat takes H^(8-k)
  logic [62:0] word_product [8];

  for (genvar k = 0; k < 8; k++) begin : g_word
    ime_gf_clmul u_word_mul (
      .a       (data_q[32*k +: 32]),
      .b       (hpow_q[32*(7-k) +: 32]),
      .product (word_product[k])
    );
  end

  // Unreduced beat sum
  logic [62:0] beat_sum;

  for (genvar n = 0; n < 63; n++) begin : g_beat_sum
    logic [7:0] column;

    for (genvar k = 0; k < 8; k++) begin : g_column
      assign column[k] = word_product[k][n];
    end

    assign beat_sum[n] = ^column;
  end

  logic        sum_clk;
  logic [62:0] sum_q;

  assign sum_load = first_q | second_q;

  ime_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (sum_load),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= beat_sum;
  end

  // First beat's sum times H^8
  logic [31:0] first_sum;
  logic [62:0] first_product;
  logic        product_clk;
  logic [62:0] product_q;

  ime_gf_reduce u_first_reduce (
    .value   (sum_q),
    .residue (first_sum)
  );

  ime_gf_clmul u_shift_mul (
    .a       (first_sum),
    .b       (hpow_q[255:224]),
    .product (first_product)
  );

  ime_clock_gate u_product_gate (
    .clk     (clk),
    .en      (sum_first_q),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= first_product;
  end

  // Hash, pad and tag
  logic [62:0] line_sum;
  logic [31:0] hash;
  logic [31:0] mac;
  logic        out_clk;
  logic [31:0] mac_q;
  logic        zero_q;
  logic [TAG_W-1:0] out_tag_q;

  assign line_sum = product_q ^ sum_q;

  ime_gf_reduce u_line_reduce (
    .value   (line_sum),
    .residue (hash)
  );

  assign mac = hash ^ pad_q;

  ime_clock_gate u_out_gate (
    .clk     (clk),
    .en      (product_valid_q),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mac_q <= mac;
    zero_q <= ~|mac;
    out_tag_q <= tag_q;
  end

  assign out_valid = out_valid_q;
  assign out_mac = mac_q;
  assign out_zero = zero_q;
  assign out_tag = out_tag_q;

endmodule
