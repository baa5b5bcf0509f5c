// Pipeline register of the AES lanes, clock-gated in groups of at most 64 flops
module ime_aes_stage #(
  parameter int W = 64
) (
  input  logic         clk,
  input  logic         en,
  input  logic         test_en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  localparam int GROUPS = (W + 63) / 64;
  localparam int SIZE = (W + GROUPS - 1) / GROUPS;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW = g * SIZE;
    localparam int HIGH = (LOW + SIZE < W) ? LOW + SIZE - 1 : W - 1;

    logic              gated_clk;
    logic [HIGH:LOW]   held;

    ime_clock_gate u_gate (
      .clk     (clk),
      .en      (en),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = held;
  end

endmodule
