// =============================================================================
// sram_64x64_2p.sv : two-port 64x64 register file wrapper with BIST multiplexer
// =============================================================================
module sram_64x64_2p (
  input  logic        clk,
  input  logic        bist_sel,

  input  logic        read_en,
  input  logic [5:0]  read_addr,

  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] read_data
);

  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // Port select
  assign macro_ren   = bist_sel ? (bist_ce & ~bist_we) : read_en;
  assign macro_wen   = bist_sel ? (bist_ce & bist_we) : write_en;
  assign macro_raddr = bist_sel ? bist_addr : read_addr;
  assign macro_waddr = bist_sel ? bist_addr : write_addr;
  assign macro_wdata = bist_sel ? bist_wdata : write_data;

  // Macro
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // A read of the row being written returns the old word, which the FIFO
  // must never ask for.
  no_read_of_written_row : assert property (
    @(posedge clk) !(macro_ren && macro_wen) || (macro_raddr != macro_waddr)
  );

endmodule
