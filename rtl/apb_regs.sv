// =============================================================================
// apb_regs.sv : APB registers, camera commit and counter snapshot
// =============================================================================
module apb_regs
  import pcu_pkg::*;
(
  input  logic            apb_clk,
  input  logic            apb_rst_n,
  input  logic            apb_rst_n_async,
  input  logic [11:0]     apb_paddr,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,

  input  logic [7:0][3:0] st_lat_max,
  input  logic [31:0]     records_total,
  input  logic [31:0]     survivors_total,
  input  logic [31:0]     frames_total,

  input  logic [4:0]      camera_index,
  output logic [31:0]     camera_word,
  output logic            camera_new,
  input  logic            camera_hold,
  input  logic            camera_taken
);

  localparam logic [9:0] WORD_ID        = REG_ID[11:2];
  localparam logic [9:0] WORD_CTRL      = REG_CTRL[11:2];
  localparam logic [9:0] WORD_STATUS    = REG_STATUS[11:2];
  localparam logic [9:0] WORD_THRESH    = REG_THRESH[11:2];
  localparam logic [9:0] WORD_LAT_MAX   = REG_LAT_MAX[11:2];
  localparam logic [9:0] WORD_FRAMES    = REG_FRAMES[11:2];
  localparam logic [9:0] WORD_RECORDS   = REG_RECORDS[11:2];
  localparam logic [9:0] WORD_SURVIVORS = REG_SURVIVORS[11:2];
  localparam logic [9:0] WORD_COMMITS   = REG_COMMITS[11:2];
  localparam logic [4:0] CAM_BLOCK      = REG_CAM_BASE[11:7];

  logic        commit_req;
  logic        commit_ack;
  logic        commit_ack_sync;
  logic        commit_pending;
  logic        snap_req;
  logic        snap_ack;
  logic        snap_ack_sync;
  logic        snap_pending;
  logic [31:0] staging [CAMERA_WORDS];

  // ===========================================================================
  // APB side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic [9:0] word;
  logic       aligned;
  logic       is_cam;
  logic       is_read_only;
  logic       is_staging;
  logic       is_known;
  logic       error;

  assign word    = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'd0;
  assign is_cam  = apb_paddr[11:7] == CAM_BLOCK;

  assign is_read_only = (word == WORD_ID)
                      | (word == WORD_STATUS)
                      | (word == WORD_LAT_MAX)
                      | (word == WORD_FRAMES)
                      | (word == WORD_RECORDS)
                      | (word == WORD_SURVIVORS)
                      | (word == WORD_COMMITS);

  assign is_staging = is_cam | (word == WORD_THRESH);
  assign is_known   = is_read_only | is_staging | (word == WORD_CTRL);

  always_comb begin
    error = 1'b0;
    if (!aligned || !is_known) begin
      error = 1'b1;
    end else if (apb_pwrite && is_read_only) begin
      error = 1'b1;
    end else if (apb_pwrite && is_staging && commit_pending) begin
      error = 1'b1;
    end else if (apb_pwrite && word == WORD_CTRL && apb_pwdata[0] && commit_pending) begin
      error = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [3:0]  snap_lat_apb;
  logic [31:0] snap_frames_apb;
  logic [31:0] snap_records_apb;
  logic [31:0] snap_survivors_apb;
  logic [31:0] snap_commits_apb;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_cam) begin
      read_value = staging[apb_paddr[6:2]];
    end else begin
      case (word)
        WORD_ID:        read_value = ID_VALUE;
        WORD_STATUS:    read_value = {30'd0, snap_pending, commit_pending};
        WORD_THRESH:    read_value = staging[CAM_OPACITY_MIN];
        WORD_LAT_MAX:   read_value = {28'd0, snap_lat_apb};
        WORD_FRAMES:    read_value = snap_frames_apb;
        WORD_RECORDS:   read_value = snap_records_apb;
        WORD_SURVIVORS: read_value = snap_survivors_apb;
        WORD_COMMITS:   read_value = snap_commits_apb;
        default:        read_value = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer registers
  // ---------------------------------------------------------------------------
  // A transfer is taken at the first edge with PSEL high, normally the end of
  // the setup phase, and read data and the error are registered there. PREADY
  // follows from that register and the write is done at the end of the access
  // phase, so a transfer has no wait state. A transfer whose setup phase fell
  // in reset is taken in its access phase and gets one wait state.
  logic       taken_q;
  logic       write_q;
  logic       error_q;
  logic [9:0] word_q;
  logic       take;
  logic       finish;
  logic       take_gclk;
  logic       write_ok;
  logic       write_held;
  logic       ready_sync_n;

  assign take   = apb_psel & ~taken_q;
  assign finish = apb_psel & apb_penable & taken_q;

  // The transfer bank is clocked in every cycle without a transfer held, so
  // that APB inputs reach only flops. Between transfers it follows the bus.
  pcu_icg u_take_icg (
    .clk     (apb_clk),
    .en      (~taken_q | ~apb_rst_n),
    .test_en (test_en),
    .gclk    (take_gclk)
  );

  always_ff @(posedge take_gclk) begin
    if (!apb_rst_n) begin
      write_q    <= 1'b0;
      error_q    <= 1'b0;
      word_q     <= 10'd0;
      apb_prdata <= 32'd0;
    end else begin
      write_q    <= apb_pwrite;
      error_q    <= error;
      word_q     <= word;
      apb_prdata <= (apb_pwrite | error) ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      taken_q     <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (take) begin
      taken_q     <= 1'b1;
      apb_pslverr <= error;
    end else if (finish || !apb_psel) begin
      taken_q     <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  assign write_ok   = finish & write_q & ~error_q;
  assign write_held = taken_q & write_q & ~error_q;

  // This copy of the APB reset synchronizer stands by the APB pins, so
  // apb_pready falls as soon as apb_rst_n is asserted.
  pcu_rst_sync u_ready_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n_async),
    .rst_n_sync  (ready_sync_n)
  );

  assign apb_pready = taken_q & ready_sync_n;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------
  // No reset, so that an APB reset leaves the staged camera as it was. For
  // the same reason these gates and the committed set's gate are not forced
  // on during reset. A held transfer is always in its access phase, so the
  // gates are enabled from the transfer registers alone, without PSEL or
  // PENABLE.
  for (genvar index = 0; index < CAMERA_WORDS; index++) begin : g_staging
    logic        hit;
    logic        staging_gclk;
    logic [31:0] value;

    if (index == CAM_OPACITY_MIN) begin : g_thresh
      assign hit = (word_q == {CAM_BLOCK, 5'(index)}) | (word_q == WORD_THRESH);
    end else begin : g_plain
      assign hit = word_q == {CAM_BLOCK, 5'(index)};
    end

    pcu_icg u_icg (
      .clk     (apb_clk),
      .en      (write_held & hit),
      .test_en (test_en),
      .gclk    (staging_gclk)
    );

    always_ff @(posedge staging_gclk) begin
      value <= apb_pwdata;
    end

    assign staging[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Commit and snapshot requests
  // ---------------------------------------------------------------------------
  logic ctrl_write;

  assign ctrl_write     = write_ok & (word_q == WORD_CTRL);
  assign commit_pending = commit_req | commit_ack_sync;
  assign snap_pending   = snap_req | snap_ack_sync;

  pcu_sync u_commit_ack_sync (
    .clk (apb_clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  pcu_sync u_snap_ack_sync (
    .clk (apb_clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      commit_req <= 1'b0;
      snap_req   <= 1'b0;
    end else begin
      if (ctrl_write && apb_pwdata[0]) begin
        commit_req <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_req <= 1'b0;
      end
      if (ctrl_write && apb_pwdata[1] && !snap_pending) begin
        snap_req <= 1'b1;
      end else if (snap_ack_sync) begin
        snap_req <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot copy
  // ---------------------------------------------------------------------------
  logic [3:0]  snap_lat;
  logic [31:0] snap_frames;
  logic [31:0] snap_records;
  logic [31:0] snap_survivors;
  logic [31:0] snap_commits;
  logic        snap_copy_gclk;

  // The core holds its snapshot still while it acknowledges.
  pcu_icg u_snap_copy_icg (
    .clk     (apb_clk),
    .en      ((snap_req & snap_ack_sync) | ~apb_rst_n),
    .test_en (test_en),
    .gclk    (snap_copy_gclk)
  );

  always_ff @(posedge snap_copy_gclk) begin
    if (!apb_rst_n) begin
      snap_lat_apb       <= 4'd0;
      snap_frames_apb    <= 32'd0;
      snap_records_apb   <= 32'd0;
      snap_survivors_apb <= 32'd0;
      snap_commits_apb   <= 32'd0;
    end else begin
      snap_lat_apb       <= snap_lat;
      snap_frames_apb    <= snap_frames;
      snap_records_apb   <= snap_records;
      snap_survivors_apb <= snap_survivors;
      snap_commits_apb   <= snap_commits;
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Commit copy
  // ---------------------------------------------------------------------------
  logic        commit_req_sync;
  logic        copy_q;
  logic [31:0] committed [CAMERA_WORDS];
  logic        committed_gclk;
  logic [31:0] commits;
  logic        commits_gclk;
  logic        count_rst_n;

  pcu_sync u_commit_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  // The staging registers cannot change while the request is high, so the
  // whole set is copied in the cycle after the request is seen. A camera
  // broadcast holds the copy off until it has finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_q     <= 1'b0;
      commit_ack <= 1'b0;
      camera_new <= 1'b0;
    end else begin
      copy_q <= commit_req_sync & ~commit_ack & ~copy_q & ~camera_hold;
      if (copy_q) begin
        commit_ack <= 1'b1;
      end else if (!commit_req_sync) begin
        commit_ack <= 1'b0;
      end
      if (copy_q) begin
        camera_new <= 1'b1;
      end else if (camera_taken) begin
        camera_new <= 1'b0;
      end
    end
  end

  pcu_icg u_committed_icg (
    .clk     (clk),
    .en      (copy_q),
    .test_en (test_en),
    .gclk    (committed_gclk)
  );

  for (genvar index = 0; index < CAMERA_WORDS; index++) begin : g_committed
    logic [31:0] value;

    always_ff @(posedge committed_gclk) begin
      value <= staging[index];
    end

    assign committed[index] = value;
  end

  assign camera_word = committed[camera_index];

  // Each group of core gates takes its own copy of the unit reset, one cycle
  // later, so the reset's wire into a gate enable stays local.
  always_ff @(posedge clk) begin
    count_rst_n <= rst_n;
  end

  pcu_icg u_commits_icg (
    .clk     (clk),
    .en      (copy_q | ~count_rst_n),
    .test_en (test_en),
    .gclk    (commits_gclk)
  );

  always_ff @(posedge commits_gclk) begin
    if (!count_rst_n) begin
      commits <= 32'd0;
    end else begin
      commits <= commits + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------
  logic            snap_req_sync;
  logic            snap_go_q;
  logic            snap_wanted;
  logic [7:0][3:0] lat_q;
  logic [3:0]      lat_largest;
  logic            lat_gclk;
  logic            snap_gclk;

  pcu_sync u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  assign snap_wanted = snap_req_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_go_q <= 1'b0;
      snap_ack  <= 1'b0;
    end else begin
      snap_go_q <= snap_wanted & ~snap_go_q;
      if (snap_go_q) begin
        snap_ack <= 1'b1;
      end else if (!snap_req_sync) begin
        snap_ack <= 1'b0;
      end
    end
  end

  // Lane latencies are captured at the spine edge before the comparison.
  pcu_icg u_lat_icg (
    .clk     (clk),
    .en      (snap_wanted),
    .test_en (test_en),
    .gclk    (lat_gclk)
  );

  always_ff @(posedge lat_gclk) begin
    lat_q <= st_lat_max;
  end

  // Largest by a tree of pairwise comparisons, three deep
  logic [3:0][3:0] lat_pair;
  logic [1:0][3:0] lat_quad;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      lat_pair[pair] = (lat_q[2*pair+1] > lat_q[2*pair]) ? lat_q[2*pair+1] : lat_q[2*pair];
    end
    for (int quad = 0; quad < 2; quad++) begin
      lat_quad[quad] = (lat_pair[2*quad+1] > lat_pair[2*quad]) ? lat_pair[2*quad+1] : lat_pair[2*quad];
    end
    lat_largest = (lat_quad[1] > lat_quad[0]) ? lat_quad[1] : lat_quad[0];
  end

  // No reset, so that the set stays still while the APB side may still copy
  // it after rst_n has cut the acknowledge. It is loaded only before the
  // acknowledge rises.
  pcu_icg u_snap_icg (
    .clk     (clk),
    .en      (snap_go_q),
    .test_en (test_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    snap_lat       <= lat_largest;
    snap_frames    <= frames_total;
    snap_records   <= records_total;
    snap_survivors <= survivors_total;
    snap_commits   <= commits;
  end

endmodule
