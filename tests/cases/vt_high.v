// Bad input for check-vt: three SLVT cells among seven logic cells, beside decap, fill and tap cells that do not count
module iowaite_ime (a, b, y);
  input a;
  input b;
  output [6:0] y;

  INVx1_ASAP7_75t_SL fast0 (.A(a), .Y(y[0]));
  NAND2xp5_ASAP7_75t_SL fast1 (.A(a), .B(b), .Y(y[1]));
  BUFx2_ASAP7_75t_SL fast2 (.A(b), .Y(y[2]));
  INVx1_ASAP7_75t_L slow0 (.A(b), .Y(y[3]));
  NOR2xp33_ASAP7_75t_L slow1 (.A(a), .B(b), .Y(y[4]));
  AND2x2_ASAP7_75t_L slow2 (.A(a), .B(b), .Y(y[5]));
  OR2x2_ASAP7_75t_L slow3 (.A(a), .B(b), .Y(y[6]));
  DECAPx1_ASAP7_75t_SL decap ();
  FILLERxp5_ASAP7_75t_SL fill ();
  TAPCELL_ASAP7_75t_L tap ();
endmodule
