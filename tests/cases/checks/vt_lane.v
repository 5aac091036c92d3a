// =============================================================================
// vt_lane.v : partition netlist over the SLVT share
// =============================================================================
module vt_lane(a, b, y);
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  wire [3:0] n;

  // Two SLVT cells of five (40 %)
  NAND2xp33_ASAP7_75t_SL _1_ (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL _2_ (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_R _3_ (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L _4_ (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L _5_ (.A(n[3]), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
endmodule
