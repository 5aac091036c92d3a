// =============================================================================
// reset4_unreset.v : top-level ports with an unreset link valid
// =============================================================================
module reset4_unreset (
  input          clk,
  input          rst_n,
  input          rs_valid,
  output         rs_ready,
  input  [1:0]   rs_kind,
  input  [255:0] rs_data,
  output         lk_valid,
  output         lk_end,
  output [255:0] lk_data,
  input          lk_credit,
  input          apb_clk,
  input          apb_rst_n,
  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          tck,
  input          tms,
  input          tdi,
  output         tdo,
  output         tdo_en,
  input          scan_en,
  input          test_mode,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  reg core_ready;
  reg link_valid;
  reg link_end;
  reg apb_ready;

  // Link valid holds its own value and has no reset, so it stays unknown
  always @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      link_end   <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      link_end   <= lk_credit & link_end;
    end
    link_valid <= link_valid & ~lk_credit;
  end

  always @(posedge apb_clk) begin
    apb_ready <= apb_rst_n;
  end

  assign rs_ready    = core_ready;
  assign lk_valid    = link_valid;
  assign lk_end      = link_end;
  assign lk_data     = 256'd0;
  assign apb_prdata  = 32'd0;
  assign apb_pready  = apb_ready;
  assign apb_pslverr = 1'b0;
  assign tdo         = 1'b0;
  assign tdo_en      = 1'b0;
  assign scan_out    = 17'd0;

endmodule
