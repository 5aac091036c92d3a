// =============================================================================
// lane_sfu.sv : reciprocal and root seeds, input clamps
// =============================================================================
module lane_sfu
  import lane_sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        issue,
  input  logic [1:0]  function_code,
  input  logic [15:0] x,
  output logic [15:0] seed,
  output logic [15:0] clamped
);

  // ---------------------------------------------------------------------------
  // Stage 1: canonical input and clamps
  // ---------------------------------------------------------------------------
  logic [15:0] canonical;
  logic        below_min;
  logic [15:0] input_value;

  always_comb begin
    if (x[14:10] == 5'd0) begin
      canonical = 16'h0000;
    end else if (x[14:10] == 5'd31) begin
      canonical = {x[15], 15'h7BFF};
    end else begin
      canonical = x;
    end
    below_min = canonical[15] || (canonical[14:0] < Q_MIN[14:0]);
    if (function_code == 2'(SFU_RSQC) && below_min) begin
      input_value = Q_MIN;
    end else if (function_code == 2'(SFU_MAX0) && canonical[15]) begin
      input_value = 16'h0000;
    end else begin
      input_value = canonical;
    end
  end

  logic [15:0] value_q;
  logic        root_q;
  logic        gclk;

  pcu_icg u_icg (
    .clk     (clk),
    .en      (issue || !rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    value_q <= input_value;
    root_q <= (function_code != 2'(SFU_RCP));
  end

  assign clamped = value_q;

  // ---------------------------------------------------------------------------
  // Stage 2: table and exponent
  // ---------------------------------------------------------------------------
  logic [4:0]        exponent;
  logic [5:0]        index;
  logic signed [6:0] half_exponent;

  // For 1/x the result exponent field is 29 - e, below 1 it flushes to zero.
  // For 1/sqrt(x) it is 14 - floor((e - 15) / 2), always a normal number.
  always_comb begin
    exponent = value_q[14:10];
    index = value_q[9:4];
    half_exponent = ($signed({2'b0, exponent}) - 7'sd15) >>> 1;
    if (exponent == 5'd0) begin
      seed = 16'h7BFF;
    end else if (root_q) begin
      seed = {1'b0, 5'(7'sd14 - half_exponent), RSQ_TABLE_T[16 * (64 * int'(!exponent[0]) + int'(index)) +: 10]};
    end else if (exponent >= 5'd29) begin
      seed = 16'h0000;
    end else begin
      seed = {value_q[15], 5'd29 - exponent, RCP_TABLE_T[16 * int'(index) +: 10]};
    end
  end

endmodule
