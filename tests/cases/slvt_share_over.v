module idir_bank (a, b, y);
  input a;
  input b;
  output y;

  wire [2:0] inner;

  // three SLVT cells of five
  NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(inner[0]));
  INVx1_ASAP7_75t_SL second (.A(inner[0]), .Y(inner[1]));
  NOR2xp33_ASAP7_75t_SL third (.A(inner[1]), .B(a), .Y(inner[2]));
  INVx1_ASAP7_75t_R fourth (.A(inner[2]), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
  BUFx2_ASAP7_75t_L spare (.A(a), .Y());
endmodule
