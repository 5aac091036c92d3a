// =============================================================================
// gating_low.v : netlist with too few gated flops
// =============================================================================
module gating_low(clk, en, d, q);
  input clk;
  wire clk;
  input en;
  wire en;
  input [10:0] d;
  wire [10:0] d;
  output [10:0] q;
  wire [10:0] q;
  wire gclk;
  wire gclk_buffered;
  wire gclk_inverted;
  wire gclk_alias;

  // Gated clock through a buffer, an inverter pair and an alias
  ICGx2_ASAP7_75t_R \u_icg.u_cell  (
    .CLK(clk),
    .ENA(en),
    .GCLK(gclk),
    .SE(1'h0)
  );
  BUFx4_ASAP7_75t_R clkbuf_0_gclk (
    .A(gclk),
    .Y(gclk_buffered)
  );
  INVx2_ASAP7_75t_SL clkinv_1 (
    .A(gclk_buffered),
    .Y(gclk_inverted)
  );
  INVx2_ASAP7_75t_SL clkinv_2 (
    .A(gclk_inverted),
    .Y(gclk_alias)
  );
  assign \u_bank.gclk  = gclk_alias;

  // Ten gated flops
  DFFHQNx1_ASAP7_75t_L \u_bank.value[0]$_DFF_P_  (.CLK(\u_bank.gclk ), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \u_bank.value[1]$_DFF_P_  (.CLK(\u_bank.gclk ), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \u_bank.value[2]$_DFF_P_  (.CLK(\u_bank.gclk ), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \u_bank.value[3]$_DFF_P_  (.CLK(\u_bank.gclk ), .D(d[3]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \u_bank.value[4]$_DFF_P_  (.CLK(gclk_buffered), .D(d[4]), .SE(1'h0), .SI(1'h0), .QN(q[4]));
  SDFHx1_ASAP7_75t_R \u_bank.value[5]$_DFF_P_  (.CLK(gclk_buffered), .D(d[5]), .SE(1'h0), .SI(1'h0), .QN(q[5]));
  SDFHx1_ASAP7_75t_R \u_bank.value[6]$_DFF_P_  (.CLK(gclk_inverted), .D(d[6]), .SE(1'h0), .SI(1'h0), .QN(q[6]));
  SDFHx1_ASAP7_75t_R \u_bank.value[7]$_DFF_P_  (.CLK(gclk), .D(d[7]), .SE(1'h0), .SI(1'h0), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R _101_ (.CLK(gclk), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R _102_ (.CLK(gclk), .D(d[9]), .QN(q[9]));

  // One free-running flop, which leaves 10 of 11 gated (90.91 %)
  DFFHQNx1_ASAP7_75t_R \u_state.valid$_SDFF_PN0_  (.CLK(clk), .D(d[10]), .QN(q[10]));
endmodule
