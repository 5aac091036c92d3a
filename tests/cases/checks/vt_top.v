// =============================================================================
// vt_top.v : top netlist holding two vt_lane partitions
// =============================================================================
module vt_top(a, b, y);
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  wire [3:0] n;

  // No SLVT cell here, so the whole design holds 4 of 14 (28.57 %)
  vt_lane u_lane0 (.a(a), .b(b), .y(n[0]));
  vt_lane u_lane1 (.a(n[0]), .b(b), .y(n[1]));
  INVx1_ASAP7_75t_R _1_ (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R _2_ (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R _3_ (.A(n[3]), .Y(y));
  TIELOx1_ASAP7_75t_R _4_ ();
  DECAPx2_ASAP7_75t_R DECAP_0 ();
endmodule
