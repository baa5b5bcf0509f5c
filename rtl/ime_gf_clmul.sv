// Carry-less product of two 32-bit polynomials over GF(2)
module ime_gf_clmul (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [62:0] product
);

  for (genvar k = 0; k < 63; k++) begin : g_bit
    logic [31:0] terms;

    for (genvar i = 0; i < 32; i++) begin : g_term
      if (k - i >= 0 && k - i < 32) begin : g_used
        assign terms[i] = a[i] & b[k - i];
      end else begin : g_unused
        assign terms[i] = 1'b0;
      end
    end

    assign product[k] = ^terms;
  end

endmodule
