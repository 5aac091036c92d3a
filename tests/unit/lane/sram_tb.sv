// =============================================================================
// sram_tb.sv : unit testbench for the SRAM wrappers and models
// =============================================================================
module sram_tb;

  import pcu_fault_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Single-port wrapper under test (256x128)
  // ---------------------------------------------------------------------------
  logic         bist_sel   = 1'b0;
  logic         read_en    = 1'b0;
  logic [7:0]   read_addr  = '0;
  logic         write_en   = 1'b0;
  logic [7:0]   write_addr = '0;
  logic [127:0] write_data = '0;
  logic         bist_ce    = 1'b0;
  logic         bist_we    = 1'b0;
  logic [7:0]   bist_addr  = '0;
  logic [127:0] bist_wdata = '0;
  logic [127:0] read_data;
  logic [63:0]  read_data_64;
  logic [31:0]  read_data_32;

  sram_256x128 u_wide (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .read_data  (read_data)
  );

  sram_256x64 u_mid (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[63:0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0]),
    .read_data  (read_data_64)
  );

  sram_256x32 u_narrow (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[31:0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[31:0]),
    .read_data  (read_data_32)
  );

  // ---------------------------------------------------------------------------
  // Two-port wrapper under test
  // ---------------------------------------------------------------------------
  logic        fifo_read_en    = 1'b0;
  logic [5:0]  fifo_read_addr  = '0;
  logic        fifo_write_en   = 1'b0;
  logic [5:0]  fifo_write_addr = '0;
  logic [63:0] fifo_write_data = '0;
  logic [63:0] fifo_read_data;

  sram_64x64_2p u_fifo (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .read_en    (fifo_read_en),
    .read_addr  (fifo_read_addr),
    .write_en   (fifo_write_en),
    .write_addr (fifo_write_addr),
    .write_data (fifo_write_data),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata[63:0]),
    .read_data  (fifo_read_data)
  );

  // ---------------------------------------------------------------------------
  // Access tasks
  // ---------------------------------------------------------------------------
  task automatic write_word(input logic [7:0] addr, input logic [127:0] data);
    write_en   = 1'b1;
    write_addr = addr;
    write_data = data;
    @(negedge clk);
    write_en   = 1'b0;
  endtask

  task automatic read_word(input logic [7:0] addr);
    read_en   = 1'b1;
    read_addr = addr;
    @(negedge clk);
    read_en   = 1'b0;
  endtask

  task automatic expect_word(string what, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  localparam logic [127:0] PATTERN_A = 128'hFFFF_0000_A5A5_5A5A_1234_5678_9ABC_DEF0;
  localparam logic [127:0] PATTERN_B = 128'h0F0F_F0F0_0000_FFFF_8765_4321_0FED_CBA9;

  initial begin
    repeat (2) @(negedge clk);

    // Write replaces the word
    write_word(8'd17, PATTERN_A);
    write_word(8'd17, PATTERN_B);
    read_word(8'd17);
    expect_word("256x128 write replaces", read_data, PATTERN_B);
    expect_word("256x64 write replaces", {64'd0, read_data_64}, {64'd0, PATTERN_B[63:0]});
    expect_word("256x32 write replaces", {96'd0, read_data_32}, {96'd0, PATTERN_B[31:0]});

    // Read data is registered and holds while idle
    write_word(8'd18, PATTERN_A);
    read_addr = 8'd18;
    @(negedge clk);
    expect_word("read data holds while idle", read_data, PATTERN_B);
    read_word(8'd18);
    read_addr = 8'd17;
    @(negedge clk);
    expect_word("read data after read", read_data, PATTERN_A);

    // BIST port owns the macro while selected
    bist_sel   = 1'b1;
    bist_ce    = 1'b1;
    bist_we    = 1'b1;
    bist_addr  = 8'd17;
    bist_wdata = '1;
    write_en   = 1'b1;
    write_addr = 8'd18;
    write_data = '0;
    @(negedge clk);
    write_en   = 1'b0;
    bist_we    = 1'b0;
    @(negedge clk);
    bist_ce    = 1'b0;
    bist_sel   = 1'b0;
    expect_word("BIST write and read", read_data, '1);
    read_word(8'd18);
    expect_word("functional write ignored under BIST", read_data, PATTERN_A);

    // Two-port reads beside writes
    fifo_write_en   = 1'b1;
    fifo_write_addr = 6'd3;
    fifo_write_data = PATTERN_A[63:0];
    @(negedge clk);
    fifo_write_addr = 6'd4;
    fifo_write_data = PATTERN_B[63:0];
    fifo_read_en    = 1'b1;
    fifo_read_addr  = 6'd3;
    @(negedge clk);
    fifo_write_addr = 6'd3;
    fifo_write_data = PATTERN_B[127:64];
    fifo_read_addr  = 6'd4;
    expect_word("two-port read beside write", {64'd0, fifo_read_data}, {64'd0, PATTERN_A[63:0]});
    @(negedge clk);
    fifo_write_en   = 1'b0;
    fifo_read_addr  = 6'd3;
    expect_word("two-port read of row written before", {64'd0, fifo_read_data}, {64'd0, PATTERN_B[63:0]});
    @(negedge clk);
    fifo_read_en    = 1'b0;
    expect_word("two-port write replaces", {64'd0, fifo_read_data}, {64'd0, PATTERN_B[127:64]});

    // Stuck bit in one model only
    set_stuck_bit("u_wide.u_macro", 127, 1'b0);
    write_word(8'd20, '1);
    read_word(8'd20);
    expect_word("stuck bit seen", read_data, {1'b0, {127{1'b1}}});
    write_word(8'd20, '1);
    read_word(8'd20);
    expect_word("stuck bit in other model", {64'd0, read_data_64}, {64'd0, {64{1'b1}}});
    clear_stuck_bit();
    read_word(8'd20);
    expect_word("stuck bit removed", read_data, '1);

    if (errors == 0) begin
      $display("UNIT PASS sram_tb");
    end else begin
      $fatal(1, "UNIT FAIL sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
