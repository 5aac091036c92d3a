// =============================================================================
// tb_mbist_tap.sv : TAP and BIST sequencing across rst_n
// =============================================================================
`timescale 1ns/1ps

module tb_mbist_tap;
  import pcu_pkg::*;

  localparam real CLK_PERIOD = 0.9375;
  localparam real TCK_PERIOD = 40.0;

  // rst_n from 0 to 95 clk cycles ahead of Capture-DR covers the two TCK
  // periods in which the TAP's copy of done can lag the core
  localparam int LEADS = 96;

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;
  int   errors;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #2.5 apb_clk = ~apb_clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic             tck;
  logic             tms;
  logic             tdi;
  logic             tdo;
  logic             tdo_en;
  logic             start;
  logic             stop_req;
  logic             stopped;
  logic             bist_run;
  logic [7:0]       lane_done;
  logic [7:0][11:0] lane_fail;
  logic             busy;
  logic             done;
  logic [95:0]      fail_bits;
  logic             mbist_rst_n;

  pcu_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .lane_rst_n      (),
    .dealer_rst_n    (),
    .request_rst_n   (),
    .response_rst_n  (),
    .merge_rst_n     (),
    .regs_rst_n      (),
    .mbist_rst_n     (mbist_rst_n),
    .apb_local_rst_n ()
  );

  jtag_tap u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_en     (1'b0),
    .rst_n_async (rst_n),
    .bist_busy   (busy),
    .bist_done   (done),
    .bist_fail   (fail_bits),
    .bist_start  (start)
  );

  mbist_ctl u_mbist (
    .clk       (clk),
    .rst_n     (mbist_rst_n),
    .test_en   (1'b0),
    .start     (start),
    .stop_req  (stop_req),
    .stopped   (stopped),
    .bist_run  (bist_run),
    .bist_done (lane_done),
    .bist_fail (lane_fail),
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
  // The dealer stops some cycles after the request, and each lane finishes
  // its march after its own time with its fail bits set before done. A core
  // reset clears both, as the lanes' own resets do.
  int          stop_delay;
  int          march_time [8];
  int          run_cycles;
  logic [95:0] fail_pattern;

  always @(posedge clk) begin
    if (!stop_req || !mbist_rst_n) begin
      stopped    <= 1'b0;
      stop_delay <= 30;
    end else if (stop_delay > 0) begin
      stop_delay <= stop_delay - 1;
    end else begin
      stopped <= 1'b1;
    end

    if (!bist_run || !mbist_rst_n) begin
      lane_done  <= 8'd0;
      run_cycles <= 0;
      if (!mbist_rst_n) begin
        lane_fail <= '0;
      end
    end else begin
      run_cycles <= run_cycles + 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (run_cycles == march_time[lane] - 1) begin
          lane_fail[lane] <= fail_pattern[12 * lane +: 12];
        end
        if (run_cycles == march_time[lane]) begin
          lane_done[lane] <= 1'b1;
        end
      end
    end
  end

  task automatic new_march();
    fail_pattern = {$urandom, $urandom, $urandom} | 96'd1;
    for (int lane = 0; lane < 8; lane++) begin
      march_time[lane] = $urandom_range(50, 400);
    end
  endtask

  // A march seen from the core: the stop request or busy, in a watched span
  bit watching;
  int marches_seen;

  always @(posedge clk) begin
    if (watching && (stop_req || busy)) begin
      marches_seen <= marches_seen + 1;
      watching     <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // TCK cycles
  // ---------------------------------------------------------------------------
  // TMS and TDI change after the falling edge and TDO is read just before the
  // rising edge, which comes 10 ns into the call.
  task automatic clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 4.0);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
    #(TCK_PERIOD / 4.0);
  endtask

  task automatic step(input bit tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic reset_tap();
    repeat (5) begin
      step(1'b1);
    end
  endtask

  // From Run-Test/Idle through one scan, back to Run-Test/Idle. The third
  // rising edge, 2.25 TCK periods into the call, leaves Capture-DR.
  task automatic scan(input bit instruction, input int length, input logic [127:0] data_in,
                      output logic [127:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int position = 0; position < length; position++) begin
      clock(position == length - 1, data_in[position], bit_out);
      data_out[position] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_mbist();
    logic [127:0] data_out;
    scan(1'b1, 4, {124'd0, IR_MBIST}, data_out);
  endtask

  // ---------------------------------------------------------------------------
  // Results across rst_n
  // ---------------------------------------------------------------------------
  // A march fails with its own pattern, its results cross to TCK, and rst_n
  // is asserted lead clk cycles and a fraction ahead of the Capture-DR edge
  // of the MBIST register. Done may read 1 only with the march's fail bits.
  int done_with_fail;
  int done_cleared;

  task automatic result_trial(input int lead);
    logic [127:0] data_out;
    realtime      lead_time;
    int           cycles;

    new_march();
    scan(1'b0, 98, 128'd0, data_out);
    scan(1'b0, 98, 128'd1, data_out);
    cycles = 0;
    while (!done && cycles < 5000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (!done) begin
      fail("march did not finish");
      return;
    end
    repeat (3) begin
      step(1'b0);
    end

    // Three idle TCK cycles, then the scan
    lead_time = (real'(lead) + 0.1 + 0.8 * real'($urandom_range(0, 1000)) / 1000.0) * CLK_PERIOD;
    fork
      begin
        repeat (3) begin
          step(1'b0);
        end
        scan(1'b0, 98, 128'd0, data_out);
      end
      begin
        #(5.25 * TCK_PERIOD - lead_time);
        rst_n = 1'b0;
        repeat (32) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join

    if (data_out[0] !== 1'b0) begin
      fail($sformatf("rst_n %0.2f ns ahead of Capture-DR: busy reads %b", lead_time, data_out[0]));
    end
    if (data_out[1] === 1'b1 && data_out[97:2] !== fail_pattern) begin
      fail($sformatf("rst_n %0.2f ns ahead of Capture-DR: done reads 1 with fail bits %h, the march gave %h",
                     lead_time, data_out[97:2], fail_pattern));
    end else if (data_out[1] === 1'b1) begin
      done_with_fail = done_with_fail + 1;
    end else if (data_out[1] === 1'b0) begin
      done_cleared = done_cleared + 1;
    end else begin
      fail($sformatf("rst_n %0.2f ns ahead of Capture-DR: done reads %b", lead_time, data_out[1]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP power-up states
  // ---------------------------------------------------------------------------
  // TCK is stopped, the TAP is put in a state with the MBIST instruction,
  // ones in its shift register and the given start bit, and rst_n is held and
  // released. The TAP is then reset by five TMS-high cycles, before rst_n,
  // after it, or never. No march may start after rst_n.
  localparam int BEFORE = 0;
  localparam int AFTER  = 1;
  localparam int NEVER  = 2;

  int    power_up_cases;
  string order_names [3] = '{"before", "after", "never"};

  // Indexed by the state codes of jtag_tap
  string state_names [16] = '{"Exit2-DR", "Exit1-DR", "Shift-DR", "Pause-DR", "Select-IR-Scan",
                              "Update-DR", "Capture-DR", "Select-DR-Scan", "Exit2-IR", "Exit1-IR",
                              "Shift-IR", "Pause-IR", "Run-Test/Idle", "Update-IR", "Capture-IR",
                              "Test-Logic-Reset"};

  task automatic power_up_case(input logic [3:0] state, input bit start_value, input int order);
    // Four TMS-low cycles clear the controller's record of TMS-high edges
    repeat (4) begin
      step(1'b0);
    end
    u_tap.state      = state;
    u_tap.ir         = IR_MBIST;
    u_tap.dr_shift   = '1;
    u_tap.bist_start = start_value;
    #(TCK_PERIOD);

    if (order == BEFORE) begin
      reset_tap();
    end
    #0.3;
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    marches_seen = 0;
    watching     = 1'b1;
    repeat (100) @(posedge clk);
    if (order == AFTER) begin
      reset_tap();
    end
    repeat (300) @(posedge clk);
    if (marches_seen != 0) begin
      fail($sformatf("TAP powered up in %s with start bit %0b, reset %s rst_n: a march started",
                     state_names[state], start_value, order_names[order]));
    end
    watching = 1'b0;
    power_up_cases = power_up_cases + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  string part;

  initial begin
    errors         = 0;
    done_with_fail = 0;
    done_cleared   = 0;
    power_up_cases = 0;
    marches_seen   = 0;
    watching       = 1'b0;
    tck            = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    lane_fail      = '0;
    new_march();
    part = "results";
    void'($value$plusargs("part=%s", part));

    repeat (40) @(posedge clk);
    #0.3;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;

    if (part == "results") begin
      reset_tap();
      step(1'b0);
      load_mbist();
      for (int lead = 0; lead < LEADS; lead++) begin
        result_trial(lead);
      end
      $display("rst_n in the results' crossing: %0d trials, done read 1 with the fail bits in %0d, done read 0 in %0d",
               LEADS, done_with_fail, done_cleared);
      if (done_with_fail == 0 || done_cleared == 0) begin
        fail("the sweep did not reach both sides of the crossing");
      end
    end else if (part == "power_up") begin
      for (int order = 0; order < 3; order++) begin
        for (int state = 0; state < 16; state++) begin
          for (int start_value = 0; start_value < 2; start_value++) begin
            power_up_case(4'(state), start_value[0], order);
          end
        end
      end
      $display("TAP power-up states: %0d cases, 16 states, start bit 0 and 1, reset before, after and never",
               power_up_cases);
    end else begin
      fail($sformatf("+part=%s is not results or power_up", part));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
