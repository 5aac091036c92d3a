// =============================================================================
// pcu_lane.sv : lane partition, shell around the arithmetic core
// =============================================================================
module pcu_lane #(
  parameter int FMA_UNITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         rx_valid,
  input  logic [1:0]   rx_kind,
  input  logic [127:0] rx_data,
  input  logic [13:0]  rx_addr,
  output logic         rx_credit,

  input  logic         cf_valid,
  input  logic [5:0]   cf_addr,
  input  logic [31:0]  cf_data,

  output logic         lq_valid,
  output logic         lq_sh,
  output logic [11:0]  lq_index,

  input  logic         ls_valid,
  input  logic         ls_sh,
  input  logic [2:0]   ls_src,
  input  logic [8:0]   ls_index,

  output logic         rp_valid,
  output logic [2:0]   rp_dst,
  output logic [1:0]   rp_beat,
  output logic [127:0] rp_data,

  input  logic         rr_valid,
  input  logic [1:0]   rr_beat,
  input  logic [127:0] rr_data,

  output logic         sv_valid,
  output logic         sv_last,
  output logic [127:0] sv_data,
  input  logic         sv_credit,

  input  logic         bist_run,
  output logic         bist_done,
  output logic [11:0]  bist_fail,

  output logic         st_busy,
  output logic [3:0]   st_lat_max
);

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Record input
  // ---------------------------------------------------------------------------
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready;
  logic         cw_valid;
  logic [1:0]   cw_sel;
  logic [8:0]   cw_addr;
  logic [127:0] cw_data;
  logic         fifo_we;
  logic [5:0]   fifo_waddr;
  logic [127:0] fifo_wdata;
  logic         fifo_re;
  logic [5:0]   fifo_raddr;
  logic [127:0] fifo_rdata;
  logic         rx_busy;

  lane_rx u_rx (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .test_en    (scan_en),
    .rx_valid   (rx_valid),
    .rx_kind    (rx_kind),
    .rx_data    (rx_data),
    .rx_addr    (rx_addr),
    .rx_credit  (rx_credit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .cw_valid   (cw_valid),
    .cw_sel     (cw_sel),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .fifo_we    (fifo_we),
    .fifo_waddr (fifo_waddr),
    .fifo_wdata (fifo_wdata),
    .fifo_re    (fifo_re),
    .fifo_raddr (fifo_raddr),
    .fifo_rdata (fifo_rdata),
    .busy       (rx_busy)
  );

  // ---------------------------------------------------------------------------
  // Arithmetic core
  // ---------------------------------------------------------------------------
  logic       core_busy;
  logic [3:0] core_lat_max;

  lane_core #(
    .FMA_UNITS (FMA_UNITS)
  ) u_core (
    .clk       (clk),
    .rst_n     (rst_q_n),
    .test_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .cf_valid  (cf_valid),
    .cf_addr   (cf_addr),
    .cf_data   (cf_data),
    .lq_valid  (lq_valid),
    .lq_sh     (lq_sh),
    .lq_index  (lq_index),
    .rr_valid  (rr_valid),
    .rr_beat   (rr_beat),
    .rr_data   (rr_data),
    .sv_valid  (sv_valid),
    .sv_last   (sv_last),
    .sv_data   (sv_data),
    .sv_credit (sv_credit),
    .busy      (core_busy),
    .lat_max   (core_lat_max)
  );

  // ---------------------------------------------------------------------------
  // Codebook server
  // ---------------------------------------------------------------------------
  logic [9:0]   cb_read_en;
  logic [7:0]   cb_read_addr;
  logic [9:0]   cb_write_en;
  logic [7:0]   cb_write_addr;
  logic [127:0] cb_write_data;
  logic [63:0]  cov64_b0_rdata;
  logic [63:0]  cov64_b1_rdata;
  logic [31:0]  cov32_b0_rdata;
  logic [31:0]  cov32_b1_rdata;
  logic [127:0] sh_b0_w0_rdata;
  logic [127:0] sh_b0_w1_rdata;
  logic [127:0] sh_b0_w2_rdata;
  logic [127:0] sh_b1_w0_rdata;
  logic [127:0] sh_b1_w1_rdata;
  logic [127:0] sh_b1_w2_rdata;
  logic         cb_busy;

  cb_server u_cb (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .test_en        (scan_en),
    .ls_valid       (ls_valid),
    .ls_sh          (ls_sh),
    .ls_src         (ls_src),
    .ls_index       (ls_index),
    .rp_valid       (rp_valid),
    .rp_dst         (rp_dst),
    .rp_beat        (rp_beat),
    .rp_data        (rp_data),
    .cw_valid       (cw_valid),
    .cw_sel         (cw_sel),
    .cw_addr        (cw_addr),
    .cw_data        (cw_data),
    .mem_read_en    (cb_read_en),
    .mem_read_addr  (cb_read_addr),
    .mem_write_en   (cb_write_en),
    .mem_write_addr (cb_write_addr),
    .mem_write_data (cb_write_data),
    .cov64_b0_rdata (cov64_b0_rdata),
    .cov64_b1_rdata (cov64_b1_rdata),
    .cov32_b0_rdata (cov32_b0_rdata),
    .cov32_b1_rdata (cov32_b1_rdata),
    .sh_b0_w0_rdata (sh_b0_w0_rdata),
    .sh_b0_w1_rdata (sh_b0_w1_rdata),
    .sh_b0_w2_rdata (sh_b0_w2_rdata),
    .sh_b1_w0_rdata (sh_b1_w0_rdata),
    .sh_b1_w1_rdata (sh_b1_w1_rdata),
    .sh_b1_w2_rdata (sh_b1_w2_rdata),
    .busy           (cb_busy)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  logic        mbist_sel;
  logic [11:0] mbist_ce;
  logic        mbist_we;
  logic [7:0]  mbist_addr;
  logic        mbist_write_bit;
  logic [63:0] fifo_lo_rdata;
  logic [63:0] fifo_hi_rdata;

  lane_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .test_en        (scan_en),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_sel       (mbist_sel),
    .bist_ce        (mbist_ce),
    .bist_we        (mbist_we),
    .bist_addr      (mbist_addr),
    .bist_write_bit (mbist_write_bit),
    .cov64_b0_rdata (cov64_b0_rdata),
    .cov64_b1_rdata (cov64_b1_rdata),
    .cov32_b0_rdata (cov32_b0_rdata),
    .cov32_b1_rdata (cov32_b1_rdata),
    .sh_b0_w0_rdata (sh_b0_w0_rdata),
    .sh_b0_w1_rdata (sh_b0_w1_rdata),
    .sh_b0_w2_rdata (sh_b0_w2_rdata),
    .sh_b1_w0_rdata (sh_b1_w0_rdata),
    .sh_b1_w1_rdata (sh_b1_w1_rdata),
    .sh_b1_w2_rdata (sh_b1_w2_rdata),
    .fifo_lo_rdata  (fifo_lo_rdata),
    .fifo_hi_rdata  (fifo_hi_rdata)
  );

  // ---------------------------------------------------------------------------
  // Covariance macros
  // ---------------------------------------------------------------------------
  sram_256x64 u_sram_cov64_b0 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[0]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[0]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data[63:0]),
    .bist_ce    (mbist_ce[0]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({64{mbist_write_bit}}),
    .read_data  (cov64_b0_rdata)
  );

  sram_256x64 u_sram_cov64_b1 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[1]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[1]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data[63:0]),
    .bist_ce    (mbist_ce[1]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({64{mbist_write_bit}}),
    .read_data  (cov64_b1_rdata)
  );

  sram_256x32 u_sram_cov32_b0 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[2]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[2]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data[95:64]),
    .bist_ce    (mbist_ce[2]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({32{mbist_write_bit}}),
    .read_data  (cov32_b0_rdata)
  );

  sram_256x32 u_sram_cov32_b1 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[3]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[3]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data[95:64]),
    .bist_ce    (mbist_ce[3]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({32{mbist_write_bit}}),
    .read_data  (cov32_b1_rdata)
  );

  // ---------------------------------------------------------------------------
  // SH macros
  // ---------------------------------------------------------------------------
  sram_256x128 u_sram_sh_b0_w0 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[4]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[4]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data),
    .bist_ce    (mbist_ce[4]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({128{mbist_write_bit}}),
    .read_data  (sh_b0_w0_rdata)
  );

  sram_256x128 u_sram_sh_b0_w1 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[5]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[5]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data),
    .bist_ce    (mbist_ce[5]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({128{mbist_write_bit}}),
    .read_data  (sh_b0_w1_rdata)
  );

  sram_256x128 u_sram_sh_b0_w2 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[6]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[6]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data),
    .bist_ce    (mbist_ce[6]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({128{mbist_write_bit}}),
    .read_data  (sh_b0_w2_rdata)
  );

  sram_256x128 u_sram_sh_b1_w0 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[7]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[7]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data),
    .bist_ce    (mbist_ce[7]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({128{mbist_write_bit}}),
    .read_data  (sh_b1_w0_rdata)
  );

  sram_256x128 u_sram_sh_b1_w1 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[8]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[8]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data),
    .bist_ce    (mbist_ce[8]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({128{mbist_write_bit}}),
    .read_data  (sh_b1_w1_rdata)
  );

  sram_256x128 u_sram_sh_b1_w2 (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (cb_read_en[9]),
    .read_addr  (cb_read_addr),
    .write_en   (cb_write_en[9]),
    .write_addr (cb_write_addr),
    .write_data (cb_write_data),
    .bist_ce    (mbist_ce[9]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata ({128{mbist_write_bit}}),
    .read_data  (sh_b1_w2_rdata)
  );

  // ---------------------------------------------------------------------------
  // Record FIFO macros
  // ---------------------------------------------------------------------------
  sram_64x64_2p u_sram_fifo_lo (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (fifo_re),
    .read_addr  (fifo_raddr),
    .write_en   (fifo_we),
    .write_addr (fifo_waddr),
    .write_data (fifo_wdata[63:0]),
    .bist_ce    (mbist_ce[10]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr[5:0]),
    .bist_wdata ({64{mbist_write_bit}}),
    .read_data  (fifo_lo_rdata)
  );

  sram_64x64_2p u_sram_fifo_hi (
    .clk        (clk),
    .bist_sel   (mbist_sel),
    .read_en    (fifo_re),
    .read_addr  (fifo_raddr),
    .write_en   (fifo_we),
    .write_addr (fifo_waddr),
    .write_data (fifo_wdata[127:64]),
    .bist_ce    (mbist_ce[11]),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr[5:0]),
    .bist_wdata ({64{mbist_write_bit}}),
    .read_data  (fifo_hi_rdata)
  );

  assign fifo_rdata = {fifo_hi_rdata, fifo_lo_rdata};

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    st_busy <= ~rst_q_n | rx_busy | core_busy | cb_busy;
  end

  assign st_lat_max = core_lat_max;

endmodule
