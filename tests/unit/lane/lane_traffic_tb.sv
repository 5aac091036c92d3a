// =============================================================================
// lane_traffic_tb.sv : lane under record, lookup and survivor traffic
// =============================================================================
module lane_traffic_tb;

  parameter int FMA_UNITS = 10;

  localparam int MAX_RECORDS = 1024;
  localparam int II          = (128 + FMA_UNITS - 1) / FMA_UNITS;
  localparam int HOLD_CYCLES = 1000;
  localparam int RATE_START  = 32;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------
  logic         rst_n     = 1'b0;
  logic         rx_valid  = 1'b0;
  logic [1:0]   rx_kind   = '0;
  logic [127:0] rx_data   = '0;
  logic         cf_valid  = 1'b0;
  logic [5:0]   cf_addr   = '0;
  logic [31:0]  cf_data   = '0;
  logic         rr_valid  = 1'b0;
  logic [1:0]   rr_beat   = '0;
  logic [127:0] rr_data   = '0;
  logic         sv_credit = 1'b0;
  logic [1:0]   scan_out;
  logic         rx_credit;
  logic         lq_valid;
  logic         lq_sh;
  logic [11:0]  lq_index;
  logic         rp_valid;
  logic [2:0]   rp_dst;
  logic [1:0]   rp_beat;
  logic [127:0] rp_data;
  logic         sv_valid;
  logic         sv_last;
  logic [127:0] sv_data;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic         st_busy;
  logic [3:0]   st_lat_max;

  pcu_lane #(
    .FMA_UNITS (FMA_UNITS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .rx_valid   (rx_valid),
    .rx_kind    (rx_kind),
    .rx_data    (rx_data),
    .rx_addr    (14'd0),
    .rx_credit  (rx_credit),
    .cf_valid   (cf_valid),
    .cf_addr    (cf_addr),
    .cf_data    (cf_data),
    .lq_valid   (lq_valid),
    .lq_sh      (lq_sh),
    .lq_index   (lq_index),
    .ls_valid   (1'b0),
    .ls_sh      (1'b0),
    .ls_src     (3'd0),
    .ls_index   (9'd0),
    .rp_valid   (rp_valid),
    .rp_dst     (rp_dst),
    .rp_beat    (rp_beat),
    .rp_data    (rp_data),
    .rr_valid   (rr_valid),
    .rr_beat    (rr_beat),
    .rr_data    (rr_data),
    .sv_valid   (sv_valid),
    .sv_last    (sv_last),
    .sv_data    (sv_data),
    .sv_credit  (sv_credit),
    .bist_run   (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .st_busy    (st_busy),
    .st_lat_max (st_lat_max)
  );

  // ---------------------------------------------------------------------------
  // Test and record set
  // ---------------------------------------------------------------------------
  string        test = "conic";
  logic [511:0] camera;
  logic [127:0] records [MAX_RECORDS];
  logic [127:0] cov_words [MAX_RECORDS];
  logic [127:0] sh_words [MAX_RECORDS][3];
  logic [127:0] beats [MAX_RECORDS][2];
  int           kinds [MAX_RECORDS];
  int           count = 0;
  int           survivor_count = 0;
  int           lookups [$];
  bit           check_figures;
  bit           check_rotated;
  bit           check_beats;
  bit           hold_credits;
  int           release_cycle;

  initial begin
    int           file;
    string        line;
    string        path;
    logic [127:0] fields [8];
    bit           have_camera;
    void'($value$plusargs("test=%s", test));
    path = {"tests/cases/lane/", test, ".hex"};
    check_figures = (test == "conic");
    check_rotated = (test == "rotated");
    check_beats = (test.substr(0, 4) == "late_");
    hold_credits = check_beats;
    release_cycle = hold_credits ? 32'h7FFF_FFFF : 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    have_camera = 1'b0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (!have_camera) begin
        void'($sscanf(line, "%h", camera));
        have_camera = 1'b1;
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2],
                  fields[3], fields[4], fields[5], fields[6], fields[7]) != 8) begin
        $fatal(1, "bad line in %s", path);
      end
      records[count] = fields[0];
      cov_words[count] = fields[1];
      sh_words[count][2] = fields[2];
      sh_words[count][1] = fields[3];
      sh_words[count][0] = fields[4];
      kinds[count] = int'(fields[5]);
      beats[count][0] = fields[6];
      beats[count][1] = fields[7];
      if (kinds[count] != 1) begin
        lookups.push_back(count);
      end
      if (kinds[count] == 0) begin
        survivor_count++;
      end
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no records in %s", path);
    end
    if (check_rotated) begin
      read_rotated_figures();
    end
  end

  // ---------------------------------------------------------------------------
  // Reset, camera and FIFO credits
  // ---------------------------------------------------------------------------
  int   fifo_credits = 0;
  int   sent = 0;
  logic loaded = 1'b0;

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (fifo_credits < pcu_pkg::FIFO_DEPTH) begin
      @(posedge clk);
    end
    for (int i = 0; i < pcu_pkg::CAMERA_WORDS; i++) begin
      cf_valid <= 1'b1;
      cf_addr <= 6'(i);
      cf_data <= {16'd0, camera[16*i +: 16]};
      @(posedge clk);
    end
    cf_valid <= 1'b0;
    repeat (4) @(posedge clk);
    loaded = 1'b1;
  end

  // The dealer offers a record in every cycle in which it holds a credit, so
  // the FIFO stays full.
  always @(posedge clk) begin
    if (rx_credit === 1'b1) begin
      fifo_credits++;
    end
    if (loaded && sent < count && fifo_credits > 0) begin
      rx_valid <= 1'b1;
      rx_kind <= 2'd0;
      rx_data <= records[sent];
      fifo_credits--;
      sent++;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Spine responder
  // ---------------------------------------------------------------------------
  // A beat driven on rr_* 8 cycles after the request cycle reaches the lane's
  // rr register in cycle 9, the latency without contention.
  int           due_time [$];
  int           due_beat [$];
  logic [127:0] due_data [$];
  int           cov_seen = 0;
  int           sh_seen = 0;

  always @(posedge clk) begin
    int pick;
    if (lq_valid === 1'b1) begin
      if (!lq_sh) begin
        if (cov_seen >= lookups.size()) begin
          $display("FAIL unexpected covariance lookup %h", lq_index);
          errors++;
        end else begin
          int g;
          g = lookups[cov_seen];
          if (lq_index !== records[g][99:88]) begin
            $display("FAIL covariance index %h, expected %h", lq_index, records[g][99:88]);
            errors++;
          end
          due_time.push_back(cycle + 7);
          due_beat.push_back(0);
          due_data.push_back(cov_words[g]);
          cov_seen++;
        end
      end else begin
        if (sh_seen >= lookups.size()) begin
          $display("FAIL unexpected SH lookup %h", lq_index);
          errors++;
        end else begin
          int g;
          g = lookups[sh_seen];
          if (lq_index !== records[g][111:100]) begin
            $display("FAIL SH index %h, expected %h", lq_index, records[g][111:100]);
            errors++;
          end
          for (int w = 0; w < 3; w++) begin
            due_time.push_back(cycle + 7 + w);
            due_beat.push_back(w + 1);
            due_data.push_back(sh_words[g][w]);
          end
          sh_seen++;
        end
      end
    end

    pick = -1;
    for (int i = 0; i < due_time.size(); i++) begin
      if (due_time[i] <= cycle && pick < 0) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      rr_valid <= 1'b1;
      rr_beat <= 2'(due_beat[pick]);
      rr_data <= due_data[pick];
      due_time.delete(pick);
      due_beat.delete(pick);
      due_data.delete(pick);
    end else begin
      rr_valid <= 1'b0;
      rr_data <= 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Conic figures
  // ---------------------------------------------------------------------------
  // The figures are det = c00 c11 - c01^2, conic = (c11, -c01, c00) / det and
  // radius = ceil(3 sqrt(lambda)), evaluated in double precision on the FP16
  // inputs of cases a, b and c (tags 0 to 2). In case c, c00 c11 is about 14
  // times det, so a half-ulp rounding of either product moves the conic by up
  // to 10 ulps, and the case gets 16. Its 3 sqrt(lambda) is 490.14, and
  // lambda one FP16 step lower gives 490, so both radii are accepted.
  real expected_conic [3][3] = '{'{2.245526, -0.9799408, 2.245526},
                                 '{4.999925e-5, 0.0, 1.249794},
                                 '{2.746872e-3, -1.261202e-3, 6.245398e-4}};
  int  tolerance_ulps [3] = '{4, 4, 16};
  int  radius_low [3] = '{3, 425, 490};
  int  radius_high [3] = '{3, 425, 491};

  localparam real SMALLEST_NORMAL = 6.103515625e-5;

  function automatic real half_value(logic [15:0] bits);
    real magnitude;
    if (bits[14:10] == 5'd0) begin
      return 0.0;
    end
    if (bits[14:10] == 5'd31) begin
      magnitude = 65504.0;
    end else begin
      magnitude = real'({1'b1, bits[9:0]}) / 1024.0;
      for (int e = 15; e < int'(bits[14:10]); e++) begin
        magnitude = magnitude * 2.0;
      end
      for (int e = int'(bits[14:10]); e < 15; e++) begin
        magnitude = magnitude / 2.0;
      end
    end
    return bits[15] ? -magnitude : magnitude;
  endfunction

  function automatic real half_ulp(real value);
    real magnitude;
    real step;
    magnitude = (value < 0.0) ? -value : value;
    step = 1.0;
    while (step * 2.0 <= magnitude) begin
      step = step * 2.0;
    end
    while (step > magnitude) begin
      step = step / 2.0;
    end
    return step / 1024.0;
  endfunction

  // A term below 2^-14 must read as +0, because FP16 results are flushed there.
  task automatic check_conic(int tag, logic [127:0] beat);
    real got [3];
    int  radius;
    bit  good;
    good = 1'b1;
    radius = int'(beat[63:48]);
    for (int term = 0; term < 3; term++) begin
      real expected;
      real error;
      got[term] = half_value(beat[64 + 16*term +: 16]);
      expected = expected_conic[tag][term];
      error = got[term] - expected;
      if ((expected < 0.0 ? -expected : expected) < SMALLEST_NORMAL) begin
        good &= (beat[64 + 16*term +: 16] == 16'h0000);
      end else begin
        good &= ((error < 0.0 ? -error : error) <= tolerance_ulps[tag] * half_ulp(expected));
      end
    end
    good &= (radius >= radius_low[tag] && radius <= radius_high[tag]);
    $display("%s case %s: conic (%.6g, %.6g, %.6g) radius %0d, expected (%.6g, %.6g, %.6g) within %0d ulps, radius %0d to %0d",
             good ? "ok  " : "FAIL", tag == 0 ? "a" : tag == 1 ? "b" : "c", got[0], got[1], got[2],
             radius, expected_conic[tag][0], expected_conic[tag][1], expected_conic[tag][2],
             tolerance_ulps[tag], radius_low[tag], radius_high[tag]);
    if (!good) begin
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Figures of the rotated test
  // ---------------------------------------------------------------------------
  // rotated_figures.txt gives, for each record, ceil(3 sqrt(lambda)) and the
  // conic evaluated in double precision on the FP16 inputs. The radius may
  // differ by one pixel (Specification 3.3). Where the determinant lies in
  // the conic's row, each conic term must have the sign of its figure and lie
  // within 25% of it: the FP16 rounding of the terms of c00, c01 and c11,
  // which cancel in these splats, accounts for errors of up to about 15%,
  // while an intermediate that saturates gives a wrong sign or a factor of two.
  int  rotated_radius [MAX_RECORDS];
  real rotated_conic [MAX_RECORDS][3];
  bit  rotated_in_row [MAX_RECORDS];

  task automatic read_rotated_figures();
    int    file;
    string line;
    int    tag;
    int    radius;
    int    in_row;
    real   conic [3];
    int    lines;
    lines = 0;
    file = $fopen("tests/cases/lane/rotated_figures.txt", "r");
    if (file == 0) begin
      $fatal(1, "cannot open tests/cases/lane/rotated_figures.txt");
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%d %d %f %f %f %d", tag, radius, conic[0], conic[1], conic[2],
                  in_row) != 6 || tag != lines) begin
        $fatal(1, "bad line in rotated_figures.txt: %s", line);
      end
      rotated_radius[tag] = radius;
      for (int term = 0; term < 3; term++) rotated_conic[tag][term] = conic[term];
      rotated_in_row[tag] = (in_row != 0);
      lines++;
    end
    $fclose(file);
    if (lines != count) begin
      $fatal(1, "rotated_figures.txt has %0d lines for %0d records", lines, count);
    end
  endtask

  task automatic check_rotated_beat(int tag, logic [127:0] beat);
    real got [3];
    int    radius;
    bit    good;
    string note;
    radius = int'(beat[63:48]);
    good = (radius >= rotated_radius[tag] - 1 && radius <= rotated_radius[tag] + 1);
    for (int term = 0; term < 3; term++) begin
      real expected;
      real error;
      got[term] = half_value(beat[64 + 16*term +: 16]);
      expected = rotated_conic[tag][term];
      error = got[term] - expected;
      if (rotated_in_row[tag]) begin
        good &= ((got[term] < 0.0) == (expected < 0.0));
        good &= ((error < 0.0 ? -error : error) <= 0.25 * (expected < 0.0 ? -expected : expected));
      end
    end
    if (rotated_in_row[tag]) begin
      note = "within 25%";
    end else begin
      note = "outside the conic's row";
    end
    $display("%s record %0d: radius %0d, expected %0d to %0d; conic (%.4g, %.4g, %.4g), exact (%.4g, %.4g, %.4g), %s",
             good ? "ok  " : "FAIL", tag, radius, rotated_radius[tag] - 1, rotated_radius[tag] + 1,
             got[0], got[1], got[2], rotated_conic[tag][0], rotated_conic[tag][1],
             rotated_conic[tag][2], note);
    if (!good) begin
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Merge: survivor checks and credits
  // ---------------------------------------------------------------------------
  // In the late tests no credit comes back until HOLD_CYCLES after the fourth
  // survivor beat, and then the held credits return on consecutive cycles.
  int credits_held = 0;
  int credits_out = 0;
  int beats_seen = 0;
  int received = 0;
  int beat_index = 0;
  int last_tag = -1;
  int current_tag = -1;
  int first_beat_cycle [$];
  bit sent_tag [MAX_RECORDS];

  always @(posedge clk) begin
    if (sv_valid === 1'b1) begin
      beats_seen++;
      credits_out++;
      credits_held++;
      if (credits_out > pcu_pkg::SV_CREDITS) begin
        $display("FAIL survivor beat without a credit at cycle %0d", cycle);
        errors++;
      end
      if (hold_credits && beats_seen == 4) begin
        release_cycle = cycle + HOLD_CYCLES;
      end
      if (sv_last !== (beat_index == 1)) begin
        $display("FAIL sv_last %b on beat %0d", sv_last, beat_index);
        errors++;
      end
      if (beat_index == 0) begin
        int tag;
        tag = int'(sv_data[127:112]);
        first_beat_cycle.push_back(cycle);
        current_tag = -1;
        if (tag >= count || tag <= last_tag) begin
          $display("FAIL survivor tag %0d after tag %0d", tag, last_tag);
          errors++;
        end else if (kinds[tag] != 0) begin
          $display("FAIL tag %0d sent with radius %0d, expected culled", tag, sv_data[63:48]);
          errors++;
        end else begin
          current_tag = tag;
          sent_tag[tag] = 1'b1;
          received++;
        end
        if (tag < count) begin
          last_tag = tag;
        end
        if (current_tag >= 0 && check_figures) begin
          check_conic(current_tag, sv_data);
        end
        if (current_tag >= 0 && check_rotated) begin
          check_rotated_beat(current_tag, sv_data);
        end
      end
      if (current_tag >= 0 && check_beats && sv_data !== beats[current_tag][beat_index]) begin
        $display("FAIL tag %0d beat %0d: %h, expected %h (radius %0d, expected %0d)",
                 current_tag, beat_index, sv_data, beats[current_tag][beat_index],
                 beat_index == 0 ? sv_data[63:48] : 16'd0,
                 beat_index == 0 ? beats[current_tag][0][63:48] : 16'd0);
        errors++;
      end
      beat_index = 1 - beat_index;
    end

    if (credits_held > 0 && cycle >= release_cycle) begin
      sv_credit <= 1'b1;
      credits_held--;
      credits_out--;
    end else begin
      sv_credit <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // End
  // ---------------------------------------------------------------------------
  initial begin
    int limit;
    wait (loaded);
    limit = count * (II + 4) + 2 * HOLD_CYCLES + 400;
    while (received < survivor_count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (400) @(posedge clk);

    for (int g = 0; g < count; g++) begin
      if (kinds[g] == 0 && !sent_tag[g]) begin
        $display("FAIL tag %0d not sent", int'(records[g][127:112]));
        errors++;
      end
    end
    if (st_busy !== 1'b0) begin
      $display("FAIL st_busy high after the last survivor");
      errors++;
    end
    if (st_lat_max !== 4'd9) begin
      $display("FAIL largest lookup latency %0d, expected 9 without contention", st_lat_max);
      errors++;
    end

    // Rate over the survivors after the first RATE_START
    if (test == "rate" && first_beat_cycle.size() <= RATE_START + 1) begin
      $display("FAIL rate: %0d survivors, too few to measure", first_beat_cycle.size());
      errors++;
    end else if (test == "rate") begin
      int intervals;
      int elapsed;
      intervals = first_beat_cycle.size() - 1 - RATE_START;
      elapsed = first_beat_cycle[first_beat_cycle.size() - 1] - first_beat_cycle[RATE_START];
      $display("%s rate: %0d Gaussians in %0d cycles, %0.2f cycles a Gaussian, II %0d",
               elapsed <= intervals * II ? "ok  " : "FAIL", intervals, elapsed,
               real'(elapsed) / intervals, II);
      if (elapsed > intervals * II) begin
        errors++;
      end
    end

    $display("lane_traffic_tb FMA_UNITS=%0d test=%s: %0d records, %0d of %0d survivors, %0d errors",
             FMA_UNITS, test, count, received, survivor_count, errors);
    if (errors == 0) begin
      $display("UNIT PASS lane_traffic_tb");
    end else begin
      $display("UNIT FAIL lane_traffic_tb");
    end
    $finish;
  end

  initial begin
    #50000;
    $display("FAIL watchdog: %0d of %0d records sent, %0d of %0d survivors", sent, count,
             received, survivor_count);
    $display("UNIT FAIL lane_traffic_tb");
    $finish;
  end

endmodule
