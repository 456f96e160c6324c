// two of four standard cells are SLVT, beside fill, taps and a macro
module slvt_over_cap (input a, input b, output y);
  wire [2:0] n;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n[0]));
  NAND2xp33_ASAP7_75t_SL u_nand0 (.A(n[0]), .B(b), .Y(n[1]));
  INVx1_ASAP7_75t_L u_inv1 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n[2]), .Y(y));
  FILLER_ASAP7_75t_L u_fill0 ();
  FILLER_ASAP7_75t_L u_fill1 ();
  FILLERxp5_ASAP7_75t_L u_fill2 ();
  DECAPx2_ASAP7_75t_L u_decap0 ();
  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  fakeram_256x128 u_ram0 ();
endmodule
