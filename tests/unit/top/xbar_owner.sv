// =============================================================================
// xbar_owner.sv : behavioural codebook owner for the crossbar bench
// =============================================================================
module xbar_owner #(
  parameter int OWNER = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ls_valid,
  input  logic         ls_sh,
  input  logic [2:0]   ls_src,
  input  logic [8:0]   ls_index,

  output logic         rp_valid,
  output logic [2:0]   rp_dst,
  output logic [1:0]   rp_beat,
  output logic [127:0] rp_data,

  output int           queue_peak
);

  // Request register, 16-entry queue, then a read that starts only when the
  // port stage will be free for all its beats. A covariance read gives one
  // beat and an SH read three beats on consecutive cycles.
  logic        ls_q_valid;
  logic        ls_q_sh;
  logic [2:0]  ls_q_src;
  logic [8:0]  ls_q_index;
  logic [12:0] queue [$];
  logic [12:0] request;
  logic        read_valid;
  logic [12:0] read_request;
  logic        data_valid;
  logic [12:0] data_request;
  logic [12:0] port_request;
  int          beats_left;
  longint      cycle;
  longint      next_issue;

  function automatic logic [127:0] beat_word(input logic [2:0] source, input logic [8:0] index, input logic [1:0] beat);
    logic [16:0]  info;
    logic [127:0] word;
    info = {source, beat, index, 3'(OWNER)};
    word = {32'd0, info, 15'h1234, info, 15'h4321, info, 15'h0f0f};
    if (beat != 2'd0) begin
      word[127:96] = {15'h5bee, info};
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      ls_q_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      rp_valid   <= 1'b0;
      beats_left <= 0;
      next_issue <= 0;
      queue_peak <= 0;
      queue.delete();
    end else begin
      ls_q_valid <= ls_valid;
      ls_q_sh    <= ls_sh;
      ls_q_src   <= ls_src;
      ls_q_index <= ls_index;
      if (ls_q_valid) begin
        queue.push_back({ls_q_sh, ls_q_src, ls_q_index});
      end

      // SRAM read
      read_valid <= 1'b0;
      if (queue.size() > 0 && cycle >= next_issue) begin
        request = queue.pop_front();
        read_valid   <= 1'b1;
        read_request <= request;
        next_issue   <= cycle + (request[12] ? 3 : 1);
      end
      if (queue.size() > queue_peak) begin
        queue_peak <= queue.size();
      end
      if (queue.size() > 16) begin
        $error("owner %0d: request queue overflow", OWNER);
      end
      data_valid   <= read_valid;
      data_request <= read_request;

      // Port stage
      if (data_valid) begin
        port_request <= data_request;
        rp_valid     <= 1'b1;
        rp_dst       <= data_request[11:9];
        rp_beat      <= data_request[12] ? 2'd1 : 2'd0;
        rp_data      <= beat_word(data_request[11:9], data_request[8:0], data_request[12] ? 2'd1 : 2'd0);
        beats_left   <= data_request[12] ? 2 : 0;
      end else if (beats_left > 0) begin
        rp_valid   <= 1'b1;
        rp_beat    <= rp_beat + 2'd1;
        rp_data    <= beat_word(port_request[11:9], port_request[8:0], rp_beat + 2'd1);
        beats_left <= beats_left - 1;
      end else begin
        rp_valid <= 1'b0;
      end
    end
  end

endmodule
