// =============================================================================
// tb_tap_power_up.sv : top-level bench from a TAP power-up state
// =============================================================================
`timescale 1ns/1ps

module tb_tap_power_up;

  // State codes of jtag_tap
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;

  localparam logic [3:0] IR_MBIST = 4'b1000;

  bosham_pcu_tb u_bench ();

  // The TAP powers up with the MBIST instruction, ones in its shift register
  // and the start bit clear, in the state that +tap_state names. Nothing
  // clocks these flops until the bench starts TCK, which is after time 0.
  initial begin
    string      name;
    logic [3:0] state;
    name = "exit1_dr";
    void'($value$plusargs("tap_state=%s", name));
    case (name)
      "exit1_dr": state = EXIT1_DR;
      "exit2_dr": state = EXIT2_DR;
      "shift_dr": state = SHIFT_DR;
      "pause_dr": state = PAUSE_DR;
      default: begin
        $display("ERROR: +tap_state=%s is not exit1_dr, exit2_dr, shift_dr or pause_dr", name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    u_bench.dut.u_tap.state      = state;
    u_bench.dut.u_tap.ir         = IR_MBIST;
    u_bench.dut.u_tap.dr_shift   = '1;
    u_bench.dut.u_tap.bist_start = 1'b0;
    $display("TAP powers up in %s with the MBIST instruction", name);
  end

endmodule
