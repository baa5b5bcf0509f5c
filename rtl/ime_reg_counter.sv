// 16-bit saturating event counter, cleared by a register write
module ime_reg_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic        load;
  logic        count_clk;
  logic [15:0] count_q;

  // The gate opens only for a clear, a reset or an event below the ceiling
  assign load = ~rst_n | clear | (increment & ~&count_q);

  ime_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  // An event in the clearing cycle counts after the clear
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= {15'd0, increment};
    end else begin
      count_q <= count_q + 16'd1;
    end
  end

  assign count = count_q;

endmodule
