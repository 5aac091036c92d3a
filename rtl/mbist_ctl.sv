// =============================================================================
// mbist_ctl.sv : memory BIST sequencing on the core clock
// =============================================================================
module mbist_ctl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             start,
  output logic             stop_req,
  input  logic             stopped,

  output logic             bist_run,
  input  logic [7:0]       bist_done,
  input  logic [7:0][11:0] bist_fail,

  output logic             busy,
  output logic             done,
  output logic [95:0]      fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RUN,
    COLLECT,
    FINISHED
  } state_t;

  state_t state;
  state_t state_next;

  // ---------------------------------------------------------------------------
  // Start from the TAP
  // ---------------------------------------------------------------------------
  // The previous value follows the synchronized bit in reset as well, so a
  // start bit already high when rst_n is released never starts a march.
  logic start_sync;
  logic start_prev;
  logic start_rise;

  pcu_sync u_start_sync (
    .clk (clk),
    .d   (start),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    start_prev <= start_sync;
  end

  assign start_rise = start_sync & ~start_prev;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [7:0] done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 8'd0;
    end else begin
      done_q <= bist_done;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_rise) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (stopped) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (&done_q) begin
          state_next = COLLECT;
        end
      end
      COLLECT: begin
        state_next = FINISHED;
      end
      FINISHED: begin
        if (start_rise) begin
          state_next = DRAIN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      stop_req <= 1'b0;
      bist_run <= 1'b0;
      busy     <= 1'b0;
      done     <= 1'b0;
    end else begin
      state    <= state_next;
      stop_req <= (state_next == DRAIN) | (state_next == RUN) | (state_next == COLLECT);
      bist_run <= (state_next == RUN) | (state_next == COLLECT);
      busy     <= (state_next == DRAIN) | (state_next == RUN) | (state_next == COLLECT);
      done     <= (state == FINISHED) & (state_next == FINISHED);
    end
  end

  // ---------------------------------------------------------------------------
  // Fail collection
  // ---------------------------------------------------------------------------
  // Taken while bist_run is still high, one cycle before done rises. The fail
  // bits have no reset and change only here, because the TAP may still see
  // done for two tck edges after rst_n or a start clears it. The TAP takes
  // them only while its synchronized done is high.
  logic fail_gclk;

  pcu_icg u_fail_icg (
    .clk     (clk),
    .en      (state == COLLECT),
    .test_en (test_en),
    .gclk    (fail_gclk)
  );

  always_ff @(posedge fail_gclk) begin
    fail <= bist_fail;
  end

endmodule
