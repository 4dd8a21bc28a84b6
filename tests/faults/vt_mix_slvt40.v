// ----------------------------------------------------------------------------
// vt_mix_slvt40.v : netlist with 40 percent SLVT cells
// ----------------------------------------------------------------------------
// Proves that the Vt mix check fails a netlist with 4 of 10 cells (40%) in SLVT.
module vt_mix_slvt40 (a, b, y);
  input a;
  input b;
  output y;
  wire [8:0] n;
  INVx1_ASAP7_75t_SL  u0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL  u1 (.A(n[0]), .Y(n[1]));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n[1]), .B(b), .Y(n[2]));
  BUFx2_ASAP7_75t_SL  u3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L   u4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L   u5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R   u6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R   u7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_R   u8 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_R   u9 (.A(n[8]), .Y(y));
endmodule
