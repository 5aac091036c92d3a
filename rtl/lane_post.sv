// =============================================================================
// lane_post.sv : SH sums, radius, extent cull, survivor output
// =============================================================================
module lane_post
  import lane_sched_pkg::*;
#(
  parameter int FMA_UNITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // SH accumulator steps
  input  logic             advance,
  input  logic             mac_valid,
  input  logic             mac_first,
  input  logic [3:0]       mac_step,
  input  logic             mac_parity,
  input  logic [2*16-1:0]  mac_operands,
  input  logic [2*376-1:0] sh_words,
  output logic [4*16-1:0]  sh_values,

  // Radius and output events
  input  logic             radius_event,
  input  logic [3*16-1:0]  radius_taps,
  input  logic [15:0]      width,
  input  logic [15:0]      height,
  input  logic             out0_event,
  input  logic [7*16-1:0]  out0_taps,
  input  logic             out1_event,
  input  logic [4*16-1:0]  out1_taps,
  output logic             out_ready_next,

  // Survivor port
  output logic             sv_valid,
  output logic             sv_last,
  output logic [127:0]     sv_data,
  input  logic             sv_credit,

  output logic             busy
);

  localparam int V     = FMA_UNITS - 6;
  localparam int LANES = sched_lanes(V);
  localparam int STEPS = mac_steps(V);

  // FP16 to signed integer, rounding toward minus infinity
  function automatic logic signed [17:0] floor_int(input logic [15:0] x);
    logic [10:0] man;
    logic [4:0]  shift;
    logic [16:0] whole;
    logic        fraction;
    man = {1'b1, x[9:0]};
    if (x[14:10] == 5'd0) begin
      return 18'sd0;
    end
    if (x[14:10] >= 5'd25) begin
      whole = 17'(man) << (x[14:10] == 5'd31 ? 5'd5 : x[14:10] - 5'd25);
      if (x[14:10] == 5'd31) begin
        whole = 17'd65504;
      end
      fraction = 1'b0;
    end else begin
      shift = 5'd25 - x[14:10];
      whole = 17'(man >> shift);
      fraction = |(man & ((11'd1 << shift) - 11'd1));
    end
    if (x[15]) begin
      return -$signed({1'b0, whole}) - 18'(fraction);
    end
    return $signed({1'b0, whole});
  endfunction

  // ---------------------------------------------------------------------------
  // SH accumulator: convert, select coefficients
  // ---------------------------------------------------------------------------
  // b * 2^14 truncated toward zero and saturated to 15 bits of magnitude
  function automatic logic signed [15:0] to_fixed(input logic [15:0] x);
    logic [14:0] magnitude;
    logic [10:0] man;
    man = {1'b1, x[9:0]};
    if (x[14:10] == 5'd0) begin
      magnitude = 15'd0;
    end else if (x[14:10] >= 5'd16) begin
      magnitude = 15'h7FFF;
    end else if (x[14:10] >= 5'd11) begin
      magnitude = 15'(man) << (x[14:10] - 5'd11);
    end else begin
      magnitude = 15'(man >> (5'd11 - x[14:10]));
    end
    return x[15] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  logic [375:0]       sh_entry;
  logic signed [15:0] fixed [LANES];
  logic [23:0]        bytes [LANES];
  logic               lane_used [LANES];

  always_comb begin
    sh_entry = mac_parity ? sh_words[751:376] : sh_words[375:0];
    for (int lane = 0; lane < LANES; lane++) begin
      fixed[lane] = to_fixed(mac_operands[16*lane +: 16]);
      bytes[lane] = '0;
      lane_used[lane] = 1'b0;
      for (int step = 0; step < STEPS; step++) begin
        if (mac_step == 4'(step) && step * LANES + lane < BASIS_COUNT) begin
          bytes[lane] = sh_entry[24 * (step * LANES + lane) +: 24];
          lane_used[lane] = 1'b1;
        end
      end
    end
  end

  logic               mac_in;
  logic               step_a_q;
  logic               first_a_q;
  logic               last_a_q;
  logic signed [15:0] fixed_q [LANES];
  logic [23:0]        bytes_q [LANES];
  logic [15:0]        scale_q;
  logic               step_clk;

  assign mac_in = advance && mac_valid;

  pcu_icg u_step_icg (
    .clk     (clk),
    .en      (mac_in || !rst_n),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  // The scale is taken at the last step and held until the next one, so it
  // is still there when the sums are written.
  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fixed_q[lane] <= fixed[lane];
      bytes_q[lane] <= lane_used[lane] ? bytes[lane] : 24'd0;
    end
    first_a_q <= mac_first;
    last_a_q <= (mac_step == 4'(STEPS - 1));
    if (mac_step == 4'(STEPS - 1)) begin
      scale_q <= sh_entry[375:360];
    end
  end

  // ---------------------------------------------------------------------------
  // SH accumulator: multiply, accumulate
  // ---------------------------------------------------------------------------
  // Signed 16 x 8 products as partial-product rows: bit 7 of the byte
  // weighs -128, so its row is the complement plus one.
  function automatic logic [53:0] product_rows(input logic signed [15:0] value,
                                               input logic [7:0] byte_value);
    logic [26:0] rows [9];
    logic [26:0] sum_bits;
    logic [26:0] carry_bits;
    logic [26:0] level [9];
    int          count;
    for (int i = 0; i < 7; i++) begin
      rows[i] = byte_value[i] ? (27'(value) << i) : 27'd0;
    end
    rows[7] = byte_value[7] ? (~(27'(value)) << 7) : 27'd0;
    rows[8] = byte_value[7] ? (27'd1 << 7) : 27'd0;
    for (int i = 0; i < 9; i++) begin
      level[i] = rows[i];
    end
    count = 9;
    while (count > 2) begin
      int next;
      next = 0;
      for (int g = 0; g + 2 < count; g += 3) begin
        sum_bits = level[g] ^ level[g+1] ^ level[g+2];
        carry_bits = ((level[g] & level[g+1]) | (level[g] & level[g+2])
                     | (level[g+1] & level[g+2])) << 1;
        level[next] = sum_bits;
        level[next+1] = carry_bits;
        next += 2;
      end
      for (int g = count - count % 3; g < count; g++) begin
        level[next] = level[g];
        next += 1;
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  logic               step_b_q;
  logic               first_b_q;
  logic               last_b_q;
  logic [26:0]        rows_b_q [3][2];
  logic [26:0]        lane_rows [3][2*LANES];
  logic [26:0]        channel_rows [3][2];
  logic               product_clk;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        {lane_rows[channel][2*lane+1], lane_rows[channel][2*lane]}
          = product_rows(fixed_q[lane], bytes_q[lane][8*channel +: 8]);
      end
      if (LANES == 1) begin
        channel_rows[channel][0] = lane_rows[channel][0];
        channel_rows[channel][1] = lane_rows[channel][1];
      end else begin
        logic [26:0] partial [2];
        partial[0] = lane_rows[channel][0] ^ lane_rows[channel][1] ^ lane_rows[channel][2*LANES-2];
        partial[1] = ((lane_rows[channel][0] & lane_rows[channel][1])
                    | (lane_rows[channel][0] & lane_rows[channel][2*LANES-2])
                    | (lane_rows[channel][1] & lane_rows[channel][2*LANES-2])) << 1;
        channel_rows[channel][0] = partial[0] ^ partial[1] ^ lane_rows[channel][2*LANES-1];
        channel_rows[channel][1] = ((partial[0] & partial[1])
                                  | (partial[0] & lane_rows[channel][2*LANES-1])
                                  | (partial[1] & lane_rows[channel][2*LANES-1])) << 1;
      end
    end
  end

  pcu_icg u_product_icg (
    .clk     (clk),
    .en      ((advance && step_a_q) || !rst_n),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      rows_b_q[channel][0] <= channel_rows[channel][0];
      rows_b_q[channel][1] <= channel_rows[channel][1];
    end
    first_b_q <= first_a_q;
    last_b_q <= last_a_q;
  end

  logic signed [26:0] sums_q [3];
  logic               last_c_q;
  logic               sum_clk;

  pcu_icg u_sum_icg (
    .clk     (clk),
    .en      ((advance && step_b_q) || !rst_n),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  logic [26:0] addend [3];
  logic [26:0] folded [3][2];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      addend[channel] = first_b_q ? 27'd0 : sums_q[channel];
      folded[channel][0] = rows_b_q[channel][0] ^ rows_b_q[channel][1] ^ addend[channel];
      folded[channel][1] = ((rows_b_q[channel][0] & rows_b_q[channel][1])
                          | (rows_b_q[channel][0] & addend[channel])
                          | (rows_b_q[channel][1] & addend[channel])) << 1;
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      sums_q[channel] <= $signed(folded[channel][0] + folded[channel][1]);
    end
    last_c_q <= last_b_q;
  end

  // ---------------------------------------------------------------------------
  // SH accumulator: sums to FP16, S * 2^-14 rounded to nearest even
  // ---------------------------------------------------------------------------
  logic        step_c_q;
  logic        step_d_q;
  logic [25:0] magnitude_d_q [3];
  logic        negative_d_q [3];
  logic        convert_clk;

  pcu_icg u_convert_icg (
    .clk     (clk),
    .en      ((advance && step_c_q && last_c_q) || !rst_n),
    .test_en (test_en),
    .gclk    (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      negative_d_q[channel] <= sums_q[channel][26];
      magnitude_d_q[channel] <= sums_q[channel][26] ? 26'(-sums_q[channel]) : 26'(sums_q[channel]);
    end
  end

  logic [4:0]  top [3];
  logic [25:0] normalized [3];
  logic [10:0] significand_e_q [3];
  logic        round_e_q [3];
  logic        sticky_e_q [3];
  logic [4:0]  top_e_q [3];
  logic        zero_e_q [3];
  logic        negative_e_q [3];
  logic        normalize_clk;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      top[channel] = '0;
      for (int i = 0; i < 26; i++) begin
        if (magnitude_d_q[channel][i]) begin
          top[channel] = 5'(i);
        end
      end
      normalized[channel] = magnitude_d_q[channel] << (5'd25 - top[channel]);
    end
  end

  pcu_icg u_normalize_icg (
    .clk     (clk),
    .en      ((advance && step_d_q) || !rst_n),
    .test_en (test_en),
    .gclk    (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      significand_e_q[channel] <= normalized[channel][25:15];
      round_e_q[channel] <= normalized[channel][14];
      sticky_e_q[channel] <= |normalized[channel][13:0];
      top_e_q[channel] <= top[channel];
      zero_e_q[channel] <= (magnitude_d_q[channel] == 26'd0);
      negative_e_q[channel] <= negative_d_q[channel];
    end
  end

  // Leading one at bit t gives exponent t - 14, field t + 1.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [11:0] rounded;
      logic [4:0]  field;
      rounded = {1'b0, significand_e_q[channel]}
              + {11'd0, round_e_q[channel] && (sticky_e_q[channel] || significand_e_q[channel][0])};
      field = top_e_q[channel] + 5'd1 + (rounded[11] ? 5'd1 : 5'd0);
      if (zero_e_q[channel]) begin
        sh_values[16*channel +: 16] = 16'h0000;
      end else begin
        sh_values[16*channel +: 16] = {negative_e_q[channel], field,
                                       rounded[11] ? 10'd0 : rounded[9:0]};
      end
    end
    sh_values[63:48] = scale_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_a_q <= 1'b0;
      step_b_q <= 1'b0;
      step_c_q <= 1'b0;
      step_d_q <= 1'b0;
    end else if (advance) begin
      step_a_q <= mac_valid;
      step_b_q <= step_a_q;
      step_c_q <= step_b_q;
      step_d_q <= step_c_q && last_c_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Radius: ceil(3 sqrt(lambda)) = isqrt(K - 1) + 1 with K = ceil(9 lambda)
  // ---------------------------------------------------------------------------
  // This unit runs on every cycle after its start, so a stall of the array
  // only makes its result wait.
  logic [15:0]        lambda_q;
  logic [15:0]        u_q;
  logic [15:0]        v_q;
  logic [3:0]         radius_count_q;
  logic               radius_clk;

  pcu_icg u_radius_icg (
    .clk     (clk),
    .en      (radius_event || !rst_n),
    .test_en (test_en),
    .gclk    (radius_clk)
  );

  always_ff @(posedge radius_clk) begin
    lambda_q <= radius_taps[15:0];
    u_q <= radius_taps[31:16];
    v_q <= radius_taps[47:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radius_count_q <= '0;
    end else if (radius_event) begin
      radius_count_q <= 4'd1;
    end else if (radius_count_q != 4'd0) begin
      radius_count_q <= (radius_count_q == 4'd13) ? 4'd0 : radius_count_q + 4'd1;
    end
  end

  logic [14:0] nine_man;
  logic [19:0] ceiling;
  logic [24:0] lost_mask;

  always_comb begin
    nine_man = {1'b0, 1'b1, lambda_q[9:0], 3'b0} + {4'b0, 1'b1, lambda_q[9:0]};
    lost_mask = '0;
    if (lambda_q[15] || lambda_q[14:10] == 5'd0) begin
      ceiling = 20'd0;
    end else if (lambda_q[14:10] >= 5'd25) begin
      ceiling = 20'(nine_man) << (lambda_q[14:10] - 5'd25);
    end else begin
      lost_mask = (25'd1 << (5'd25 - lambda_q[14:10])) - 25'd1;
      ceiling = 20'(nine_man >> (5'd25 - lambda_q[14:10]))
              + 20'(|(25'(nine_man) & lost_mask));
    end
  end

  logic [19:0]        operand_q;
  logic               empty_q;
  logic signed [17:0] left_q;
  logic signed [17:0] top_q;
  logic [9:0]         root_q;
  logic [11:0]        remainder_q;
  logic [11:0]        trial;
  logic [13:0]        shifted;
  logic [3:0]         digit;
  logic               work_clk;

  // Digit by digit square root of K - 1, one result bit a cycle (counts 2 to 11)
  always_comb begin
    digit = 4'd11 - radius_count_q;
    shifted = {remainder_q, operand_q[2*digit+1 -: 2]};
    trial = {root_q, 2'b01};
  end

  pcu_icg u_work_icg (
    .clk     (clk),
    .en      ((radius_count_q != 4'd0) || !rst_n),
    .test_en (test_en),
    .gclk    (work_clk)
  );

  logic [15:0] radius_q;
  logic        keep_q;

  always_ff @(posedge work_clk) begin
    if (radius_count_q == 4'd1) begin
      operand_q <= ceiling - 20'd1;
      empty_q <= (ceiling == 20'd0);
      left_q <= floor_int(u_q);
      top_q <= floor_int(v_q);
      root_q <= '0;
      remainder_q <= '0;
    end else if (radius_count_q <= 4'd11) begin
      if (shifted >= 14'(trial)) begin
        remainder_q <= 12'(shifted - 14'(trial));
        root_q <= {root_q[8:0], 1'b1};
      end else begin
        remainder_q <= 12'(shifted);
        root_q <= {root_q[8:0], 1'b0};
      end
    end else if (radius_count_q == 4'd12) begin
      radius_q <= empty_q ? 16'd0 : 16'(root_q) + 16'd1;
    end else begin
      keep_q <= !((left_q + $signed({2'b0, radius_q}) < 0)
               || (left_q - $signed({2'b0, radius_q}) >= floor_int(width))
               || (top_q + $signed({2'b0, radius_q}) < 0)
               || (top_q - $signed({2'b0, radius_q}) >= floor_int(height)));
    end
  end

  // ---------------------------------------------------------------------------
  // Survivor output and credits
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] clamp_unit(input logic [15:0] x);
    if (x[15] || x[14:10] == 5'd0) begin
      return 16'h0000;
    end
    if (x[14:0] > 15'h3C00) begin
      return 16'h3C00;
    end
    return x;
  endfunction

  logic       sv_credit_q;
  logic [2:0] credits_q;
  logic [2:0] credits_next;
  logic       keep_hold_q;
  logic       sending;

  always_comb begin
    sending = (out0_event && keep_q) || (out1_event && keep_hold_q);
    credits_next = credits_q + 3'(sv_credit_q) - 3'(sending);
    out_ready_next = (credits_next >= 3'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_credit_q <= 1'b0;
      credits_q <= 3'(pcu_pkg::SV_CREDITS);
      sv_valid <= 1'b0;
      sv_last <= 1'b0;
      keep_hold_q <= 1'b0;
    end else begin
      sv_credit_q <= sv_credit;
      credits_q <= credits_next;
      sv_valid <= sending;
      sv_last <= out1_event && keep_hold_q;
      if (out0_event) begin
        keep_hold_q <= keep_q;
      end
    end
  end

  logic sv_clk;

  pcu_icg u_sv_icg (
    .clk     (clk),
    .en      (sending || !rst_n),
    .test_en (test_en),
    .gclk    (sv_clk)
  );

  always_ff @(posedge sv_clk) begin
    if (out0_event) begin
      sv_data <= {out0_taps[111:96], out0_taps[95:48], radius_q, out0_taps[47:0]};
    end else begin
      sv_data <= {61'd0, 3'd0, out1_taps[63:48], clamp_unit(out1_taps[47:32]),
                  clamp_unit(out1_taps[31:16]), clamp_unit(out1_taps[15:0])};
    end
  end

  assign busy = (credits_q != 3'(pcu_pkg::SV_CREDITS)) || sv_valid || (radius_count_q != 4'd0);

endmodule
