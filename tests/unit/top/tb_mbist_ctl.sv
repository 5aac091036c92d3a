// =============================================================================
// tb_mbist_ctl.sv : BIST sequencing bench
// =============================================================================
`timescale 1ns/1ps

module tb_mbist_ctl;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   errors;

  always #0.5 clk = ~clk;

  logic             start;
  logic             stop_req;
  logic             stopped;
  logic             bist_run;
  logic [7:0]       bist_done;
  logic [7:0][11:0] bist_fail;
  logic             busy;
  logic [95:0]      held_fail;
  logic             done;
  logic [95:0]      fail_bits;

  mbist_ctl u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .start     (start),
    .stop_req  (stop_req),
    .stopped   (stopped),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .busy      (busy),
    .done      (done),
    .fail      (fail_bits)
  );

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Dealer and lanes
  // ---------------------------------------------------------------------------
  // The dealer stops some cycles after the request. Each lane finishes its
  // march after its own time, with its fail bits set before done.
  int          stop_delay;
  int          march_time [8];
  int          run_cycles;
  int          marches;
  logic [95:0] fail_pattern;
  logic [95:0] fail_before_done;
  logic [95:0] done_pattern;
  logic        done_seen;

  always @(posedge clk) begin
    if (!stop_req) begin
      stopped    <= 1'b0;
      stop_delay <= 30;
    end else if (stop_delay > 0) begin
      stop_delay <= stop_delay - 1;
    end else begin
      stopped <= 1'b1;
    end

    if (!bist_run) begin
      bist_done  <= 8'd0;
      run_cycles <= 0;
    end else begin
      run_cycles <= run_cycles + 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (run_cycles == march_time[lane] - 1) begin
          bist_fail[lane] <= fail_pattern[12 * lane +: 12];
        end
        if (run_cycles == march_time[lane]) begin
          bist_done[lane] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_run && !stopped) begin
        fail("bist_run before the dealer stopped");
      end
      if (bist_run && !stop_req) begin
        fail("bist_run without the stop request");
      end
      if (done && !done_seen) begin
        marches = marches + 1;
        if (fail_before_done !== fail_pattern || fail_bits !== fail_pattern) begin
          fail("fail bits not stable before done rose");
        end
        done_pattern = fail_pattern;
      end
      if (done && (busy || stop_req || bist_run)) begin
        fail("done with busy, stop or run still high");
      end
      if (done && fail_bits !== done_pattern) begin
        fail("fail bits changed while done");
      end
      fail_before_done <= fail_bits;
      done_seen        <= done;
    end
  end

  task automatic new_march();
    fail_pattern = {$urandom, $urandom, $urandom};
    for (int lane = 0; lane < 8; lane++) begin
      march_time[lane] = $urandom_range(50, 400);
    end
  endtask

  task automatic expect_no_march(input int cycles, input string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (stop_req || busy || bist_run) begin
        fail(what);
        break;
      end
    end
  endtask

  task automatic wait_done(input int limit);
    int cycles;
    cycles = 0;
    while (!done && cycles < limit) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (!done) begin
      fail("march did not finish");
    end
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    errors    = 0;
    marches   = 0;
    done_seen = 1'b0;
    bist_fail = '0;
    new_march();

    // Start bit already high through power-up reset
    start = 1'b1;
    repeat (32) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    expect_no_march(200, "a start bit left high started a march after reset");

    // A rise of the start bit starts one march
    #7.3;
    start = 1'b0;
    repeat (5) @(posedge clk);
    #2.1;
    start = 1'b1;
    repeat (4) @(posedge clk);
    if (!busy || !stop_req) begin
      fail("start did not raise busy and the stop request");
    end
    wait_done(2000);
    repeat (50) @(posedge clk);
    if (!done) begin
      fail("done did not stay high");
    end

    // Start bit cleared by a TAP reset in mid-march changes nothing
    new_march();
    start = 1'b0;
    repeat (5) @(posedge clk);
    #3.3;
    start = 1'b1;
    repeat (80) @(posedge clk);
    #1.1;
    start = 1'b0;
    wait_done(2000);

    // Core reset in mid-march with the start bit left high
    new_march();
    start = 1'b1;
    repeat (100) @(posedge clk);
    #0.4;
    held_fail = fail_bits;
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    if (busy || done || bist_run || stop_req) begin
      fail("core reset did not clear the BIST state");
    end
    // The fail bits have no reset, so a TAP capture still in flight reads them whole
    if (fail_bits !== held_fail) begin
      fail("core reset changed the fail bits");
    end
    #0.3;
    rst_n = 1'b1;
    expect_no_march(300, "a march restarted after a core reset");

    if (marches != 2) begin
      fail($sformatf("%0d marches finished, expected 2", marches));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
