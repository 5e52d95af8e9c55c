module kf_block_tb;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_FRAMES = 512;
  localparam int MAX_GOOD = 256;
  localparam int RESET_GRACE = 2;            // core edges from rst_core_n low to idle ports
  localparam int APB_RESET_GRACE = 3;        // clk_apb cycles from rst_apb_n low to apb_pready low
  localparam int APB_TIMEOUT = 64;           // clk_apb cycles for one access
  localparam int RESULT_TIMEOUT = 3000;      // core cycles without progress while results are due
  localparam longint CYCLE_LIMIT = 600000;
  localparam real SLOW_CORE_NS = 12.1;       // clk_core slower than clk_apb

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] INFO = 12'h00C;
  localparam logic [11:0] CANDIDATES = 12'h010;
  localparam logic [11:0] RESULTS = 12'h014;
  localparam logic [11:0] REFITS = 12'h018;
  localparam logic [11:0] FRAME_ERRORS = 12'h01C;
  localparam logic [11:0] CONST_ADDR = 12'h020;
  localparam logic [11:0] CONST_LO = 12'h024;
  localparam logic [11:0] CONST_HI = 12'h028;

  localparam logic [31:0] INFO_VALUE = 32'h0040_2010;
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h190;

  // DUT
  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic        cand_last = 1'b0;
  logic [63:0] cand_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        res_last;
  logic [63:0] res_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  // Only the build for the scan_enable run drives scan_en. A constant lets Verilator drop the clock
  // gates' test path, which makes the other runs up to a quarter faster.
`ifdef DRIVE_SCAN_EN
  logic        scan_en = 1'b0;
`else
  localparam logic scan_en = 1'b0;
