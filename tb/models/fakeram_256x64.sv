// =============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 SRAM macro
// =============================================================================
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] memory [0:255];
  string instance_path;

  initial instance_path = $sformatf("%m");

  // Access
  // An unknown write enable or address corrupts the whole array, as the kit's
  // model does. A write replaces the word and leaves rd_out as it was.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= with_fault(memory[addr_in]);
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

  // Stuck bit
  function automatic logic [63:0] with_fault(logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (pcu_fault_pkg::path_matches(instance_path)) begin
      result[pcu_fault_pkg::fault_bit] = pcu_fault_pkg::fault_value;
    end
    return result;
  endfunction

endmodule
