// Bad input for the size report: two units of ten, with the synthesized netlist's naming
module iowaite_ime(core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  DFFHQNx1_ASAP7_75t_L \u_mac_unit.acc_q[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(a),
    .QN(_000001_)
  );
  INVx1_ASAP7_75t_L _000010_ (
    .Y(_000002_),
    .A(_000001_)
  );
  NAND2x1_ASAP7_75t_L _000011_ (
    .Y(_000003_),
    .A(_000002_),
    .B(a)
  );
  DFFHQNx1_ASAP7_75t_L \u_write_buffer.line_q[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_000003_),
    .QN(y)
  );
endmodule
