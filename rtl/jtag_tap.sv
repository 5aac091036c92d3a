// =============================================================================
// jtag_tap.sv : IEEE 1149.1 test access port
// =============================================================================
module jtag_tap
  import pcu_pkg::*;
(
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_en,
  input  logic        rst_n_async,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [95:0] bist_fail,
  output logic        bist_start
);

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  // There is no reset pin. Five rising edges of tck with tms high reach
  // Test-Logic-Reset from any state, and an unknown state goes there at once.
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    state_next = TEST_LOGIC_RESET;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The last four tms values force Test-Logic-Reset on the fifth high edge.
  // The state machine gets there by itself, but an unknown start state would
  // stay unknown in four-state simulation without this.
  logic [3:0] tms_history;

  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tms};
  end

  always_ff @(posedge tck) begin
    if (tms && (&tms_history)) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic       select_idcode;
  logic       select_mbist;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  assign select_idcode = ir == IR_IDCODE;
  assign select_mbist  = ir == IR_MBIST;

  // ---------------------------------------------------------------------------
  // BIST status from the core clock
  // ---------------------------------------------------------------------------
  logic busy_sync;
  logic done_sync;

  pcu_sync u_busy_sync (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_sync)
  );

  pcu_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // IDCODE uses the low 32 bits of the MBIST shift register. Fail bits are
  // taken only while the synchronized done is high, and the core holds them
  // still from the end of one march to the end of the next.
  logic        bypass_bit;
  logic [97:0] dr_shift;
  logic [95:0] fail_capture;
  logic        dr_gclk;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass_bit <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_bit <= tdi;
    end
  end

  assign fail_capture = done_sync ? bist_fail : 96'd0;

  pcu_icg u_dr_icg (
    .clk     (tck),
    .en      (((state == CAPTURE_DR) | (state == SHIFT_DR)) & (select_idcode | select_mbist)),
    .test_en (test_en),
    .gclk    (dr_gclk)
  );

  always_ff @(posedge dr_gclk) begin
    if (state == CAPTURE_DR) begin
      if (select_mbist) begin
        dr_shift <= {fail_capture, done_sync, busy_sync};
      end else begin
        dr_shift <= {66'd0, IDCODE_VALUE};
      end
    end else begin
      dr_shift[97:32] <= {tdi, dr_shift[97:33]};
      dr_shift[31]    <= select_mbist ? dr_shift[32] : tdi;
      dr_shift[30:0]  <= dr_shift[31:1];
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST start bit
  // ---------------------------------------------------------------------------
  // rst_n clears the start bit and its capture flag, but never the controller
  // or the instruction, so a power-up state of the TAP cannot start a march
  // whether the TAP is reset before rst_n, after it or never. The start bit
  // follows Update-DR only while the flag shows a Capture-DR of the MBIST
  // register since the last clear, which defined the shift register.
  logic start_rst_n;
  logic mbist_captured;

  pcu_rst_sync u_start_rst_sync (
    .clk         (tck),
    .rst_n_async (rst_n_async),
    .rst_n_sync  (start_rst_n)
  );

  // Capture-DR is always entered with tms low, so the previous tms value is
  // tested too. With it the flag stays known in four-state simulation while
  // an unreset controller is taken to Test-Logic-Reset after rst_n.
  always_ff @(posedge tck) begin
    if (!start_rst_n) begin
      mbist_captured <= 1'b0;
    end else if (state == CAPTURE_DR && select_mbist && !tms_history[0]) begin
      mbist_captured <= 1'b1;
    end
  end

  // The asynchronous clear holds the bit low while tck is stopped. The bit is
  // also cleared whenever the flag is low, which keeps it known while the
  // controller's state is not.
  always_ff @(negedge tck or negedge start_rst_n) begin
    if (!start_rst_n) begin
      bist_start <= 1'b0;
    end else if (!mbist_captured || state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      bist_start <= dr_shift[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------
  always_ff @(negedge tck) begin
    tdo_en <= (state == SHIFT_DR) | (state == SHIFT_IR);
    if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR && (select_idcode || select_mbist)) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= bypass_bit;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
