// =============================================================================
// fma_unit_tb.sv : fma_unit against the FP16 model vectors
// =============================================================================
module fma_unit_tb;

  localparam int COUNT   = 100000;
  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        issue = 1'b0;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic        negate_product;
  logic        negate_addend;
  logic [4:0]  scale;
  logic [15:0] result;
  logic [71:0] vectors [COUNT];
  string       path = "tests/cases/arith/fma_vectors.hex";
  int          errors = 0;
  int          checked = 0;

  always #1 clk = !clk;

  fma_unit u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .advance        (1'b1),
    .issue          (issue),
    .a              (a),
    .b              (b),
    .c              (c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .scale          (scale),
    .result         (result)
  );

  // Expected results, delayed by the pipeline (result five cycles after issue)
  logic [15:0] expected [LATENCY];
  logic        pending [LATENCY];

  initial begin
    void'($value$plusargs("vectors=%s", path));
    for (int i = 0; i < COUNT; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    if (vectors[COUNT - 1] == '1) begin
      $fatal(1, "vector file incomplete");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < COUNT + LATENCY; i++) begin
      @(negedge clk);
      if (pending[LATENCY - 1]) begin
        checked++;
        if (result !== expected[LATENCY - 1]) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch %0d: got %h expected %h", i - LATENCY, result, expected[LATENCY - 1]);
          end
        end
      end
      for (int k = LATENCY - 1; k > 0; k--) begin
        expected[k] = expected[k - 1];
        pending[k] = pending[k - 1];
      end
      if (i < COUNT) begin
        {a, b, c} = vectors[i][71:24];
        negate_product = vectors[i][23];
        negate_addend = vectors[i][22];
        scale = vectors[i][20:16];
        expected[0] = vectors[i][15:0];
        pending[0] = 1'b1;
        issue = 1'b1;
      end else begin
        pending[0] = 1'b0;
        issue = 1'b0;
      end
    end
    $display("fma_unit: %0d checked, %0d errors", checked, errors);
    if (errors == 0 && checked == COUNT) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
