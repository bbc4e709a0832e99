// Netlist for the SLVT share check's failing case: three of four cells are SLVT
module slvt_bad (a, y);
  input a;
  output y;
  wire [2:0] n;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_3 (.A(n[2]), .Y(y));
endmodule
