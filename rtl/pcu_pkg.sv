// =============================================================================
// pcu_pkg.sv : shared widths, codes and register addresses
// =============================================================================
package pcu_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES          = 8;
  localparam int FIFO_DEPTH     = 64;
  localparam int SV_CREDITS     = 4;
  localparam int LINK_CREDITS   = 16;
  localparam int DRAIN_QUIET    = 16;
  localparam int CAMERA_WORDS   = 32;
  localparam int MACROS_PER_LANE = 12;

  // ---------------------------------------------------------------------------
  // Record stream kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_TWO_RECORDS = 2'd0;
  localparam logic [1:0] KIND_ONE_RECORD  = 2'd1;
  localparam logic [1:0] KIND_CODEBOOK    = 2'd2;
  localparam logic [1:0] KIND_FRAME_END   = 2'd3;

  // ---------------------------------------------------------------------------
  // Response beats
  // ---------------------------------------------------------------------------
  localparam logic [1:0] BEAT_COV = 2'd0;
  localparam logic [1:0] BEAT_SH0 = 2'd1;
  localparam logic [1:0] BEAT_SH1 = 2'd2;
  localparam logic [1:0] BEAT_SH2 = 2'd3;

  // ---------------------------------------------------------------------------
  // Camera word indices
  // ---------------------------------------------------------------------------
  localparam int CAM_R00         = 0;
  localparam int CAM_T0          = 9;
  localparam int CAM_FX          = 12;
  localparam int CAM_FY          = 13;
  localparam int CAM_CX          = 14;
  localparam int CAM_CY          = 15;
  localparam int CAM_PX          = 16;
  localparam int CAM_NEAR        = 19;
  localparam int CAM_LIM_X       = 20;
  localparam int CAM_LIM_Y       = 21;
  localparam int CAM_WIDTH       = 22;
  localparam int CAM_HEIGHT      = 23;
  localparam int CAM_OPACITY_MIN = 24;

  // ---------------------------------------------------------------------------
  // APB register addresses
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_THRESH    = 12'h00C;
  localparam logic [11:0] REG_LAT_MAX   = 12'h010;
  localparam logic [11:0] REG_FRAMES    = 12'h014;
  localparam logic [11:0] REG_RECORDS   = 12'h018;
  localparam logic [11:0] REG_SURVIVORS = 12'h01C;
  localparam logic [11:0] REG_COMMITS   = 12'h020;
  localparam logic [11:0] REG_CAM_BASE  = 12'h100;

  localparam logic [31:0] ID_VALUE      = 32'h5043_0100;

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  IR_BYPASS     = 4'b1111;
  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST      = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1B05_C001;
  localparam int          MBIST_DR_BITS = 98;

endpackage
