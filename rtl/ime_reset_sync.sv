// Reset synchronizer: asynchronous assertion, release after two clock edges
module ime_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_port
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In test the reset port drives the design directly. The bypass is built from kit cells because
  // synthesis otherwise adds a consensus term that keeps the raw reset in the cone of every
  // register outside test, where no crossing check can prove it inert.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (rst_n_in),
    .A2 (test_mode),
    .B1 (held),
    .B2 (test_mode_n),
    .Y  (rst_n_out)
  );

  // A second bypass drives only the gating of the block's outputs and the reset state that crosses
  // to reg_clk, so that their paths, which start at ports in scan shift, leave the reset's buffer
  // tree out
  if (PORT_COPY) begin : g_port_copy
    AO22x1_ASAP7_75t_L u_port_bypass (
      .A1 (rst_n_in),
      .A2 (test_mode),
      .B1 (held),
      .B2 (test_mode_n),
      .Y  (rst_n_port)
    );
  end else begin : g_no_port_copy
    assign rst_n_port = rst_n_out;
  end

endmodule
