// =============================================================================
// tb_spine.sv : dealer, merge and reset bench with behavioural lanes
// =============================================================================
`timescale 1ns/1ps

module tb_spine;
  import pcu_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;
  int   busy_delay;
  int   errors;

  always #0.5 clk = ~clk;
  always #2.5 apb_clk = ~apb_clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic              rs_valid;
  logic              rs_ready;
  logic [1:0]        rs_kind;
  logic [255:0]      rs_data;

  logic [7:0]        lane_rst_n;
  logic              dealer_rst_n;
  logic              merge_rst_n;

  logic [7:0]        rx_valid;
  logic [3:0][1:0]   rx_kind;
  logic [3:0][127:0] rx_data;
  logic [3:0][13:0]  rx_addr;
  logic [7:0]        rx_credit;
  logic [3:0]        cf_valid;
  logic [3:0][5:0]   cf_addr;
  logic [3:0][31:0]  cf_data;
  logic [7:0]        sv_valid;
  logic [7:0]        sv_last;
  logic [7:0][127:0] sv_data;
  logic [7:0]        sv_credit;
  logic [7:0]        st_busy;

  logic              lk_valid;
  logic              lk_end;
  logic [255:0]      lk_data;
  logic              lk_credit;

  logic              merge_empty;
  logic              frame_end_req;
  logic [31:0]       frame_records;
  logic              frame_end_done;
  logic [31:0]       records_total;
  logic [31:0]       survivors_total;
  logic [31:0]       frames_total;

  logic              camera_new;
  logic [31:0]       camera_word;
  logic [4:0]        camera_index;
  logic              camera_hold;
  logic              camera_taken;
  logic              stop_req;
  logic              stop_seen;
  logic              stopped;

  logic [7:0]        holds_records;
  logic [7:0]        writing_codebook;

  pcu_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .lane_rst_n      (lane_rst_n),
    .dealer_rst_n    (dealer_rst_n),
    .request_rst_n   (),
    .response_rst_n  (),
    .merge_rst_n     (merge_rst_n),
    .regs_rst_n      (),
    .mbist_rst_n     (),
    .apb_local_rst_n ()
  );

  rs_dealer u_dealer (
    .clk            (clk),
    .rst_n          (dealer_rst_n),
    .rst_n_async    (rst_n),
    .test_en        (1'b0),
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

  sv_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .test_en         (1'b0),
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

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        valid;
    logic        last;
    logic [127:0] data;
    int          words;

    spine_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (lane_rst_n[lane]),
      .busy_delay       (busy_delay),
      .rx_valid         (rx_valid[lane]),
      .rx_kind          (rx_kind[lane % 4]),
      .rx_data          (rx_data[lane % 4]),
      .rx_addr          (rx_addr[lane % 4]),
      .rx_credit        (rx_credit[lane]),
      .cf_valid         (cf_valid[lane % 4]),
      .cf_addr          (cf_addr[lane % 4]),
      .cf_data          (cf_data[lane % 4]),
      .sv_valid         (valid),
      .sv_last          (last),
      .sv_data          (data),
      .sv_credit        (sv_credit[lane]),
      .st_busy          (st_busy[lane]),
      .holds_records    (holds_records[lane]),
      .writing_codebook (writing_codebook[lane]),
      .camera_words     (words)
    );

    assign sv_valid[lane] = valid;
    assign sv_last[lane]  = last;
    assign sv_data[lane]  = data;
  end

  // ---------------------------------------------------------------------------
  // Beat script
  // ---------------------------------------------------------------------------
  logic [1:0]   script_kind [$];
  logic [255:0] script_data [$];
  int           next_tag;

  function automatic logic [127:0] make_record(input bit culled);
    logic [127:0] record;
    record        = {$urandom, $urandom, $urandom, $urandom};
    record[127:112] = {next_tag[14:0], culled};
    next_tag      = next_tag + 1;
    return record;
  endfunction

  task automatic add_frame(input int beats, input bit codebook_first);
    int words;
    if (codebook_first) begin
      words = $urandom_range(1, 4);
      for (int w = 0; w < words; w++) begin
        script_kind.push_back(KIND_CODEBOOK);
        script_data.push_back({114'd0, 2'($urandom_range(0, 3)), 12'($urandom), {$urandom, $urandom, $urandom, $urandom}});
      end
    end
    for (int b = 0; b < beats; b++) begin
      if ($urandom_range(0, 3) == 0) begin
        script_kind.push_back(KIND_ONE_RECORD);
        script_data.push_back({128'd0, make_record($urandom_range(0, 2) == 0)});
      end else begin
        script_kind.push_back(KIND_TWO_RECORDS);
        script_data.push_back({make_record($urandom_range(0, 2) == 0), make_record($urandom_range(0, 2) == 0)});
      end
      if (b == beats / 2 && $urandom_range(0, 3) == 0) begin
        script_kind.push_back(KIND_CODEBOOK);
        script_data.push_back({114'd0, 2'd1, 12'($urandom), {$urandom, $urandom, $urandom, $urandom}});
      end
    end
    // The last record goes straight before the frame end.
    script_kind.push_back(KIND_ONE_RECORD);
    script_data.push_back({128'd0, make_record(1'b0)});
    script_kind.push_back(KIND_FRAME_END);
    script_data.push_back(256'd0);
  endtask

  task automatic add_frame_ends(input int count);
    for (int frame = 0; frame < count; frame++) begin
      script_kind.push_back(KIND_FRAME_END);
      script_data.push_back(256'd0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // West source
  // ---------------------------------------------------------------------------
  logic took;
  int   script_position;
  int   gap_max;

  always @(posedge clk) begin
    took <= rs_valid & rs_ready;
  end

  always @(negedge clk) begin
    if (took) begin
      script_position = script_position + 1;
    end
    if (script_position < script_kind.size() && (rs_valid || $urandom_range(0, gap_max) == 0)) begin
      rs_valid <= 1'b1;
      rs_kind  <= script_kind[script_position];
      rs_data  <= script_data[script_position];
    end else begin
      rs_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Link sink
  // ---------------------------------------------------------------------------
  int  link_credits;
  int  credit_debt;
  bit  link_stall;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_credits = LINK_CREDITS;
      credit_debt  = 0;
      lk_credit   <= 1'b0;
    end else begin
      if (lk_credit) begin
        link_credits = link_credits + 1;
      end
      if (lk_valid) begin
        if (link_credits == 0) begin
          $error("link beat sent without a credit");
          errors = errors + 1;
        end
        link_credits = link_credits - 1;
        credit_debt  = credit_debt + 1;
      end
      if (credit_debt > 0 && !link_stall && $urandom_range(0, 2) == 0) begin
        lk_credit   <= 1'b1;
        credit_debt  = credit_debt - 1;
      end else begin
        lk_credit <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Camera source
  // ---------------------------------------------------------------------------
  // Stands in for the core side of the register block: a set is copied only
  // while the dealer does not hold commits off.
  logic [31:0] committed [CAMERA_WORDS];
  bit          commit_wanted;
  int          commits_copied;

  assign camera_word = committed[camera_index];

  always @(posedge clk) begin
    if (!rst_n) begin
      camera_new     <= 1'b0;
      commits_copied  = 0;
    end else begin
      if (commit_wanted && !camera_hold) begin
        for (int word = 0; word < CAMERA_WORDS; word++) begin
          committed[word] <= $urandom;
        end
        camera_new    <= 1'b1;
        commit_wanted  = 1'b0;
        commits_copied = commits_copied + 1;
      end else if (camera_taken) begin
        camera_new <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  logic [127:0] record_of   [int];
  int           frame_of    [int];
  int           lane_of     [int];
  bit           seen        [int];
  int           frame_records_expected   [int];
  int           frame_survivors_expected [int];
  int           frame_survivors_seen     [int];
  int           source_frame;
  int           link_frame;
  int           dealt_since_end;
  int           camera_expect_index;
  logic [31:0]  broadcast_set [CAMERA_WORDS];
  int           broadcasts;
  int           codebook_words_sent;
  int           codebook_words_seen;
  logic [13:0]  codebook_addr_expected [$];
  logic [127:0] codebook_data_expected [$];
  int           tag;

  task automatic clear_scoreboard();
    record_of.delete();
    frame_of.delete();
    lane_of.delete();
    seen.delete();
    frame_records_expected.delete();
    frame_survivors_expected.delete();
    frame_survivors_seen.delete();
    codebook_addr_expected.delete();
    codebook_data_expected.delete();
    source_frame        = 0;
    link_frame          = 0;
    dealt_since_end     = 0;
    camera_expect_index = 0;
  endtask

  task automatic note_record(input logic [127:0] record);
    tag = int'(record[127:112]);
    record_of[tag] = record;
    frame_of[tag]  = source_frame;
    frame_records_expected[source_frame] = frame_records_expected[source_frame] + 1;
    if (!record[112]) begin
      frame_survivors_expected[source_frame] = frame_survivors_expected[source_frame] + 1;
    end
  endtask

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // West beats taken
      if (rs_valid && rs_ready) begin
        if (!frame_records_expected.exists(source_frame)) begin
          frame_records_expected[source_frame]   = 0;
          frame_survivors_expected[source_frame] = 0;
          frame_survivors_seen[source_frame]     = 0;
        end
        case (rs_kind)
          KIND_TWO_RECORDS: begin
            note_record(rs_data[127:0]);
            note_record(rs_data[255:128]);
          end
          KIND_ONE_RECORD: begin
            note_record(rs_data[127:0]);
          end
          KIND_CODEBOOK: begin
            codebook_addr_expected.push_back(rs_data[141:128]);
            codebook_data_expected.push_back(rs_data[127:0]);
            codebook_words_sent = codebook_words_sent + 1;
          end
          default: begin
            source_frame = source_frame + 1;
            frame_records_expected[source_frame]   = 0;
            frame_survivors_expected[source_frame] = 0;
            frame_survivors_seen[source_frame]     = 0;
          end
        endcase
      end
      // rs_ready comes from a register, so it falls at the edge after the
      // dealer sees the stop request
      if (stop_seen && stop_req && rs_ready) begin
        fail("rs_ready high during a BIST stop");
      end
      stop_seen = stop_req;

      // Record bus
      for (int lane = 0; lane < 8; lane++) begin
        if (rx_valid[lane] && rx_kind[lane % 4] == KIND_TWO_RECORDS) begin
          tag = int'(rx_data[lane % 4][127:112]);
          if (!record_of.exists(tag) || record_of[tag] != rx_data[lane % 4]) begin
            fail($sformatf("lane %0d got record %0d that was never sent", lane, tag));
          end
          if (writing_codebook != 8'd0) begin
            fail("record dealt while a codebook write is pending");
          end
          lane_of[tag]    = lane;
          dealt_since_end = dealt_since_end + 1;
        end
        if (rx_valid[lane] && rx_kind[lane % 4] == KIND_CODEBOOK) begin
          if (holds_records != 8'd0) begin
            fail("codebook word sent while a lane holds records");
          end
          if (codebook_addr_expected.size() == 0 || rx_addr[lane % 4] != codebook_addr_expected[0]
              || rx_data[lane % 4] != codebook_data_expected[0]) begin
            fail("codebook word out of order or altered");
          end else begin
            void'(codebook_addr_expected.pop_front());
            void'(codebook_data_expected.pop_front());
          end
          codebook_words_seen = codebook_words_seen + 1;
        end
      end
      if ($countones(rx_valid) > 1) begin
        fail("two lanes dealt in one cycle");
      end

      // Config bus
      // The next set may be copied once the dealer has read word 31, while
      // the spine stage still carries the last words, so each broadcast is
      // checked against the set held when its first word arrives.
      // Every column's station carries the same broadcast in the same cycle
      if (cf_valid != 4'b0000 && cf_valid != 4'b1111) begin
        fail("config stations out of step");
      end
      if (cf_valid[0]) begin
        if (camera_expect_index == 0) begin
          broadcasts    = broadcasts + 1;
          broadcast_set = committed;
          if (dealt_since_end != 0) begin
            fail("camera applied inside an open frame");
          end
        end
        if (holds_records != 8'd0 || !merge_empty) begin
          fail("camera applied while the unit is not drained");
        end
        for (int column = 0; column < 4; column++) begin
          if (cf_addr[column] != 6'(camera_expect_index) || cf_data[column] != broadcast_set[camera_expect_index]) begin
            fail($sformatf("camera word %0d wrong in column %0d", camera_expect_index, column));
          end
        end
        camera_expect_index = (camera_expect_index + 1) % CAMERA_WORDS;
      end

      // Link
      if (lk_valid && !lk_end) begin
        tag = int'(lk_data[127:112]);
        if (!record_of.exists(tag)) begin
          fail($sformatf("survivor %0d was never sent", tag));
        end else begin
          if (frame_of[tag] != link_frame) begin
            fail($sformatf("survivor %0d of frame %0d after frame end %0d", tag, frame_of[tag], link_frame));
          end
          if (lk_data != {61'd0, 3'(lane_of[tag]), record_of[tag][63:0], record_of[tag]}) begin
            fail($sformatf("survivor %0d altered", tag));
          end
          if (seen.exists(tag) || record_of[tag][112]) begin
            fail($sformatf("survivor %0d unexpected", tag));
          end
          seen[tag] = 1'b1;
          frame_survivors_seen[frame_of[tag]] = frame_survivors_seen[frame_of[tag]] + 1;
        end
      end
      if (lk_valid && lk_end) begin
        if (link_frame >= source_frame) begin
          fail($sformatf("frame-end beat %0d with no frame end taken for it", link_frame));
        end
        if (lk_data[31:0] != 32'(frame_records_expected[link_frame])) begin
          fail($sformatf("frame %0d: %0d records reported, %0d sent", link_frame, lk_data[31:0], frame_records_expected[link_frame]));
        end
        if (lk_data[63:32] != 32'(frame_survivors_expected[link_frame]) || frame_survivors_seen[link_frame] != frame_survivors_expected[link_frame]) begin
          fail($sformatf("frame %0d: survivors reported %0d, seen %0d, expected %0d", link_frame, lk_data[63:32], frame_survivors_seen[link_frame], frame_survivors_expected[link_frame]));
        end
        if (lk_data[95:64] != lk_data[31:0] - lk_data[63:32] || lk_data[127:96] != 32'(link_frame) || lk_data[255:128] != 128'd0) begin
          fail($sformatf("frame %0d: frame-end beat fields wrong", link_frame));
        end
        link_frame      = link_frame + 1;
        dealt_since_end = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge empty
  // ---------------------------------------------------------------------------
  // The flag is two cycles old, so it may be high while a survivor that
  // arrived in the last two cycles is held, never while an older one is.
  longint entry_cycle [8][$];
  longint sample = 0;

  always @(posedge clk) begin
    sample = sample + 1;
    if (!merge_rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        entry_cycle[lane].delete();
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (sv_valid[lane] && !sv_last[lane]) begin
          entry_cycle[lane].push_back(sample);
        end
        if (merge_empty && entry_cycle[lane].size() > 0 && entry_cycle[lane][0] <= sample - 2) begin
          fail($sformatf("merge empty with a survivor of lane %0d held since cycle %0d", lane, entry_cycle[lane][0]));
        end
      end
      if (lk_valid && !lk_end && entry_cycle[lk_data[194:192]].size() > 0) begin
        void'(entry_cycle[lk_data[194:192]].pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gated counters
  // ---------------------------------------------------------------------------
  // The counters sit behind clock gates with their own reset copies, so they
  // are checked against the scoreboard after every reset.
  task automatic check_counters(input string when);
    int records;
    int survivors;
    records   = 0;
    survivors = 0;
    foreach (frame_records_expected[frame]) begin
      records = records + frame_records_expected[frame];
    end
    foreach (frame_survivors_seen[frame]) begin
      survivors = survivors + frame_survivors_seen[frame];
    end
    if (records_total != 32'(records) || survivors_total != 32'(survivors) || frames_total != 32'(link_frame)) begin
      fail($sformatf("%s: counters read %0d records, %0d survivors, %0d frames, expected %0d, %0d, %0d",
                     when, records_total, survivors_total, frames_total, records, survivors, link_frame));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------
  int empty_cycles;
  int end_waits;
  int target;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_until_done(input int frames, input int limit);
    int waited;
    waited = 0;
    while ((link_frame < frames || script_position < script_kind.size()) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("timeout: %0d of %0d frames ended", link_frame, frames));
    end
  endtask

  task automatic check_frames(input string when);
    if (link_frame != source_frame) begin
      fail($sformatf("%s: %0d frame-end beats for %0d frame ends", when, link_frame, source_frame));
    end
  endtask

  task automatic new_script(input int frames);
    script_kind.delete();
    script_data.delete();
    script_position = 0;
    for (int frame = 0; frame < frames; frame++) begin
      add_frame($urandom_range(2, 24), (frame % 3) == 1);
    end
  endtask

  initial begin
    errors              = 0;
    next_tag            = 0;
    gap_max             = 2;
    link_stall          = 1'b0;
    commit_wanted       = 1'b0;
    stop_req            = 1'b0;
    rs_valid            = 1'b0;
    broadcasts          = 0;
    codebook_words_sent = 0;
    codebook_words_seen = 0;
    // Lane status may lag its credits by up to 12 cycles, inside the quiet
    // time. The planted fault makes it lag by 40.
    busy_delay          = 12;
    if ($test$plusargs("fault_late_busy")) begin
      busy_delay = 40;
    end
    for (int word = 0; word < CAMERA_WORDS; word++) begin
      committed[word] = 32'd0;
    end
    clear_scoreboard();
    new_script(0);

    // Power-up reset, then a camera before any frame
    wait_cycles(40);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    commit_wanted = 1'b1;
    wait_cycles(200);
    if (broadcasts != 1) begin
      fail("camera committed with no frame open was not applied");
    end

    // Frames with commits at random points and a slow link
    new_script(12);
    fork
      begin
        for (int commit = 0; commit < 8; commit++) begin
          wait_cycles($urandom_range(100, 600));
          commit_wanted = 1'b1;
        end
      end
      begin
        wait_cycles(1500);
        link_stall = 1'b1;
        wait_cycles(300);
        link_stall = 1'b0;
      end
    join_none
    run_until_done(12, 40000);
    wait_cycles(400);
    $display("frames %0d, records %0d, survivors %0d, commits %0d", frames_total, records_total, survivors_total, commits_copied);
    if (broadcasts != commits_copied) begin
      fail($sformatf("%0d commits copied, %0d applied", commits_copied, broadcasts));
    end

    // Stop for BIST in mid-frame
    new_script(3);
    wait_cycles(150);
    #0.2;
    stop_req = 1'b1;
    while (!stopped) begin
      @(posedge clk);
    end
    if (holds_records != 8'd0 || writing_codebook != 8'd0 || !merge_empty) begin
      fail("stopped before the unit was drained");
    end
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge clk);
      if (rx_valid != 8'd0 || rs_ready) begin
        fail("records dealt or accepted while stopped");
      end
    end
    stop_req = 1'b0;
    run_until_done(3, 20000);
    $display("stop and restart: frames %0d, records %0d", frames_total, records_total);

    // Core reset in mid-traffic, with the source ready in the first cycle after
    new_script(4);
    wait_cycles(200);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.05;
    if (rs_ready !== 1'b0) begin
      fail("rs_ready did not fall with rst_n");
    end
    wait_cycles(32);
    clear_scoreboard();
    new_script(5);
    gap_max = 0;
    #0.2;
    rst_n = 1'b1;
    run_until_done(5, 20000);
    wait_cycles(50);
    check_frames("core reset in mid-traffic");
    check_counters("core reset in mid-traffic");

    // Core resets of the minimum length while survivors and records are
    // counted. The counters must read zero from the reset on, then count
    // only what follows it.
    for (int round = 0; round < 6; round++) begin
      gap_max = 2;
      new_script(4);
      wait_cycles($urandom_range(150, 400));
      for (int cycle = 0; cycle < 2000; cycle++) begin
        if ((lk_valid && !lk_end) || (rx_valid != 8'd0 && round[0])) begin
          break;
        end
        @(posedge clk);
      end
      #($urandom_range(5, 95) / 100.0);
      rst_n = 1'b0;
      wait_cycles(4);
      if (records_total != 32'd0 || survivors_total != 32'd0 || frames_total != 32'd0 || frame_records != 32'd0) begin
        fail($sformatf("round %0d: counters not cleared four cycles into reset", round));
      end
      wait_cycles(28);
      clear_scoreboard();
      new_script(2);
      gap_max = 0;
      #0.2;
      rst_n = 1'b1;
      for (int cycle = 0; cycle < 8; cycle++) begin
        @(posedge clk);
        if (records_total != 32'd0 || survivors_total != 32'd0 || frames_total != 32'd0) begin
          fail($sformatf("round %0d: counters moved %0d cycles after the release", round, cycle));
        end
      end
      run_until_done(2, 20000);
      wait_cycles(50);
      check_frames($sformatf("reset round %0d", round));
      check_counters($sformatf("reset round %0d", round));
    end
    $display("resets in mid-traffic: 6 rounds, counters checked");

    // Frame ends back to back behind a stalled link. A frame of 16
    // survivors uses up the link's credits, so its end beat waits for one.
    // With 15 the first end beat takes the last credit and the next waits.
    for (int survivors = 16; survivors >= 15; survivors--) begin
      while (link_credits != LINK_CREDITS) begin
        @(posedge clk);
      end
      script_kind.delete();
      script_data.delete();
      script_position = 0;
      for (int record = 0; record < survivors; record++) begin
        script_kind.push_back(KIND_ONE_RECORD);
        script_data.push_back({128'd0, make_record(1'b0)});
      end
      add_frame_ends(3);
      target     = link_frame + 3;
      gap_max    = 0;
      end_waits  = 0;
      link_stall = 1'b1;
      fork
        begin
          for (int frame = 0; frame < 3; frame++) begin
            while (!frame_end_req) begin
              @(posedge clk);
            end
            if (link_credits == 0) begin
              end_waits = end_waits + 1;
              wait_cycles($urandom_range(20, 120));
              link_stall = 1'b0;
            end
            while (frame_end_req) begin
              @(posedge clk);
            end
          end
          link_stall = 1'b0;
        end
      join_none
      run_until_done(target, 20000);
      wait_cycles(50);
      check_frames("frame ends behind a stalled link");
      // Credits come back at random once the link moves, so a later end beat
      // may wait again. Only the first one is certain to.
      if (end_waits == 0) begin
        fail($sformatf("no frame end after %0d survivors waited for a credit", survivors));
      end
    end
    check_counters("frame ends behind a stalled link");
    $display("frame ends behind a stalled link: %0d end beats for %0d frame ends", link_frame, source_frame);

    // Survivors held by a stalled link. The flag must stay low until the
    // last of them has left.
    script_kind.delete();
    script_data.delete();
    script_position = 0;
    add_frame(30, 1'b0);
    target     = link_frame + 1;
    link_stall = 1'b1;
    for (int cycle = 0; link_credits != 0; cycle++) begin
      @(posedge clk);
      if (cycle > 5000) begin
        fail("the link never ran out of credits");
        break;
      end
    end
    wait_cycles(400);
    empty_cycles = 0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge clk);
      if (merge_empty) begin
        empty_cycles = empty_cycles + 1;
      end
    end
    if (empty_cycles != 0) begin
      fail("merge empty while the stalled link holds survivors");
    end
    link_stall = 1'b0;
    run_until_done(target, 20000);
    wait_cycles(50);
    if (!merge_empty) begin
      fail("merge not empty after the last survivor left");
    end
    check_frames("stalled link");
    check_counters("stalled link");

    if (codebook_addr_expected.size() != 0) begin
      fail("codebook words lost");
    end
    $display("FIGURE frames %0d broadcasts %0d codebook_words %0d", link_frame, broadcasts, codebook_words_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
