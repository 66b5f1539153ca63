// ----------------------------------------------------------------------
// forbidden_cells.v  netlist off the approved list and over the SLVT cap
// ----------------------------------------------------------------------

module forbidden_cells (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv_slvt (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf_slvt (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n4), .QN(y));
endmodule
