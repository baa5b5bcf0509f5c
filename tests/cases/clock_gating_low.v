// Bad input for check-clock-gating: two of three flops clocked through the gate, one straight from the port
module iowaite_ime (core_clk, enable, test_en, d, q);
  input core_clk;
  input enable;
  input test_en;
  input [2:0] d;
  output [2:0] q;
  wire gated;
  wire buffered;

  ICGx2_ASAP7_75t_L gate (.CLK(core_clk), .ENA(enable), .SE(test_en), .GCLK(gated));
  BUFx4_ASAP7_75t_L tree (.A(gated), .Y(buffered));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(buffered), .D(d[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(gated), .D(d[1]), .SE(test_en), .SI(d[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L flop2 (.CLK(core_clk), .D(d[2]), .QN(q[2]));
endmodule
