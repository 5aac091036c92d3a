// =============================================================================
// bosham_pcu_tb.sv : self-checking top-level testbench
// =============================================================================
`timescale 1ns/1ps

module bosham_pcu_tb;

  import pcu_tb_pkg::*;
  import pcu_fault_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real clk_period;
  real apb_period;
  real tck_period;
  real clk_half;
  real apb_half;
  real tck_half;

  logic clk     = 1'b0;
  logic apb_clk = 1'b0;
  logic tck     = 1'b0;
  bit   tck_run = 1'b0;

  // Each half period is rounded to the picosecond, and every delay below is
  // counted from the rounded period, so a reset of N cycles spans N edges.
  function automatic real to_ps(real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    clk_period = 0.9375;
    apb_period = 5.0;
    tck_period = 40.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("tck_period_ns=%f", tck_period));
    clk_half   = to_ps(clk_period / 2.0);
    apb_half   = to_ps(apb_period / 2.0);
    tck_half   = to_ps(tck_period / 2.0);
    clk_period = 2.0 * clk_half;
    apb_period = 2.0 * apb_half;
    tck_period = 2.0 * tck_half;
  end

  initial begin
    #0.1;
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(apb_half) apb_clk = ~apb_clk;
    end
  end

  initial begin
    forever begin
      wait (tck_run);
      #(tck_half) tck = 1'b1;
      #(tck_half) tck = 1'b0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic         rst_n     = 1'b1;
  logic         apb_rst_n = 1'b1;

  logic         rs_valid = 1'b0;
  logic         rs_ready;
  logic [1:0]   rs_kind  = '0;
  logic [255:0] rs_data  = '0;

  logic         lk_valid;
  logic         lk_end;
  logic [255:0] lk_data;
  logic         lk_credit = 1'b0;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in   = '0;
  logic [16:0]  scan_out;

  bosham_pcu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_kind     (rs_kind),
    .rs_data     (rs_data),
    .lk_valid    (lk_valid),
    .lk_end      (lk_end),
    .lk_data     (lk_data),
    .lk_credit   (lk_credit),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run state and reporting
  // ===========================================================================
  string       test_name;
  int unsigned seed;
  bit          seed_given;
  int unsigned errors   = 0;
  longint      cycle    = 0;
  bit          finished = 1'b0;
  bit          noise    = 1'b0;   // random inputs on idle ports and the TAP
  bit          verbose  = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever begin
      #1000;
    end
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // Bench random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = random32();
    end
    return value;
  endfunction

  // ===========================================================================
  // Vectors
  // ===========================================================================
  logic [63:0]  op_mem    [0:MAX_OPS-1];
  logic [259:0] beat_mem  [0:MAX_BEATS];
  logic [275:0] exp_mem   [0:MAX_EXPECT];
  logic [31:0]  cam_mem   [0:MAX_CAM_WORDS];
  logic [131:0] frame_mem [0:MAX_FRAMES];

  int unsigned op_count;
  int unsigned beat_count;
  int unsigned expect_count;
  int unsigned cam_sets;
  int unsigned model_frames;
  int unsigned fma_units;
  longint      max_cycles = 0;

  logic [3:0]   exp_kind [TAGS];
  logic [255:0] exp_beat [TAGS];

  task automatic load_vectors();
    string base;
    logic [63:0] header;
    base = "tests/cases/bench";
    void'($value$plusargs("vectors=%s", base));
    base = {base, "/", test_name};
    if (seed_given) begin
      base = {base, $sformatf("_seed%0d", seed)};
    end
    for (int i = 0; i < MAX_OPS; i++) begin
      op_mem[i] = '0;
    end
    beat_mem[0]  = '0;
    exp_mem[0]   = '0;
    cam_mem[0]   = '0;
    frame_mem[0] = '0;
    $readmemh({base, "_ops.hex"}, op_mem);
    $readmemh({base, "_beats.hex"}, beat_mem);
    $readmemh({base, "_expect.hex"}, exp_mem);
    $readmemh({base, "_cams.hex"}, cam_mem);
    $readmemh({base, "_frames.hex"}, frame_mem);

    header = op_mem[0];
    if (header[63:56] !== VECTOR_MAGIC || header[55:40] !== VECTOR_VERSION) begin
      fatal($sformatf("vectors for test %s are missing or of another version", test_name));
    end
    op_count     = header[39:0];
    beat_count   = op_mem[1][23:0];
    expect_count = op_mem[1][47:24];
    cam_sets     = op_mem[1][63:48];
    model_frames = op_mem[2][63:48];
    fma_units    = op_mem[2][47:40];
    max_cycles   = op_mem[2][39:0];
    if (fma_units < 6 || fma_units > 10) begin
      fatal($sformatf("vectors give %0d multiply-add units a lane", fma_units));
    end
    if (beat_mem[0][31:0] !== beat_count || exp_mem[0][31:0] !== expect_count ||
        cam_mem[0] !== cam_sets || frame_mem[0][31:0] !== model_frames) begin
      fatal("vector files disagree with the program header");
    end

    for (int tag = 0; tag < TAGS; tag++) begin
      exp_kind[tag] = EXPECT_NONE;
    end
    for (int i = 1; i <= expect_count; i++) begin
      if (exp_kind[exp_mem[i][271:256]] != EXPECT_NONE) begin
        fatal($sformatf("tag %0d is expected twice", exp_mem[i][271:256]));
      end
      exp_kind[exp_mem[i][271:256]] = exp_mem[i][275:272];
      exp_beat[exp_mem[i][271:256]] = exp_mem[i][255:0];
    end
  endtask

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  localparam logic [2:0] TAG_IDLE   = 3'd0;
  localparam logic [2:0] TAG_FLIGHT = 3'd1;
  localparam logic [2:0] TAG_DONE   = 3'd2;
  localparam logic [2:0] TAG_LOST   = 3'd3;

  logic [2:0]  tag_state [TAGS];
  int unsigned tag_frame [TAGS];
  int unsigned tag_seq   [TAGS];

  int unsigned frame_records     [MAX_FRAMES];
  int unsigned frame_outstanding [MAX_FRAMES];
  int unsigned frame_received    [MAX_FRAMES];
  bit          frame_loose       [MAX_FRAMES];

  int unsigned record_seq = 0;
  int unsigned open_frame;          // frame of the next record taken
  int unsigned frames_taken;        // frame-end beats taken since rst_n
  int unsigned link_frame;          // frame whose end the link owes next
  int unsigned outstanding;         // survivors owed
  int unsigned records_taken;       // since rst_n
  int unsigned survivors_seen;      // since rst_n
  int unsigned survivors_total = 0; // whole run
  int unsigned commits_expected;    // since rst_n
  int unsigned model_frame_index = 0;
  int unsigned last_seq [8]  = '{default: 0};
  bit          lane_seen [8] = '{default: 1'b0};

  // Records taken after a march meet erased codebooks. While records_loose
  // is set, they are counted but their survivors are not judged.
  bit          records_loose = 1'b0;
  bit          before_start [TAGS];
  longint      survivor_cycle [$];
  realtime     survivor_time [$];

  function automatic void clear_scoreboard();
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_state[tag] = TAG_IDLE;
    end
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_records[frame]     = 0;
      frame_outstanding[frame] = 0;
      frame_received[frame]    = 0;
      frame_loose[frame]       = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_seen[lane] = 0;
    end
    open_frame       = 0;
    frames_taken     = 0;
    link_frame       = 0;
    outstanding      = 0;
    records_taken    = 0;
    survivors_seen   = 0;
    commits_expected = 0;
  endfunction

  // A core reset loses every record in flight. Their tags stay marked, so a
  // survivor of one after the reset is reported.
  function automatic void core_reset_scoreboard();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == TAG_FLIGHT) begin
        tag_state[tag] = TAG_LOST;
      end
    end
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_records[frame]     = 0;
      frame_outstanding[frame] = 0;
      frame_received[frame]    = 0;
      frame_loose[frame]       = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_seen[lane] = 0;
    end
    open_frame       = 0;
    frames_taken     = 0;
    link_frame       = 0;
    outstanding      = 0;
    records_taken    = 0;
    survivors_seen   = 0;
    commits_expected = 0;
  endfunction

  function automatic void take_record(logic [127:0] record);
    logic [15:0] tag;
    tag = record[127:112];
    if (exp_kind[tag] == EXPECT_NONE) begin
      fail($sformatf("record with tag %0d has no expectation", tag));
      return;
    end
    if (tag_state[tag] != TAG_IDLE) begin
      fail($sformatf("record with tag %0d taken twice", tag));
      return;
    end
    if (open_frame >= MAX_FRAMES) begin
      fail("too many frames for the scoreboard");
      return;
    end
    if (records_loose) begin
      exp_kind[tag] = EXPECT_FREE;
    end
    tag_state[tag] = TAG_FLIGHT;
    tag_frame[tag] = open_frame;
    tag_seq[tag]   = record_seq;
    record_seq++;
    records_taken++;
    frame_records[open_frame]++;
    if (exp_kind[tag] == EXPECT_SURVIVE) begin
      frame_outstanding[open_frame]++;
      outstanding++;
    end else if (exp_kind[tag] == EXPECT_FREE) begin
      frame_loose[open_frame] = 1'b1;
    end
  endfunction

  function automatic void take_beat(logic [1:0] kind, logic [255:0] data);
    case (kind)
      2'd0: begin
        take_record(data[127:0]);
        take_record(data[255:128]);
      end
      2'd1: begin
        take_record(data[127:0]);
      end
      2'd3: begin
        open_frame++;
        frames_taken++;
      end
      default: begin
      end
    endcase
  endfunction

  // Survivor beat
  localparam logic [255:0] LANE_MASK = ~(256'h7 << 192);

  function automatic string field_differences(logic [255:0] got, logic [255:0] expected);
    string names [14] = '{"u", "v", "depth", "radius", "conic_a", "conic_b", "conic_c", "tag",
                          "R", "G", "B", "opacity", "zero", "zero"};
    string text;
    text = "";
    for (int field = 0; field < 14; field++) begin
      if (field != 12 && got[16*field +: 16] !== expected[16*field +: 16]) begin
        text = {text, " ", names[field]};
      end
    end
    if (got[255:195] !== expected[255:195]) begin
      text = {text, " zero"};
    end
    return text;
  endfunction

  function automatic void receive_survivor(logic [255:0] data);
    logic [15:0] tag;
    int unsigned lane;
    tag  = data[127:112];
    lane = data[194:192];
    survivors_total++;
    survivor_cycle.push_back(cycle);
    survivor_time.push_back($realtime);
    if (tag_state[tag] == TAG_LOST) begin
      fail($sformatf("survivor with tag %0d from before a core reset", tag));
      return;
    end
    if (tag_state[tag] != TAG_FLIGHT) begin
      fail($sformatf("survivor with tag %0d was not expected (state %0d)", tag, tag_state[tag]));
      return;
    end
    if (tag_frame[tag] != link_frame) begin
      fail($sformatf("survivor with tag %0d of frame %0d arrived in frame %0d",
                     tag, tag_frame[tag], link_frame));
    end
    if (lane_seen[lane] && tag_seq[tag] <= last_seq[lane]) begin
      fail($sformatf("lane %0d sent tag %0d out of record order", lane, tag));
    end
    lane_seen[lane] = 1'b1;
    last_seq[lane]  = tag_seq[tag];
    tag_state[tag]  = TAG_DONE;
    survivors_seen++;
    frame_received[tag_frame[tag]]++;
    case (exp_kind[tag])
      EXPECT_SURVIVE: begin
        frame_outstanding[tag_frame[tag]]--;
        outstanding--;
        if ((data & LANE_MASK) !== (exp_beat[tag] & LANE_MASK)) begin
          fail($sformatf("survivor %0d differs in%s:\n  got      %h\n  expected %h",
                         tag, field_differences(data, exp_beat[tag]), data & LANE_MASK,
                         exp_beat[tag] & LANE_MASK));
        end
      end
      EXPECT_FREE: begin
        if (data[255:195] != 0) begin
          fail($sformatf("survivor %0d has nonzero bits 255:195", tag));
        end
      end
      default: begin
        fail($sformatf("record %0d should have been culled", tag));
      end
    endcase
  endfunction

  function automatic void receive_frame_end(logic [255:0] data);
    logic [255:0] expected;
    int unsigned frame;
    frame = link_frame;
    if (frame >= frames_taken) begin
      fail($sformatf("frame-end beat %0d without a frame end on the stream", frame));
      return;
    end
    if (frame_outstanding[frame] != 0) begin
      fail($sformatf("frame-end beat %0d overtook %0d survivors", frame, frame_outstanding[frame]));
      outstanding -= frame_outstanding[frame];
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_state[tag] == TAG_FLIGHT && tag_frame[tag] == frame &&
            exp_kind[tag] == EXPECT_SURVIVE) begin
          tag_state[tag] = TAG_LOST;
        end
      end
      frame_outstanding[frame] = 0;
    end
    expected = '0;
    expected[31:0]   = frame_records[frame];
    expected[63:32]  = frame_received[frame];
    expected[95:64]  = frame_records[frame] - frame_received[frame];
    expected[127:96] = frame;
    if (data !== expected) begin
      fail($sformatf("frame-end beat %0d:\n  got      %h\n  expected %h", frame, data, expected));
    end
    if (model_frame_index < model_frames) begin
      if (data[127:0] !== frame_mem[model_frame_index + 1][127:0]) begin
        fail($sformatf("frame-end beat %0d differs from the model's %h", frame,
                       frame_mem[model_frame_index + 1][127:0]));
      end
    end
    model_frame_index++;
    link_frame++;
  endfunction

  // ===========================================================================
  // Record stream driver
  // ===========================================================================
  typedef struct {
    int unsigned index;
    int unsigned gap;
    int unsigned epoch;
  } stream_entry_t;

  stream_entry_t stream_queue [$];
  int unsigned   stream_epoch      = 0;
  bit            stream_busy       = 1'b0;
  int unsigned   stream_busy_epoch = 0;
  longint        last_take_cycle   = 0;
  longint        ready_low_until   = 0;
  int unsigned   stream_offered    = 0;   // beat on the port while rs_valid is high
  int unsigned   last_taken        = 0;

  always @(posedge clk) begin : stream_driver
    stream_entry_t entry;
    bit taken;
    taken = rs_valid && rs_ready;
    if (taken) begin
      if (!rst_n) begin
        fail("record stream: beat taken while rst_n is low");
      end
      if (cycle < ready_low_until) begin
        fail("record stream: beat taken while rs_ready must be low");
      end
      take_beat(rs_kind, rs_data);
      stream_busy     = 1'b0;
      last_take_cycle = cycle;
      last_taken      = stream_offered;
    end
    if (stream_busy && stream_busy_epoch != stream_epoch) begin
      stream_busy = 1'b0;
    end
    while (stream_queue.size() > 0 && stream_queue[0].epoch != stream_epoch) begin
      void'(stream_queue.pop_front());
    end
    if (!stream_busy && stream_queue.size() > 0 &&
        cycle + 1 >= last_take_cycle + stream_queue[0].gap) begin
      entry = stream_queue.pop_front();
      rs_valid          <= 1'b1;
      rs_kind           <= beat_mem[entry.index][257:256];
      rs_data           <= beat_mem[entry.index][255:0];
      stream_offered    = entry.index;
      stream_busy       = 1'b1;
      stream_busy_epoch = entry.epoch;
    end else if (!stream_busy) begin
      rs_valid <= 1'b0;
      if (noise) begin
        rs_kind <= random32();
        rs_data <= random256();
      end
    end
  end

  function automatic void queue_beats(int unsigned start, int unsigned count, int unsigned gap);
    stream_entry_t entry;
    for (int unsigned i = 0; i < count; i++) begin
      if (start + i > beat_count) begin
        fail("program reads past the last beat");
        return;
      end
      entry.index = start + i;
      entry.gap   = gap;
      entry.epoch = stream_epoch;
      stream_queue.push_back(entry);
    end
  endfunction

  function automatic bit stream_idle();
    return stream_queue.size() == 0 && !stream_busy;
  endfunction

  // ===========================================================================
  // Link receiver
  // ===========================================================================
  int unsigned link_credits   = LINK_CREDITS;
  int unsigned link_mode      = LINK_PROMPT;
  int unsigned link_parameter = 2;
  longint      credit_due [$];
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin : link_receiver
    if (!rst_n) begin
      reset_cycles++;
      if (lk_valid && reset_cycles > 3) begin
        fail("link: lk_valid high in reset");
      end
      link_credits = LINK_CREDITS;
      credit_due.delete();
      lk_credit <= 1'b0;
    end else begin
      reset_cycles = 0;
      if (lk_credit) begin
        link_credits++;
        if (link_credits > LINK_CREDITS) begin
          fail("bench returned more credits than beats");
        end
      end
      if (lk_valid) begin
        if (link_credits == 0) begin
          fail("link: beat sent without a credit");
        end else begin
          link_credits--;
        end
        case (link_mode)
          LINK_RANDOM: credit_due.push_back(cycle + random_below(link_parameter + 1));
          default:     credit_due.push_back(cycle + link_parameter);
        endcase
        if (lk_end) begin
          receive_frame_end(lk_data);
        end else begin
          receive_survivor(lk_data);
        end
      end
      if (link_mode != LINK_HOLD && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        lk_credit <= 1'b1;
      end else begin
        lk_credit <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Port rules in reset
  // ===========================================================================
  always @(posedge clk) begin
    if (!rst_n && rs_ready) begin
      fail("rs_ready high while rst_n is low");
    end
    if (cycle < ready_low_until && rs_ready) begin
      fail("rs_ready high during a march");
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_pready) begin
      fail("apb_pready high while apb_rst_n is low");
    end
  end

  // Each ready is gated by its asynchronous reset, so it must be low within
  // a picosecond of the assertion and stay low until the reset is released.
  localparam real READY_SETTLE = 0.001;

  always @(negedge rst_n) begin
    #(READY_SETTLE);
    if (!rst_n && rs_ready !== 1'b0) begin
      fail("rs_ready still high after rst_n fell");
    end
  end

  always @(posedge rs_ready) begin
    if (!rst_n) begin
      fail("rs_ready rose while rst_n is low");
    end
  end

  always @(negedge apb_rst_n) begin
    #(READY_SETTLE);
    if (!apb_rst_n && apb_pready !== 1'b0) begin
      fail("apb_pready still high after apb_rst_n fell");
    end
  end

  always @(posedge apb_pready) begin
    if (!apb_rst_n) begin
      fail("apb_pready rose while apb_rst_n is low");
    end
  end

  // ===========================================================================
  // Release from reset
  // ===========================================================================
  // A domain leaves reset at edge RELEASE_EDGES after its reset rises (two
  // synchronizer stages and the local reset register), so its ready can rise
  // at the next edge and the first transfer ends one edge later. Edges are
  // counted from 1 at the first rising edge with the reset high.
  int unsigned core_release_edge = 0;
  int unsigned apb_release_edge  = 0;
  bit          apb_taken         = 1'b0;

  // Core side
  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edge = 0;
    end else if (core_release_edge <= RELEASE_EDGES + 1) begin
      core_release_edge++;
      if (core_release_edge <= RELEASE_EDGES + 1 && rs_ready) begin
        fail($sformatf("rs_ready high at clk edge %0d after rst_n rose, before edge %0d",
                       core_release_edge, RELEASE_EDGES + 2));
      end
      if (core_release_edge == RELEASE_EDGES + 2 && !rs_ready) begin
        fail($sformatf("rs_ready still low at clk edge %0d after rst_n rose",
                       core_release_edge));
      end
    end
  end

  // APB side. A transfer is taken at the first edge with PSEL high once the
  // APB side is out of reset, and PREADY ends it at the next edge. One that
  // waited through the reset or the release ends exactly at edge
  // RELEASE_EDGES + 2, and every later one has no wait state.
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_release_edge = 0;
      apb_taken        = 1'b0;
    end else begin
      if (apb_release_edge < RELEASE_EDGES + 2) begin
        apb_release_edge++;
      end
      if (apb_psel && apb_penable && apb_taken && apb_pready !== 1'b1) begin
        fail($sformatf("APB: wait state in the access to %h", apb_paddr));
      end
      if (apb_psel && apb_penable && !apb_taken && apb_pready !== 1'b0) begin
        fail($sformatf("APB: access to %h ended at apb_clk edge %0d after apb_rst_n rose, before edge %0d",
                       apb_paddr, apb_release_edge, RELEASE_EDGES + 2));
      end
      if (!apb_psel || (apb_penable && apb_pready === 1'b1)) begin
        apb_taken = 1'b0;
      end else if (apb_release_edge > RELEASE_EDGES) begin
        apb_taken = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================
  realtime core_reset_time = 0.0;
  realtime apb_reset_time  = 0.0;

  // rst_n abandons a march, so rs_ready may rise once the dealer is out of reset.
  // With keep_offer set, the source goes on offering the beat and the queue
  // behind it, as a source outside the core domain would.
  task automatic assert_core_reset(bit keep_offer = 1'b0);
    rst_n = 1'b0;
    core_reset_time = $realtime;
    ready_low_until = 0;
    if (!keep_offer) begin
      stream_epoch++;
    end
    core_reset_scoreboard();
  endtask

  task automatic assert_apb_reset();
    apb_rst_n = 1'b0;
    apb_reset_time = $realtime;
  endtask

  task automatic release_core_reset(int unsigned extra);
    realtime release_time;
    release_time = core_reset_time + (CORE_RESET_CYCLES + extra) * clk_period;
    if ($realtime < release_time) begin
      #(release_time - $realtime);
    end
    rst_n = 1'b1;
  endtask

  task automatic release_apb_reset(int unsigned extra);
    realtime release_time;
    release_time = apb_reset_time + (APB_RESET_CYCLES + extra) * apb_period;
    if ($realtime < release_time) begin
      #(release_time - $realtime);
    end
    apb_rst_n = 1'b1;
  endtask

  // Each reset is released when its own length is over, the earlier first
  task automatic release_resets(bit core, bit apb, int unsigned extra);
    realtime core_end;
    realtime apb_end;
    core_end = core_reset_time + (CORE_RESET_CYCLES + extra) * clk_period;
    apb_end  = apb_reset_time + (APB_RESET_CYCLES + extra) * apb_period;
    if (core && apb && apb_end < core_end) begin
      release_apb_reset(extra);
      release_core_reset(extra);
    end else begin
      if (core) begin
        release_core_reset(extra);
      end
      if (apb) begin
        release_apb_reset(extra);
      end
    end
  endtask

  // Assertion lands at a random point inside a clk cycle, away from its edges
  task automatic reset_phase();
    @(posedge clk);
    #(to_ps(clk_period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0)));
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================
  realtime apb_last_end = -1.0;
  logic [31:0] staged [32];
  bit          staged_known [32];
  bit          staged_changed [32];
  bit          apb_background        = 1'b0;
  bit          apb_background_active = 1'b0;

  // Inputs change a little after the edge that ends a phase, as a real
  // master's outputs would, so the design never sees them at that edge.
  localparam real APB_OUTPUT_DELAY = 0.3;

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, output bit aborted);
    int wait_states;
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;
    if ($realtime != apb_last_end) begin
      @(posedge apb_clk);
      #(APB_OUTPUT_DELAY);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : random32();
    @(posedge apb_clk);
    #(APB_OUTPUT_DELAY);
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      wait_states++;
      if (wait_states > 8) begin
        fatal($sformatf("APB: no pready for the access to %h", address));
      end
    end
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
    end
    #(APB_OUTPUT_DELAY);
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_last_end = $realtime;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, rdata, error, aborted);
    if (aborted) begin
      fatal($sformatf("APB: write to %h cut by apb_rst_n", address));
    end
    if (error != expect_error) begin
      fail($sformatf("APB: write to %h ended with pslverr %0b, expected %0b", address, error,
                     expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (aborted) begin
      fatal($sformatf("APB: read of %h cut by apb_rst_n", address));
    end
    if (error != expect_error) begin
      fail($sformatf("APB: read of %h ended with pslverr %0b, expected %0b", address, error,
                     expect_error));
    end
    if (error && data != 0) begin
      fail($sformatf("APB: failed read of %h returned %h", address, data));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("APB: %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic apb_expect_bit(logic [11:0] address, int bit_number, logic expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data[bit_number] !== expected) begin
      fail($sformatf("APB: %h bit %0d reads %b, expected %b", address, bit_number,
                     data[bit_number], expected));
    end
  endtask

  task automatic write_staged(int word, logic [31:0] value, bit through_thresh);
    apb_write(through_thresh ? ADDR_THRESH : ADDR_CAM + 12'(4 * word), value, 1'b0);
    staged[word]       = value;
    staged_known[word] = 1'b1;
  endtask

  task automatic check_staging();
    for (int word = 0; word < 32; word++) begin
      if (staged_known[word]) begin
        apb_expect(ADDR_CAM + 12'(4 * word), staged[word]);
      end
    end
  endtask

  task automatic wait_status_clear(int bit_number, int limit);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      apb_read(ADDR_STATUS, status, 1'b0);
      if (!status[bit_number]) begin
        return;
      end
    end
    fatal($sformatf("STATUS bit %0d stays set", bit_number));
  endtask

  task automatic commit(bit wait_done);
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    apb_expect_bit(ADDR_STATUS, 0, 1'b1);
    commits_expected++;
    if (wait_done) begin
      wait_status_clear(0, 40);
    end
  endtask

  typedef struct {
    logic [31:0] lat_max;
    logic [31:0] frames;
    logic [31:0] records;
    logic [31:0] survivors;
    logic [31:0] commits;
  } snapshot_t;

  task automatic snapshot(output snapshot_t values);
    apb_write(ADDR_CTRL, 32'h2, 1'b0);
    apb_expect_bit(ADDR_STATUS, 1, 1'b1);
    wait_status_clear(1, 40);
    apb_read(ADDR_LAT_MAX, values.lat_max, 1'b0);
    apb_read(ADDR_FRAMES, values.frames, 1'b0);
    apb_read(ADDR_RECORDS, values.records, 1'b0);
    apb_read(ADDR_SURVIVORS, values.survivors, 1'b0);
    apb_read(ADDR_COMMITS, values.commits, 1'b0);
  endtask

  task automatic snap_check();
    snapshot_t values;
    snapshot(values);
    if (values.frames != frames_taken || values.records != records_taken ||
        values.survivors != survivors_seen || values.commits != commits_expected) begin
      fail($sformatf("counters read frames %0d records %0d survivors %0d commits %0d, expected %0d %0d %0d %0d",
                     values.frames, values.records,
                     values.survivors, values.commits, frames_taken, records_taken,
                     survivors_seen, commits_expected));
    end
    if (values.lat_max[31:4] != 0) begin
      fail($sformatf("LAT_MAX bits 31:4 read %h", values.lat_max));
    end
  endtask

  // Background staging traffic on the reserved words. A write cut by an APB
  // reset leaves its word either old or new, so it is read back to learn it.
  task automatic apb_background_loop();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit aborted;
    int word;
    apb_background_active = 1'b1;
    while (apb_background) begin
      word  = 25 + random_below(7);
      value = random32();
      if (!apb_rst_n) begin
        @(posedge apb_clk);
        continue;
      end
      apb_transfer(1'b1, ADDR_CAM + 12'(4 * word), value, data, error, aborted);
      if (aborted) begin
        staged_known[word] = 1'b0;
        continue;
      end
      if (error) begin
        fail($sformatf("APB: background write to word %0d failed", word));
      end
      staged[word]       = value;
      staged_known[word] = 1'b1;
      apb_transfer(1'b0, ADDR_CAM + 12'(4 * word), '0, data, error, aborted);
      if (aborted) begin
        continue;
      end
      if (error || data !== value) begin
        fail($sformatf("APB: staging word %0d reads %h, expected %h", word, data, value));
      end
    end
    apb_background_active = 1'b0;
  endtask

  initial begin
    forever begin
      wait (apb_background);
      apb_background_loop();
    end
  end

  task automatic apb_first_access();
    logic [31:0] value;
    apb_expect(ADDR_ID, BLOCK_ID);
    value = random32();
    write_staged(31, value, 1'b0);
    apb_expect(ADDR_CAM + 12'(4 * 31), value);
    for (int word = 25; word < 31; word++) begin
      if (!staged_known[word]) begin
        apb_read(ADDR_CAM + 12'(4 * word), staged[word], 1'b0);
        staged_known[word] = 1'b1;
      end
    end
  endtask

  // ===========================================================================
  // TAP master and monitor
  // ===========================================================================
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR,
    TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  bit         tap_known = 1'b0;
  int         tap_ones  = 0;
  logic       task_tms = 1'b0;
  logic       task_tdi = 1'b0;
  logic       noise_tdi = 1'b0;
  bit         start_bit = 1'b0;

  assign tms = noise ? 1'b0 : task_tms;
  assign tdi = noise ? noise_tdi : task_tdi;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Time of the last update edge in Update-DR
  realtime update_dr_time = 0.0;

  always @(negedge tck) begin
    if (tap_known && tap_state == TAP_UPDATE_DR) begin
      update_dr_time = $realtime;
    end
  end

  // The bench learns the TAP state from five TMS-high edges, like the TAP
  always @(posedge tck) begin
    if (tap_known) begin
      if (tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
      end
    end
    tap_state = tap_next(tap_state, tms);
    tap_ones  = tms ? tap_ones + 1 : 0;
    if (tap_ones >= 5) begin
      tap_known = 1'b1;
      tap_state = TAP_RESET;
    end
  end

  always @(negedge tck) begin
    noise_tdi <= random32();
  end

  task automatic tap_clock(input logic mode, input logic data, output logic out);
    if (!tck_run) begin
      tck_run = 1'b1;
    end
    @(negedge tck);
    #1;
    task_tms = mode;
    task_tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    logic out;
    for (int i = 0; i < 5; i++) begin
      tap_clock(1'b1, 1'b0, out);
    end
    start_bit = 1'b0;
    if (tap_state != TAP_RESET) begin
      fail("TAP model did not reach Test-Logic-Reset");
    end
  endtask

  task automatic tap_idle();
    logic out;
    if (!tap_known) begin
      tap_reset();
    end
    if (tap_state != TAP_IDLE) begin
      tap_clock(1'b0, 1'b0, out);
    end
  endtask

  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic out;
    tap_idle();
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], captured[i]);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_shift_dr(int length, logic [127:0] data_in, output logic [127:0] data_out);
    logic out;
    data_out = '0;
    tap_idle();
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], data_out[i]);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // IDCODE read in two halves with a pause between, then BYPASS loaded the
  // same way, so the pause and exit states are used
  task automatic tap_paused_scans();
    logic [31:0] code;
    logic [3:0]  captured;
    logic        out;
    tap_idle();
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 15 || i == 31, 1'b0, code[i]);
      if (i == 15) begin
        tap_clock(1'b0, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
        tap_clock(1'b1, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
      end
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    if (code !== IDCODE) begin
      fail($sformatf("IDCODE read with a pause gives %h", code));
    end

    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 1 || i == 3, IR_BYPASS[i], captured[i]);
      if (i == 1) begin
        tap_clock(1'b0, 1'b0, out);
        tap_clock(1'b1, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
      end
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR captured %b with a pause", captured));
    end

    // Capture-DR and Capture-IR straight to their updates, with no shift.
    // The IR then holds its capture value, an unlisted code.
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // MBIST data register: bit 0 busy, bit 1 done, bits 97:2 fail
  task automatic mbist_scan(bit start, output logic [97:0] captured);
    logic [127:0] data_out;
    tap_shift_dr(MBIST_BITS, {127'b0, start}, data_out);
    captured  = data_out[97:0];
    start_bit = start;
  endtask

  task automatic tap_basic();
    logic [127:0] data_out;
    logic [127:0] pattern;
    tap_reset();
    tap_shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after a TAP reset reads %h", data_out[31:0]));
    end

    tap_instruction(IR_BYPASS);
    pattern = {96'b0, random32()};
    tap_shift_dr(13, pattern, data_out);
    if (data_out[0] !== 1'b0 || data_out[12:1] !== pattern[11:0]) begin
      fail($sformatf("BYPASS returned %h for %h", data_out[12:0], pattern[11:0]));
    end

    tap_instruction(4'b0110);
    tap_shift_dr(9, 128'h1A5, data_out);
    if (data_out[8:0] !== 9'h14A) begin
      fail($sformatf("an unlisted code does not select BYPASS (%h)", data_out[8:0]));
    end

    tap_instruction(IR_IDCODE);
    tap_shift_dr(40, {88'h0, 8'hC3, 32'h0}, data_out);
    if (data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE reads %h", data_out[31:0]));
    end
    if (data_out[39:32] !== 8'h00) begin
      fail($sformatf("IDCODE register does not pass TDI on (%h)", data_out[39:32]));
    end
    tap_paused_scans();
    tap_shift_dr(9, 128'h0F0, data_out);
    if (data_out[8:0] !== 9'h1E0) begin
      fail($sformatf("BYPASS loaded through Pause-IR returned %h", data_out[8:0]));
    end
    tap_reset();
  endtask

  // TAP reset from power-up and from each controller state
  // BYPASS is loaded before each walk and the IDCODE scan starts straight
  // from Run-Test/Idle, so IDCODE is read only if Test-Logic-Reset loaded it.
  // +idcode gives the value that the reads must return.
  logic [31:0] idcode_expected = IDCODE;
  int unsigned tap_resets      = 0;

  task automatic idcode_after_reset(int unsigned edges, string origin);
    logic [31:0] code;
    logic        out;
    for (int i = 0; i < edges; i++) begin
      tap_clock(1'b1, 1'b0, out);
    end
    start_bit = 1'b0;

    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 31, 1'b0, code[i]);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_resets++;
    if (code !== idcode_expected) begin
      fail($sformatf("IDCODE after %0d TMS-high edges from %s reads %h, expected %h", edges, origin,
                     code, idcode_expected));
    end
  endtask

  task automatic tap_reset_states(int unsigned edges);
    string walks [16] = '{"111", "", "1", "10", "100", "101", "1010", "10101", "1011",
                          "11", "110", "1100", "1101", "11010", "110101", "11011"};
    logic  out;
    void'($value$plusargs("idcode=%h", idcode_expected));
    tap_resets = 0;
    if (!tap_known) begin
      idcode_after_reset(edges, "power-up");
    end

    for (int target = 0; target < 16; target++) begin
      tap_instruction(IR_BYPASS);
      for (int i = 0; i < walks[target].len(); i++) begin
        tap_clock(walks[target][i] == "1", 1'b0, out);
      end
      #1;
      if (tap_state != tap_state_t'(target)) begin
        fatal($sformatf("TAP walk to state %0d ends in %s", target, tap_state.name()));
      end
      idcode_after_reset(edges, tap_state.name());
    end
    $display("TAP reset: %0d resets of %0d TMS-high edges, from power-up and every state, read against IDCODE %h",
             tap_resets, edges, idcode_expected);
  endtask

  // ===========================================================================
  // MBIST
  // ===========================================================================
  // The scan that starts a march shifts six bits past the register, which
  // shows its length, and leaves the start bit at 1.
  localparam logic [5:0] MBIST_TAIL = 6'b101101;

  task automatic mbist_start(bit credits_held);
    logic [127:0] data_out;
    logic [97:0]  captured;
    logic [127:0] short_out;
    tap_idle();
    tap_instruction(IR_MBIST);
    if (start_bit) begin
      mbist_scan(1'b0, captured);
    end
    tap_shift_dr(MBIST_BITS + 6, {121'b1, MBIST_TAIL}, data_out);
    start_bit = 1'b1;
    if (credits_held && link_credits != 0) begin
      fail("link still holds credits when the march is requested");
    end
    if (data_out[103:98] !== MBIST_TAIL) begin
      fail("MBIST register is not 98 bits long");
    end
    if (data_out[0]) begin
      fail("MBIST busy before the start");
    end

    // One bit is enough to see busy. The update then loads done (0) into the
    // start bit, and a fall of the start bit does nothing.
    tap_shift_dr(1, '0, short_out);
    start_bit = 1'b0;
    if (!short_out[0]) begin
      fail("MBIST busy does not follow the start");
    end
    if (credits_held && link_credits != 0) begin
      fail("link credits changed while held");
    end

    // Beats offered from here on must wait for the end of the march
    ready_low_until = cycle + 64'd20000;
  endtask

  // The start bit is shifted in and TMS then stays high from Update-DR on, so
  // the TAP reaches Test-Logic-Reset three TCK edges after the update and
  // stays there while the march runs and its results cross back. The start
  // rise must still run a whole march.
  bit tap_held = 1'b0;

  task automatic mbist_start_tap_reset();
    logic [97:0] captured;
    logic        out;
    longint      start;
    tap_idle();
    tap_instruction(IR_MBIST);
    if (start_bit) begin
      mbist_scan(1'b0, captured);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < MBIST_BITS; i++) begin
      tap_clock(i == MBIST_BITS - 1, i == 0, out);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_held = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tap_clock(1'b1, 1'b0, out);
    end
    start_bit = 1'b0;
    #1;
    if (tap_state != TAP_RESET) begin
      fail("TAP model did not reach Test-Logic-Reset after the start");
    end

    start = cycle;
    while (rs_ready) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fatal("no march after a start followed by a TAP reset");
      end
    end
    ready_low_until = cycle + 64'd20000;
  endtask

  // Bit 8 of the argument asks for the macro's fail bit in every lane
  function automatic logic [97:0] mbist_expected(int unsigned fail_expected);
    logic [97:0] expected;
    expected = {96'b0, 2'b10};
    if (fail_expected[7:0] != 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (fail_expected[8] || lane == fail_expected[15:12]) begin
          expected[2 + 12 * lane + fail_expected[7:0] - 1] = 1'b1;
        end
      end
    end
    return expected;
  endfunction

  task automatic mbist_finish(int unsigned fail_expected);
    logic [97:0]  captured;
    logic [97:0]  expected;
    logic [127:0] data_out;
    logic         out;
    longint start;
    start = cycle;
    while (!rs_ready) begin
      @(posedge clk);
      if (cycle - start > 80000) begin
        fatal("rs_ready stays low after a march");
      end
    end
    ready_low_until = 0;

    // Done reaches TCK two edges after it rises, so four more edges in
    // Test-Logic-Reset cover its whole crossing
    if (tap_held) begin
      for (int i = 0; i < 4; i++) begin
        tap_clock(1'b1, 1'b0, out);
      end
      tap_held = 1'b0;
      tap_idle();
      tap_shift_dr(32, '0, data_out);
      if (data_out[31:0] !== IDCODE) begin
        fail($sformatf("IDCODE after a TAP reset in a march reads %h", data_out[31:0]));
      end
    end

    tap_idle();
    tap_instruction(IR_MBIST);
    mbist_scan(start_bit, captured);
    expected = mbist_expected(fail_expected);
    if (captured !== expected) begin
      fail($sformatf("MBIST register reads %h, expected %h", captured, expected));
    end
  endtask

  // Start bit at 1 while a march runs: the rise is ignored
  task automatic mbist_hold_start();
    logic [97:0] captured;
    tap_idle();
    tap_instruction(IR_MBIST);
    mbist_scan(1'b1, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("MBIST busy and done read %b in a march", captured[1:0]));
    end
  endtask

  // The start bit is 1 and TCK stops across rst_n, so no march may follow
  task automatic start_held_across_reset();
    logic [97:0] captured;
    if (!start_bit) begin
      fatal("start bit is not set");
    end
    tck_run = 1'b0;
    reset_phase();
    assert_core_reset();
    release_core_reset(0);
  endtask

  // Busy and done only. The update loads fail bit 0 (clear) into the start bit.
  task automatic mbist_idle_check();
    logic [127:0] data_out;
    tap_shift_dr(2, '0, data_out);
    start_bit = 1'b0;
    if (data_out[1:0] !== 2'b00) begin
      fail($sformatf("MBIST busy and done read %b with no march run", data_out[1:0]));
    end
  endtask

  // rst_n falls in one cycle of the start bit's crossing to clk. The start
  // bit is 1 when rst_n ends, so whatever had started, nothing runs after it.
  task automatic start_in_reset(int unsigned offset);
    logic [127:0] data_out;
    logic [97:0]  captured;
    realtime      seen;
    tap_idle();
    tap_instruction(IR_MBIST);
    if (start_bit) begin
      mbist_scan(1'b0, captured);
    end
    seen = update_dr_time;
    fork
      tap_shift_dr(MBIST_BITS, {127'b0, 1'b1}, data_out);
      begin
        wait (update_dr_time != seen);
        #(to_ps((real'(offset) + 0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * clk_period));
        assert_core_reset();
        release_core_reset(0);
      end
    join
    start_bit = 1'b1;
    repeat (200) @(posedge clk);
    if (!rs_ready) begin
      fail($sformatf("rs_ready low after rst_n %0d cycles into a start", offset));
    end
    mbist_scan(1'b0, captured);
    if (captured !== '0) begin
      fail($sformatf("MBIST register reads %h after rst_n %0d cycles into a start", captured,
                     offset));
    end
  endtask

  // After rst_n in a march: nothing requested or done, and no fail bit
  task automatic mbist_cleared_check();
    logic [97:0] captured;
    tap_idle();
    tap_instruction(IR_MBIST);
    mbist_scan(1'b0, captured);
    if (captured !== '0) begin
      fail($sformatf("MBIST register reads %h after rst_n in a march", captured));
    end
  endtask

  // The last 256 cycles of the record stream, one bit for each cycle in
  // which a beat was offered and not taken
  logic [255:0] stall_history = '0;

  always @(posedge clk) begin
    stall_history <= {stall_history[254:0], rs_valid && !rs_ready};
  end

  // Start written 0 and then 1 while records arrive at full rate. The records
  // are queued ahead of the call, so every lane's FIFO is full and the dealer
  // holds beats at the west port when the start arrives. Every record taken
  // before rs_ready falls for the march must leave the link before the march,
  // with its survivor judged against the codebooks it was dealt under. The
  // queue behind is taken after the march and is not judged.
  task automatic mbist_start_loaded();
    logic [97:0]  captured;
    logic [127:0] data_out;
    longint       start;
    longint       low_since;
    int unsigned  taken;
    int unsigned  in_flight;
    int unsigned  owed;
    int unsigned  first_owed;

    tap_idle();
    tap_instruction(IR_MBIST);
    mbist_scan(1'b0, captured);
    tap_shift_dr(MBIST_BITS, {127'b0, 1'b1}, data_out);
    start_bit = 1'b1;
    start     = cycle;
    if (stream_idle()) begin
      fatal("the record stream ran dry before the start, so no beat was held at the west port");
    end
    if ($countones(stall_history) < 128) begin
      fatal($sformatf("the stream was held up in %0d of the 256 cycles before the start, so the FIFOs were not full",
                      $countones(stall_history)));
    end

    // rs_ready low for 64 cycles, so every beat taken so far came before it fell
    low_since = cycle;
    while (cycle - low_since < 64) begin
      @(posedge clk);
      if (rs_ready) begin
        low_since = cycle;
      end
      if (cycle - start > 4000) begin
        fatal("rs_ready did not stay low after the start");
      end
    end
    taken     = records_taken;
    in_flight = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      before_start[tag] = tag_state[tag] == TAG_FLIGHT && exp_kind[tag] == EXPECT_SURVIVE;
      in_flight += before_start[tag];
    end
    records_loose   = 1'b1;
    ready_low_until = cycle + 64'd20000;

    while (!rs_ready) begin
      @(posedge clk);
      if (cycle - start > 80000) begin
        fatal("rs_ready stays low after a march");
      end
    end
    ready_low_until = 0;

    owed       = 0;
    first_owed = 0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (before_start[tag] && tag_state[tag] == TAG_FLIGHT) begin
        owed++;
        first_owed = tag;
      end
    end
    $display("MBIST start at full load: %0d records taken before it, %0d in flight when rs_ready fell, %0d still owed when rs_ready rose after the march",
             taken, in_flight, owed);
    if (owed != 0) begin
      fail($sformatf("%0d records taken before the MBIST start were not projected before the march (tag %0d first)",
                     owed, first_owed));
    end
  endtask

  // rst_n lands a given number of clk cycles before the Capture-DR edge of the
  // MBIST register, after a march whose results have crossed to TCK. Done may
  // read 1 only together with that march's fail bits.
  task automatic mbist_result_reset(int unsigned argument);
    logic [97:0]  expected;
    logic [127:0] data_out;
    realtime      capture_time;
    realtime      lead_time;
    int unsigned  lead;
    lead     = argument[23:16];
    expected = mbist_expected(argument[15:0]);
    tap_idle();
    tap_instruction(IR_MBIST);

    // The instruction scan ends in Run-Test/Idle at a rising edge, and the
    // third rising edge after it leaves Capture-DR. The TAP model settles
    // before the scan starts.
    capture_time = $realtime + 3.0 * tck_period;
    lead_time    = to_ps((real'(lead) + 0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * clk_period);
    #1;
    if (capture_time - lead_time < $realtime) begin
      fatal($sformatf("rst_n %0d clk cycles ahead of Capture-DR falls before the scan starts", lead));
    end
    fork
      tap_shift_dr(MBIST_BITS, '0, data_out);
      begin
        #(capture_time - lead_time - $realtime);
        assert_core_reset();
      end
    join
    start_bit = 1'b0;
    release_core_reset(0);

    $display("rst_n %0.2f ns before Capture-DR of a failed march's results: busy %0b, done %0b, %0d fail bits",
             lead_time, data_out[0], data_out[1], $countones(data_out[97:2]));
    if (data_out[0] !== 1'b0) begin
      fail($sformatf("MBIST busy reads %b after rst_n", data_out[0]));
    end
    if (data_out[1] !== 1'b0 && data_out[97:0] !== expected) begin
      fail($sformatf("MBIST register reads %h with rst_n %0.2f ns before Capture-DR, expected %h or done 0",
                     data_out[97:0], lead_time, expected));
    end
  endtask

  // A march shows on rs_ready within a few clk cycles of its start, so a
  // watch of MARCH_WATCH cycles with the stream idle tells whether one began.
  localparam int MARCH_WATCH = 200;

  task automatic expect_no_march(string after);
    longint start;
    if (!stream_idle()) begin
      fatal("the stream is not idle, so rs_ready cannot show a march");
    end

    // Dealer out of reset
    while (core_release_edge <= RELEASE_EDGES + 1) begin
      @(posedge clk);
    end

    start = cycle;
    while (cycle - start < MARCH_WATCH) begin
      @(posedge clk);
      #(READY_SETTLE);
      if (!rs_ready) begin
        fatal($sformatf("rs_ready low after %s: a march started", after));
      end
    end
  endtask

  task automatic expect_march(string after);
    longint start;
    start = cycle;
    while (rs_ready) begin
      @(posedge clk);
      if (cycle - start > MARCH_WATCH) begin
        fatal($sformatf("rs_ready still high %0d cycles after %s: no march started",
                        MARCH_WATCH, after));
      end
    end
    ready_low_until = cycle + 64'd20000;
  endtask

  // A stopped TCK finishes the cycle under way, so it is low before rst_n falls
  task automatic start_bit_reset(bit tck_stopped, bit with_apb);
    if (tck_stopped) begin
      tck_run = 1'b0;
      #(tck_period);
    end
    reset_phase();
    assert_core_reset();
    if (with_apb) begin
      #(to_ps(clk_period * real'(random_below(8))));
      assert_apb_reset();
    end
    release_resets(1'b1, with_apb, 0);
  endtask

  // A scan that shifted a 1 into the start bit waits in Pause-DR across
  // rst_n and apb_rst_n, and its Update-DR follows with no Capture-DR after
  // rst_n, so it must not load the bit. A whole scan then starts a march.
  // rst_n in that march, with the start bit at 1, starts nothing after it.
  // It clears the bit, so the next scan of 1 starts a march.
  task automatic start_paused_reset();
    logic [127:0] data_out;
    logic [97:0]  captured;
    logic         out;
    tap_idle();
    tap_instruction(IR_MBIST);
    if (start_bit) begin
      mbist_scan(1'b0, captured);
    end
    if (!stream_idle() || !rs_ready) begin
      fatal("the unit is not idle with rs_ready high before the paused scan");
    end

    // Capture-DR, a 1 shifted into bit 0, then Pause-DR
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < MBIST_BITS; i++) begin
      tap_clock(i == MBIST_BITS - 1, i == 0, captured[i]);
    end
    tap_clock(1'b0, 1'b0, out);
    #1;
    if (tap_state != TAP_PAUSE_DR) begin
      fatal($sformatf("TAP model is in %s, not Pause-DR", tap_state.name()));
    end
    if (captured[0] !== 1'b0) begin
      fail("MBIST busy before the paused scan");
    end

    // Both resets at their minimum length, TCK running
    start_bit_reset(1'b0, 1'b1);

    // Exit2-DR, Update-DR, Run-Test/Idle
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    start_bit = 1'b0;
    expect_no_march("an Update-DR with no Capture-DR since rst_n");
    tap_shift_dr(2, '0, data_out);
    if (data_out[1:0] !== 2'b00) begin
      fail($sformatf("MBIST busy and done read %b after the paused scan's Update-DR",
                     data_out[1:0]));
    end

    // Whole scan of 1
    mbist_scan(1'b1, captured);
    if (captured !== '0) begin
      fail($sformatf("MBIST register reads %h in the first whole scan after rst_n", captured));
    end
    expect_march("a whole scan of start 1 after the paused one");

    // rst_n in the march, start bit 1, TCK stopped
    repeat (300) @(posedge clk);
    start_bit_reset(1'b1, 1'b0);
    expect_no_march("rst_n in a march with the start bit at 1 and TCK stopped");
    mbist_scan(1'b1, captured);
    if (captured !== '0) begin
      fail($sformatf("MBIST register reads %h after rst_n in a march", captured));
    end
    expect_march("a scan of start 1 after rst_n cleared the start bit");

    // rst_n in the march, start bit 1, TCK running
    repeat (300) @(posedge clk);
    start_bit_reset(1'b0, 1'b0);
    expect_no_march("rst_n in a march with the start bit at 1 and TCK running");
    mbist_idle_check();
    $display("start scan paused across rst_n: no march after its Update-DR, one after each whole scan of 1, none after rst_n in those marches");
  endtask

  // +tap_reset gives when the TAP leaves its power-up state: before the
  // power-up resets, after them with the unit running, or never, with TCK
  // stopped until then. No march may follow.
  string tap_reset_order = "after";

  // TMS is already high at the first rising edge, so the controller takes
  // five steps from whatever state it powered up in
  task automatic tap_reset_from_stop();
    task_tms = 1'b1;
    task_tdi = 1'b0;
    tck_run  = 1'b1;
    repeat (5) begin
      @(posedge tck);
    end
    start_bit = 1'b0;
  endtask

  task automatic tap_power_up_check();
    longint start;
    bit     watching;
    logic [127:0] data_out;
    if (!stream_idle()) begin
      fatal("the stream is not idle, so rs_ready cannot show a march");
    end
    start    = cycle;
    watching = 1'b1;
    fork
      begin
        if (tap_reset_order == "after") begin
          tap_reset_from_stop();
        end
        repeat (2000) @(posedge clk);
        watching = 1'b0;
      end
      begin
        while (watching) begin
          @(posedge clk);
          if (!rs_ready) begin
            fatal($sformatf("rs_ready fell %0d cycles into the watch (TAP reset %s rst_n): a march started",
                            cycle - start, tap_reset_order));
          end
        end
      end
    join
    $display("TAP %s: rs_ready high for %0d cycles",
             tap_reset_order == "never" ? "never reset" : {"reset ", tap_reset_order, " rst_n"},
             cycle - start);

    if (tap_reset_order != "never") begin
      tap_instruction(IR_MBIST);
      tap_shift_dr(2, '0, data_out);
      if (data_out[1:0] !== 2'b00) begin
        fail($sformatf("MBIST busy and done read %b after the TAP reset", data_out[1:0]));
      end
    end
  endtask

  // Lane 8 names the macro in every lane, by its path inside the lane alone
  function automatic string macro_path(int lane, int macro);
    string names [12] = '{"u_sram_cov64_b0", "u_sram_cov64_b1", "u_sram_cov32_b0",
                          "u_sram_cov32_b1", "u_sram_sh_b0_w0", "u_sram_sh_b0_w1",
                          "u_sram_sh_b0_w2", "u_sram_sh_b1_w0", "u_sram_sh_b1_w1",
                          "u_sram_sh_b1_w2", "u_sram_fifo_lo", "u_sram_fifo_hi"};
    if (lane >= 8) begin
      return $sformatf("%s.u_macro", names[macro]);
    end
    return $sformatf("u_lane%0d.%s.u_macro", lane, names[macro]);
  endfunction

  // ===========================================================================
  // APB procedures
  // ===========================================================================
  bit select_copied = 1'b0;

  task automatic apb_errors();
    logic [31:0] data;
    logic [31:0] saved;
    logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h0FC, 12'h180, 12'h7FC, 12'hFFC,
                                 12'h102, 12'h001};
    logic [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_LAT_MAX, ADDR_FRAMES,
                                  ADDR_RECORDS, ADDR_SURVIVORS, ADDR_COMMITS};
    apb_expect(ADDR_ID, BLOCK_ID);
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);

    // Unmapped and misaligned
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], random32(), 1'b1);
    end

    // Read-only
    foreach (read_only[i]) begin
      apb_write(read_only[i], random32(), 1'b1);
    end
    apb_expect(ADDR_ID, BLOCK_ID);

    // Threshold alias, then the staged value back
    saved = staged[24];
    data = random32();
    write_staged(24, data, 1'b1);
    apb_expect(ADDR_CAM + 12'(4 * 24), data);
    data = random32();
    write_staged(24, data, 1'b0);
    apb_expect(ADDR_THRESH, data);
    write_staged(24, saved, 1'b1);

    // Staging write right after a commit
    commit(1'b0);
    apb_write(ADDR_CAM + 12'(4 * 5), ~staged[5], 1'b1);
    wait_status_clear(0, 40);
    check_staging();
  endtask

  // The core is held in reset, so the commit stays pending for the whole test
  task automatic apb_pending();
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    commits_expected++;
    apb_expect(ADDR_STATUS, 32'h1);
    for (int word = 0; word < 32; word += 3) begin
      apb_write(ADDR_CAM + 12'(4 * word), ~staged[word], 1'b1);
    end
    apb_write(ADDR_THRESH, ~staged[24], 1'b1);
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    apb_write(ADDR_CTRL, 32'h3, 1'b1);
    apb_expect(ADDR_STATUS, 32'h1);
    check_staging();
  endtask

  // An APB reset lands in one cycle of the commit handshake. The core either
  // copied the set before or never sees it, and COMMITS tells which.
  task automatic apb_reset_in_commit(int unsigned offset);
    snapshot_t later;
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    #(to_ps((real'(offset) + real'(1 + random_below(8)) / 10.0) * clk_period));
    assert_apb_reset();
    release_apb_reset(0);
    apb_expect(ADDR_ID, BLOCK_ID);
    wait_status_clear(0, 40);
    check_changed_staging();
    snapshot(later);
    if (later.commits != commits_expected && later.commits != commits_expected + 1) begin
      fail($sformatf("COMMITS went from %0d to %0d", commits_expected, later.commits));
    end
    select_copied = (later.commits == commits_expected + 1);
    commits_expected += select_copied;
    if (select_copied) begin
      $display("apb_rst_n %0d clk cycles into the commit handshake: set copied", offset);
    end else begin
      $display("apb_rst_n %0d clk cycles into the commit handshake: set dropped", offset);
    end
  endtask

  // The frame-end drain is held up by the link, so the core may hold the
  // request without copying it. An APB reset then ends it either way, and
  // COMMITS tells which.
  task automatic apb_reset_held_commit(int unsigned delay);
    logic [31:0] status;
    snapshot_t   later;
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    repeat (delay) @(posedge clk);
    apb_read(ADDR_STATUS, status, 1'b0);
    reset_phase();
    assert_apb_reset();
    release_apb_reset(0);
    apb_expect(ADDR_ID, BLOCK_ID);
    wait_status_clear(0, 40);
    check_changed_staging();
    snapshot(later);
    if (later.commits != commits_expected && later.commits != commits_expected + 1) begin
      fail($sformatf("COMMITS went from %0d to %0d", commits_expected, later.commits));
    end
    select_copied = (later.commits == commits_expected + 1);
    commits_expected += select_copied;
    $display("apb_rst_n %0d clk cycles after a commit in a held frame-end drain (COMMIT_PENDING %0b): set %s",
             delay, status[0], select_copied ? "copied" : "dropped");
  endtask

  // A core reset lands in one cycle of the commit handshake. A request still
  // high when the core leaves reset is copied after it.
  task automatic core_reset_in_commit(int unsigned offset);
    snapshot_t later;
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    #(to_ps((real'(offset) + real'(1 + random_below(8)) / 10.0) * clk_period));
    assert_core_reset();
    release_core_reset(0);
    wait_status_clear(0, 40);
    snapshot(later);
    if (later.commits > 1) begin
      fail($sformatf("COMMITS reads %0d after a core reset", later.commits));
    end
    select_copied = (later.commits == 1);
    commits_expected = later.commits;
    if (select_copied) begin
      $display("rst_n %0d clk cycles into the commit handshake: set copied after the reset", offset);
    end else begin
      $display("rst_n %0d clk cycles into the commit handshake: set lost", offset);
    end
  endtask

  // A reset lands in one cycle of the snapshot handshake. SNAP_PENDING must
  // clear, and the next snapshot gives the counters as they now stand.
  task automatic reset_in_snapshot(int unsigned argument);
    apb_write(ADDR_CTRL, 32'h2, 1'b0);
    #(to_ps((real'(argument[7:0]) + real'(1 + random_below(8)) / 10.0) * clk_period));
    if (argument[8]) begin
      assert_core_reset();
      release_core_reset(0);
    end else begin
      assert_apb_reset();
      release_apb_reset(0);
    end
    wait_status_clear(1, 40);
    snap_check();
  endtask

  task automatic snap_twice();
    apb_write(ADDR_CTRL, 32'h2, 1'b0);
    apb_write(ADDR_CTRL, 32'h2, 1'b0);
    wait_status_clear(1, 40);
  endtask

  // ===========================================================================
  // Resets with a transfer offered
  // ===========================================================================
  // rst_n falls at a given point of a clk cycle in which the held beat is
  // offered with rs_ready high. The beat stays offered through the reset, so
  // it is also the access in the first cycle after the release, and it must
  // be taken once, after the release. The port rules above fail any beat
  // taken while rst_n is low.
  task automatic core_reset_with_valid(int unsigned argument);
    int unsigned held;
    int unsigned percent;
    longint      start;
    longint      released;
    held    = argument[19:0];
    percent = argument[27:20];

    // Cycle with the held beat on the port and rs_ready high
    start = cycle;
    forever begin
      @(posedge clk);
      #(READY_SETTLE);
      if (rs_valid && rs_ready && stream_offered == held) begin
        break;
      end
      if (last_taken >= held) begin
        fatal($sformatf("beat %0d was taken before rst_n could be asserted", held));
      end
      if (cycle - start > 4000) begin
        fatal($sformatf("beat %0d was never offered with rs_ready high", held));
      end
    end

    #(to_ps(clk_period * real'(percent) / 100.0) - READY_SETTLE);
    if (!rs_valid || !rs_ready) begin
      fail($sformatf("rs_ready fell between clk edges at %0d%% of the cycle", percent));
    end
    assert_core_reset(1'b1);
    release_core_reset(0);
    if (!rs_valid || stream_offered != held) begin
      fail($sformatf("beat %0d offered at %0d%% of a cycle is gone when rst_n is released",
                     held, percent));
      return;
    end

    released = cycle;
    while (last_taken < held) begin
      @(posedge clk);
      if (cycle - released > 2000) begin
        fatal($sformatf("beat %0d held across rst_n is not taken after it", held));
      end
    end
    $display("rst_n at %0d%% of a clk cycle with beat %0d offered and rs_ready high: taken %0d cycles after the release",
             percent, held, last_take_cycle - released);
  endtask

  // apb_rst_n falls at a given point of the access phase of a write, with
  // apb_pready high. The write must not end, the write that ended before it
  // must stand, and the APB side must read its reset values. The next access
  // starts in the first apb_clk cycle after the release.
  task automatic apb_reset_in_access(int unsigned argument);
    logic [11:0] cleared [7] = '{ADDR_CTRL, ADDR_STATUS, ADDR_LAT_MAX, ADDR_FRAMES,
                                ADDR_RECORDS, ADDR_SURVIVORS, ADDR_COMMITS};
    int unsigned percent;
    int unsigned target;
    int          word;
    int          other;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    snapshot_t   later;
    percent = argument[7:0];
    target  = argument[11:8];

    // Two reserved staging words, one written in full just ahead of the cut
    // write, so that a write which ended is seen to stand
    word  = 25 + random_below(7);
    other = 25 + (word - 25 + 1 + random_below(6)) % 7;
    write_staged(other, random32(), 1'b0);

    previous = staged[word];
    case (target)
      ACCESS_COMMIT: begin
        address = ADDR_CTRL;
        value   = 32'h1;
      end
      ACCESS_SNAP: begin
        address = ADDR_CTRL;
        value   = 32'h2;
      end
      default: begin
        address = ADDR_CAM + 12'(4 * word);
        value   = random32();
        if (value == previous) begin
          value = ~value;
        end
      end
    endcase

    // Setup and access phases
    if ($realtime != apb_last_end) begin
      @(posedge apb_clk);
      #(APB_OUTPUT_DELAY);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = 1'b1;
    apb_pwdata  = value;
    @(posedge apb_clk);
    #(APB_OUTPUT_DELAY);
    apb_penable = 1'b1;

    #(to_ps(apb_period * real'(percent) / 100.0) - APB_OUTPUT_DELAY);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB: apb_pready low in the access phase of a write to %h", address));
    end
    assert_apb_reset();

    // The master is in the same reset, so it leaves the access phase after
    // the edge that would have ended the write
    @(posedge apb_clk);
    if (apb_pready) begin
      fail($sformatf("APB: write to %h ended after apb_rst_n fell at %0d%% of its access phase",
                     address, percent));
    end
    #(APB_OUTPUT_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    release_apb_reset(0);

    // First access after the release
    if (target == ACCESS_STAGING) begin
      apb_read(address, data, 1'b0);
      if (data !== previous && data !== value) begin
        fail($sformatf("APB: staging word %0d reads %h after a cut write of %h over %h", word,
                       data, value, previous));
      end
      staged[word] = data;
      if (data === value) begin
        $display("apb_rst_n at %0d%% of the access phase of a write to staging word %0d: written",
                 percent, word);
      end else begin
        $display("apb_rst_n at %0d%% of the access phase of a write to staging word %0d: not written",
                 percent, word);
      end
    end else begin
      $display("apb_rst_n at %0d%% of the access phase of a write of %0d to CTRL", percent,
               value);
      value = random32();
      write_staged(word, value, 1'b0);
      apb_expect(ADDR_CAM + 12'(4 * word), value);
    end

    // Reset values and the staging registers, which apb_rst_n keeps
    apb_expect(ADDR_ID, BLOCK_ID);
    foreach (cleared[i]) begin
      apb_expect(cleared[i], 32'h0);
    end
    check_staging();

    // A cut commit may still reach the core, and COMMITS tells
    if (target == ACCESS_COMMIT) begin
      snapshot(later);
      if (later.commits != commits_expected && later.commits != commits_expected + 1) begin
        fail($sformatf("COMMITS went from %0d to %0d", commits_expected, later.commits));
      end else if (later.commits == commits_expected) begin
        $display("apb_rst_n at %0d%% of the access phase of a commit: set dropped", percent);
      end else begin
        $display("apb_rst_n at %0d%% of the access phase of a commit: set copied", percent);
        commits_expected = later.commits;
      end
    end
  endtask

  // ===========================================================================
  // Program
  // ===========================================================================
  task automatic wait_quiet(longint limit);
    longint start;
    start = cycle;
    while (!(stream_idle() && outstanding == 0 && link_frame == frames_taken)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fatal($sformatf("no progress: %0d survivors owed, %0d frame ends owed, %0d beats not taken",
                        outstanding, frames_taken - link_frame,
                        stream_queue.size() + int'(stream_busy)));
      end
    end
    repeat (24) @(posedge clk);
  endtask

  // Only the words that differ from the staged set are written

  task automatic stage_set(int unsigned set, bit through_thresh);
    logic [31:0] value;
    if (set >= cam_sets) begin
      fatal("program names a camera set that is not in the vectors");
    end
    for (int word = 0; word < 32; word++) begin
      value = cam_mem[1 + 32 * set + word];
      staged_changed[word] = !staged_known[word] || staged[word] !== value;
      if (staged_changed[word]) begin
        write_staged(word, value, through_thresh && word == 24);
      end
    end
  endtask

  task automatic check_changed_staging();
    for (int word = 0; word < 32; word++) begin
      if (staged_changed[word] && staged_known[word]) begin
        apb_expect(ADDR_CAM + 12'(4 * word), staged[word]);
      end
    end
  endtask

  task automatic measure(int unsigned first, int unsigned last);
    longint span;
    real rate;
    real lane_rate;
    int unsigned interval;
    if (survivor_cycle.size() <= last || last <= first) begin
      fatal("too few survivors for the rate window");
    end
    interval  = (128 + fma_units - 1) / fma_units;
    span      = survivor_cycle[last] - survivor_cycle[first];
    rate      = real'(last - first) / real'(span);
    lane_rate = 8.0 / real'(interval);
    $display("full load: %0d survivors in %0d cycles, %0d units, II %0d", last - first, span,
             fma_units, interval);
    $display("FIGURE fullload_rate_pct %0.1f", 100.0 * rate / lane_rate);
    $display("FIGURE fullload_from_ns %0.1f", survivor_time[first]);
    $display("FIGURE fullload_to_ns %0.1f", survivor_time[last]);
    $display("note: array wait cycles are not visible at the ports; the lanes lost %0.1f%% of their rate in all",
             100.0 * (1.0 - rate / lane_rate));
  endtask

  logic [31:0] kept_latency = '0;

  task automatic latency_check(int unsigned mode);
    snapshot_t values;
    snapshot(values);
    case (mode)
      LATENCY_BOUND: begin
        $display("FIGURE lookup_latency_cycles %0d", values.lat_max);
        if (values.lat_max != LOOKUP_LATENCY) begin
          fail($sformatf("uncontended lookup latency %0d, expected %0d (bound %0d)",
                         values.lat_max, LOOKUP_LATENCY, LOOKUP_BOUND));
        end
      end
      LATENCY_KEEP: begin
        kept_latency = values.lat_max;
        $display("queued covariance lookup: LAT_MAX %0d", values.lat_max);
        if (values.lat_max <= LOOKUP_LATENCY) begin
          fail($sformatf("a queued lookup reads LAT_MAX %0d, not above %0d", values.lat_max,
                         LOOKUP_LATENCY));
        end
      end
      default: begin
        $display("queued SH lookup: LAT_MAX %0d", values.lat_max);
        if (values.lat_max != kept_latency) begin
          fail($sformatf("queued SH lookup reads LAT_MAX %0d, the covariance lookup %0d",
                         values.lat_max, kept_latency));
        end
      end
    endcase
  endtask

  task automatic window(int unsigned id, int unsigned stop);
    string names [3] = '{"fullload", "quarter", "idle"};
    string edge_name;
    edge_name = "from";
    if (stop != 0) begin
      edge_name = "to";
    end
    $display("FIGURE %s_%s_ns %0.1f", names[id], edge_name, $realtime);
  endtask

  task automatic call(int unsigned procedure, longint argument);
    case (procedure)
      PROC_APB_ERRORS:        apb_errors();
      PROC_APB_PENDING:       apb_pending();
      PROC_APB_RESET_COMMIT:  apb_reset_in_commit(argument);
      PROC_CORE_RESET_COMMIT: core_reset_in_commit(argument);
      PROC_APB_FIRST:         apb_first_access();
      PROC_APB_BACKGROUND: begin
        if (argument != 0) begin
          apb_background = 1'b1;
          wait (apb_background_active);
        end else begin
          apb_background = 1'b0;
          wait (!apb_background_active);
        end
      end
      PROC_TAP_BASIC:         tap_basic();
      PROC_TAP_RESET:         tap_reset();
      PROC_MBIST_START: begin
        if ((argument & START_TAP_RESET) != 0) begin
          mbist_start_tap_reset();
        end else begin
          mbist_start((argument & START_CREDITS_HELD) != 0);
        end
      end
      PROC_MBIST_FINISH:      mbist_finish(argument);
      PROC_START_HELD:        start_held_across_reset();
      PROC_MBIST_IDLE:        mbist_idle_check();
      PROC_SNAP_TWICE:        snap_twice();
      PROC_MBIST_HOLD_START:  mbist_hold_start();
      PROC_MBIST_CLEARED:     mbist_cleared_check();
      PROC_SNAP_RESET:        reset_in_snapshot(argument);
      PROC_START_RESET:       start_in_reset(argument);
      PROC_APB_RESET_HELD:    apb_reset_held_commit(argument);
      PROC_CORE_RESET_VALID:  core_reset_with_valid(argument);
      PROC_APB_RESET_ACCESS:  apb_reset_in_access(argument);
      PROC_TAP_RESET_STATES:  tap_reset_states(argument);
      PROC_MBIST_LOADED:      mbist_start_loaded();
      PROC_RECORDS_JUDGED:    records_loose = 1'b0;
      PROC_RESULT_RESET:      mbist_result_reset(argument);
      PROC_TAP_POWER_UP:      tap_power_up_check();
      PROC_START_PAUSED:      start_paused_reset();
      default:                fatal($sformatf("unknown procedure %0d", procedure));
    endcase
  endtask

  task automatic run_program();
    int unsigned pc;
    int unsigned skip_at;
    int unsigned skip_length;
    logic [63:0] op;
    logic [15:0] a;
    logic [39:0] b;
    pc          = 3;
    skip_at     = 0;
    skip_length = 0;
    forever begin
      if (pc == skip_at) begin
        pc      += skip_length;
        skip_at = 0;
      end
      if (pc >= op_count) begin
        fatal("program has no end");
      end
      op = op_mem[pc];
      a  = op[55:40];
      b  = op[39:0];
      if (verbose) begin
        $display("cycle %0d: op %0d code %h a %0d b %0d", cycle, pc, op[63:56], a, b);
      end
      case (op[63:56])
        OP_END: begin
          return;
        end
        OP_BEATS:        queue_beats(b[39:20], b[19:0], a);
        OP_WAIT_QUIET:   wait_quiet(b);
        OP_CYCLES:       repeat (b) @(posedge clk);
        OP_STAGE:        stage_set(b, a[0]);
        OP_COMMIT:       commit(a[0]);
        OP_SNAP_CHECK:   snap_check();
        OP_CALL:         call(a, b);
        OP_LINK: begin
          link_mode      = a;
          link_parameter = b;
        end
        OP_SELECT: begin
          if (select_copied) begin
            skip_at     = pc + 1 + a;
            skip_length = b;
          end else begin
            pc += a;
          end
        end
        OP_RST_ASSERT: begin
          repeat (b) @(posedge clk);
          reset_phase();
          if (a[0]) begin
            assert_core_reset();
          end
          if (a[0] && a[1]) begin
            #(to_ps(clk_period * real'(random_below(8))));
          end
          if (a[1]) begin
            assert_apb_reset();
          end
        end
        OP_RST_RELEASE:  release_resets(a[0], a[1], b);
        OP_CREDITS_USED: begin
          for (longint i = 0; link_credits != 0; i++) begin
            @(posedge clk);
            if (i > b) begin
              fatal($sformatf("link kept %0d credits unused while survivors were owed",
                              link_credits));
            end
          end
        end
        OP_TAP_NOISE: begin
          if (a[0]) begin
            tck_run   = 1'b1;
            noise = 1'b1;
            tap_known = 1'b0;
          end else begin
            noise = 1'b0;
          end
        end
        OP_FAULT: begin
          if (a == 16'hFFFF) begin
            clear_stuck_bit();
          end else begin
            set_stuck_bit(macro_path(a, b[31:24]), b[23:8], b[0]);
          end
        end
        OP_WINDOW:       window(a, b);
        OP_MEASURE:      measure(b[39:20], b[19:0]);
        OP_LATENCY:      latency_check(a);
        default:         fatal($sformatf("unknown program code %h at %0d", op[63:56], pc));
      endcase
      pc++;
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin : main
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    seed_given = $value$plusargs("seed=%d", seed);
    verbose    = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int word = 0; word < 32; word++) begin
      staged_known[word] = 1'b0;
    end
    clear_scoreboard();
    link_credits   = LINK_CREDITS;
    link_mode      = LINK_PROMPT;
    link_parameter = 2;
    load_vectors();
    $display("test %s seed %0d: %0d ops, %0d beats, %0d tags, clk %0.4f ns", test_name, seed,
             op_count, beat_count, expect_count, clk_period);

    // Power-up reset, both domains at their minimum length. The resets fall
    // after time 0 so that their asynchronous assertion is an event.
    #0.05;
    void'($value$plusargs("tap_reset=%s", tap_reset_order));
    if (tap_reset_order != "before" && tap_reset_order != "after" && tap_reset_order != "never") begin
      fatal($sformatf("+tap_reset=%s is not before, after or never", tap_reset_order));
    end
    if (tap_reset_order == "before") begin
      tap_reset_from_stop();
      tck_run = 1'b0;
      @(negedge tck);
    end
    assert_core_reset();
    assert_apb_reset();
    release_resets(1'b1, 1'b1, 0);

    run_program();
    wait_quiet(20000);
    if (outstanding != 0 || !stream_idle()) begin
      fail("run ended with work owed");
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    wait (max_cycles != 0);
    wait (cycle >= max_cycles);
    fatal($sformatf("watchdog after %0d cycles", cycle));
  end

endmodule
