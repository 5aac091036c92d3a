// =============================================================================
// spine_lane.sv : behavioural lane for the spine unit benches
// =============================================================================
module spine_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           busy_delay,

  input  logic         rx_valid,
  input  logic [1:0]   rx_kind,
  input  logic [127:0] rx_data,
  input  logic [13:0]  rx_addr,
  output logic         rx_credit,

  input  logic         cf_valid,
  input  logic [5:0]   cf_addr,
  input  logic [31:0]  cf_data,

  output logic         sv_valid,
  output logic         sv_last,
  output logic [127:0] sv_data,
  input  logic         sv_credit,

  output logic         st_busy,
  output logic         holds_records,
  output logic         writing_codebook,
  output int           camera_words
);

  logic         rst_q;
  logic [127:0] fifo [$];
  logic [127:0] pipe_record [$];
  longint       pipe_ready [$];
  logic [127:0] survivors [$];
  longint       cycle;
  int           startup;
  int           process_wait;
  int           sv_credits;
  int           codebook_wait;
  logic         second_beat;
  logic [127:0] current;
  logic [63:0]  busy_line;
  logic         busy_raw;

  // ---------------------------------------------------------------------------
  // Record and codebook input
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fifo.delete();
      pipe_record.delete();
      pipe_ready.delete();
      survivors.delete();
      startup          <= 64 + 3;
      process_wait     <= 0;
      sv_credits       <= 4;
      codebook_wait    <= 0;
      second_beat      <= 1'b0;
      rx_credit        <= 1'b0;
      sv_valid         <= 1'b0;
      sv_last          <= 1'b0;
      camera_words     <= 0;
    end else begin
      rx_credit <= 1'b0;
      sv_valid  <= 1'b0;
      sv_last   <= 1'b0;

      // Credits after reset
      if (startup > 0) begin
        startup <= startup - 1;
        if (startup <= 64) begin
          rx_credit <= 1'b1;
        end
      end

      if (rx_valid && rx_kind == 2'd0) begin
        if (startup > 0 || fifo.size() >= 64) begin
          $error("lane %0d: record without a FIFO credit", LANE);
        end
        fifo.push_back(rx_data);
      end
      if (rx_valid && rx_kind == 2'd2) begin
        if (rx_addr[2:0] != 3'(LANE)) begin
          $error("lane %0d: codebook word for entry %0d", LANE, rx_addr[11:0]);
        end
        codebook_wait <= 2;
      end else if (codebook_wait > 0) begin
        codebook_wait <= codebook_wait - 1;
      end
      if (cf_valid) begin
        camera_words <= camera_words + 1;
      end

      // Record processing, one every 16 cycles
      if (process_wait > 0) begin
        process_wait <= process_wait - 1;
      end else if (fifo.size() > 0 && startup == 0) begin
        pipe_record.push_back(fifo.pop_front());
        pipe_ready.push_back(cycle + 20 + longint'($urandom_range(0, 20)));
        rx_credit    <= 1'b1;
        process_wait <= 15;
      end
      if (pipe_ready.size() > 0 && pipe_ready[0] <= cycle) begin
        current = pipe_record.pop_front();
        void'(pipe_ready.pop_front());
        if (!current[112]) begin
          survivors.push_back(current);
        end
      end

      // Survivors, two beats on sv credits
      if (second_beat) begin
        sv_valid    <= 1'b1;
        sv_last     <= 1'b1;
        sv_data     <= {64'd0, survivors[0][63:0]};
        void'(survivors.pop_front());
        second_beat <= 1'b0;
        sv_credits  <= sv_credits - 1 + int'(sv_credit);
      end else if (survivors.size() > 0 && sv_credits >= 2) begin
        sv_valid    <= 1'b1;
        sv_data     <= {survivors[0][127:112], survivors[0][111:0]};
        second_beat <= 1'b1;
        sv_credits  <= sv_credits - 1 + int'(sv_credit);
      end else begin
        sv_credits <= sv_credits + int'(sv_credit);
      end
      if (sv_credits > 4) begin
        $error("lane %0d: more than four sv credits", LANE);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign holds_records    = (fifo.size() > 0) || (pipe_record.size() > 0) || (survivors.size() > 0) || second_beat || (sv_credits != 4) || sv_valid;
  assign writing_codebook = codebook_wait > 0;
  assign busy_raw         = holds_records || writing_codebook || (startup > 0) || !rst_q;

  // The flag is delayed by busy_delay cycles to model a stale status path.
  always_ff @(posedge clk) begin
    busy_line <= {busy_line[62:0], busy_raw};
    st_busy   <= (busy_delay == 0) ? busy_raw : busy_line[busy_delay-1];
  end

endmodule
