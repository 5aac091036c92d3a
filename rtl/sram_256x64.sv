// =============================================================================
// sram_256x64.sv : 256x64 SRAM wrapper with BIST multiplexer
// =============================================================================
module sram_256x64 (
  input  logic         clk,
  input  logic         bist_sel,

  input  logic         read_en,
  input  logic [7:0]   read_addr,

  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [63:0]  write_data,

  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,

  output logic [63:0]  read_data
);

  logic         read_access;
  logic         write_access;
  logic         macro_ce;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;

  // Port select
  assign read_access  = bist_sel ? (bist_ce & ~bist_we) : read_en;
  assign write_access = bist_sel ? (bist_ce & bist_we) : write_en;
  assign macro_ce     = read_access | write_access;
  assign macro_addr   = bist_sel ? bist_addr : (write_en ? write_addr : read_addr);
  assign macro_wdata  = bist_sel ? bist_wdata : write_data;

  // Macro
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (write_access),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (read_data)
  );

  // The macro takes one access per edge, so a read that meets a write would
  // be lost.
  enable_for_one_access : assert property (
    @(posedge clk) !macro_ce || (read_access ^ write_access)
  );

endmodule
