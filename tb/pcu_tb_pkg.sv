// =============================================================================
// pcu_tb_pkg.sv : testbench constants and program codes
// =============================================================================
package pcu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes of the vector files
  // ---------------------------------------------------------------------------
  localparam int MAX_OPS       = 4096;
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_EXPECT    = 16384;
  localparam int MAX_CAM_WORDS = 4096;
  localparam int MAX_FRAMES    = 1024;
  localparam int TAGS          = 65536;

  localparam logic [7:0]  VECTOR_MAGIC   = 8'hA5;
  localparam logic [15:0] VECTOR_VERSION = 16'd4;

  // ---------------------------------------------------------------------------
  // Program codes, one 64-bit word each: {code[7:0], a[15:0], b[39:0]}
  // ---------------------------------------------------------------------------
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_BEATS        = 8'h01;  // a gap, b {start[19:0], count[19:0]}
  localparam logic [7:0] OP_WAIT_QUIET   = 8'h02;  // b timeout in cycles
  localparam logic [7:0] OP_CYCLES       = 8'h03;  // b cycles
  localparam logic [7:0] OP_STAGE        = 8'h04;  // a 1 writes word 24 through THRESH, b set
  localparam logic [7:0] OP_COMMIT       = 8'h05;  // a 1 waits for COMMIT_PENDING to clear
  localparam logic [7:0] OP_LINK         = 8'h06;  // a mode, b parameter
  localparam logic [7:0] OP_SNAP_CHECK   = 8'h07;
  localparam logic [7:0] OP_CALL         = 8'h08;  // a procedure, b argument
  localparam logic [7:0] OP_SELECT       = 8'h09;  // a ops taken when copied, b ops otherwise
  localparam logic [7:0] OP_RST_ASSERT   = 8'h0A;  // a resets, b cycles before assertion
  localparam logic [7:0] OP_RST_RELEASE  = 8'h0B;  // a resets, b cycles beyond the minimum
  localparam logic [7:0] OP_CREDITS_USED = 8'h0C;  // b timeout in cycles
  localparam logic [7:0] OP_TAP_NOISE    = 8'h0D;  // a 1 on, 0 off
  localparam logic [7:0] OP_FAULT        = 8'h0E;  // a lane (8 every lane, all ones clears), b {macro, bit, value}
  localparam logic [7:0] OP_WINDOW       = 8'h0F;  // a window, b 0 start, 1 stop
  localparam logic [7:0] OP_MEASURE      = 8'h10;  // b {first[19:0], last[19:0]} survivor counts
  localparam logic [7:0] OP_LATENCY      = 8'h11;  // a check, as below

  // Resets named by OP_RST_*
  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;

  // Link receiver modes
  localparam int LINK_PROMPT = 0;  // credit back after b cycles
  localparam int LINK_HOLD   = 1;  // keep every credit
  localparam int LINK_RANDOM = 2;  // credit back after 0 to b cycles

  // Latency checks
  localparam int LATENCY_BOUND = 0;  // uncontended figure
  localparam int LATENCY_KEEP  = 1;  // above it, and kept
  localparam int LATENCY_SAME  = 2;  // equal to the kept value

  // Measurement windows
  localparam int WINDOW_FULLLOAD = 0;
  localparam int WINDOW_QUARTER  = 1;
  localparam int WINDOW_IDLE     = 2;

  // Procedures
  localparam int PROC_APB_ERRORS        = 1;
  localparam int PROC_APB_PENDING       = 2;   // staging errors while the core holds a request
  localparam int PROC_APB_RESET_COMMIT  = 3;   // b offset in apb_clk cycles
  localparam int PROC_CORE_RESET_COMMIT = 4;   // b offset in apb_clk cycles
  localparam int PROC_APB_FIRST         = 5;   // accesses right after apb_rst_n ends
  localparam int PROC_APB_BACKGROUND    = 6;   // b 1 starts, 0 stops
  localparam int PROC_TAP_BASIC         = 7;
  localparam int PROC_TAP_RESET         = 8;
  localparam int PROC_MBIST_START       = 9;   // b as below
  localparam int PROC_MBIST_FINISH      = 10;  // b {lane, 3'b0, every lane, macro plus one}, 0 for none
  localparam int PROC_START_HELD        = 11;  // rst_n with the start bit at 1 and TCK stopped
  localparam int PROC_MBIST_IDLE        = 12;  // no march requested or run
  localparam int PROC_SNAP_TWICE        = 13;
  localparam int PROC_MBIST_HOLD_START  = 14;  // start bit written 1 during a march
  localparam int PROC_MBIST_CLEARED     = 15;  // results after rst_n in a march
  localparam int PROC_SNAP_RESET        = 16;  // b {core, offset[7:0]}, else apb_rst_n
  localparam int PROC_START_RESET       = 17;  // b offset in clk cycles after Update-DR
  localparam int PROC_APB_RESET_HELD    = 18;  // b clk cycles from the commit, in a held drain
  localparam int PROC_CORE_RESET_VALID  = 19;  // b {percent[7:0], held beat[19:0]}
  localparam int PROC_APB_RESET_ACCESS  = 20;  // b {target[3:0], percent[7:0]}
  localparam int PROC_TAP_RESET_STATES  = 21;  // b TMS-high edges of each reset
  localparam int PROC_MBIST_LOADED      = 22;  // start with every lane's FIFO full
  localparam int PROC_RECORDS_JUDGED    = 23;  // codebooks loaded again after a march
  localparam int PROC_RESULT_RESET      = 24;  // b {lead[7:0], as PROC_MBIST_FINISH[15:0]}
  localparam int PROC_TAP_POWER_UP      = 25;  // TAP reset as +tap_reset gives
  localparam int PROC_START_PAUSED      = 26;  // rst_n with a start scan in Pause-DR

  // PROC_APB_RESET_ACCESS targets, the write whose access phase is cut
  localparam int ACCESS_STAGING = 0;  // a reserved staging word
  localparam int ACCESS_COMMIT  = 1;  // CTRL.COMMIT
  localparam int ACCESS_SNAP    = 2;  // CTRL.SNAP

  // PROC_MBIST_START arguments
  localparam int START_CREDITS_HELD = 1;  // the drain waits for link credits
  localparam int START_TAP_RESET    = 2;  // TMS high from Update-DR to the end of the march

  // Expectation kinds
  localparam logic [3:0] EXPECT_NONE    = 4'd0;
  localparam logic [3:0] EXPECT_SURVIVE = 4'd1;
  localparam logic [3:0] EXPECT_CULL    = 4'd2;
  localparam logic [3:0] EXPECT_FREE    = 4'd3;

  // ---------------------------------------------------------------------------
  // Register map and identifiers
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_THRESH    = 12'h00C;
  localparam logic [11:0] ADDR_LAT_MAX   = 12'h010;
  localparam logic [11:0] ADDR_FRAMES    = 12'h014;
  localparam logic [11:0] ADDR_RECORDS   = 12'h018;
  localparam logic [11:0] ADDR_SURVIVORS = 12'h01C;
  localparam logic [11:0] ADDR_COMMITS   = 12'h020;
  localparam logic [11:0] ADDR_CAM       = 12'h100;

  localparam logic [31:0] BLOCK_ID       = 32'h5043_0100;
  localparam logic [31:0] IDCODE         = 32'h1B05_C001;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_MBIST       = 4'b1000;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam int          MBIST_BITS     = 98;

  // ---------------------------------------------------------------------------
  // Timing rules
  // ---------------------------------------------------------------------------
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int RELEASE_EDGES     = 3;   // edges from a reset's rise to leaving reset
  localparam int LINK_CREDITS      = 16;
  localparam int LOOKUP_LATENCY    = 9;
  localparam int LOOKUP_BOUND      = 9;

endpackage
