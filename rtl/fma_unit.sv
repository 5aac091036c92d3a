// =============================================================================
// fma_unit.sv : six-stage FP16 fused multiply-add
// =============================================================================
module fma_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        advance,
  input  logic        issue,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  input  logic        negate_product,
  input  logic        negate_addend,
  input  logic [4:0]  scale,
  output logic [15:0] result
);

  // ---------------------------------------------------------------------------
  // Adder functions
  // ---------------------------------------------------------------------------
  localparam int WIDTH = 38;

  // Sklansky prefix carries of x + y, for carry-in 0 and 1.
  function automatic logic [2*WIDTH-1:0] prefix_sums(input logic [WIDTH-1:0] x,
                                                     input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    logic [WIDTH-1:0] sum_zero;
    logic [WIDTH-1:0] sum_one;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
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
    sum_zero[0] = propagate_bits[0];
    sum_one[0] = !propagate_bits[0];
    for (int i = 1; i < WIDTH; i++) begin
      sum_zero[i] = propagate_bits[i] ^ group_generate[i - 1];
      sum_one[i] = propagate_bits[i] ^ (group_generate[i - 1] | group_propagate[i - 1]);
    end
    return {sum_one, sum_zero};
  endfunction

  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] x,
                                                    input logic [WIDTH-1:0] y,
                                                    input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum_bits;
    logic [WIDTH-1:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valid bits
  // ---------------------------------------------------------------------------
  logic valid0_q;
  logic valid1_q;
  logic valid2_q;
  logic valid3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else if (advance) begin
      valid0_q <= issue;
      valid1_q <= valid0_q;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: operands
  // ---------------------------------------------------------------------------
  // The operand multiplexer in front leaves no room for the multiplier, so
  // the operands are registered first.
  logic [15:0] a_q;
  logic [15:0] b_q;
  logic [15:0] c_q;
  logic        negate_product_q;
  logic        negate_addend_q;
  logic [4:0]  scale_q;
  logic        gclk0;

  pcu_icg u_icg0 (
    .clk     (clk),
    .en      (issue || !rst_n),
    .test_en (test_en),
    .gclk    (gclk0)
  );

  always_ff @(posedge gclk0) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
    negate_product_q <= negate_product;
    negate_addend_q <= negate_addend;
    scale_q <= scale;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: decode, partial products to four rows, exponent sums
  // ---------------------------------------------------------------------------
  logic [4:0]  exp_a;
  logic [4:0]  exp_b;
  logic [4:0]  exp_c;
  logic [10:0] man_a;
  logic [10:0] man_b;
  logic [10:0] man_c;

  // Exponent field 31 reads as 65504, and field 0 as zero.
  always_comb begin
    exp_a = (a_q[14:10] == 5'd31) ? 5'd30 : a_q[14:10];
    exp_b = (b_q[14:10] == 5'd31) ? 5'd30 : b_q[14:10];
    exp_c = (c_q[14:10] == 5'd31) ? 5'd30 : c_q[14:10];
    man_a = (a_q[14:10] == 5'd0) ? 11'd0 : (a_q[14:10] == 5'd31) ? 11'h7FF : {1'b1, a_q[9:0]};
    man_b = (b_q[14:10] == 5'd0) ? 11'd0 : (b_q[14:10] == 5'd31) ? 11'h7FF : {1'b1, b_q[9:0]};
    man_c = (c_q[14:10] == 5'd0) ? 11'd0 : (c_q[14:10] == 5'd31) ? 11'h7FF : {1'b1, c_q[9:0]};
  end

  // Eleven rows reduce 11-8-6-4 here and 4-3-2 in stage 2.
  logic [WIDTH-1:0] rows [11];
  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      rows[i] = WIDTH'(man_a & {11{man_b[i]}}) << i;
    end
    for (int g = 0; g < 3; g++) begin
      {level1[2*g+1], level1[2*g]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[6] = rows[9];
    level1[7] = rows[10];
    for (int g = 0; g < 2; g++) begin
      {level2[2*g+1], level2[2*g]} = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = carry_save(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
  end

  // shift = ea + eb - ec + scale - 1 places the addend against the product;
  // ~ec supplies both the minus sign and the -1.
  logic [8:0]       exp_scale;
  logic [WIDTH-1:0] shift_rows [4];
  logic [WIDTH-1:0] product_rows1 [2];
  logic [8:0]       shift_raw;
  logic [8:0]       product_exp;

  always_comb begin
    exp_scale = {{4{scale_q[4]}}, scale_q};
    {shift_rows[1], shift_rows[0]} = carry_save(WIDTH'(exp_a), WIDTH'(exp_b),
                                                WIDTH'(~{4'b0, exp_c}));
    {shift_rows[3], shift_rows[2]} = carry_save(shift_rows[0], shift_rows[1], WIDTH'(exp_scale));
    shift_raw = 9'(prefix_sums(shift_rows[2], shift_rows[3]));
    {product_rows1[1], product_rows1[0]} = carry_save(WIDTH'(exp_a), WIDTH'(exp_b),
                                                      WIDTH'(exp_scale));
    product_exp = 9'(prefix_sums(product_rows1[0], product_rows1[1]));
  end

  logic [21:0] rows_q [4];
  logic [10:0] man_c_q;
  logic [4:0]  exp_c_q;
  logic [8:0]  shift_q;
  logic [8:0]  product_exp_q;
  logic        zero_p_q;
  logic        zero_c_q;
  logic        sign_p_q;
  logic        sign_c_q;
  logic        gclk1;

  pcu_icg u_icg1 (
    .clk     (clk),
    .en      ((valid0_q && advance) || !rst_n),
    .test_en (test_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk1) begin
    for (int i = 0; i < 4; i++) begin
      rows_q[i] <= level3[i][21:0];
    end
    man_c_q <= man_c;
    exp_c_q <= exp_c;
    shift_q <= shift_raw;
    product_exp_q <= product_exp;
    zero_p_q <= (a_q[14:10] == 5'd0) || (b_q[14:10] == 5'd0);
    zero_c_q <= (c_q[14:10] == 5'd0);
    sign_p_q <= a_q[15] ^ b_q[15] ^ negate_product_q;
    sign_c_q <= c_q[15] ^ negate_addend_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: finish the product rows, align and add in the addend
  // ---------------------------------------------------------------------------
  logic signed [8:0] shift_signed;
  logic              addend_leads;
  logic [5:0]        shift;
  logic signed [8:0] unit_exp;

  // The addend starts 14 places above the product (window bits 35:25) and
  // moves right by the shift. A larger addend is clamped at 0, where the
  // product lies below a quarter of its last place, so rounding is
  // unchanged; the window exponent then follows the addend.
  always_comb begin
    shift_signed = $signed(shift_q);
    addend_leads = (shift_signed < 0 || zero_p_q) && !zero_c_q;
    if (addend_leads || shift_signed < 0) begin
      shift = 6'd0;
    end else if (shift_signed > 9'sd36) begin
      shift = 6'd36;
    end else begin
      shift = shift_signed[5:0];
    end
    // Exponent field if the leading one lands on window bit 36
    if (addend_leads) begin
      unit_exp = $signed({4'b0, exp_c_q}) + 9'sd1;
    end else begin
      unit_exp = $signed(product_exp_q);
    end
  end

  logic [35:0] addend_window;
  logic [35:0] addend_shifted;
  logic [36:0] kept_mask;
  logic        addend_sticky;
  logic [35:0] addend_aligned;

  // Window bit 0 holds only the sticky OR of addend bits below the product.
  always_comb begin
    addend_window = {man_c_q, 25'd0};
    addend_shifted = addend_window >> shift;
    kept_mask = (37'd1 << (shift + 6'd1)) - 37'd1;
    addend_sticky = |(addend_window & kept_mask[35:0]);
    addend_aligned = {addend_shifted[35:1], addend_sticky};
  end

  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  always_comb begin
    {level4[1], level4[0]} = carry_save(WIDTH'(rows_q[0]), WIDTH'(rows_q[1]), WIDTH'(rows_q[2]));
    level4[2] = WIDTH'(rows_q[3]);
    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
  end

  // S0 = x + y and S1 = x + y + 1 share one prefix tree in stage 3. For a
  // subtraction x + y = P - A - 1, so S1 = P - A and, when that is
  // negative, ~S0 = A - P.
  logic             subtract;
  logic [WIDTH-1:0] addend_row;
  logic [WIDTH-1:0] x_row;
  logic [WIDTH-1:0] y_row;

  always_comb begin
    subtract = sign_p_q ^ sign_c_q;
    addend_row = subtract ? ~WIDTH'(addend_aligned) : WIDTH'(addend_aligned);
    {y_row, x_row} = carry_save(level5[0] << 1, level5[1] << 1, addend_row);
  end

  logic [WIDTH-1:0]  x_q;
  logic [WIDTH-1:0]  y_q;
  logic              subtract_q;
  logic              sign_p2_q;
  logic              sign_c2_q;
  logic signed [8:0] unit_exp_q;
  logic              gclk2;

  pcu_icg u_icg2 (
    .clk     (clk),
    .en      ((valid1_q && advance) || !rst_n),
    .test_en (test_en),
    .gclk    (gclk2)
  );

  always_ff @(posedge gclk2) begin
    x_q <= x_row;
    y_q <= y_row;
    subtract_q <= subtract;
    sign_p2_q <= sign_p_q;
    sign_c2_q <= sign_c_q;
    unit_exp_q <= unit_exp;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-propagate add
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] sum_zero;
  logic [WIDTH-1:0] sum_one;
  logic [36:0]      magnitude;
  logic             sign;

  always_comb begin
    {sum_one, sum_zero} = prefix_sums(x_q, y_q);
    if (!subtract_q) begin
      magnitude = sum_zero[36:0];
      sign = sign_p2_q;
    end else if (!sum_one[37]) begin
      magnitude = sum_one[36:0];
      sign = sign_p2_q;
    end else begin
      magnitude = ~sum_zero[36:0];
      sign = sign_c2_q;
    end
  end

  logic [36:0]       magnitude_q;
  logic              sign_q;
  logic signed [8:0] unit_exp3_q;
  logic              gclk3;

  pcu_icg u_icg3 (
    .clk     (clk),
    .en      ((valid2_q && advance) || !rst_n),
    .test_en (test_en),
    .gclk    (gclk3)
  );

  always_ff @(posedge gclk3) begin
    magnitude_q <= magnitude;
    sign_q <= sign;
    unit_exp3_q <= unit_exp_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: count leading zeros and normalize
  // ---------------------------------------------------------------------------
  logic [63:0] padded;
  logic        found [7][64];
  logic [5:0]  zeros [7][64];
  logic [36:0] normalized;
  logic [36:0] below_round;
  logic signed [8:0] exponent;

  always_comb begin
    padded = {magnitude_q, 27'd0};
    for (int j = 0; j < 64; j++) begin
      found[0][j] = padded[j];
      zeros[0][j] = 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int j = 0; j < 64; j++) begin
        found[level][j] = 1'b0;
        zeros[level][j] = 6'd0;
      end
      for (int j = 0; j < (64 >> level); j++) begin
        found[level][j] = found[level-1][2*j+1] | found[level-1][2*j];
        if (found[level-1][2*j+1]) begin
          zeros[level][j] = zeros[level-1][2*j+1];
        end else begin
          zeros[level][j] = zeros[level-1][2*j] | 6'(1 << (level - 1));
        end
      end
    end
    normalized = magnitude_q << zeros[6][0];
    // Bits that land below the round bit, found from the count so that the
    // sticky bit does not wait for the shift
    below_round = (zeros[6][0] < 6'd25) ? (37'd1 << (6'd25 - zeros[6][0])) - 37'd1 : 37'd0;
    exponent = unit_exp3_q - $signed({3'b0, zeros[6][0]});
  end

  logic [10:0]       significand_q;
  logic              round_q;
  logic              sticky_q;
  logic              zero_q;
  logic              sign3_q;
  logic [4:0]        field_q;
  logic              below_q;
  logic              at_bottom_q;
  logic              above_q;
  logic              at_top_q;
  logic              gclk4;

  pcu_icg u_icg4 (
    .clk     (clk),
    .en      ((valid3_q && advance) || !rst_n),
    .test_en (test_en),
    .gclk    (gclk4)
  );

  always_ff @(posedge gclk4) begin
    significand_q <= normalized[36:26];
    round_q <= normalized[25];
    sticky_q <= |(magnitude_q & below_round);
    zero_q <= !found[6][0];
    sign3_q <= sign_q;
    field_q <= exponent[4:0];
    below_q <= (exponent < 9'sd1);
    at_bottom_q <= (exponent == 9'sd0);
    above_q <= (exponent > 9'sd30);
    at_top_q <= (exponent == 9'sd30);
  end

  // ---------------------------------------------------------------------------
  // Stage 5: round to nearest even, flush and saturate
  // ---------------------------------------------------------------------------
  // The exponent field is compared in stage 4; a carry out of rounding can
  // lift a field of 0 into range or push a field of 30 over the top.
  logic [11:0] rounded;
  logic        carry;

  always_comb begin
    rounded = {1'b0, significand_q} + {11'd0, round_q && (sticky_q || significand_q[0])};
    carry = rounded[11];
    if (zero_q || (below_q && !(at_bottom_q && carry))) begin
      result = 16'h0000;
    end else if (above_q || (at_top_q && carry)) begin
      result = {sign3_q, 15'h7BFF};
    end else begin
      result = {sign3_q, field_q + 5'(carry), carry ? 10'd0 : rounded[9:0]};
    end
  end

endmodule
