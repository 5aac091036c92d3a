// =============================================================================
// bosham_pcu.sv : projection and cull unit, lanes and spine
// =============================================================================
module bosham_pcu (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [1:0]   rs_kind,
  input  logic [255:0] rs_data,

  output logic         lk_valid,
  output logic         lk_end,
  output logic [255:0] lk_data,
  input  logic         lk_credit,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 17'd0;

  // ---------------------------------------------------------------------------
  // Lane interconnect
  // ---------------------------------------------------------------------------
  logic [7:0]        lane_rst_n;

  logic [7:0]        rx_valid;
  logic [3:0][1:0]   rx_kind;
  logic [3:0][127:0] rx_data;
  logic [3:0][13:0]  rx_addr;
  logic [7:0]        rx_credit;

  logic [3:0]        cf_valid;
  logic [3:0][5:0]   cf_addr;
  logic [3:0][31:0]  cf_data;

  logic [7:0]        lq_valid;
  logic [7:0]        lq_sh;
  logic [7:0][11:0]  lq_index;

  logic [7:0]        ls_valid;
  logic [7:0]        ls_sh;
  logic [7:0][2:0]   ls_src;
  logic [7:0][8:0]   ls_index;

  logic [7:0]        rp_valid;
  logic [7:0][2:0]   rp_dst;
  logic [7:0][1:0]   rp_beat;
  logic [7:0][127:0] rp_data;

  logic [7:0]        rr_valid;
  logic [7:0][1:0]   rr_beat;
  logic [7:0][127:0] rr_data;

  logic [7:0]        sv_valid;
  logic [7:0]        sv_last;
  logic [7:0][127:0] sv_data;
  logic [7:0]        sv_credit;

  logic              bist_run;
  logic [7:0]        bist_done;
  logic [7:0][11:0]  bist_fail;

  logic [7:0]        st_busy;
  logic [7:0][3:0]   st_lat_max;

  // ---------------------------------------------------------------------------
  // Spine control
  // ---------------------------------------------------------------------------
  logic        dealer_rst_n;
  logic        request_rst_n;
  logic        response_rst_n;
  logic        merge_rst_n;
  logic        regs_rst_n;
  logic        mbist_rst_n;
  logic        apb_local_rst_n;

  logic        merge_empty;
  logic        frame_end_req;
  logic [31:0] frame_records;
  logic        frame_end_done;
  logic [31:0] records_total;
  logic [31:0] survivors_total;
  logic [31:0] frames_total;

  logic        camera_new;
  logic [31:0] camera_word;
  logic [4:0]  camera_index;
  logic        camera_hold;
  logic        camera_taken;

  logic        stop_req;
  logic        stopped;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_finished;
  logic [95:0] bist_fail_all;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  pcu_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .lane_rst_n      (lane_rst_n),
    .dealer_rst_n    (dealer_rst_n),
    .request_rst_n   (request_rst_n),
    .response_rst_n  (response_rst_n),
    .merge_rst_n     (merge_rst_n),
    .regs_rst_n      (regs_rst_n),
    .mbist_rst_n     (mbist_rst_n),
    .apb_local_rst_n (apb_local_rst_n)
  );

  // ---------------------------------------------------------------------------
  // West port and dealer
  // ---------------------------------------------------------------------------
  rs_dealer u_dealer (
    .clk            (clk),
    .rst_n          (dealer_rst_n),
    .rst_n_async    (rst_n),
    .test_en        (scan_en),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_kind        (rs_kind),
    .rs_data        (rs_data),
    .rx_valid       (rx_valid),
    .rx_kind        (rx_kind),
    .rx_data        (rx_data),
    .rx_addr        (rx_addr),
    .rx_credit      (rx_credit),
    .cf_valid       (cf_valid),
    .cf_addr        (cf_addr),
    .cf_data        (cf_data),
    .st_busy        (st_busy),
    .merge_empty    (merge_empty),
    .frame_end_req  (frame_end_req),
    .frame_records  (frame_records),
    .frame_end_done (frame_end_done),
    .camera_new     (camera_new),
    .camera_word    (camera_word),
    .camera_index   (camera_index),
    .camera_hold    (camera_hold),
    .camera_taken   (camera_taken),
    .stop_req       (stop_req),
    .stopped        (stopped),
    .records_total  (records_total)
  );

  // ---------------------------------------------------------------------------
  // Lookup crossbar
  // ---------------------------------------------------------------------------
  xbar_req u_xbar_req (
    .clk      (clk),
    .rst_n    (request_rst_n),
    .test_en  (scan_en),
    .lq_valid (lq_valid),
    .lq_sh    (lq_sh),
    .lq_index (lq_index),
    .ls_valid (ls_valid),
    .ls_sh    (ls_sh),
    .ls_src   (ls_src),
    .ls_index (ls_index)
  );

  xbar_rsp u_xbar_rsp (
    .clk      (clk),
    .rst_n    (response_rst_n),
    .test_en  (scan_en),
    .rp_valid (rp_valid),
    .rp_dst   (rp_dst),
    .rp_beat  (rp_beat),
    .rp_data  (rp_data),
    .rr_valid (rr_valid),
    .rr_beat  (rr_beat),
    .rr_data  (rr_data)
  );

  // ---------------------------------------------------------------------------
  // Survivor merge and east port
  // ---------------------------------------------------------------------------
  sv_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .test_en         (scan_en),
    .sv_valid        (sv_valid),
    .sv_last         (sv_last),
    .sv_data         (sv_data),
    .sv_credit       (sv_credit),
    .lk_valid        (lk_valid),
    .lk_end          (lk_end),
    .lk_data         (lk_data),
    .lk_credit       (lk_credit),
    .frame_end_req   (frame_end_req),
    .frame_records   (frame_records),
    .frame_end_done  (frame_end_done),
    .merge_empty     (merge_empty),
    .survivors_total (survivors_total),
    .frames_total    (frames_total)
  );

  // ---------------------------------------------------------------------------
  // APB registers
  // ---------------------------------------------------------------------------
  apb_regs u_regs (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_local_rst_n),
    .apb_rst_n_async (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .test_en         (scan_en),
    .st_lat_max      (st_lat_max),
    .records_total   (records_total),
    .survivors_total (survivors_total),
    .frames_total    (frames_total),
    .camera_index    (camera_index),
    .camera_word     (camera_word),
    .camera_new      (camera_new),
    .camera_hold     (camera_hold),
    .camera_taken    (camera_taken)
  );

  // ---------------------------------------------------------------------------
  // Test access port and memory BIST
  // ---------------------------------------------------------------------------
  jtag_tap u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_en     (scan_en),
    .rst_n_async (rst_n),
    .bist_busy   (bist_busy),
    .bist_done   (bist_finished),
    .bist_fail   (bist_fail_all),
    .bist_start  (bist_start)
  );

  mbist_ctl u_mbist (
    .clk       (clk),
    .rst_n     (mbist_rst_n),
    .test_en   (scan_en),
    .start     (bist_start),
    .stop_req  (stop_req),
    .stopped   (stopped),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .busy      (bist_busy),
    .done      (bist_finished),
    .fail      (bist_fail_all)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  pcu_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (),
    .rx_valid   (rx_valid[0]),
    .rx_kind    (rx_kind[0]),
    .rx_data    (rx_data[0]),
    .rx_addr    (rx_addr[0]),
    .rx_credit  (rx_credit[0]),
    .cf_valid   (cf_valid[0]),
    .cf_addr    (cf_addr[0]),
    .cf_data    (cf_data[0]),
    .lq_valid   (lq_valid[0]),
    .lq_sh      (lq_sh[0]),
    .lq_index   (lq_index[0]),
    .ls_valid   (ls_valid[0]),
    .ls_sh      (ls_sh[0]),
    .ls_src     (ls_src[0]),
    .ls_index   (ls_index[0]),
    .rp_valid   (rp_valid[0]),
    .rp_dst     (rp_dst[0]),
    .rp_beat    (rp_beat[0]),
    .rp_data    (rp_data[0]),
    .rr_valid   (rr_valid[0]),
    .rr_beat    (rr_beat[0]),
    .rr_data    (rr_data[0]),
    .sv_valid   (sv_valid[0]),
    .sv_last    (sv_last[0]),
    .sv_data    (sv_data[0]),
    .sv_credit  (sv_credit[0]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0]),
    .st_busy    (st_busy[0]),
    .st_lat_max (st_lat_max[0])
  );

  pcu_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (),
    .rx_valid   (rx_valid[1]),
    .rx_kind    (rx_kind[1]),
    .rx_data    (rx_data[1]),
    .rx_addr    (rx_addr[1]),
    .rx_credit  (rx_credit[1]),
    .cf_valid   (cf_valid[1]),
    .cf_addr    (cf_addr[1]),
    .cf_data    (cf_data[1]),
    .lq_valid   (lq_valid[1]),
    .lq_sh      (lq_sh[1]),
    .lq_index   (lq_index[1]),
    .ls_valid   (ls_valid[1]),
    .ls_sh      (ls_sh[1]),
    .ls_src     (ls_src[1]),
    .ls_index   (ls_index[1]),
    .rp_valid   (rp_valid[1]),
    .rp_dst     (rp_dst[1]),
    .rp_beat    (rp_beat[1]),
    .rp_data    (rp_data[1]),
    .rr_valid   (rr_valid[1]),
    .rr_beat    (rr_beat[1]),
    .rr_data    (rr_data[1]),
    .sv_valid   (sv_valid[1]),
    .sv_last    (sv_last[1]),
    .sv_data    (sv_data[1]),
    .sv_credit  (sv_credit[1]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1]),
    .st_busy    (st_busy[1]),
    .st_lat_max (st_lat_max[1])
  );

  pcu_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (),
    .rx_valid   (rx_valid[2]),
    .rx_kind    (rx_kind[2]),
    .rx_data    (rx_data[2]),
    .rx_addr    (rx_addr[2]),
    .rx_credit  (rx_credit[2]),
    .cf_valid   (cf_valid[2]),
    .cf_addr    (cf_addr[2]),
    .cf_data    (cf_data[2]),
    .lq_valid   (lq_valid[2]),
    .lq_sh      (lq_sh[2]),
    .lq_index   (lq_index[2]),
    .ls_valid   (ls_valid[2]),
    .ls_sh      (ls_sh[2]),
    .ls_src     (ls_src[2]),
    .ls_index   (ls_index[2]),
    .rp_valid   (rp_valid[2]),
    .rp_dst     (rp_dst[2]),
    .rp_beat    (rp_beat[2]),
    .rp_data    (rp_data[2]),
    .rr_valid   (rr_valid[2]),
    .rr_beat    (rr_beat[2]),
    .rr_data    (rr_data[2]),
    .sv_valid   (sv_valid[2]),
    .sv_last    (sv_last[2]),
    .sv_data    (sv_data[2]),
    .sv_credit  (sv_credit[2]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2]),
    .st_busy    (st_busy[2]),
    .st_lat_max (st_lat_max[2])
  );

  pcu_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (),
    .rx_valid   (rx_valid[3]),
    .rx_kind    (rx_kind[3]),
    .rx_data    (rx_data[3]),
    .rx_addr    (rx_addr[3]),
    .rx_credit  (rx_credit[3]),
    .cf_valid   (cf_valid[3]),
    .cf_addr    (cf_addr[3]),
    .cf_data    (cf_data[3]),
    .lq_valid   (lq_valid[3]),
    .lq_sh      (lq_sh[3]),
    .lq_index   (lq_index[3]),
    .ls_valid   (ls_valid[3]),
    .ls_sh      (ls_sh[3]),
    .ls_src     (ls_src[3]),
    .ls_index   (ls_index[3]),
    .rp_valid   (rp_valid[3]),
    .rp_dst     (rp_dst[3]),
    .rp_beat    (rp_beat[3]),
    .rp_data    (rp_data[3]),
    .rr_valid   (rr_valid[3]),
    .rr_beat    (rr_beat[3]),
    .rr_data    (rr_data[3]),
    .sv_valid   (sv_valid[3]),
    .sv_last    (sv_last[3]),
    .sv_data    (sv_data[3]),
    .sv_credit  (sv_credit[3]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[3]),
    .st_busy    (st_busy[3]),
    .st_lat_max (st_lat_max[3])
  );

  pcu_lane u_lane4 (
    .clk        (clk),
    .rst_n      (lane_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (),
    .rx_valid   (rx_valid[4]),
    .rx_kind    (rx_kind[0]),
    .rx_data    (rx_data[0]),
    .rx_addr    (rx_addr[0]),
    .rx_credit  (rx_credit[4]),
    .cf_valid   (cf_valid[0]),
    .cf_addr    (cf_addr[0]),
    .cf_data    (cf_data[0]),
    .lq_valid   (lq_valid[4]),
    .lq_sh      (lq_sh[4]),
    .lq_index   (lq_index[4]),
    .ls_valid   (ls_valid[4]),
    .ls_sh      (ls_sh[4]),
    .ls_src     (ls_src[4]),
    .ls_index   (ls_index[4]),
    .rp_valid   (rp_valid[4]),
    .rp_dst     (rp_dst[4]),
    .rp_beat    (rp_beat[4]),
    .rp_data    (rp_data[4]),
    .rr_valid   (rr_valid[4]),
    .rr_beat    (rr_beat[4]),
    .rr_data    (rr_data[4]),
    .sv_valid   (sv_valid[4]),
    .sv_last    (sv_last[4]),
    .sv_data    (sv_data[4]),
    .sv_credit  (sv_credit[4]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[4]),
    .bist_fail  (bist_fail[4]),
    .st_busy    (st_busy[4]),
    .st_lat_max (st_lat_max[4])
  );

  pcu_lane u_lane5 (
    .clk        (clk),
    .rst_n      (lane_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (),
    .rx_valid   (rx_valid[5]),
    .rx_kind    (rx_kind[1]),
    .rx_data    (rx_data[1]),
    .rx_addr    (rx_addr[1]),
    .rx_credit  (rx_credit[5]),
    .cf_valid   (cf_valid[1]),
    .cf_addr    (cf_addr[1]),
    .cf_data    (cf_data[1]),
    .lq_valid   (lq_valid[5]),
    .lq_sh      (lq_sh[5]),
    .lq_index   (lq_index[5]),
    .ls_valid   (ls_valid[5]),
    .ls_sh      (ls_sh[5]),
    .ls_src     (ls_src[5]),
    .ls_index   (ls_index[5]),
    .rp_valid   (rp_valid[5]),
    .rp_dst     (rp_dst[5]),
    .rp_beat    (rp_beat[5]),
    .rp_data    (rp_data[5]),
    .rr_valid   (rr_valid[5]),
    .rr_beat    (rr_beat[5]),
    .rr_data    (rr_data[5]),
    .sv_valid   (sv_valid[5]),
    .sv_last    (sv_last[5]),
    .sv_data    (sv_data[5]),
    .sv_credit  (sv_credit[5]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[5]),
    .bist_fail  (bist_fail[5]),
    .st_busy    (st_busy[5]),
    .st_lat_max (st_lat_max[5])
  );

  pcu_lane u_lane6 (
    .clk        (clk),
    .rst_n      (lane_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (),
    .rx_valid   (rx_valid[6]),
    .rx_kind    (rx_kind[2]),
    .rx_data    (rx_data[2]),
    .rx_addr    (rx_addr[2]),
    .rx_credit  (rx_credit[6]),
    .cf_valid   (cf_valid[2]),
    .cf_addr    (cf_addr[2]),
    .cf_data    (cf_data[2]),
    .lq_valid   (lq_valid[6]),
    .lq_sh      (lq_sh[6]),
    .lq_index   (lq_index[6]),
    .ls_valid   (ls_valid[6]),
    .ls_sh      (ls_sh[6]),
    .ls_src     (ls_src[6]),
    .ls_index   (ls_index[6]),
    .rp_valid   (rp_valid[6]),
    .rp_dst     (rp_dst[6]),
    .rp_beat    (rp_beat[6]),
    .rp_data    (rp_data[6]),
    .rr_valid   (rr_valid[6]),
    .rr_beat    (rr_beat[6]),
    .rr_data    (rr_data[6]),
    .sv_valid   (sv_valid[6]),
    .sv_last    (sv_last[6]),
    .sv_data    (sv_data[6]),
    .sv_credit  (sv_credit[6]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[6]),
    .bist_fail  (bist_fail[6]),
    .st_busy    (st_busy[6]),
    .st_lat_max (st_lat_max[6])
  );

  pcu_lane u_lane7 (
    .clk        (clk),
    .rst_n      (lane_rst_n[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (),
    .rx_valid   (rx_valid[7]),
    .rx_kind    (rx_kind[3]),
    .rx_data    (rx_data[3]),
    .rx_addr    (rx_addr[3]),
    .rx_credit  (rx_credit[7]),
    .cf_valid   (cf_valid[3]),
    .cf_addr    (cf_addr[3]),
    .cf_data    (cf_data[3]),
    .lq_valid   (lq_valid[7]),
    .lq_sh      (lq_sh[7]),
    .lq_index   (lq_index[7]),
    .ls_valid   (ls_valid[7]),
    .ls_sh      (ls_sh[7]),
    .ls_src     (ls_src[7]),
    .ls_index   (ls_index[7]),
    .rp_valid   (rp_valid[7]),
    .rp_dst     (rp_dst[7]),
    .rp_beat    (rp_beat[7]),
    .rp_data    (rp_data[7]),
    .rr_valid   (rr_valid[7]),
    .rr_beat    (rr_beat[7]),
    .rr_data    (rr_data[7]),
    .sv_valid   (sv_valid[7]),
    .sv_last    (sv_last[7]),
    .sv_data    (sv_data[7]),
    .sv_credit  (sv_credit[7]),
    .bist_run   (bist_run),
    .bist_done  (bist_done[7]),
    .bist_fail  (bist_fail[7]),
    .st_busy    (st_busy[7]),
    .st_lat_max (st_lat_max[7])
  );

endmodule