`endif

  kf_block dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Each clock has a strobe shortly before its rising edge. The bench samples the DUT at the
  // strobe and drives its inputs at the falling edge.
  real  period_ns;
  int   core_high_ps;
  int   core_low_ps;
  event core_strobe;
  event apb_strobe;

  // Takes effect from the next clk_core cycle.
  function automatic void set_core_period(real period);
    core_high_ps = int'(period * 1000.0) / 2;
    core_low_ps = int'(period * 1000.0) - core_high_ps;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    set_core_period(period_ns);
    forever begin
      #((core_low_ps - 20) * 0.001);
      ->core_strobe;
      #(0.020) clk_core = 1'b1;
      #(core_high_ps * 0.001) clk_core = 1'b0;
    end
  end

  // clk_apb starts at an odd phase so that the two clocks drift against each other
  initial begin
    #3.217;
    forever begin
      #4.8;
      ->apb_strobe;
      #0.2 clk_apb = 1'b1;
      #5.0 clk_apb = 1'b0;
    end
  end

  // RANDOM
  int unsigned random_state = 32'h9e37_79b9;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic random_chance(int percent);
    return random_next() % 100 < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {random_next(), random_next()};
  endfunction

  // VECTORS
  string       test;
  string       vectors;                      // the case files, the test's own unless set
  logic [64:0] frame_words [0:MAX_BEATS];
  logic [63:0] expect_words [0:2 * MAX_GOOD];
  logic [63:0] const_words [0:256];
  logic [31:0] meta [0:MAX_GOOD + 15];        // run parameters, then per-candidate values
  int          beat_count;
  int          good_count;
  int          const_count;
  int          frame_count;
  int          frame_start [0:MAX_FRAMES - 1];
  int          frame_length [0:MAX_FRAMES - 1];
  int          frame_good [0:MAX_FRAMES - 1];   // index of the expected result, -1 if malformed
  int          good_frame [0:MAX_GOOD - 1];     // frame of each good candidate

  int          errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR: %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
  endfunction

  task automatic load_vectors();
    string prefix;
    int    at;
    prefix = $sformatf("tests/cases/block_%s", vectors);
    for (int i = 0; i <= MAX_BEATS; i++)
      frame_words[i] = '0;
    for (int i = 0; i <= 2 * MAX_GOOD; i++)
      expect_words[i] = '0;
    for (int i = 0; i <= 256; i++)
      const_words[i] = '0;
    for (int i = 0; i < MAX_GOOD + 16; i++)
      meta[i] = '0;
    $readmemh({prefix, "_frames.hex"}, frame_words);
    $readmemh({prefix, "_expected.hex"}, expect_words);
    $readmemh({prefix, "_const.hex"}, const_words);
    $readmemh({prefix, "_meta.hex"}, meta);
    beat_count = int'(frame_words[0]);
    good_count = int'(expect_words[0]);
    const_count = int'(const_words[0]);
    if (beat_count < 1 || beat_count > MAX_BEATS || good_count < 1 || good_count > MAX_GOOD
        || const_count < 1 || const_count > 128 || meta[0] != good_count) begin
      $display("BENCH FAIL: cannot read the vectors %s_*.hex", prefix);
      $finish;
    end

    // split into frames at cand_last
    frame_count = 0;
    at = 1;
    while (at <= beat_count) begin
      frame_start[frame_count] = at;
      frame_length[frame_count] = 0;
      while (1) begin
        frame_length[frame_count]++;
        if (frame_words[at][64] || at == beat_count)
          break;
        at++;
      end
      at++;
      frame_count++;
    end
    at = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_length[f] == 8) begin
        frame_good[f] = at;
        good_frame[at] = f;
        at++;
      end else begin
        frame_good[f] = -1;
      end
    end
    if (at != good_count) begin
      $display("BENCH FAIL: %0d good frames in the vectors, %0d expected results", at, good_count);
      $finish;
    end
  endtask

  function automatic string result_fields(logic [63:0] beat0, logic [63:0] beat1);
    return $sformatf("tag %0d refit %0d mask %06b chi2 %0d id %0d curv %0d phi0 %0d tanl %0d z0 %0d",
                     beat0[5:0], beat0[6], beat0[12:7], beat0[28:13], beat0[44:29],
                     $signed(beat0[62:45]), $signed(beat1[17:0]), $signed(beat1[35:18]),
                     $signed(beat1[53:36]));
  endfunction

  // CORE SIDE STATE
  longint core_cycle = 0;

  // finder
  int     finder_queue [$];
  int     finder_spacing = 0;                // cycles between scheduled frame starts, 0 for back to back
  int     finder_gap_percent = 0;            // chance of an idle cycle before a beat
  longint finder_next_start = 0;
  int     current_frame = -1;
  int     current_beat;
  logic   current_cut;                       // a reset took part of the frame
  int     current_before_release;            // beats taken before the last reset released
  logic   frame_open = 1'b0;                 // a beat of the current frame is in, the last is not
  logic   cand_ready_taken = 1'b0;           // the presented beat was taken at the last edge
  int     refused_beats = 0;                 // strobes with a beat offered and cand_ready low

  // acceptance and results
  typedef struct {
    int     good;
    int     tag;
    longint accepted;
  } pending_t;

  pending_t expect_queue [$];
  int     accept_count = 0;                  // since the last core reset
  int     candidates_seen = 0;               // counter model since reset or CLEAR
  int     results_seen = 0;
  int     refits_seen = 0;
  int     frame_errors_seen = 0;
  int     results_total = 0;
  int     cut_results = 0;
  int     accepted_total = 0;
  int     frame_errors_total = 0;
  int     refits_total = 0;
  longint accept_cycle [0:MAX_GOOD - 1];
  longint worst_latency = 0;
  longint last_progress = 0;

  // receiver
  int     ready_percent = 100;
  logic   results_undefined = 1'b0;          // results taken unchecked while scan_en is high
  logic   cut_mode = 1'b0;                   // hold res_ready low after the next beat 0
  logic   cut_holding = 1'b0;
  logic   have_beat0 = 1'b0;
  logic   beat0_discardable = 1'b0;
  logic [63:0] beat0_data;
  logic   stalled = 1'b0;
  logic   stalled_last;
  logic [63:0] stalled_data;
  longint beat0_cycle = -1000;               // beat 0 of the last result
  int     spacing_least = 1000;              // cycles between beat 0 of two results
  int     spacing_count = 0;                 // results that left at that spacing

  // core reset tracking, in strobe cycles
  logic   core_in_reset = 1'b1;
  longint reset_low_cycle = 0;
  int     core_resets = 0;

  // SAMPLE AT THE CORE STROBE
  task automatic core_sample();
    logic in_grace;
    logic in_reset;

    // reset edges as the pins show them
    if (!rst_core_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      reset_low_cycle = core_cycle;
      core_resets++;
      if (have_beat0)
        beat0_discardable = 1'b1;
      if (current_frame >= 0 && current_beat > 0)
        current_cut = 1'b1;
    end else if (rst_core_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_released();
    end
    in_reset = core_in_reset;
    in_grace = in_reset && core_cycle < reset_low_cycle + RESET_GRACE;

    // The reset at start has no falling edge and flops may start at any value, so its
    // first cycles are not judged.
    if (in_reset && !in_grace && core_cycle > 8) begin
      if (cand_ready)
        fail("cand_ready high during core reset");
      if (res_valid)
        fail("res_valid high during core reset");
    end

    // candidate beat taken at the next edge
    if (!cand_ready && frame_open && !current_cut && !in_reset)
      fail("cand_ready low inside a frame");
    if (cand_valid && !cand_ready && !in_reset)
      refused_beats++;
    if (cand_valid && cand_ready) begin
      if (in_reset)
        current_cut = 1'b1;
      candidate_beat();
    end

    // result output
    if (stalled && !in_reset) begin
      if (!res_valid || res_last !== stalled_last || res_data !== stalled_data)
        fail($sformatf("result beat changed while res_ready was low (valid %0d, %016h to %016h)",
                       res_valid, stalled_data, res_data));
    end
    stalled = res_valid && !res_ready && !in_reset;
    stalled_last = res_last;
    stalled_data = res_data;
    // The power-up reset has no falling edge and its flops start at any value: a beat that
    // shows while it lasts is no result (a random start in the final netlist once showed
    // res_valid and res_last at the first edge). res_valid high later in it fails above.
    if (res_valid && res_ready && !(in_reset && core_resets == 0))
      result_beat(in_reset);

    if (expect_queue.size() == 0 || in_reset)
      last_progress = core_cycle;
    else if (core_cycle - last_progress > RESULT_TIMEOUT) begin
      fail($sformatf("no result for %0d cycles with %0d due", RESULT_TIMEOUT, expect_queue.size()));
      last_progress = core_cycle;
    end
  endtask

  task automatic core_released();
    // Results of candidates taken before the reset are lost, tags restart at 0.
    expect_queue.delete();
    accept_count = 0;
    candidates_seen = 0;
    results_seen = 0;
    refits_seen = 0;
    frame_errors_seen = 0;
    if (have_beat0)
      beat0_discardable = 1'b1;
    if (current_frame >= 0 && current_beat > 0)
      current_cut = 1'b1;
    current_before_release = current_frame >= 0 ? current_beat : 0;
  endtask

  task automatic candidate_beat();
    int good;
    current_beat++;
    frame_open = current_beat < frame_length[current_frame];
    if (frame_open)
      return;

    // last beat of the frame taken
    good = frame_good[current_frame];
    if (current_cut) begin
      if (current_beat > current_before_release && current_before_release > 0) begin
        frame_errors_seen++;
        frame_errors_total++;
      end
    end else if (good < 0) begin
      frame_errors_seen++;
      frame_errors_total++;
    end else begin
      pending_t entry;
      entry.good = good;
      entry.tag = accept_count % 64;
      entry.accepted = core_cycle;
      accept_cycle[good] = core_cycle;
      expect_queue.push_back(entry);
      accept_count++;
      accepted_total++;
      candidates_seen++;
    end
    current_frame = -1;
  endtask

  task automatic result_beat(logic in_reset);
    pending_t    entry;
    logic [63:0] want0;
    logic [63:0] want1;
    longint      latency;
    if (results_undefined) begin
      undefined_beat(in_reset);
      return;
    end
    if (!res_last) begin
      if (have_beat0 && !beat0_discardable)
        fail($sformatf("beat 0 %016h followed by another beat 0 %016h", beat0_data, res_data));
      if (have_beat0)
        cut_results++;
      if (core_cycle - beat0_cycle < spacing_least) begin
        spacing_least = int'(core_cycle - beat0_cycle);
        spacing_count = 0;
      end
      if (core_cycle - beat0_cycle == spacing_least)
        spacing_count++;
      beat0_cycle = core_cycle;
      have_beat0 = 1'b1;
      beat0_discardable = in_reset;
      beat0_data = res_data;
      if (cut_mode)
        cut_holding = 1'b1;
      return;
    end
    if (!have_beat0) begin
      fail($sformatf("beat 1 %016h without beat 0", res_data));
      return;
    end
    have_beat0 = 1'b0;
    last_progress = core_cycle;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result %s", result_fields(beat0_data, res_data)));
      return;
    end
    entry = expect_queue.pop_front();
    want0 = expect_words[1 + 2 * entry.good];
    want0[5:0] = 6'(entry.tag);
    want1 = expect_words[2 + 2 * entry.good];
    if (beat0_data !== want0 || res_data !== want1) begin
      fail($sformatf("result of candidate %0d (frame %0d) differs", entry.good, good_frame[entry.good]));
      $display("  got      %s", result_fields(beat0_data, res_data));
      $display("  expected %s", result_fields(want0, want1));
    end
    latency = core_cycle - entry.accepted;
    if (latency > worst_latency)
      worst_latency = latency;
    results_seen++;
    results_total++;
    if (want0[6]) begin
      refits_seen++;
      refits_total++;
    end
  endtask

  // fits that ran with scan_en high
  pending_t    held_queue [$];
  logic        held_beat0 = 1'b0;
  logic [63:0] held_data;
  int          held_results = 0;
  int          held_right = 0;

  task automatic undefined_beat(logic in_reset);
    pending_t    entry;
    logic [63:0] want0;
    if (in_reset)
      return;
    if (!res_last) begin
      held_beat0 = 1'b1;
      held_data = res_data;
      return;
    end
    if (!held_beat0 || held_queue.size() == 0)
      return;
    held_beat0 = 1'b0;
    entry = held_queue.pop_front();
    want0 = expect_words[1 + 2 * entry.good];
    want0[5:0] = 6'(entry.tag);
    held_results++;
    if (held_data === want0 && res_data === expect_words[2 + 2 * entry.good])
      held_right++;
  endtask

  // DRIVE AT THE FALLING CORE EDGE
  task automatic core_drive();
    logic present;

    // finder
    present = 1'b0;
    if (current_frame < 0 && finder_queue.size() > 0 && core_cycle >= finder_next_start) begin
      current_frame = finder_queue.pop_front();
      current_beat = 0;
      current_cut = 1'b0;
      current_before_release = 0;
      if (finder_spacing == 0)
        finder_next_start = 0;
      else if (finder_next_start == 0)
        finder_next_start = core_cycle + finder_spacing;
      else
        finder_next_start += finder_spacing;
    end
    if (current_frame >= 0) begin
      if (cand_valid && !cand_ready_taken)
        present = 1'b1;
      else
        present = !random_chance(finder_gap_percent);
    end
    if (present) begin
      cand_valid = 1'b1;
      cand_data = frame_words[frame_start[current_frame] + current_beat][63:0];
      cand_last = frame_words[frame_start[current_frame] + current_beat][64];
    end else begin
      cand_valid = 1'b0;
      cand_last = 1'b0;
      cand_data = random_word();
    end

    // receiver
    if (cut_holding)
      res_ready = 1'b0;
    else if (cut_mode)
      res_ready = 1'b1;
    else
      res_ready = random_chance(ready_percent);
  endtask

  initial begin
    forever begin
      @(core_strobe);
      core_sample();
      cand_ready_taken = cand_valid && cand_ready;
      @(negedge clk_core);
      core_cycle++;
      if (core_cycle > CYCLE_LIMIT)
        finish_run("watchdog: cycle limit reached");
      core_drive();
    end
  end

  // APB SIDE
  longint  apb_cycle = 0;
  int      apb_accesses = 0;
  int      apb_longest = 0;
  logic    apb_in_reset = 1'b1;
  longint  apb_reset_low = 0;
  logic    apb_strict = 1'b0;                // pready only in an access phase
  realtime apb_edge_time = 0;
  realtime error_change_time = 0;
  realtime data_change_time = 0;

  always @(posedge clk_apb)
    apb_edge_time = $realtime;

  // Each change is waited for in a loop, because a plain always block on these is taken as
  // combinational by Verilator and never runs.
  initial
    forever begin
      @(apb_pslverr);
      error_change_time = $realtime;
    end

  initial
    forever begin
      @(apb_prdata);
      data_change_time = $realtime;
    end

  // The response is sampled at the rising edge after the strobe. It may change at a rising
  // edge, as a flop output does, but never between two.
  function automatic logic changed_between(realtime change, realtime from, realtime to);
    return change > from && change < to;
  endfunction

  initial begin
    logic    sampled;
    logic    read;
    logic    moved;
    realtime opened;
    realtime strobed;
    forever begin
      @(apb_strobe);
      if (!rst_apb_n && !apb_in_reset) begin
        apb_in_reset = 1'b1;
        apb_reset_low = apb_cycle;
      end else if (rst_apb_n) begin
        apb_in_reset = 1'b0;
      end
      if (apb_in_reset && apb_cycle >= apb_reset_low + APB_RESET_GRACE && apb_pready)
        fail("apb_pready high during register port reset");
      sampled = rst_apb_n && apb_psel && apb_penable && apb_pready === 1'b1;
      read = !apb_pwrite;
      opened = apb_edge_time;
      strobed = $realtime;
      moved = changed_between(error_change_time, opened, strobed)
              || (read && changed_between(data_change_time, opened, strobed));
      if (apb_strict && rst_apb_n && apb_pready !== 1'b0 && !(apb_psel && apb_penable))
        fail($sformatf("apb_pready %b outside an access phase (psel %0d penable %0d)", apb_pready, apb_psel,
                       apb_penable));
      @(negedge clk_apb);
      moved |= changed_between(error_change_time, strobed, apb_edge_time)
               || (read && changed_between(data_change_time, strobed, apb_edge_time));
      if (sampled && moved)
        fail($sformatf("response changed between the rising edges at %0.3f and %0.3f ns while sampled (pwrite %0d)",
                       opened, apb_edge_time, !read));
      apb_cycle++;
    end
  end

  realtime apb_setup_edge;                   // of the last access
  realtime apb_done_edge;

  // One access, started at the falling edge of clk_apb at which it is called. aborted is set
  // when rst_apb_n falls before the access ends.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic aborted,
                            output int waits);
    logic done;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    done = 1'b0;
    @(posedge clk_apb);
    apb_setup_edge = $realtime;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (!done) begin
      @(apb_strobe);
      if (!rst_apb_n) begin
        aborted = 1'b1;
        done = 1'b1;
      end else if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        @(posedge clk_apb);
        apb_done_edge = $realtime;
      end else begin
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h did not end within %0d cycles", write ? "write" : "read",
                         address, APB_TIMEOUT));
          done = 1'b1;
          aborted = 1'b1;
        end
      end
      @(negedge clk_apb);
    end
    apb_accesses++;
    if (!aborted && waits > apb_longest)
      apb_longest = waits;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = random_next();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    apb_access(1'b1, address, data, rdata, error, aborted, waits);
    if (!aborted && error !== expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr %0d, expected %0d", data, address, error,
                     expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic error;
    logic aborted;
    int   waits;
    apb_access(1'b0, address, '0, data, error, aborted, waits);
    if (!aborted && error !== expect_error)
      fail($sformatf("read of 0x%03h ended with pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value,
                     mask));
  endtask

  // CONSTANTS
  logic [63:0] const_model [0:127];
  logic        const_known [0:127];

  task automatic const_write(int index, logic [63:0] word);
    apb_write(CONST_ADDR, 32'(index));
    apb_write(CONST_LO, word[31:0]);
    apb_write(CONST_HI, word[63:32]);
    const_model[index] = word;
    const_known[index] = 1'b1;
  endtask

  task automatic const_check(int index);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(CONST_ADDR, 32'(index));
    apb_read(CONST_LO, low);
    apb_read(CONST_HI, high);
    if (const_known[index] && {high, low} !== const_model[index])
      fail($sformatf("constants word %0d reads %016h, expected %016h", index, {high, low},
                     const_model[index]));
  endtask

  // Register work outside the window that a test looks at runs with clk_core slowed down. An idle
  // core cycle costs the simulator about as much as a busy one, and the ten or so in every clk_apb
  // cycle make up most of the time of an access. The register port works at any clock ratio.
  task automatic core_slow();
    set_core_period(SLOW_CORE_NS);
  endtask

  task automatic core_nominal();
    set_core_period(period_ns);
    core_cycles(2);
  endtask

  task automatic program_constants();
    core_slow();
    for (int i = 0; i < const_count; i++)
      const_write(int'(const_words[1 + 2 * i]), const_words[2 + 2 * i]);
    core_nominal();
  endtask

  // SEQUENCE HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge clk_apb);
  endtask

  task automatic send_good(int first, int count);
    for (int i = first; i < first + count; i++)
      finder_queue.push_back(good_frame[i]);
  endtask

  task automatic send_frames(int first, int count);
    for (int f = first; f < first + count; f++)
      finder_queue.push_back(f);
  endtask

  task automatic wait_idle(int limit = 200000);
    longint start;
    start = core_cycle;
    while (finder_queue.size() != 0 || current_frame >= 0 || expect_queue.size() != 0 || have_beat0) begin
      @(negedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic wait_accepted(int count, int limit = 100000);
    longint start;
    start = core_cycle;
    while (accepted_total < count) begin
      @(negedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("only %0d of %0d candidates accepted", accepted_total, count));
        return;
      end
    end
  endtask

  // Pulses rst_core_n low for width core cycles, away from the clock edges.
  task automatic core_reset_pulse(int width);
    @(negedge clk_core);
    #0.2 rst_core_n = 1'b0;
    core_cycles(width);
    #0.2 rst_core_n = 1'b1;
  endtask

  task automatic wait_core_ready(int limit = 2000);
    longint start;
    start = core_cycle;
    while (!cand_ready) begin
      @(negedge clk_core);
      if (core_cycle - start > limit) begin
        fail("cand_ready stays low after reset");
        return;
      end
    end
  endtask

  task automatic check_counters();
    apb_expect(CANDIDATES, 32'(candidates_seen));
    apb_expect(RESULTS, 32'(results_seen));
    apb_expect(REFITS, 32'(refits_seen));
    apb_expect(FRAME_ERRORS, 32'(frame_errors_seen));
  endtask

  task automatic clear_counters();
    apb_write(CTRL, 32'h3);
    candidates_seen = 0;
    results_seen = 0;
    refits_seen = 0;
    frame_errors_seen = 0;
    apb_expect(CTRL, 32'h1, 32'h3);
    check_counters();
  endtask

  // TESTS
  task automatic test_workload();
    int     window_first;
    longint first_cycle;
    realtime first_time;
    realtime last_time;
    real    interval;
    window_first = int'(meta[3]);
    program_constants();
    finder_spacing = 0;
    ready_percent = 100;
    send_good(0, good_count);
    wait_accepted(window_first + 1);
    first_cycle = accept_cycle[window_first];
    first_time = $realtime;
    wait_accepted(good_count);
    last_time = $realtime;
    interval = real'(accept_cycle[good_count - 1] - first_cycle) / real'(good_count - 1 - window_first);
    wait_idle();
    core_slow();
    $display("FIGURE candidate_interval %.2f", interval);
    $display("FIGURE steady_start_ns %.1f", first_time);
    $display("FIGURE steady_end_ns %.1f", last_time);
    if (interval > 24.0)
      fail($sformatf("candidate interval %.2f cycles at saturation, over 24", interval));
    check_counters();
  endtask

  task automatic test_sustained();
    logic [31:0] status;
    int          worst_level;
    program_constants();
    finder_spacing = int'(meta[3]);
    ready_percent = 100;
    send_good(0, good_count);
    worst_level = 0;
    while (finder_queue.size() != 0 || current_frame >= 0) begin
      apb_read(STATUS, status);
      if (int'(status[5:0]) > worst_level)
        worst_level = int'(status[5:0]);
    end
    wait_idle();
    core_slow();
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIFO level at most %0d over the run", worst_level);
    if (worst_level > 2)
      fail($sformatf("FIFO level reached %0d at one candidate per %0d cycles", worst_level, finder_spacing));
    if (worst_latency > 448)
      fail($sformatf("latency %0d cycles at the sustained rate, over 448", worst_latency));
    check_counters();
  endtask

  task automatic test_stalls();
    logic [31:0] data;
    int          at_start [4];
    int          at_end [4];
    int          at_idle [4];
    program_constants();
    ready_percent = 60;
    finder_gap_percent = 20;
    send_frames(0, frame_count);

    // constants window under traffic
    for (int i = 0; i < 6; i++)
      const_check(int'(const_words[1 + 2 * random_range(0, const_count - 1)]));
    wait_idle();
    core_slow();
    ready_percent = 100;
    finder_gap_percent = 0;
    check_counters();
    if (frame_errors_seen != int'(meta[1]))
      fail($sformatf("bench counted %0d malformed frames, vectors hold %0d", frame_errors_seen, meta[1]));

    // CLEAR under traffic: each counter then holds the events after the clear took effect,
    // some time between the write's setup phase and its end
    core_nominal();
    ready_percent = 60;
    finder_gap_percent = 20;
    send_frames(0, frame_count);
    while (results_total < good_count + good_count / 2)
      @(negedge clk_core);
    at_start = '{accepted_total, results_total, refits_total, frame_errors_total};
    apb_write(CTRL, 32'h3);
    at_end = '{accepted_total, results_total, refits_total, frame_errors_total};
    wait_idle();
    core_slow();
    at_idle = '{accepted_total, results_total, refits_total, frame_errors_total};
    for (int i = 0; i < 4; i++) begin
      apb_read(CANDIDATES + 12'(4 * i), data);
      if (int'(data) < at_idle[i] - at_end[i] || int'(data) > at_idle[i] - at_start[i])
        fail($sformatf("counter 0x%03h reads %0d after a CLEAR under traffic, expected %0d to %0d",
                       CANDIDATES + 12'(4 * i), data, at_idle[i] - at_end[i], at_idle[i] - at_start[i]));
    end
    ready_percent = 100;
    finder_gap_percent = 0;
    clear_counters();
    apb_expect(STATUS, 32'h0);
  endtask

  // Malformed frames of every length, back to back and then with gaps and output stalls.
  task automatic test_framing();
    program_constants();
    send_frames(0, frame_count);
    wait_idle();
    core_slow();
    check_counters();
    if (frame_errors_seen != int'(meta[1]))
      fail($sformatf("bench counted %0d malformed frames, vectors hold %0d", frame_errors_seen, meta[1]));

    core_nominal();
    ready_percent = 50;
    finder_gap_percent = 30;
    send_frames(0, frame_count);
    wait_idle();
    core_slow();
    check_counters();
    apb_expect(STATUS, 32'h0);
  endtask

  // REGISTER PORT
  // Starts with the core just out of reset.
  task automatic check_register_map();
    logic [31:0] data;

    // reset values
    apb_expect(CTRL, 32'h1, 32'h3);
    apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);
    apb_expect(STATUS, 32'h0);
    apb_expect(INFO, INFO_VALUE);
    check_counters();
    apb_expect(CONST_ADDR, 32'h0, 32'h7F);

    // unmapped addresses, above the map and with each upper address bit set alone
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      address = i < 6 ? (12'h040 << i) | 12'h004 : i == 6 ? 12'h02C : i == 7 ? 12'h030 : i == 8 ? 12'h03C : 12'hFFC;
      apb_read(address, data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("unmapped 0x%03h reads 0x%08h", address, data));
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);

    // byte address bits 1:0 ignored
    apb_expect(INFO | 12'h3, INFO_VALUE);
    apb_write(THRESHOLD | 12'h1, 32'h0000_1234);
    apb_expect(THRESHOLD | 12'h2, 32'h1234, 32'hFFFF);

    // read-only registers ignore writes
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(INFO, 32'hFFFF_FFFF);
    apb_write(CANDIDATES, 32'hFFFF_FFFF);
    apb_write(RESULTS, 32'hFFFF_FFFF);
    apb_write(REFITS, 32'hFFFF_FFFF);
    apb_write(FRAME_ERRORS, 32'hFFFF_FFFF);
    apb_expect(STATUS, 32'h0);
    apb_expect(INFO, INFO_VALUE);
    check_counters();

    // read-write registers
    apb_write(THRESHOLD, 32'h0000_ABCD);
    apb_expect(THRESHOLD, 32'hABCD, 32'hFFFF);
    apb_write(CONST_ADDR, 32'h0000_0055);
    apb_expect(CONST_ADDR, 32'h55, 32'h7F);
    apb_write(CTRL, 32'h0);
    apb_expect(CTRL, 32'h0, 32'h3);

    // core reset returns them to their reset values
    core_reset_pulse(12);
    wait_core_ready();
    apb_expect(CTRL, 32'h1, 32'h3);
    apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);
    apb_expect(CONST_ADDR, 32'h0, 32'h7F);
  endtask

  function automatic logic run_word(int index);
    for (int i = 0; i < const_count; i++)
      if (int'(const_words[1 + 2 * i]) == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // A sample of the RAM, since each word costs six register accesses: every eighth word and the
  // last, where the run's candidates do not use them.
  task automatic write_constants_sample();
    for (int i = 0; i < 128; i += 8)
      if (!run_word(i))
        const_write(i, random_word());
    if (!run_word(127))
      const_write(127, random_word());
  endtask

  task automatic check_known_constants();
    for (int i = 0; i < 128; i++)
      if (const_known[i])
        const_check(i);
  endtask

  // low half, core reset, high half: the high half fails and writes nothing
  task automatic check_loaded_flag();
    logic [31:0] data;
    logic [63:0] word;
    int          index;
    index = random_range(1, 127);
    if (!const_known[index])
      const_write(index, random_word());
    apb_write(CONST_ADDR, 32'(index));
    apb_write(CONST_LO, 32'hDEAD_BEEF);
    core_reset_pulse(random_range(3, 30));
    wait_core_ready();
    apb_write(CONST_ADDR, 32'(index));
    apb_write(CONST_HI, 32'hCAFE_F00D, 1'b1);

    // high half without a staged low half, and twice after one low half
    apb_write(CONST_HI, 32'h1234_5678, 1'b1);
    word = random_word();
    apb_write(CONST_LO, word[31:0]);
    apb_read(CONST_LO, data);
    if (data !== const_model[index][31:0])
      fail($sformatf("CONST_LO reads 0x%08h before the commit, expected the stored 0x%08h", data,
                     const_model[index][31:0]));
    apb_write(CONST_HI, word[63:32]);
    const_model[index] = word;
    apb_write(CONST_HI, 32'h0BAD_0BAD, 1'b1);
    const_check(index);

    // the candidates that follow need the run's own word back
    for (int i = 0; i < const_count; i++)
      if (int'(const_words[1 + 2 * i]) == index)
        const_write(index, const_words[2 + 2 * i]);
  endtask

  // counters and CLEAR with a little traffic, then a core reset clears them
  task automatic check_counter_events();
    send_frames(0, frame_count);
    wait_idle();
    apb_expect(STATUS, 32'h0);
    check_counters();
    clear_counters();

    send_frames(0, frame_count);
    wait_idle();
    check_counters();
    core_reset_pulse(5);
    wait_core_ready();
    check_counters();
  endtask

  task automatic test_registers();
    check_register_map();
    program_constants();
    check_loaded_flag();
    check_counter_events();

    // The same with clk_core slower than clk_apb, where the core takes each request well after
    // the next clk_apb edge. The RAM sample is read back here only.
    core_slow();
    core_reset_pulse(4);
    wait_core_ready();
    check_register_map();
    write_constants_sample();
    check_loaded_flag();
    check_known_constants();
    core_nominal();
  endtask

  // SCAN ENABLE IN A FUNCTIONAL RUN
  // The register run's candidates are all in the tiles when scan_en rises. Their results are not
  // compared until the core reset that ends the phase, but they must not all come back right,
  // because every gated fit register loads in every cycle while scan_en is high.
`ifdef DRIVE_SCAN_EN
  task automatic test_scan_enable();
    logic [31:0] data;
    logic [31:0] status;
    longint      raised;
    int          index;
    program_constants();
    index = random_range(0, 127);
    while (run_word(index))
      index = random_range(0, 127);

    // every candidate dispatched
    send_good(0, good_count);
    wait_accepted(good_count);
    status = '1;
    while (status[5:0] != 0)
      apb_read(STATUS, status);

    @(negedge clk_core);
    scan_en = 1'b1;
    raised = core_cycle;
    results_undefined = 1'b1;
    held_queue = expect_queue;
    expect_queue.delete();
    if (held_queue.size() != good_count)
      fail("a fit ended before scan_en rose, the test is void");

    // register accesses at the usual speed
    apb_longest = 0;
    apb_expect(INFO, INFO_VALUE);
    apb_write(THRESHOLD, 32'h0000_5A5A);
    apb_write(CTRL, 32'h0);
    apb_write(CONST_ADDR, 32'(index));
    apb_read(12'h030, data, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("unmapped 0x030 reads 0x%08h with scan_en high", data));
    apb_expect(THRESHOLD, 32'h5A5A, 32'hFFFF);
    apb_expect(CTRL, 32'h0, 32'h3);
    apb_expect(CONST_ADDR, 32'(index), 32'h7F);
    if (apb_longest > 6)
      fail($sformatf("a register access waited %0d clk_apb cycles with scan_en high", apb_longest));

    // longer than a fit, then the constants RAM
    while (core_cycle < raised + 400)
      @(negedge clk_core);
    core_slow();
    const_write(index, random_word());
    for (int i = 0; i < const_count; i++)
      const_check(int'(const_words[1 + 2 * i]));
    const_check(index);

    // what was written stays after scan_en falls
    scan_en = 1'b0;
    core_cycles(4);
    apb_expect(THRESHOLD, 32'h5A5A, 32'hFFFF);
    apb_expect(CTRL, 32'h0, 32'h3);
    apb_expect(CONST_ADDR, 32'(index), 32'h7F);
    const_check(index);
    $display("%0d of %0d fits returned a result with scan_en high, %0d of them right", held_results, good_count,
             held_right);
    if (held_right == good_count)
      fail("every fit returned its own result with scan_en high, as if the gated registers held");

    // a core reset returns the block to normal operation
    core_reset_pulse(6);
    wait_core_ready();
    results_undefined = 1'b0;
    apb_expect(CTRL, 32'h1, 32'h3);
    apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);
    apb_expect(CONST_ADDR, 32'h0, 32'h7F);
    const_check(index);
    core_nominal();
    send_frames(0, frame_count);
    wait_idle();
    apb_expect(STATUS, 32'h0);
    check_counters();
  endtask
`endif

  // The threshold is copied into each frame as it is dispatched. Phase A is dispatched before
  // the write (the FIFO is seen empty first), phase B is offered after it, and phase C waits in
  // the FIFO with dispatch disabled while the threshold is written back.
  task automatic test_threshold();
    logic [31:0] status;
    int          phase_a;
    int          phase_b;
    int          phase_c;
    phase_a = int'(meta[3]);
    phase_b = int'(meta[4]);
    phase_c = int'(meta[5]);
    program_constants();
    apb_expect(THRESHOLD, meta[6], 32'hFFFF);

    send_good(0, phase_a);
    wait_accepted(phase_a);
    status = '1;
    while (status[5:0] != 0)
      apb_read(STATUS, status);
    if (expect_queue.size() == 0)
      fail("phase A finished before the threshold write, the test is void");
    apb_write(THRESHOLD, meta[7]);
    send_good(phase_a, phase_b);
    wait_idle();
    apb_expect(STATUS, 32'h0);

    // FIFO full with dispatch disabled, cand_ready high until then
    apb_write(CTRL, 32'h0);
    refused_beats = 0;
    send_good(phase_a + phase_b, phase_c);
    wait_accepted(phase_a + phase_b + 32);
    if (refused_beats != 0)
      fail($sformatf("cand_ready low for %0d offered beats while the FIFO had room", refused_beats));
    core_cycles(200);
    if (accepted_total != phase_a + phase_b + 32)
      fail($sformatf("%0d candidates accepted with dispatch disabled, the FIFO holds 32",
                     accepted_total - phase_a - phase_b));
    if (cand_ready)
      fail("cand_ready high with the FIFO full");
    if (results_total != phase_a + phase_b)
      fail("results arrived with dispatch disabled");
    apb_expect(STATUS, 32'd32, 32'hFFFF_003F);
    apb_write(THRESHOLD, meta[6]);
    apb_write(CTRL, 32'h1);
    apb_read(STATUS, status);
    if (status[31:16] == 0)
      fail("no tile busy right after dispatch was enabled");
    wait_idle();
    core_slow();
    apb_expect(STATUS, 32'h0);
    check_counters();
  endtask

  // DR-05: a core reset pulse during an APB read or write
  task automatic sweep_core_reset(logic write, int offset, int width);
    logic [31:0] rdata;
    logic [31:0] value;
    logic        error;
    logic        aborted;
    int          waits;
    value = 32'h0000_1000 | 32'(random_range(0, 4095));
    @(negedge clk_apb);
    fork
      apb_access(write, write ? THRESHOLD : INFO, value, rdata, error, aborted, waits);
      begin
        core_cycles(offset);
        core_reset_pulse(width);
      end
    join
    if (aborted)
      return;
    if (waits > 40)
      fail($sformatf("access took %0d cycles around a core reset of %0d cycles", waits, width));
    if (!write && !error && rdata !== INFO_VALUE)
      fail($sformatf("INFO read 0x%08h across a core reset of %0d cycles at offset %0d", rdata, width, offset));
    core_slow();
    wait_core_ready();
    apb_read(THRESHOLD, rdata);
    if (write && error && rdata[15:0] !== THRESHOLD_DEFAULT[15:0])
      fail($sformatf("write ended with pslverr but THRESHOLD reads 0x%04h", rdata[15:0]));
    if (write && rdata[15:0] !== THRESHOLD_DEFAULT[15:0] && rdata[15:0] !== value[15:0])
      fail($sformatf("THRESHOLD reads 0x%04h after a write of 0x%04h across a core reset", rdata[15:0],
                     value[15:0]));
    if (!write && rdata[15:0] !== THRESHOLD_DEFAULT[15:0])
      fail($sformatf("THRESHOLD reads 0x%04h after a core reset", rdata[15:0]));
  endtask

  task automatic test_core_reset();
    int          part;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          waits;
    part = int'(meta[3]);
    program_constants();

    // mid-traffic reset with a result cut after beat 0
    ready_percent = 70;
    finder_gap_percent = 10;
    send_good(0, part);
    while (results_total < part / 3)
      @(negedge clk_core);
    cut_mode = 1'b1;
    while (!cut_holding)
      @(negedge clk_core);
    core_cycles(random_range(2, 6));
    core_reset_pulse(10);
    @(negedge clk_apb);
    apb_access(1'b0, INFO, '0, data, error, aborted, waits);
    if (error || data !== INFO_VALUE)
      fail($sformatf("INFO read right after core reset gave 0x%08h, pslverr %0d", data, error));
    cut_mode = 1'b0;
    cut_holding = 1'b0;
    send_good(part, part);
    wait_idle();
    if (cut_results != 1)
      fail($sformatf("%0d results cut, expected exactly the one held at the reset", cut_results));
    core_slow();
    apb_expect(CTRL, 32'h1, 32'h3);
    apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);
    check_counters();

    // short core reset pulses during register accesses
    core_nominal();
    ready_percent = 100;
    finder_gap_percent = 0;
    for (int i = 0; i < 48; i++) begin
      sweep_core_reset(i % 2 == 1, (i / 2) * 5 + random_range(0, 4), 3 + (i * 7) % 28);
      apb_write(THRESHOLD, 32'h0000_0777);
      apb_expect(THRESHOLD, 32'h777, 32'hFFFF);
      core_nominal();
    end
    apb_write(THRESHOLD, THRESHOLD_DEFAULT);

    // An access that starts with the core in reset, held for five clk_apb cycles so that its
    // request reaches the core before the reset ends, must fail and have no effect.
    for (int i = 0; i < 4; i++) begin
      logic [31:0] rdata;
      @(negedge clk_apb);
      #1.1 rst_core_n = 1'b0;
      @(negedge clk_apb);
      fork
        apb_access(i % 2 == 0, i % 2 == 0 ? THRESHOLD : INFO, 32'h0000_0ACE, rdata, error, aborted, waits);
        begin
          apb_cycles(5);
          #2.3 rst_core_n = 1'b1;
        end
      join
      if (!error)
        fail($sformatf("%s during core reset ended without pslverr", i % 2 == 0 ? "write" : "read"));
      wait_core_ready();
      apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);
    end

    // traffic afterwards, tags from 0 again
    send_good(2 * part, good_count - 2 * part);
    wait_idle();
    core_slow();
    check_counters();
  endtask

  // DR-06: a register port reset during and right after an access, then an access in the
  // first cycle after the reset. The second half runs with clk_core slower than clk_apb, so that
  // the reset also meets requests that are still crossing.
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] address_now;
    logic [31:0] address_new;
    logic        error;
    logic        aborted;
    int          waits;
    int          offset;
    program_constants();
    ready_percent = 80;
    finder_spacing = 95;
    send_good(0, good_count);
    apb_read(CONST_ADDR, address_now);
    for (int i = 0; i < 48; i++) begin
      if (i == 24)
        core_slow();
      offset = i % 12;
      address_new = 32'(random_range(0, 127));
      @(negedge clk_apb);
      fork
        begin
          if (i % 4 == 0)
            apb_access(1'b1, CONST_ADDR, address_new, data, error, aborted, waits);
          else if (i % 4 == 1)
            apb_access(1'b0, THRESHOLD, '0, data, error, aborted, waits);
          else if (i % 4 == 2)
            apb_access(1'b0, CONST_ADDR, '0, data, error, aborted, waits);
          else
            apb_access(1'b1, CTRL, 32'h1, data, error, aborted, waits);
        end
        begin
          apb_cycles(offset);
          #1.3 rst_apb_n = 1'b0;
        end
      join
      if (!aborted && i % 4 == 0)
        address_now = address_new;
      apb_cycles(random_range(2, 4));
      @(negedge clk_apb);
      rst_apb_n = 1'b1;
      apb_access(1'b0, INFO, '0, data, error, aborted, waits);
      if (aborted || error || data !== INFO_VALUE)
        fail($sformatf("first access after a register port reset read 0x%08h, pslverr %0d", data, error));
      if (i < 24)
        core_slow();
      apb_read(CONST_ADDR, data);
      if (data[6:0] !== address_now[6:0] && !(i % 4 == 0 && data[6:0] === address_new[6:0]))
        fail($sformatf("CONST_ADDR reads 0x%02h, expected 0x%02h or 0x%02h", data[6:0], address_now[6:0],
                       address_new[6:0]));
      address_now = data;
      apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);
      if (i < 23)
        core_nominal();
    end
    wait_idle();
    check_counters();
  endtask

  // BOTH ROWS AT ONCE
  // A burst waits in the full FIFO with dispatch disabled and is then let go, so that tiles of
  // both rows take frames close together and, with fits of equal length, return their results
  // close together. The collector's timing is not visible at the ports, so what is printed is
  // the spacing of the results at res_.
  function automatic void reset_spacing();
    beat0_cycle = -1000;
    spacing_least = 1000;
    spacing_count = 0;
  endfunction

  task automatic collide_burst(int first, int count);
    longint enabled;
    longint first_out;
    int     results;
    apb_write(CTRL, 32'h0);
    send_good(first, count);
    wait_accepted(first + count);
    results = results_total;
    reset_spacing();
    apb_write(CTRL, 32'h1);
    enabled = core_cycle;
    while (results_total == results)
      @(negedge clk_core);
    first_out = core_cycle;
    wait_idle();
    $display("burst of %0d: results %0d to %0d cycles after the enable, %0d of them %0d cycles after the one before",
             count, first_out - enabled, beat0_cycle + 1 - enabled, spacing_count, spacing_least);
  endtask

  task automatic test_collide();
    int first;
    program_constants();
    ready_percent = 100;
    finder_gap_percent = 0;
    finder_spacing = 0;
    first = 0;
    for (int burst = 0; burst < 3; burst++) begin
      collide_burst(first, int'(meta[3 + burst]));
      first += int'(meta[3 + burst]);
    end

    // the finder at full rate, tiles refilled as their results come back
    reset_spacing();
    send_good(first, int'(meta[6]));
    wait_idle();
    $display("stream of %0d: %0d results %0d cycles after the one before", int'(meta[6]), spacing_count,
             spacing_least);
    core_slow();
    check_counters();
    apb_expect(STATUS, 32'h0);
  endtask

  // CORNER CASES OF THE FIT
  // Each case is sent once for every tile, after a THRESHOLD write of its level that cases of
  // equal level share. The write waits until the FIFO is seen empty, so that every copy before it
  // was sent with the old level. While the tiles are busy, the copies of the next case are
  // dispatched as the copies of the last one finish, and those all take the same time, so one
  // case still reaches every tile.
  task automatic test_corners();
    int          copies;
    int          sent;
    int          groups;
    int          last;
    logic [31:0] level;
    logic [31:0] status;
    copies = int'(meta[3]);
    program_constants();
    ready_percent = 100;
    finder_spacing = 0;
    finder_gap_percent = 0;
    sent = 0;
    groups = 0;
    for (int first = 0; first < good_count; first = last + 1) begin
      level = meta[4 + first];
      last = first;
      while (last + 1 < good_count && meta[5 + last] == level)
        last++;

      // every copy so far out of the FIFO
      wait_accepted(sent);
      status = '1;
      while (status[5:0] != 0)
        apb_read(STATUS, status);

      apb_write(THRESHOLD, level);
      for (int i = first; i <= last; i++)
        for (int c = 0; c < copies; c++)
          finder_queue.push_back(good_frame[i]);
      sent += (last - first + 1) * copies;
      groups++;
    end
    wait_idle();
    $display("%0d cases in %0d copies each, %0d threshold writes", good_count, copies, groups);
    core_slow();
    apb_expect(THRESHOLD, level, 32'hFFFF);
    apb_expect(STATUS, 32'h0);
    check_counters();
  endtask

  // CORE RESET AGAINST A COMPLETED WRITE
  localparam real APB_PERIOD_NS = 10.0;

  typedef struct {
    logic    error;
    logic    aborted;
    int      waits;
    realtime setup;
    realtime done;
  } access_t;

  realtime trial_start;
  realtime reset_fall_time = -1000.0;
  realtime reset_rise_time = -1000.0;
  int      sweep_counts [5];                 // okay, pslverr, reset wholly before, after, between
  int      sweep_inside;                     // writes that took effect with the pulse inside them

  task automatic timed_write(logic [11:0] address, logic [31:0] data, output access_t access);
    logic [31:0] rdata;
    apb_access(1'b1, address, data, rdata, access.error, access.aborted, access.waits);
    access.setup = apb_setup_edge;
    access.done = apb_done_edge;
  endtask

  // rst_core_n low for width core cycles from delay ns after the call, at any phase of either
  // clock
  task automatic reset_after(real delay, int width);
    #(delay);
    rst_core_n = 1'b0;
    reset_fall_time = $realtime;
    #(width * period_ns);
    rst_core_n = 1'b1;
    reset_rise_time = $realtime;
  endtask

  // An access ends within eight clk_apb cycles of its setup phase. When the core leaves reset
  // after the setup phase, the count starts at the next rising edge of clk_apb instead.
  function automatic void check_bound(string name, access_t access);
    realtime start;
    realtime released;
    if (access.aborted) begin
      fail($sformatf("%s did not end", name));
      return;
    end
    start = access.setup;
    released = reset_rise_time + 2 * period_ns;
    if (reset_fall_time < access.done && released > start)
      start = released + APB_PERIOD_NS;
    if (access.done - start > 7 * APB_PERIOD_NS + 0.01)
      fail($sformatf("%s ended %0.1f ns after its setup phase (core reset %0.3f to %0.3f ns)", name,
                     access.done - access.setup, reset_fall_time, reset_rise_time));
  endfunction

  // Where the pulse fell: 1 wholly before the first access, 2 wholly after the last, 3 wholly
  // between the two, 0 across an access. An access starts half a clk_apb cycle before its
  // setup edge, when psel rises.
  function automatic int reset_place(access_t first, access_t last);
    if (reset_rise_time < first.setup - 0.5 * APB_PERIOD_NS)
      return 1;
    if (reset_fall_time > last.done)
      return 2;
    if (reset_fall_time > first.done && reset_rise_time < last.setup - 0.5 * APB_PERIOD_NS)
      return 3;
    return 0;
  endfunction

  function automatic void count_outcome(logic error, int place);
    sweep_counts[error]++;
    if (place != 0)
      sweep_counts[place + 1]++;
  endfunction

  // A CONST_LO and CONST_HI write of word 0, the reset value of CONST_ADDR, so that a reset
  // anywhere leaves the address on the word. The RAM keeps its contents through the reset, so
  // the read-back shows whether the commit took place. One idle cycle between the halves leaves
  // room for a pulse that meets neither. Once the pulse falls after the low half has ended, the
  // staged half is not in question and the high half alone is read back.
  task automatic commit_word_trial(real delay, int width, output access_t lo, output access_t hi);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] high;
    logic [31:0] low;
    int          place;
    logic        committed;
    old_word = const_model[0];
    new_word = random_word();
    new_word[31] = !old_word[31];
    new_word[63] = !old_word[63];
    @(negedge clk_apb);
    trial_start = $realtime;
    fork
      begin
        apb_cycles(1);
        timed_write(CONST_LO, new_word[31:0], lo);
        apb_cycles(1);
        timed_write(CONST_HI, new_word[63:32], hi);
      end
      reset_after(delay, width);
    join
    check_bound("CONST_LO write", lo);
    check_bound("CONST_HI write", hi);
    place = reset_place(lo, hi);
    core_slow();
    wait_core_ready();
    apb_read(CONST_HI, high);
    low = high === new_word[63:32] ? new_word[31:0] : old_word[31:0];
    if (reset_fall_time < lo.done)
      apb_read(CONST_LO, low);
    core_nominal();

    committed = {high, low} === new_word;
    if (!committed && {high, low} !== old_word)
      fail($sformatf("word 0 reads %016h, neither the old %016h nor the new %016h (reset at %0.3f ns, %0d cycles)",
                     {high, low}, old_word, new_word, reset_fall_time, width));
    else if (committed && hi.error)
      fail($sformatf("CONST_HI write ended with pslverr, word 0 written (reset %0.3f ns, %0d cycles, end %0.3f ns)",
                     reset_fall_time, width, hi.done));
    else if (!committed && !hi.error)
      fail($sformatf("CONST_HI write ended with OKAY, word 0 unchanged (reset %0.3f ns, %0d cycles, end %0.3f ns)",
                     reset_fall_time, width, hi.done));
    if (lo.error && !hi.error)
      fail("CONST_HI write succeeded after its CONST_LO write ended with pslverr");
    if (place == 1 && (lo.error || hi.error))
      fail($sformatf("word write ended with pslverr %0d %0d with the reset wholly before it", lo.error, hi.error));
    if (place == 2 && (lo.error || hi.error))
      fail($sformatf("word write ended with pslverr %0d %0d with the reset wholly after it", lo.error, hi.error));
    if (place == 3 && (lo.error || !hi.error))
      fail($sformatf("word write ended with pslverr %0d %0d with the reset between its halves", lo.error,
                     hi.error));
    if (committed)
      const_model[0] = new_word;
    if (committed && reset_fall_time > hi.setup && reset_rise_time < hi.done)
      sweep_inside++;
    count_outcome(hi.error, place);
  endtask

  // THRESHOLD is reset by the pulse, so a write that the core completed before it leaves no
  // trace. What is checked is that a write with pslverr had no effect, that a write whose value
  // is read back ended without pslverr, and both ends of the sweep.
  task automatic commit_threshold_trial(real delay, int width, output access_t write);
    logic [31:0] value;
    logic [31:0] data;
    int          place;
    value = 32'h0000_2000 | 32'(random_range(0, 8191));
    @(negedge clk_apb);
    trial_start = $realtime;
    fork
      begin
        apb_cycles(1);
        timed_write(THRESHOLD, value, write);
      end
      reset_after(delay, width);
    join
    check_bound("THRESHOLD write", write);
    place = reset_place(write, write);
    core_slow();
    wait_core_ready();
    apb_read(THRESHOLD, data);
    core_nominal();
    if (data[15:0] !== THRESHOLD_DEFAULT[15:0] && data[15:0] !== value[15:0])
      fail($sformatf("THRESHOLD reads 0x%04h after a write of 0x%04h and a reset", data[15:0], value[15:0]));
    else if (write.error && data[15:0] === value[15:0])
      fail($sformatf("THRESHOLD write ended with pslverr but took effect (reset at %0.3f ns for %0d cycles)",
                     reset_fall_time, width));
    if (place == 1 && (write.error || data[15:0] !== value[15:0]))
      fail($sformatf("THRESHOLD write after a reset ended with pslverr %0d and reads 0x%04h", write.error,
                     data[15:0]));
    if (place == 2 && (write.error || data[15:0] !== THRESHOLD_DEFAULT[15:0]))
      fail($sformatf("THRESHOLD write before a reset ended with pslverr %0d and reads 0x%04h", write.error,
                     data[15:0]));
    if (data[15:0] === value[15:0] && reset_fall_time > write.setup && reset_rise_time < write.done)
      sweep_inside++;
    count_outcome(write.error, place);
  endtask

  // The pulse moves from just before the first access until it falls after the last, and its
  // width runs through 2 to 6 core cycles. The step is one core period, or two over the low
  // half of a word write, whose own outcome a reset hides.
  task automatic test_commit(logic word);
    access_t first;
    access_t last;
    real     delay;
    real     low_end;
    real     sweep_end;
    int      trials;
    apb_strict = 1'b1;
    sweep_counts = '{0, 0, 0, 0, 0};
    sweep_inside = 0;
    if (word)
      const_write(0, random_word());
    delay = 4.0;
    low_end = 0.0;
    sweep_end = 1000.0;
    trials = 0;
    while (delay < sweep_end) begin
      if (word)
        commit_word_trial(delay, 2 + trials % 5, first, last);
      else
        commit_threshold_trial(delay, 2 + trials % 5, last);
      if (word)
        low_end = first.done - trial_start;
      sweep_end = last.done - trial_start + 4.0;
      delay += delay < low_end - 4.0 ? 2 * period_ns : period_ns;
      trials++;
    end
    apb_strict = 1'b0;
    $display("%0d trials, %0d without pslverr and %0d with, resets wholly before %0d, after %0d, between halves %0d",
             trials, sweep_counts[0], sweep_counts[1], sweep_counts[2], sweep_counts[3], sweep_counts[4]);
    $display("%0d writes took effect although the pulse lay between their setup edge and their end", sweep_inside);
    if (sweep_counts[0] == 0 || sweep_counts[1] == 0 || sweep_counts[2] == 0 || sweep_counts[3] == 0
        || (word && sweep_counts[4] == 0))
      fail("the sweep missed an outcome or one of its places");

    // the core and the rest of the port still work
    apb_expect(INFO, INFO_VALUE);
    apb_expect(THRESHOLD, THRESHOLD_DEFAULT, 32'hFFFF);
    if (word)
      const_check(0);
  endtask

  // FINISH
  task automatic finish_run(string reason);
    if (reason != "")
      fail(reason);
    $display("candidates accepted %0d, results checked %0d, cut results %0d, core resets %0d", accepted_total,
             results_total, cut_results, core_resets);
    $display("APB accesses %0d, longest %0d wait cycles", apb_accesses, apb_longest);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors in %s", errors, test);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    forever begin
      @(negedge clk_core);
      if (errors >= 10)
        finish_run("stopped after 10 errors");
    end
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    vectors = test == "scan_enable" ? "registers" : test;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed == 0 ? 1 : seed;
    for (int i = 0; i < 128; i++) begin
      const_model[i] = '0;
      const_known[i] = 1'b0;
    end

    // the reset sweeps of the register port need no candidates
    if (test.substr(0, 5) != "commit")
      load_vectors();

    // both resets at start
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    apb_cycles(3);
    rst_apb_n = 1'b1;
    core_cycles(4);
    #0.2 rst_core_n = 1'b1;
    wait_core_ready();
    @(negedge clk_apb);

    case (test)
      "workload": test_workload();
      "sustained": test_sustained();
      "stalls": test_stalls();
      "framing": test_framing();
      "registers": test_registers();
      "threshold": test_threshold();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "collide": test_collide();
      "corners": test_corners();
      "commit_word": test_commit(1'b1);
      "commit_threshold": test_commit(1'b0);
`ifdef DRIVE_SCAN_EN
      "scan_enable": test_scan_enable();
`endif
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run("");
  end

endmodule
