// =============================================================================
// xbar_req.sv : lookup request switch, eight requesters to eight owners
// =============================================================================
module xbar_req (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic [7:0]       lq_valid,
  input  logic [7:0]       lq_sh,
  input  logic [7:0][11:0] lq_index,

  output logic [7:0]       ls_valid,
  output logic [7:0]       ls_sh,
  output logic [7:0][2:0]  ls_src,
  output logic [7:0][8:0]  ls_index
);

  // Checks begin at the first reset, since the flops may start in any state.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Station input register
  // ---------------------------------------------------------------------------
  // A request is registered where it enters the spine and arbitrated in the
  // next cycle, so the lane port, the spine wires and the arbiter do not share
  // one cycle. This is cycle 1 of the lookup path in the specification.
  logic [7:0]       st_valid;
  logic [7:0]       st_sh;
  logic [7:0][11:0] st_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 8'd0;
    end else begin
      st_valid <= lq_valid;
    end
  end

  // Each group of gates takes its own copy of the unit reset, one cycle
  // later, because the unit reset spans the spine and a gate's clock
  // arrives ahead of its registers' clock.
  for (genvar source = 0; source < 8; source++) begin : g_station
    logic station_gclk;
    logic station_rst_n;

    always_ff @(posedge clk) begin
      station_rst_n <= rst_n;
    end

    pcu_icg u_icg (
      .clk     (clk),
      .en      (lq_valid[source] | ~station_rst_n),
      .test_en (test_en),
      .gclk    (station_gclk)
    );

    always_ff @(posedge station_gclk) begin
      st_sh[source]    <= lq_sh[source];
      st_index[source] <= lq_index[source];
    end
  end

  // Owner k and owner k+4 share the station under column k. Each owner keeps
  // a two-entry queue for every requester, which the requester's limit of two
  // outstanding lookups cannot overrun, so no ready goes back to the lanes.
  for (genvar owner = 0; owner < 8; owner++) begin : g_owner
    logic [7:0]      arrive;
    logic [7:0]      queued;
    logic [7:0]      candidate;
    logic [7:0][9:0] incoming_word;
    logic [7:0][9:0] slot_word0;
    logic [7:0][9:0] slot_word1;
    logic [7:0]      head_slot;
    logic [7:0]      grant;
    logic [2:0]      winner;
    logic            found;
    logic [2:0]      last;
    logic [2:0]      step_source;
    logic [9:0]      granted_word;
    logic            port_valid;
    logic            port_sh;
    logic [8:0]      port_index;
    logic [2:0]      port_src;
    logic            port_gclk;
    logic            owner_rst_n;

    always_ff @(posedge clk) begin
      owner_rst_n <= rst_n;
    end

    // -------------------------------------------------------------------------
    // Requester queues
    // -------------------------------------------------------------------------
    for (genvar source = 0; source < 8; source++) begin : g_source
      logic [9:0] slot [2];
      logic [9:0] incoming;
      logic [1:0] fill;
      logic       read_ptr;
      logic       write_ptr;
      logic       bypass;
      logic       enqueue;
      logic       dequeue;

      assign arrive[source] = st_valid[source] & (st_index[source][2:0] == 3'(owner));
      assign incoming       = {st_sh[source], st_index[source][11:3]};
      assign write_ptr      = read_ptr ^ fill[0];

      for (genvar entry = 0; entry < 2; entry++) begin : g_slot
        logic       slot_gclk;
        logic [9:0] value;

        pcu_icg u_icg (
          .clk     (clk),
          .en      ((arrive[source] & (write_ptr == 1'(entry))) | ~owner_rst_n),
          .test_en (test_en),
          .gclk    (slot_gclk)
        );

        always_ff @(posedge slot_gclk) begin
          value <= incoming;
        end

        assign slot[entry] = value;
      end

      assign queued[source]        = fill != 2'd0;
      assign candidate[source]     = queued[source] | arrive[source];
      assign incoming_word[source] = incoming;
      assign slot_word0[source]    = slot[0];
      assign slot_word1[source]    = slot[1];
      assign head_slot[source]     = read_ptr;
      assign bypass                = grant[source] & ~queued[source];
      assign enqueue               = arrive[source] & ~bypass;
      assign dequeue               = grant[source] & queued[source];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fill     <= 2'd0;
          read_ptr <= 1'b0;
        end else begin
          fill <= fill + 2'(enqueue) - 2'(dequeue);
          if (dequeue) begin
            read_ptr <= ~read_ptr;
          end
        end
      end

      always @(posedge clk) begin
        if (rst_n && checks_on) begin
          assert (!(arrive[source] && fill == 2'd2 && !grant[source])) else $error("request queue overflow, owner %0d requester %0d", owner, source);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Round-robin arbiter
    // -------------------------------------------------------------------------
    always_comb begin
      grant       = 8'd0;
      winner      = 3'd0;
      found       = 1'b0;
      step_source = 3'd0;
      for (int step = 1; step <= 8; step++) begin
        step_source = last + 3'(step);
        if (!found && candidate[step_source]) begin
          found              = 1'b1;
          winner             = step_source;
          grant[step_source] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last       <= 3'd7;
        port_valid <= 1'b0;
      end else begin
        port_valid <= found;
        if (found) begin
          last <= winner;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Owner port register
    // -------------------------------------------------------------------------
    pcu_icg u_port_icg (
      .clk     (clk),
      .en      ((|candidate) | ~owner_rst_n),
      .test_en (test_en),
      .gclk    (port_gclk)
    );

    // One AND-OR tree over every requester's incoming request and both slots
    always_comb begin
      granted_word = 10'd0;
      for (int source = 0; source < 8; source++) begin
        granted_word = granted_word
                     | ({10{grant[source] & ~queued[source]}} & incoming_word[source])
                     | ({10{grant[source] & queued[source] & ~head_slot[source]}} & slot_word0[source])
                     | ({10{grant[source] & queued[source] & head_slot[source]}} & slot_word1[source]);
      end
    end

    always_ff @(posedge port_gclk) begin
      port_sh    <= granted_word[9];
      port_index <= granted_word[8:0];
      port_src   <= winner;
    end

    assign ls_valid[owner] = port_valid;
    assign ls_sh[owner]    = port_sh;
    assign ls_index[owner] = port_index;
    assign ls_src[owner]   = port_src;
  end

endmodule
