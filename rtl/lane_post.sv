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
  input  logic [14:0]      mac_step,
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

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  localparam int WIDTH = 27;

  // Sklansky prefix adder
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    logic [WIDTH-1:0] sum;
    group_generate = x & y;
    group_propagate = x ^ y;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < WIDTH; i++) begin
        if ((i / span) % 2 == 1) begin
          next_generate[i] = group_generate[i]
                           | (group_propagate[i] & group_generate[(i / span) * span - 1]);
          next_propagate[i] = group_propagate[i] & group_propagate[(i / span) * span - 1];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    sum[0] = x[0] ^ y[0];
    for (int i = 1; i < WIDTH; i++) begin
      sum[i] = x[i] ^ y[i] ^ group_generate[i - 1];
    end
    return sum;
  endfunction

  // Magnitude of FP16 to integer: {fraction lost, integer part}
  function automatic logic [16:0] whole_part(input logic [15:0] x);
    logic [10:0] man;
    logic [4:0]  shift;
    man = {1'b1, x[9:0]};
    if (x[14:10] == 5'd0) begin
      return 17'd0;
    end
    if (x[14:10] == 5'd31) begin
      return {1'b0, 16'd65504};
    end
    if (x[14:10] >= 5'd25) begin
      return {1'b0, 16'(man) << (x[14:10] - 5'd25)};
    end
    shift = 5'd25 - x[14:10];
    return {|(man & ((11'd1 << shift) - 11'd1)), 16'(man >> shift)};
  endfunction

  // Signed floor from whole_part and the sign
  function automatic logic signed [16:0] floor_of(input logic [16:0] whole, input logic negative);
    if (negative) begin
      return -$signed({1'b0, whole[15:0]}) - 17'(whole[16]);
    end
    return $signed({1'b0, whole[15:0]});
  endfunction

  // |b| * 2^14 truncated toward zero, saturated to 15 bits
  function automatic logic [14:0] fixed_magnitude(input logic [15:0] x);
    logic [10:0] man;
    man = {1'b1, x[9:0]};
    if (x[14:10] == 5'd0) begin
      return 15'd0;
    end else if (x[14:10] >= 5'd16) begin
      return 15'h7FFF;
    end else if (x[14:10] >= 5'd11) begin
      return 15'(man) << (x[14:10] - 5'd11);
    end
    return 15'(man >> (5'd11 - x[14:10]));
  endfunction

  // Unsigned 15-bit magnitude times a signed 9-bit coefficient, as two rows:
  // bit 8 of the coefficient weighs -256, so its row is the complement plus one.
  function automatic logic [2*WIDTH-1:0] product_rows(input logic [14:0] value,
                                                      input logic [8:0] coefficient);
    logic [WIDTH-1:0] level [10];
    logic [WIDTH-1:0] sum_bits;
    logic [WIDTH-1:0] carry_bits;
    int               count;
    int               next;
    for (int i = 0; i < 8; i++) begin
      level[i] = coefficient[i] ? (WIDTH'(value) << i) : '0;
    end
    level[8] = coefficient[8] ? (~(WIDTH'(value)) << 8) : '0;
    level[9] = coefficient[8] ? (WIDTH'(1) << 8) : '0;
    count = 10;
    while (count > 2) begin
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

  // ---------------------------------------------------------------------------
  // SH accumulator: convert, select coefficients
  // ---------------------------------------------------------------------------
  // The basis sign moves onto the 9-bit coefficients, so the fixed-point
  // value needs no negation.
  logic [375:0] sh_entry;
  logic [14:0]  magnitude [LANES];
  logic [23:0]  bytes [LANES];
  logic [26:0]  coefficients [LANES];

  always_comb begin
    sh_entry = mac_parity ? sh_words[751:376] : sh_words[375:0];
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] = fixed_magnitude(mac_operands[16*lane +: 16]);
      bytes[lane] = '0;
      for (int step = 0; step < STEPS; step++) begin
        if (step * LANES + lane < BASIS_COUNT) begin
          bytes[lane] = bytes[lane]
                      | ({24{mac_step[step]}} & sh_entry[24 * (step * LANES + lane) +: 24]);
        end
      end
      for (int channel = 0; channel < 3; channel++) begin
        logic [8:0] value;
        value = {bytes[lane][8*channel + 7], bytes[lane][8*channel +: 8]};
        coefficients[lane][9*channel +: 9] = mac_operands[16*lane + 15] ? 9'(-value) : value;
      end
    end
  end

  logic        mac_in;
  logic        step_a_q;
  logic        first_a_q;
  logic        last_a_q;
  logic [14:0] magnitude_q [LANES];
  logic [26:0] coefficients_q [LANES];
  logic [15:0] scale_q;
  logic        step_clk;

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
      magnitude_q[lane] <= magnitude[lane];
      coefficients_q[lane] <= coefficients[lane];
    end
    first_a_q <= mac_step[0];
    last_a_q <= mac_step[STEPS-1];
    if (mac_step[STEPS-1]) begin
      scale_q <= sh_entry[375:360];
    end
  end

  // ---------------------------------------------------------------------------
  // SH accumulator: multiply, accumulate
  // ---------------------------------------------------------------------------
  logic                  step_b_q;
  logic                  first_b_q;
  logic                  last_b_q;
  logic [2:0][1:0][26:0] rows_b_q;
  logic [26:0]           lane_rows [3][4];
  logic [26:0]           channel_rows [3][2];
  logic                  product_clk;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane < LANES) begin
          {lane_rows[channel][2*lane+1], lane_rows[channel][2*lane]}
            = product_rows(magnitude_q[lane], coefficients_q[lane][9*channel +: 9]);
        end else begin
          lane_rows[channel][2*lane] = '0;
          lane_rows[channel][2*lane+1] = '0;
        end
      end
      if (LANES == 1) begin
        channel_rows[channel][0] = lane_rows[channel][0];
        channel_rows[channel][1] = lane_rows[channel][1];
      end else begin
        logic [26:0] partial [2];
        partial[0] = lane_rows[channel][0] ^ lane_rows[channel][1] ^ lane_rows[channel][2];
        partial[1] = ((lane_rows[channel][0] & lane_rows[channel][1])
                    | (lane_rows[channel][0] & lane_rows[channel][2])
                    | (lane_rows[channel][1] & lane_rows[channel][2])) << 1;
        channel_rows[channel][0] = partial[0] ^ partial[1] ^ lane_rows[channel][3];
        channel_rows[channel][1] = ((partial[0] & partial[1])
                                  | (partial[0] & lane_rows[channel][3])
                                  | (partial[1] & lane_rows[channel][3])) << 1;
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
      rows_b_q[channel] <= {channel_rows[channel][1], channel_rows[channel][0]};
    end
    first_b_q <= first_a_q;
    last_b_q <= last_a_q;
  end

  // The sums stay in carry-save form inside the loop; the carry-propagate
  // add follows the last step.
  logic [2:0][1:0][26:0] sums_q;
  logic                  last_c_q;
  logic                  sum_clk;
  logic [26:0]           carry_rows [3][2];
  logic [26:0]           folded [3][2];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [1:0][26:0] rows;
      logic [1:0][26:0] sums;
      rows = rows_b_q[channel];
      sums = sums_q[channel];
      carry_rows[channel][0] = first_b_q ? 27'd0 : sums[0];
      carry_rows[channel][1] = first_b_q ? 27'd0 : sums[1];
      folded[channel][0] = rows[0] ^ rows[1] ^ carry_rows[channel][0];
      folded[channel][1] = ((rows[0] & rows[1])
                          | (rows[0] & carry_rows[channel][0])
                          | (rows[1] & carry_rows[channel][0])) << 1;
    end
  end

  pcu_icg u_sum_icg (
    .clk     (clk),
    .en      ((advance && step_b_q) || !rst_n),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [1:0][26:0] sums;
      sums[0] = folded[channel][0] ^ folded[channel][1] ^ carry_rows[channel][1];
      sums[1] = ((folded[channel][0] & folded[channel][1])
              | (folded[channel][0] & carry_rows[channel][1])
              | (folded[channel][1] & carry_rows[channel][1])) << 1;
      sums_q[channel] <= sums;
    end
    last_c_q <= last_b_q;
  end

  // ---------------------------------------------------------------------------
  // SH accumulator: sums to FP16, S * 2^-14 rounded to nearest even
  // ---------------------------------------------------------------------------
  logic             step_c_q;
  logic             step_d_q;
  logic             step_e_q;
  logic [2:0][26:0] total_d_q;
  logic             total_clk;

  pcu_icg u_total_icg (
    .clk     (clk),
    .en      ((advance && step_c_q && last_c_q) || !rst_n),
    .test_en (test_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [1:0][26:0] sums;
      sums = sums_q[channel];
      total_d_q[channel] <= prefix_add(sums[0], sums[1]);
    end
  end

  logic [2:0][25:0] magnitude_d_q;
  logic [2:0]       negative_d_q;
  logic             convert_clk;

  pcu_icg u_convert_icg (
    .clk     (clk),
    .en      ((advance && step_d_q) || !rst_n),
    .test_en (test_en),
    .gclk    (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [26:0] total;
      total = total_d_q[channel];
      negative_d_q[channel] <= total[26];
      magnitude_d_q[channel] <= total[26] ? 26'(-total) : 26'(total);
    end
  end

  // Leading zeros by a tree over 32 bits
  logic [4:0]  zeros [3];
  logic        nonzero [3];
  logic [25:0] normalized [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [25:0] bits;
      logic        found [6][32];
      logic [4:0]  count [6][32];
      bits = magnitude_d_q[channel];
      for (int j = 0; j < 32; j++) begin
        found[0][j] = (j >= 6) ? bits[j - 6] : 1'b0;
        count[0][j] = '0;
      end
      for (int level = 1; level < 6; level++) begin
        for (int j = 0; j < 32; j++) begin
          found[level][j] = 1'b0;
          count[level][j] = '0;
        end
        for (int j = 0; j < (32 >> level); j++) begin
          found[level][j] = found[level-1][2*j+1] | found[level-1][2*j];
          count[level][j] = found[level-1][2*j+1] ? count[level-1][2*j+1]
                          : (count[level-1][2*j] | 5'(1 << (level - 1)));
        end
      end
      zeros[channel] = count[5][0];
      nonzero[channel] = found[5][0];
      normalized[channel] = magnitude_d_q[channel] << zeros[channel];
    end
  end

  logic [2:0][10:0] significand_e_q;
  logic [2:0]       round_e_q;
  logic [2:0]       sticky_e_q;
  logic [2:0][4:0]  field_e_q;
  logic [2:0]       zero_e_q;
  logic [2:0]       negative_e_q;
  logic             normalize_clk;

  pcu_icg u_normalize_icg (
    .clk     (clk),
    .en      ((advance && step_e_q) || !rst_n),
    .test_en (test_en),
    .gclk    (normalize_clk)
  );

  // Leading one at bit t gives exponent t - 14, field t + 1 = 26 - zeros.
  always_ff @(posedge normalize_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      significand_e_q[channel] <= normalized[channel][25:15];
      round_e_q[channel] <= normalized[channel][14];
      sticky_e_q[channel] <= |normalized[channel][13:0];
      field_e_q[channel] <= 5'd26 - zeros[channel];
      zero_e_q[channel] <= !nonzero[channel];
      negative_e_q[channel] <= negative_d_q[channel];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [10:0] significand;
      logic [11:0] rounded;
      significand = significand_e_q[channel];
      rounded = {1'b0, significand}
              + {11'd0, round_e_q[channel] && (sticky_e_q[channel] || significand[0])};
      if (zero_e_q[channel]) begin
        sh_values[16*channel +: 16] = 16'h0000;
      end else begin
        sh_values[16*channel +: 16] = {negative_e_q[channel], field_e_q[channel] + 5'(rounded[11]),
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
      step_e_q <= 1'b0;
    end else if (advance) begin
      step_a_q <= mac_valid;
      step_b_q <= step_a_q;
      step_c_q <= step_b_q;
      step_d_q <= step_c_q && last_c_q;
      step_e_q <= step_d_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Radius: ceil(3 sqrt(lambda)) = isqrt(K - 1) + 1 with K = ceil(9 lambda)
  // ---------------------------------------------------------------------------
  // With F = floor(9 lambda) and f set when 9 lambda has a fraction,
  // r = isqrt(F) + 1 when f or the root leaves a remainder, else isqrt(F),
  // which is 0 for lambda <= 0. Counts 1 and 2 prepare F and the floors,
  // counts 3 to 12 find one root bit each (count 3 also forms the screen
  // gaps), count 13 gives the radius and the verdict.
  //
  // The count moves only in cycles in which the array advances, so radius_q
  // and keep_q hold until the survivor leaves. At II 13 the next radius
  // starts one cycle before the current output, and an output stalled for
  // credits would otherwise find them overwritten.
  logic [15:0] lambda_q;
  logic [15:0] u_q;
  logic [15:0] v_q;
  logic [3:0]  radius_count_q;
  logic        radius_clk;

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
    end else if (advance && radius_count_q != 4'd0) begin
      radius_count_q <= (radius_count_q == 4'd13) ? 4'd0 : radius_count_q + 4'd1;
    end
  end

  logic [14:0] nine_man;
  logic [4:0]  lambda_exp;

  assign nine_man = {1'b0, 1'b1, lambda_q[9:0], 3'b0} + {4'b0, 1'b1, lambda_q[9:0]};
  assign lambda_exp = lambda_q[14:10];

  logic [14:0]        nine_q;
  logic [4:0]         nine_exp_q;
  logic               empty_q;
  logic [16:0]        left_whole_q;
  logic [16:0]        top_whole_q;
  logic [16:0]        width_whole_q;
  logic [16:0]        height_whole_q;
  logic [19:0]        operand_q;
  logic signed [16:0] left_q;
  logic signed [16:0] top_q;
  logic signed [17:0] right_gap_q;
  logic signed [17:0] bottom_gap_q;
  logic [9:0]         root_q;
  logic [11:0]        remainder_q;
  logic [19:0]        scaled;
  logic               fraction;
  logic [24:0]        lost_mask;
  logic               fraction_q;
  logic [13:0]        shifted;
  logic [11:0]        trial;
  logic               work_clk;

  always_comb begin
    lost_mask = (25'd1 << (5'd25 - nine_exp_q)) - 25'd1;
    if (empty_q) begin
      scaled = 20'd0;
      fraction = 1'b0;
    end else if (nine_exp_q >= 5'd25) begin
      scaled = 20'(nine_q) << (nine_exp_q - 5'd25);
      fraction = 1'b0;
    end else begin
      scaled = 20'(nine_q >> (5'd25 - nine_exp_q));
      fraction = |(25'(nine_q) & lost_mask);
    end
    shifted = {remainder_q, operand_q[19:18]};
    trial = {root_q, 2'b01};
  end

  pcu_icg u_work_icg (
    .clk     (clk),
    .en      ((advance && radius_count_q != 4'd0) || !rst_n),
    .test_en (test_en),
    .gclk    (work_clk)
  );

  // The verdict tests u + r < 0 as (floor(u) + root) < -up, and so on.
  logic               up;
  logic signed [18:0] left_sum;
  logic signed [18:0] top_sum;
  logic signed [18:0] right_sum;
  logic signed [18:0] bottom_sum;
  logic [15:0]        radius_q;
  logic               keep_q;

  always_comb begin
    up = fraction_q || (remainder_q != 12'd0);
    left_sum = 19'(left_q) + $signed({9'd0, root_q});
    top_sum = 19'(top_q) + $signed({9'd0, root_q});
    right_sum = right_gap_q - $signed({9'd0, root_q});
    bottom_sum = bottom_gap_q - $signed({9'd0, root_q});
  end

  always_ff @(posedge work_clk) begin
    if (radius_count_q == 4'd1) begin
      nine_q <= nine_man;
      nine_exp_q <= lambda_exp;
      empty_q <= lambda_q[15] || (lambda_exp == 5'd0);
      left_whole_q <= whole_part(u_q);
      top_whole_q <= whole_part(v_q);
      width_whole_q <= whole_part(width);
      height_whole_q <= whole_part(height);
    end else if (radius_count_q == 4'd2) begin
      operand_q <= scaled;
      fraction_q <= fraction;
      left_q <= floor_of(left_whole_q, u_q[15]);
      top_q <= floor_of(top_whole_q, v_q[15]);
      right_gap_q <= 18'(floor_of(width_whole_q, width[15]));
      bottom_gap_q <= 18'(floor_of(height_whole_q, height[15]));
      root_q <= '0;
      remainder_q <= '0;
    end else if (radius_count_q <= 4'd12) begin
      if (radius_count_q == 4'd3) begin
        right_gap_q <= left_q - right_gap_q;
        bottom_gap_q <= top_q - bottom_gap_q;
      end
      operand_q <= operand_q << 2;
      if (shifted >= 14'(trial)) begin
        remainder_q <= 12'(shifted - 14'(trial));
        root_q <= {root_q[8:0], 1'b1};
      end else begin
        remainder_q <= 12'(shifted);
        root_q <= {root_q[8:0], 1'b0};
      end
    end else begin
      radius_q <= 16'(root_q) + 16'(up);
      keep_q <= !((up ? left_sum < -19'sd1 : left_sum < 19'sd0)
                  || (up ? right_sum > 19'sd0 : right_sum >= 19'sd0)
                  || (up ? top_sum < -19'sd1 : top_sum < 19'sd0)
                  || (up ? bottom_sum > 19'sd0 : bottom_sum >= 19'sd0));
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
