// =============================================================================
// fma_array.sv : statically scheduled FP16 multiply-add array
// =============================================================================
module fma_array
  import lane_sched_pkg::*;
#(
  parameter int FMA_UNITS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // Record start
  input  logic              rec_go,
  input  logic [127:0]      rec_data,
  output logic              start,

  // Camera words 0 to 24, FP16 each
  input  logic [25*16-1:0]  camera,

  // Beat buffer state
  input  logic [2*96-1:0]   cov_words,
  input  logic [7:0]        present_next,
  input  logic              request_busy_next,
  input  logic              out_ready_next,

  // Scheduled events
  output logic              issue_event,
  output logic [5*16-1:0]   decide_taps,
  output logic              issue_parity,
  output logic [2*16-1:0]   issue_taps,
  input  logic              cull,
  output logic              release_event,
  output logic              release_parity,
  output logic              radius_event,
  output logic [3*16-1:0]   radius_taps,
  output logic              out0_event,
  output logic [7*16-1:0]   out0_taps,
  output logic              out1_event,
  output logic [4*16-1:0]   out1_taps,

  // SH accumulator
  output logic              advance,
  output logic              mac_valid,
  output logic [14:0]       mac_step,
  output logic              mac_parity,
  output logic [2*16-1:0]   mac_operands,
  input  logic [4*16-1:0]   sh_values,

  output logic              busy
);

  // ---------------------------------------------------------------------------
  // Variant constants
  // ---------------------------------------------------------------------------
  localparam int V      = FMA_UNITS - 6;
  localparam int II     = sched_ii(V);
  localparam int STAGES = sched_stages(V);
  localparam int REGS   = sched_regs(V);
  localparam int STEPS  = mac_steps(V);
  localparam int LANES  = sched_lanes(V);

  function automatic int phase_of(input int t);
    return t % II;
  endfunction

  function automatic int stage_of(input int t);
    return t / II;
  endfunction

  // byte / 255 rounded to FP16: the byte repeats forever after the point, so
  // the sticky bit is always set and rounding is half up.
  function automatic logic [15:0] unorm8(input logic [7:0] value);
    logic [2:0]  top;
    logic [7:0]  turned;
    logic [11:0] significand;
    logic [4:0]  exponent;
    top = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        top = 3'(i);
      end
    end
    turned = value << (3'd7 - top);
    significand = {1'b0, turned, turned[7:5]} + {11'd0, turned[4]};
    exponent = 5'd7 + 5'(top);
    if (value == 8'd0) begin
      return 16'h0000;
    end else if (significand[11]) begin
      return {1'b0, exponent + 5'd1, 10'd0};
    end else begin
      return {1'b0, exponent, significand[9:0]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------
  logic [STAGES-1:0] active_q;
  logic              any_active;
  logic              array_clk;

  assign any_active = |active_q;

  pcu_icg u_root_icg (
    .clk     (clk),
    .en      (any_active || rec_go || !rst_n),
    .test_en (test_en),
    .gclk    (array_clk)
  );

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  logic [II-1:0]     phase_q;
  logic [STAGES-1:0] parity_q;
  logic              stall_q;
  logic              start_parity_q;
  logic              go;
  logic              shift;
  logic              decide_event;
  logic              cull_q;
  logic [STAGES-1:0] cleared;
  logic [II-1:0]     phase_next;
  logic [STAGES-1:0] active_next;
  logic [STAGES-1:0] parity_next;

  // A start waits for the period boundary, or goes at once when idle.
  assign go = !stall_q && any_active;
  assign start = rec_go && !stall_q && (!any_active || phase_q[II-1]);
  assign shift = start || (go && phase_q[II-1]);
  assign advance = go;
  assign busy = any_active;

  always_comb begin
    // The cull verdict is registered and clears the Gaussian a cycle after
    // its decision, which keeps the compare out of the stall logic. Its ops
    // in that cycle run as scheduled, and nothing reads their results.
    cleared = '0;
    cleared[stage_of(t_decide(V) + 1)] = cull_q;
    if (start) begin
      phase_next = II'(1);
    end else if (go) begin
      phase_next = {phase_q[II-2:0], phase_q[II-1]};
    end else begin
      phase_next = phase_q;
    end
    if (shift) begin
      active_next = {active_q[STAGES-2:0] & ~cleared[STAGES-2:0], start};
      parity_next = {parity_q[STAGES-2:0], start_parity_q};
    end else begin
      active_next = active_q & ~cleared;
      parity_next = parity_q;
    end
  end

  // Stall next cycle when a first beat use finds no beat, when the issue
  // finds the request slot taken, or when a survivor finds too few credits.
  // None of these falls in a Gaussian's first period, so a start never
  // matters here and the next phase is the advanced one.
  logic              stall_next;
  logic [II-1:0]     phase_ahead;
  logic [STAGES-1:0] active_ahead;
  logic [STAGES-1:0] parity_ahead;

  always_comb begin
    phase_ahead = go ? {phase_q[II-2:0], phase_q[II-1]} : phase_q;
    if (go && phase_q[II-1]) begin
      active_ahead = {active_q[STAGES-2:0] & ~cleared[STAGES-2:0], 1'b0};
      parity_ahead = {parity_q[STAGES-2:0], 1'b0};
    end else begin
      active_ahead = active_q & ~cleared;
      parity_ahead = parity_q;
    end
  end

  always_comb begin
    stall_next = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      if (phase_ahead[phase_of(t_beat(V, beat))] && active_ahead[stage_of(t_beat(V, beat))]
          && !present_next[4 * parity_ahead[stage_of(t_beat(V, beat))] + beat]) begin
        stall_next = 1'b1;
      end
    end
    if (phase_ahead[phase_of(t_issue(V) - 1)] && active_ahead[stage_of(t_issue(V) - 1)]
        && request_busy_next) begin
      stall_next = 1'b1;
    end
    if (phase_ahead[phase_of(t_output(V))] && active_ahead[stage_of(t_output(V))]
        && !out_ready_next) begin
      stall_next = 1'b1;
    end
  end

  always_ff @(posedge array_clk) begin
    if (!rst_n) begin
      phase_q <= II'(1);
      active_q <= '0;
      parity_q <= '0;
      stall_q <= 1'b0;
      start_parity_q <= 1'b0;
      cull_q <= 1'b0;
    end else begin
      cull_q <= decide_event && cull;
      phase_q <= phase_next;
      active_q <= active_next;
      parity_q <= parity_next;
      stall_q <= stall_next;
      start_parity_q <= start_parity_q ^ start;
    end
  end

  function automatic logic event_at(input int t, input logic running,
                                    input logic [II-1:0] phase, input logic [STAGES-1:0] active);
    return running && phase[phase_of(t)] && active[stage_of(t)];
  endfunction

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  assign decide_event = event_at(t_decide(V), go, phase_q, active_q);
  assign issue_parity = parity_q[stage_of(t_issue(V) - 1)];
  assign issue_event = event_at(t_issue(V) - 1, go, phase_q, active_q);
  assign release_event = event_at(t_release(V), go, phase_q, active_q);
  assign release_parity = parity_q[stage_of(t_release(V))];
  assign radius_event = event_at(t_radius(V), go, phase_q, active_q);
  assign out0_event = event_at(t_output(V), go, phase_q, active_q);
  assign out1_event = event_at(t_output(V) + 1, go, phase_q, active_q);

  // ---------------------------------------------------------------------------
  // Value registers
  // ---------------------------------------------------------------------------
  logic [15:0] regs [REGS];
  logic [15:0] unit_result [FMA_UNITS];
  logic [15:0] sfu_seed;
  logic [15:0] sfu_clamped;
  logic [15:0] record_field [9];

  always_comb begin
    record_field[REC_PX] = rec_data[15:0];
    record_field[REC_PY] = rec_data[31:16];
    record_field[REC_PZ] = rec_data[47:32];
    record_field[REC_OPA] = rec_data[63:48];
    record_field[REC_RG] = rec_data[79:64];
    record_field[REC_BB] = {8'd0, rec_data[87:80]};
    record_field[REC_CI] = {4'd0, rec_data[99:88]};
    record_field[REC_SI] = {4'd0, rec_data[111:100]};
    record_field[REC_TAG] = rec_data[127:112];
  end

  for (genvar r = 0; r < REGS; r++) begin : g_reg
    localparam int KIND   = reg_kind(V, r);
    localparam int INDEX  = reg_index(V, r);
    localparam int WRITES = reg_writes(V, r);

    logic [WRITES-1:0] hits;
    logic [15:0]       data;
    logic              gclk;
    logic [15:0]       value_q;

    for (genvar w = 0; w < WRITES; w++) begin : g_write
      localparam int PHASE = reg_phase(V, r, w);
      localparam int STAGE = reg_stage(V, r, w);

      // Stage -1 is the start edge, which loads the record fields.
      if (STAGE < 0) begin : g_start
        assign hits[w] = start;
      end else begin : g_slot
        assign hits[w] = go && phase_q[PHASE] && active_q[STAGE];
      end
    end

    if (KIND == WR_FMA) begin : g_fma
      assign data = unit_result[INDEX];
    end else if (KIND == WR_SFU_Y) begin : g_seed
      assign data = sfu_seed;
    end else if (KIND == WR_SFU_X) begin : g_clamped
      assign data = sfu_clamped;
    end else if (KIND == WR_MAC) begin : g_mac
      assign data = sh_values[16*INDEX +: 16];
    end else if (KIND == WR_REC) begin : g_record
      assign data = record_field[INDEX];
    end else begin : g_copy
      assign data = regs[INDEX];
    end

    pcu_icg u_icg (
      .clk     (array_clk),
      .en      ((|hits) || !rst_n),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= data;
    end

    assign regs[r] = value_q;
  end

  // ---------------------------------------------------------------------------
  // Operand sources
  // ---------------------------------------------------------------------------
  logic [95:0] cov_stage [STAGES];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      cov_stage[s] = parity_q[s] ? cov_words[191:96] : cov_words[95:0];
    end
  end

  // ---------------------------------------------------------------------------
  // FMA units
  // ---------------------------------------------------------------------------
  for (genvar u = 0; u < FMA_UNITS; u++) begin : g_unit
    logic [15:0] a_terms [II];
    logic [15:0] b_terms [II];
    logic [15:0] c_terms [II];
    logic [II-1:0] issue_terms;
    logic [II-1:0] negate_product_terms;
    logic [II-1:0] negate_addend_terms;
    logic [4:0]  scale_terms [II];
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic        negate_product;
    logic        negate_addend;
    logic [4:0]  scale;

    // One AND-OR term for each used slot of this unit, selected by phase
    for (genvar p = 0; p < II; p++) begin : g_slot
      localparam int USED  = fma_valid(V, u, p);
      localparam int STAGE = fma_stage(V, u, p);

      logic [15:0] source [3];

      for (genvar port = 0; port < 3; port++) begin : g_port
        localparam int KIND  = (port == 0) ? fma_a_kind(V, u, p)
                             : (port == 1) ? fma_b_kind(V, u, p) : fma_c_kind(V, u, p);
        localparam int INDEX = (port == 0) ? fma_a_index(V, u, p)
                             : (port == 1) ? fma_b_index(V, u, p) : fma_c_index(V, u, p);

        if (USED == 0) begin : g_idle
          assign source[port] = '0;
        end else if (KIND == SRC_REG) begin : g_reg
          assign source[port] = regs[INDEX];
        end else if (KIND == SRC_CAM) begin : g_cam
          assign source[port] = camera[16*INDEX +: 16];
        end else if (KIND == SRC_CONST) begin : g_const
          assign source[port] = 16'(INDEX);
        end else if (KIND == SRC_COV) begin : g_cov
          assign source[port] = cov_stage[STAGE][16*INDEX +: 16];
        end else if (KIND == SRC_BC_LO) begin : g_low
          assign source[port] = unorm8(regs[INDEX][7:0]);
        end else begin : g_high
          assign source[port] = unorm8(regs[INDEX][15:8]);
        end
      end

      if (USED == 0) begin : g_idle
        assign a_terms[p] = '0;
        assign b_terms[p] = '0;
        assign c_terms[p] = '0;
        assign issue_terms[p] = 1'b0;
        assign negate_product_terms[p] = 1'b0;
        assign negate_addend_terms[p] = 1'b0;
        assign scale_terms[p] = '0;
      end else begin : g_used
        assign a_terms[p] = {16{phase_q[p]}} & source[0];
        assign b_terms[p] = {16{phase_q[p]}} & source[1];
        assign c_terms[p] = {16{phase_q[p]}} & source[2];
        assign issue_terms[p] = phase_q[p] && active_q[STAGE];
        assign negate_product_terms[p] = phase_q[p] && (fma_neg_p(V, u, p) != 0);
        assign negate_addend_terms[p] = phase_q[p] && (fma_neg_c(V, u, p) != 0);
        assign scale_terms[p] = {5{phase_q[p]}} & 5'(fma_scale(V, u, p));
      end
    end

    always_comb begin
      a = '0;
      b = '0;
      c = '0;
      scale = '0;
      for (int p = 0; p < II; p++) begin
        a = a | a_terms[p];
        b = b | b_terms[p];
        c = c | c_terms[p];
        scale = scale | scale_terms[p];
      end
      negate_product = |negate_product_terms;
      negate_addend = |negate_addend_terms;
    end

    fma_unit u_fma (
      .clk            (array_clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .advance        (go),
      .issue          (go && (|issue_terms)),
      .a              (a),
      .b              (b),
      .c              (c),
      .negate_product (negate_product),
      .negate_addend  (negate_addend),
      .scale          (scale),
      .result         (unit_result[u])
    );
  end

  // ---------------------------------------------------------------------------
  // Seed unit
  // ---------------------------------------------------------------------------
  logic [15:0]   sfu_terms [II];
  logic [1:0]    sfu_function_terms [II];
  logic [II-1:0] sfu_issue_terms;
  logic [15:0]   sfu_x;
  logic [1:0]    sfu_function;

  for (genvar p = 0; p < II; p++) begin : g_sfu_slot
    if (sfu_valid(V, p) == 0) begin : g_idle
      assign sfu_terms[p] = '0;
      assign sfu_function_terms[p] = '0;
      assign sfu_issue_terms[p] = 1'b0;
    end else begin : g_used
      assign sfu_terms[p] = {16{phase_q[p]}} & regs[sfu_src(V, p)];
      assign sfu_function_terms[p] = {2{phase_q[p]}} & 2'(sfu_func(V, p));
      assign sfu_issue_terms[p] = phase_q[p] && active_q[sfu_stage(V, p)];
    end
  end

  always_comb begin
    sfu_x = '0;
    sfu_function = '0;
    for (int p = 0; p < II; p++) begin
      sfu_x = sfu_x | sfu_terms[p];
      sfu_function = sfu_function | sfu_function_terms[p];
    end
  end

  lane_sfu u_sfu (
    .clk           (array_clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .issue         (go && (|sfu_issue_terms)),
    .function_code (sfu_function),
    .x             (sfu_x),
    .seed          (sfu_seed),
    .clamped       (sfu_clamped)
  );

  // ---------------------------------------------------------------------------
  // Accumulator steps and taps
  // ---------------------------------------------------------------------------
  logic [STEPS-1:0] step_hits;
  logic [STEPS-1:0] step_parity;
  logic [31:0]      step_operands [STEPS];

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    localparam int PHASE = phase_of(t_mac(V) + k);
    localparam int STAGE = stage_of(t_mac(V) + k);

    assign step_hits[k] = go && phase_q[PHASE] && active_q[STAGE];
    assign step_parity[k] = step_hits[k] && parity_q[STAGE];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      if (lane < LANES && mac_src(V, k, lane) >= 0) begin : g_used
        assign step_operands[k][16*lane +: 16] = {16{phase_q[PHASE]}} & regs[mac_src(V, k, lane)];
      end else begin : g_idle
        assign step_operands[k][16*lane +: 16] = '0;
      end
    end
  end

  always_comb begin
    mac_step = '0;
    mac_step[STEPS-1:0] = step_hits;
    mac_operands = '0;
    for (int k = 0; k < STEPS; k++) begin
      mac_operands = mac_operands | step_operands[k];
    end
    mac_valid = |step_hits;
    mac_parity = |step_parity;
  end


  always_comb begin
    for (int i = 0; i < 5; i++) begin
      decide_taps[16*i +: 16] = regs[tap_decide(V, i)];
    end
    for (int i = 0; i < 2; i++) begin
      issue_taps[16*i +: 16] = regs[tap_issue(V, i)];
    end
    for (int i = 0; i < 7; i++) begin
      out0_taps[16*i +: 16] = regs[tap_out0(V, i)];
    end
    for (int i = 0; i < 3; i++) begin
      radius_taps[16*i +: 16] = regs[tap_radius(V, i)];
    end
    for (int i = 0; i < 4; i++) begin
      out1_taps[16*i +: 16] = regs[tap_out1(V, i)];
    end
  end

endmodule
