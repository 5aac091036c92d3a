// =============================================================================
// tb_snap_reset.sv : core reset in the snapshot crossing
// =============================================================================
`timescale 1ns/1ps

module tb_snap_reset;
  import pcu_pkg::*;

  localparam real CLK_PERIOD = 0.9375;
  localparam real APB_PERIOD = 5.0;
  localparam int  LEADS      = 22;
  localparam int  PASSES     = 3;

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;
  int   errors;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // apb_clk runs 6 ps a cycle slow of 200 MHz, so its phase against clk
  // walks from one trial to the next instead of repeating every 15 ns.
  initial begin
    #1.3;
    forever #(APB_PERIOD / 2.0 + 0.003) apb_clk = ~apb_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic [11:0]     paddr;
  logic            psel;
  logic            penable;
  logic            pwrite;
  logic [31:0]     pwdata;
  logic [31:0]     prdata;
  logic            pready;
  logic            pslverr;
  logic            regs_rst_n;
  logic            apb_local_rst_n;

  logic [7:0][3:0] st_lat_max;
  logic [31:0]     records_total;
  logic [31:0]     survivors_total;
  logic [31:0]     frames_total;
  logic [31:0]     camera_word;
  logic            camera_new;
  logic            camera_taken;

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
    .regs_rst_n      (regs_rst_n),
    .mbist_rst_n     (),
    .apb_local_rst_n (apb_local_rst_n)
  );

  apb_regs u_regs (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_local_rst_n),
    .apb_rst_n_async (apb_rst_n),
    .apb_paddr       (paddr),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .test_en         (1'b0),
    .st_lat_max      (st_lat_max),
    .records_total   (records_total),
    .survivors_total (survivors_total),
    .frames_total    (frames_total),
    .camera_index    (5'd0),
    .camera_word     (camera_word),
    .camera_new      (camera_new),
    .camera_hold     (1'b0),
    .camera_taken    (camera_taken)
  );

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Counters of the core
  // ---------------------------------------------------------------------------
  // The dealer, the merge and the lanes clear their counts with the
  // registers' own reset.
  always @(posedge clk) begin
    if (!regs_rst_n) begin
      st_lat_max      <= '0;
      records_total   <= 32'd0;
      survivors_total <= 32'd0;
      frames_total    <= 32'd0;
    end
  end

  always @(posedge clk) begin
    camera_taken <= camera_new;
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge apb_clk);
    #0.5;
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    @(posedge apb_clk);
    #0.5;
    penable = 1'b1;
    @(negedge apb_clk);
    while (!pready) begin
      @(negedge apb_clk);
    end
    read_data = prdata;
    if (pslverr) begin
      fail($sformatf("access to 0x%03h ended with PSLVERR", address));
    end
    @(posedge apb_clk);
    #0.5;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(address, 1'b1, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    access(address, 1'b0, 32'd0, data);
  endtask

  task automatic wait_status_clear(input int bit_number);
    logic [31:0] status;
    int          polls;
    status = 32'hFFFF_FFFF;
    polls  = 0;
    while (status[bit_number] && polls < 50) begin
      read_reg(REG_STATUS, status);
      polls = polls + 1;
    end
    if (status[bit_number]) begin
      fail($sformatf("STATUS bit %0d still set after 50 polls", bit_number));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------
  // LAT_MAX, FRAMES, RECORDS, SURVIVORS and COMMITS, in that order
  typedef logic [31:0] snapshot_t [5];

  int trials;
  int copied_before;
  int copied_after;

  function automatic string show(snapshot_t values);
    return $sformatf("%0d %0d %0d %0d %0d", values[0], values[1], values[2], values[3], values[4]);
  endfunction

  // rst_n is asserted lead clk cycles and a fraction after the clk edge at
  // which the core raises its acknowledge. SNAP_PENDING must then fall with
  // the set the core copied before the reset. A set copied after the reset
  // (all zero) is right only when the acknowledge was too short for the APB
  // side to be sure of seeing it, that is shorter than an apb_clk period.
  task automatic trial(input int lead, input real fraction);
    snapshot_t copied;
    snapshot_t cleared;
    snapshot_t got;
    realtime   acknowledge;
    realtime   lead_time;
    logic [31:0] unused;
    bit        short_ack;

    // Counts of this trial, each new and above zero, and one commit
    for (int lane = 0; lane < 8; lane++) begin
      st_lat_max[lane] = 4'($urandom_range(1, 15));
    end
    records_total   = 32'd100000 + 32'(trials);
    survivors_total = 32'd200000 + 32'(trials);
    frames_total    = 32'd300000 + 32'(trials);
    write_reg(REG_CTRL, 32'd1);
    wait_status_clear(0);

    copied[0] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (32'(st_lat_max[lane]) > copied[0]) begin
        copied[0] = 32'(st_lat_max[lane]);
      end
    end
    copied[1] = frames_total;
    copied[2] = records_total;
    copied[3] = survivors_total;
    copied[4] = 32'd1;
    cleared = '{default: 32'd0};

    lead_time = (real'(lead) + fraction) * CLK_PERIOD;
    fork
      write_reg(REG_CTRL, 32'd2);
      begin
        @(posedge u_regs.snap_ack);
        acknowledge = $realtime;
        #(lead_time);
        rst_n = 1'b0;
        repeat (32) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
    join
    short_ack = lead_time < APB_PERIOD;

    wait_status_clear(1);
    read_reg(REG_LAT_MAX, got[0]);
    read_reg(REG_FRAMES, got[1]);
    read_reg(REG_RECORDS, got[2]);
    read_reg(REG_SURVIVORS, got[3]);
    read_reg(REG_COMMITS, got[4]);

    trials = trials + 1;
    if (got == copied) begin
      copied_before = copied_before + 1;
    end else if (got == cleared && short_ack) begin
      copied_after = copied_after + 1;
    end else if (short_ack) begin
      fail($sformatf("rst_n %0.3f ns after the acknowledge: snapshot reads %s, copied before the reset %s, or all zero when copied after it",
                     lead_time, show(got), show(copied)));
    end else begin
      fail($sformatf("rst_n %0.3f ns after the acknowledge: snapshot reads %s, copied before the reset %s",
                     lead_time, show(got), show(copied)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    errors        = 0;
    trials        = 0;
    copied_before = 0;
    copied_after  = 0;
    psel          = 1'b0;
    penable       = 1'b0;
    paddr         = 12'd0;
    pwrite        = 1'b0;
    pwdata        = 32'd0;

    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    #1.3;
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);

    // Every clk cycle of the crossing, from the acknowledge to past the
    // third apb_clk edge that can copy the set
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int lead = 0; lead < LEADS; lead++) begin
        trial(lead, 0.1 + 0.8 * real'($urandom_range(0, 1000)) / 1000.0);
      end
    end
    $display("rst_n after the snapshot acknowledge: %0d trials, %0d read the set copied before rst_n, %0d the set copied after it",
             trials, copied_before, copied_after);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
