// =============================================================================
// reset4_tb.v : four-state reset testbench for bosham_pcu
// =============================================================================
`timescale 1ns / 1ps

`ifndef RESET4_DUT
`define RESET4_DUT bosham_pcu
`endif

module reset4_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real CLK_HALF      = 0.46875;
  localparam real APB_HALF      = 2.5;
  localparam real TCK_HALF      = 20.0;
  localparam      CORE_CYCLES   = 32;
  localparam      APB_CYCLES    = 4;
  localparam      TAP_CYCLES    = 5;
  localparam      TAP_DELAY     = 100;
  localparam      CHECK_CYCLES  = 200;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  reg          clk        = 1'b0;
  reg          rst_n      = 1'b1;
  reg          apb_clk    = 1'b0;
  reg          apb_rst_n  = 1'b1;
  reg          tck        = 1'b0;
  reg          tck_on     = 1'b0;
  reg          tms        = 1'b1;
  reg          tap_last   = 1'b0;

  wire         rs_ready;
  wire         lk_valid;
  wire         lk_end;
  wire [255:0] lk_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tdo;
  wire         tdo_en;
  wire [16:0]  scan_out;

  `RESET4_DUT dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rs_valid    (1'b0),
    .rs_ready    (rs_ready),
    .rs_kind     (2'd0),
    .rs_data     (256'd0),
    .lk_valid    (lk_valid),
    .lk_end      (lk_end),
    .lk_data     (lk_data),
    .lk_credit   (1'b0),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .tms         (tms),
    .tdi         (1'b0),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The three clocks start at unrelated phases, as the domains are asynchronous.
  initial begin
    #0.1;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #0.33;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  initial begin
    #0.71;
    forever begin
      wait (tck_on);
      #(TCK_HALF) tck = ~tck;
    end
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  reg        core_window = 1'b0;
  reg        apb_window  = 1'b0;
  reg        tap_window  = 1'b0;
  integer    errors      = 0;
  reg  [5:0] reported    = 6'd0;

  task check_bit;
    input integer   index;
    input           value;
    input [8*12:1]  name;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("FAIL  %0s is %b at %0.3f ns", name, value, $realtime);
        end
      end
    end
  endtask

  always @(posedge clk or negedge clk) begin
    if (core_window) begin
      check_bit(0, rs_ready,    "rs_ready");
      check_bit(1, lk_valid,    "lk_valid");
      check_bit(2, lk_end,      "lk_end");
    end
    if (apb_window) begin
      check_bit(3, apb_pready,  "apb_pready");
      check_bit(4, apb_pslverr, "apb_pslverr");
    end
    if (tap_window) begin
      check_bit(5, tdo_en,      "tdo_en");
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The TAP has no reset pin and is reset by TMS held high, first by default.
  // With +tap_last, TCK stays stopped through the core and APB resets and the
  // TAP is reset TAP_DELAY clk cycles after them, so the core runs with the
  // TAP in its unknown power-up state. The core and APB resets are asserted
  // together, away from every clock edge, for exactly their minimum lengths.
  // Each output is checked from the end of its own domain's reset to the end
  // of the window.
  initial begin
    tap_last = $test$plusargs("tap_last");
    if (!tap_last) begin
      tck_on = 1'b1;
      repeat (TAP_CYCLES) @(posedge tck);
      @(negedge tck);
      tms = 1'b0;
      #0.2;
      tap_window = 1'b1;
    end

    repeat (4) @(posedge clk);
    #0.2;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_CYCLES) @(posedge clk);
        #0.2;
        rst_n       = 1'b1;
        core_window = 1'b1;
      end
      begin
        repeat (APB_CYCLES) @(posedge apb_clk);
        #0.2;
        apb_rst_n  = 1'b1;
        apb_window = 1'b1;
      end
    join

    $display("resets released at %0.3f ns", $realtime);

    if (tap_last) begin
      repeat (TAP_DELAY) @(posedge clk);
      tck_on = 1'b1;
      repeat (TAP_CYCLES) @(posedge tck);
      @(negedge tck);
      tms = 1'b0;
      #0.2;
      tap_window = 1'b1;
      $display("TAP reset at %0.3f ns", $realtime);
    end
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    core_window = 1'b0;
    apb_window  = 1'b0;
    tap_window  = 1'b0;

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("%0d unknown samples", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
