// 15 standard cells and 5 macros
module cells_at_plan (input clk, input a, input b, output y);
  wire [15:0] n;
  INVx1_ASAP7_75t_L u_inv0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_L u_inv1 (.A(n[0]), .Y(n[1]));
  NAND2xp33_ASAP7_75t_L u_nand0 (.A(n[1]), .B(b), .Y(n[2]));
  NOR2xp33_ASAP7_75t_L u_nor0 (.A(n[2]), .B(a), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n[3]), .Y(n[4]));
  XOR2xp5_ASAP7_75t_L u_xor0 (.A(n[4]), .B(b), .Y(n[5]));
  AND2x2_ASAP7_75t_L u_and0 (.A(n[5]), .B(a), .Y(n[6]));
  OR2x2_ASAP7_75t_L u_or0 (.A(n[6]), .B(b), .Y(n[7]));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(n[7]), .QN(n[8]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(n[8]), .QN(n[9]));
  ICGx1_ASAP7_75t_L u_gate0 (.CLK(clk), .ENA(a), .SE(b), .GCLK(n[10]));
  DFFHQNx1_ASAP7_75t_L u_flop2 (.CLK(n[10]), .D(n[9]), .QN(n[11]));
  INVx1_ASAP7_75t_L u_inv2 (.A(n[11]), .Y(n[12]));
  TIELOx1_ASAP7_75t_L u_tie0 (.L(n[13]));
  AO21x1_ASAP7_75t_L u_ao0 (.A1(n[12]), .A2(n[13]), .B(a), .Y(y));
  fakeram_256x128 u_ram0 (.clk(clk));
  fakeram_256x128 u_ram1 (.clk(clk));
  fakeram_256x128 u_ram2 (.clk(clk));
  fakeram_256x128 u_ram3 (.clk(clk));
  fakeram7_64x256 u_ram4 (.clk(clk));
endmodule
