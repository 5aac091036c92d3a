// =============================================================================
// tb_jtag_tap.sv : TAP controller, BYPASS, IDCODE and MBIST register bench
// =============================================================================
`timescale 1ns/1ps

module tb_jtag_tap;
  import pcu_pkg::*;

  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        bist_busy;
  logic        bist_done;
  logic [95:0] bist_fail;
  logic        bist_start;
  int          errors;

  jtag_tap u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_en     (1'b0),
    .rst_n_async (1'b1),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_start  (bist_start)
  );

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  // ---------------------------------------------------------------------------
  // TCK cycles
  // ---------------------------------------------------------------------------
  // TMS and TDI change after the falling edge and TDO is read just before the
  // rising edge, as a probe does.
  int shift_enable_errors;

  task automatic clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    tck = 1'b1;
    #20;
    tck = 1'b0;
    #10;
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

  // From Run-Test/Idle through one scan of the instruction or data path,
  // back to Run-Test/Idle.
  task automatic scan(input bit instruction, input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int position = 0; position < length; position++) begin
      if (tdo_en !== 1'b1) begin
        shift_enable_errors = shift_enable_errors + 1;
      end
      clock(position == length - 1, data_in[position], bit_out);
      data_out[position] = bit_out;
    end
    if (tdo_en !== 1'b0) begin
      shift_enable_errors = shift_enable_errors + 1;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] data_out;
    scan(1'b1, 4, {124'd0, code}, data_out);
    captured = data_out[3:0];
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [127:0] data_out;
  logic [127:0] pattern;
  logic [3:0]   captured;

  // TMS paths from Run-Test/Idle, first bit first, indexed by state code
  logic [5:0] path [16];
  int         path_length [16];

  initial begin
    path[4'h0] = 6'b10101;  path_length[4'h0] = 5;
    path[4'h1] = 6'b101;    path_length[4'h1] = 3;
    path[4'h2] = 6'b001;    path_length[4'h2] = 3;
    path[4'h3] = 6'b0101;   path_length[4'h3] = 4;
    path[4'h4] = 6'b11;     path_length[4'h4] = 2;
    path[4'h5] = 6'b1101;   path_length[4'h5] = 4;
    path[4'h6] = 6'b01;     path_length[4'h6] = 2;
    path[4'h7] = 6'b1;      path_length[4'h7] = 1;
    path[4'h8] = 6'b101011; path_length[4'h8] = 6;
    path[4'h9] = 6'b1011;   path_length[4'h9] = 4;
    path[4'hA] = 6'b0011;   path_length[4'hA] = 4;
    path[4'hB] = 6'b01011;  path_length[4'hB] = 5;
    path[4'hC] = 6'b0;      path_length[4'hC] = 0;
    path[4'hD] = 6'b11011;  path_length[4'hD] = 5;
    path[4'hE] = 6'b011;    path_length[4'hE] = 3;
    path[4'hF] = 6'b111;    path_length[4'hF] = 3;
  end

  initial begin
    errors              = 0;
    shift_enable_errors = 0;
    tck                 = 1'b0;
    tms                 = 1'b0;
    tdi                 = 1'b0;
    bist_busy           = 1'b0;
    bist_done           = 1'b0;
    bist_fail           = {3{32'hdead_beef}};
    #5;

    // Reset from the power-up state, then IDCODE
    reset_tap();
    if (u_tap.state !== 4'hF) begin
      fail("five TMS-high cycles did not reach Test-Logic-Reset");
    end
    if (tdo_en !== 1'b0 || bist_start !== 1'b0) begin
      fail("tdo_en or the start bit not low in Test-Logic-Reset");
    end
    step(1'b0);
    scan(1'b0, 32, 128'd0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE 0x%08h", data_out[31:0]));
    end

    // Instruction capture value and BYPASS
    load_ir(IR_BYPASS, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("IR capture 0x%h", captured));
    end
    pattern = {$urandom, $urandom, $urandom, $urandom};
    scan(1'b0, 40, pattern, data_out);
    if (data_out[0] !== 1'b0 || data_out[39:1] !== pattern[38:0]) begin
      fail("BYPASS does not delay by one bit");
    end

    // An unused code selects BYPASS
    load_ir(4'b0110, captured);
    scan(1'b0, 8, 128'h5a, data_out);
    if (data_out[7:0] !== 8'hb4) begin
      fail("unused instruction did not select BYPASS");
    end

    // MBIST register: status, fail bits only once done, start bit
    load_ir(IR_MBIST, captured);
    bist_busy = 1'b1;
    repeat (3) begin
      step(1'b0);
    end
    scan(1'b0, 98, 128'd0, data_out);
    if (data_out[1:0] !== 2'b01 || data_out[97:2] !== 96'd0) begin
      fail($sformatf("MBIST capture while busy 0x%h", data_out[97:0]));
    end
    bist_busy = 1'b0;
    bist_done = 1'b1;
    repeat (3) begin
      step(1'b0);
    end
    scan(1'b0, 98, 128'd1, data_out);
    if (data_out[1:0] !== 2'b10 || data_out[97:2] !== bist_fail) begin
      fail($sformatf("MBIST capture when done 0x%h", data_out[97:0]));
    end
    if (bist_start !== 1'b1) begin
      fail("update did not set the start bit");
    end
    scan(1'b0, 98, 128'd0, data_out);
    if (bist_start !== 1'b0) begin
      fail("update did not clear the start bit");
    end
    scan(1'b0, 98, 128'd1, data_out);
    reset_tap();
    if (bist_start !== 1'b0) begin
      fail("Test-Logic-Reset did not clear the start bit");
    end
    step(1'b0);
    scan(1'b0, 32, 128'd0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail("Test-Logic-Reset did not select IDCODE");
    end

    // Five TMS-high cycles from every state, each reached by its own path
    for (int target = 0; target < 16; target++) begin
      reset_tap();
      step(1'b0);
      for (int position = 0; position < path_length[target]; position++) begin
        step(path[target][position]);
      end
      if (u_tap.state !== 4'(target)) begin
        fail($sformatf("state %0h not reached", target));
      end
      reset_tap();
      if (u_tap.state !== 4'hF) begin
        fail($sformatf("no reset from state %0h", target));
      end
    end

    if (shift_enable_errors != 0) begin
      fail($sformatf("tdo_en wrong in %0d shift cycles", shift_enable_errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
