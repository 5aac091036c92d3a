// =============================================================================
// lane_core.sv : lane arithmetic core and camera registers
// =============================================================================
module lane_core #(
  parameter int FMA_UNITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,

  input  logic         cf_valid,
  input  logic [5:0]   cf_addr,
  input  logic [31:0]  cf_data,

  output logic         lq_valid,
  output logic         lq_sh,
  output logic [11:0]  lq_index,

  input  logic         rr_valid,
  input  logic [1:0]   rr_beat,
  input  logic [127:0] rr_data,

  output logic         sv_valid,
  output logic         sv_last,
  output logic [127:0] sv_data,
  input  logic         sv_credit,

  output logic         busy,
  output logic [3:0]   lat_max
);

  localparam int CAMERA_USED = 25;

  // ---------------------------------------------------------------------------
  // Camera registers
  // ---------------------------------------------------------------------------
  logic        cf_valid_q;
  logic [5:0]  cf_addr_q;
  logic [15:0] cf_data_q;
  logic        cf_clk;

  pcu_icg u_cf_icg (
    .clk     (clk),
    .en      (cf_valid || !rst_n),
    .test_en (test_en),
    .gclk    (cf_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_valid_q <= 1'b0;
    end else begin
      cf_valid_q <= cf_valid;
    end
  end

  // Bits 31:16 of a camera word are unused by the lanes.
  always_ff @(posedge cf_clk) begin
    cf_addr_q <= cf_addr;
    cf_data_q <= cf_data[15:0];
  end

  logic [CAMERA_USED*16-1:0] camera;

  for (genvar i = 0; i < CAMERA_USED; i++) begin : g_camera
    logic        write;
    logic        gclk;
    logic [15:0] word_q;

    assign write = cf_valid_q && (cf_addr_q == 6'(i));

    pcu_icg u_icg (
      .clk     (clk),
      .en      (write || !rst_n),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= cf_data_q;
      end
    end

    assign camera[16*i +: 16] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic             rec_go;
  logic             start;
  logic [2*96-1:0]  cov_words;
  logic [2*376-1:0] sh_words;
  logic [7:0]       present_next;
  logic             request_busy_next;
  logic             out_ready_next;
  logic             issue_event;
  logic [5*16-1:0]  decide_taps;
  logic             issue_parity;
  logic [2*16-1:0]  issue_taps;
  logic             cull;
  logic             release_event;
  logic             release_parity;
  logic             radius_event;
  logic [3*16-1:0]  radius_taps;
  logic             out0_event;
  logic [7*16-1:0]  out0_taps;
  logic             out1_event;
  logic [4*16-1:0]  out1_taps;
  logic             advance;
  logic             mac_valid;
  logic [14:0]      mac_step;
  logic             mac_parity;
  logic [2*16-1:0]  mac_operands;
  logic [4*16-1:0]  sh_values;
  logic             array_busy;
  logic             precull_busy;
  logic             post_busy;

  lane_precull u_precull (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .rec_go            (rec_go),
    .start             (start),
    .opacity_min       (camera[16*pcu_pkg::CAM_OPACITY_MIN +: 16]),
    .near              (camera[16*pcu_pkg::CAM_NEAR +: 16]),
    .decide_taps       (decide_taps),
    .cull              (cull),
    .issue_event       (issue_event),
    .issue_parity      (issue_parity),
    .issue_taps        (issue_taps),
    .release_event     (release_event),
    .release_parity    (release_parity),
    .lq_valid          (lq_valid),
    .lq_sh             (lq_sh),
    .lq_index          (lq_index),
    .rr_valid          (rr_valid),
    .rr_beat           (rr_beat),
    .rr_data           (rr_data),
    .cov_words         (cov_words),
    .sh_words          (sh_words),
    .present_next      (present_next),
    .request_busy_next (request_busy_next),
    .lat_max           (lat_max),
    .busy              (precull_busy)
  );

  fma_array #(
    .FMA_UNITS (FMA_UNITS)
  ) u_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .rec_go            (rec_go),
    .rec_data          (rec_data),
    .start             (start),
    .camera            (camera),
    .cov_words         (cov_words),
    .present_next      (present_next),
    .request_busy_next (request_busy_next),
    .out_ready_next    (out_ready_next),
    .decide_taps       (decide_taps),
    .issue_event       (issue_event),
    .issue_parity      (issue_parity),
    .issue_taps        (issue_taps),
    .cull              (cull),
    .release_event     (release_event),
    .release_parity    (release_parity),
    .radius_event      (radius_event),
    .radius_taps       (radius_taps),
    .out0_event        (out0_event),
    .out0_taps         (out0_taps),
    .out1_event        (out1_event),
    .out1_taps         (out1_taps),
    .advance           (advance),
    .mac_valid         (mac_valid),
    .mac_step          (mac_step),
    .mac_parity        (mac_parity),
    .mac_operands      (mac_operands),
    .sh_values         (sh_values),
    .busy              (array_busy)
  );

  lane_post #(
    .FMA_UNITS (FMA_UNITS)
  ) u_post (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .advance        (advance),
    .mac_valid      (mac_valid),
    .mac_step       (mac_step),
    .mac_parity     (mac_parity),
    .mac_operands   (mac_operands),
    .sh_words       (sh_words),
    .sh_values      (sh_values),
    .radius_event   (radius_event),
    .radius_taps    (radius_taps),
    .width          (camera[16*pcu_pkg::CAM_WIDTH +: 16]),
    .height         (camera[16*pcu_pkg::CAM_HEIGHT +: 16]),
    .out0_event     (out0_event),
    .out0_taps      (out0_taps),
    .out1_event     (out1_event),
    .out1_taps      (out1_taps),
    .out_ready_next (out_ready_next),
    .sv_valid       (sv_valid),
    .sv_last        (sv_last),
    .sv_data        (sv_data),
    .sv_credit      (sv_credit),
    .busy           (post_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= array_busy || precull_busy || post_busy || rec_valid;
    end
  end

endmodule
