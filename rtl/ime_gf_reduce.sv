// Reduction of a 63-bit carry-less product modulo the MAC polynomial
module ime_gf_reduce (
  input  logic [62:0] value,
  output logic [31:0] residue
);

  // x^k mod p, evaluated at elaboration
  function automatic logic [31:0] power_residue(input int k);
    logic [31:0] power;
    power = 32'd1;
    for (int i = 0; i < k; i++) begin
      power = power[31] ? ((power << 1) ^ ime_pkg::MAC_POLY) : (power << 1);
    end
    return power;
  endfunction

  logic [62:0] select [32];

  for (genvar k = 0; k < 63; k++) begin : g_power
    localparam logic [31:0] Residue = power_residue(k);

    for (genvar r = 0; r < 32; r++) begin : g_row
      assign select[r][k] = Residue[r];
    end
  end

  // Each residue bit is the parity of the product bits whose power sets it
  for (genvar r = 0; r < 32; r++) begin : g_bit
    assign residue[r] = ^(value & select[r]);
  end

endmodule
