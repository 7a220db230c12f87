`timescale 1ns / 1ps

module rdoq_tb;

  localparam int LANES = 1;
  localparam int DEPTH = 1 << 17;
  localparam int MAX_GROUPS = 64;
  localparam int FAIL_LIMIT = 20;
  localparam int CLOSED_CYCLES = 4;          // ports closed after rst_n rises
  localparam int WATCHDOG_CYCLES = 50000;    // cycles without any transfer or stimulus step
  localparam int HOLD_STALL_LIMIT = 5000;
  localparam int DRAIN_CYCLES = 200;
  localparam int SETTLE_CYCLES = 100;
  localparam int IDLE_CYCLES = 2000;

  // CLOCK AND RESET
  real  period_ns;
  logic clk;
  logic rst_n;

  // PORTS
  logic        coef_in_valid;
  logic        coef_in_ready;
  logic [3:0]  coef_in_kind;
  logic        coef_in_last;
  logic [63:0] coef_in_data;
  logic        trial_out_valid;
  logic        trial_out_ready;
  logic [1:0]  trial_out_kind;
  logic        trial_out_last;
  logic [63:0] trial_out_data;
  logic        level_out_valid;
  logic        level_out_ready;
  logic        level_out_last;
  logic [63:0] level_out_data;
  logic        report_in_valid;
  logic        report_in_ready;
  logic [31:0] report_in_data;
  logic        report_out_valid;
  logic        report_out_ready;
  logic [31:0] report_out_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rdoq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .coef_in_valid    (coef_in_valid),
    .coef_in_ready    (coef_in_ready),
    .coef_in_kind     (coef_in_kind),
    .coef_in_last     (coef_in_last),
    .coef_in_data     (coef_in_data),
    .trial_out_valid  (trial_out_valid),
    .trial_out_ready  (trial_out_ready),
    .trial_out_kind   (trial_out_kind),
    .trial_out_last   (trial_out_last),
    .trial_out_data   (trial_out_data),
    .level_out_valid  (level_out_valid),
    .level_out_ready  (level_out_ready),
    .level_out_last   (level_out_last),
    .level_out_data   (level_out_data),
    .report_in_valid  (report_in_valid),
    .report_in_ready  (report_in_ready),
    .report_in_data   (report_in_data),
    .report_out_valid (report_out_valid),
    .report_out_ready (report_out_ready),
    .report_out_data  (report_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CASE FILES
  logic [79:0] stimulus [DEPTH];
  logic [79:0] trial_expected [DEPTH];
  logic [79:0] level_expected [DEPTH];
  logic [79:0] report_expected [DEPTH];
  logic [79:0] passing [DEPTH];

  int stimulus_count;
  int trial_count;
  int level_count;
  int report_count;
  int passing_count;

  // SETTINGS
  string test_name;
  int    seed;
  int    gap_percent;
  int    bp_percent;
  int    max_cycles;
  int    hold_level_from;
  int    hold_level_to;
  int    hold_report_from;
  int    hold_report_to;
  int    trial_stall;               // cycles trial_out_ready stays low once dropped
  int    stall_period;              // regular pattern: trial_out_ready low for stall_length cycles of each period
  int    stall_length;
  int    expect_span;               // cycles from the first accepted word to the last result, 0 if unchecked

  // RUN STATE
  int  cycle;
  int  fail_count;
  int  last_progress;
  int  stimulus_record;
  bit  started;                 // first reset has risen
  bit  prev_rst_n;
  int  low_edges;
  int  since_rise;
  int  segment;
  bit  finishing;
  bit  finished;

  int  coef_accepted;
  int  coef_words;
  int  commit_accepted;
  int  coef_stall;
  int  passing_accepted;
  int  passing_seen;

  int  trial_pointer;
  int  level_pointer;
  int  report_pointer;
  int  trial_in_segment;
  int  level_in_segment;
  int  report_in_segment;

  bit  level_hold;
  bit  report_hold;
  int  trial_stall_left;

  // throughput accounting
  int  first_accept_cycle;
  real first_accept_ns;
  int  last_result_cycle;
  real last_result_ns;
  bit  mark_pending;
  int  mark_group;
  int  group_total;
  int  current_group;
  int  group_start [MAX_GROUPS];
  int  group_words [MAX_GROUPS];
  int  group_size [MAX_GROUPS];

  // previous cycle, for the stability checks
  bit          prev_trial_stalled;
  logic [66:0] prev_trial_word;
  bit          prev_level_stalled;
  logic [64:0] prev_level_word;
  bit          prev_report_stalled;
  logic [31:0] prev_report_word;

  logic [31:0] coef_random;
  logic [31:0] passing_random;
  logic [31:0] trial_random;
  logic [31:0] level_random;
  logic [31:0] report_random;

  // HELPERS
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic bit below(input logic [31:0] value, input int percent);
    return (value % 100) < percent;
  endfunction

  function automatic int find_end(string name, ref logic [79:0] records [DEPTH]);
    for (int i = 0; i < DEPTH; i++) begin
      if (records[i][79:76] == 4'hf) return i;
    end
    $display("BENCH FAIL %s has no end record", name);
    return -1;
  endfunction

  function automatic bit segment_done(int pointer, int count, ref logic [79:0] records [DEPTH]);
    return pointer >= count || records[pointer][79:76] != segment[3:0];
  endfunction

  function automatic int skip_segment(int pointer, int count, ref logic [79:0] records [DEPTH]);
    int next;
    next = pointer;
    while (next < count && records[next][79:76] == segment[3:0]) next++;
    return next;
  endfunction

  function automatic bit all_seen();
    return segment_done(trial_pointer, trial_count, trial_expected)
        && segment_done(level_pointer, level_count, level_expected)
        && segment_done(report_pointer, report_count, report_expected)
        && passing_seen == passing_accepted;
  endfunction

  function automatic string size_name(int code);
    case (code)
      0: return "4x4";
      1: return "8x8";
      2: return "16x16";
      3: return "32x32";
      default: return "64x64";
    endcase
  endfunction

  function automatic string reset_phase();
    if (!rst_n) return "while rst_n is low";
    return $sformatf("in cycle %0d after rst_n rose", since_rise);
  endfunction

  // After $finish the calling process runs on to its end in Verilator, so the verdict is printed once.
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY test %s cycles %0d coef words %0d trial %0d/%0d level %0d/%0d report %0d/%0d passing %0d/%0d failures %0d",
             test_name, cycle, coef_accepted, trial_pointer, trial_count, level_pointer, level_count,
             report_pointer, report_count, passing_seen, passing_count, fail_count);
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask

  task automatic fail(string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (fail_count >= FAIL_LIMIT) finish_run();
  endtask

  // SETUP
  initial begin
    cycle = 0;
    fail_count = 0;
    last_progress = 0;
    stimulus_record = 0;
    started = 1'b0;
    prev_rst_n = 1'b0;
    since_rise = 0;
    segment = 0;
    finishing = 1'b0;
    finished = 1'b0;
    coef_accepted = 0;
    coef_words = 0;
    commit_accepted = 0;
    coef_stall = 0;
    passing_accepted = 0;
    passing_seen = 0;
    trial_pointer = 0;
    level_pointer = 0;
    report_pointer = 0;
    trial_in_segment = 0;
    level_in_segment = 0;
    report_in_segment = 0;
    level_hold = 1'b0;
    report_hold = 1'b0;
    trial_stall_left = 0;
    first_accept_cycle = 0;
    first_accept_ns = 0.0;
    last_result_cycle = 0;
    last_result_ns = 0.0;
    mark_pending = 1'b0;
    mark_group = 0;
    group_total = 0;
    current_group = -1;
    prev_trial_stalled = 1'b0;
    prev_level_stalled = 1'b0;
    prev_report_stalled = 1'b0;

    clk = 1'b0;
    rst_n = 1'b0;
    coef_in_valid = 1'b0;
    coef_in_kind = '0;
    coef_in_last = 1'b0;
    coef_in_data = '0;
    trial_out_ready = 1'b0;
    level_out_ready = 1'b0;
    report_in_valid = 1'b0;
    report_in_data = '0;
    report_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("bp=%d", bp_percent)) bp_percent = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 1000000;
    if (!$value$plusargs("trial_stall=%d", trial_stall)) trial_stall = 1;
    if (!$value$plusargs("stall_period=%d", stall_period)) stall_period = 0;
    if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 0;
    if (!$value$plusargs("expect_span=%d", expect_span)) expect_span = 0;
    begin
      string text;
      hold_level_from = 0;
      hold_level_to = 0;
      hold_report_from = 0;
      hold_report_to = 0;
      // A:B holds from commit word A to commit word B; A alone means A:A+1
      if ($value$plusargs("hold_level=%s", text)) begin
        if ($sscanf(text, "%d:%d", hold_level_from, hold_level_to) < 2) hold_level_to = hold_level_from + 1;
      end
      if ($value$plusargs("hold_report=%s", text)) begin
        if ($sscanf(text, "%d:%d", hold_report_from, hold_report_to) < 2) hold_report_to = hold_report_from + 1;
      end
    end

    // xorshift states must not start at zero
    coef_random = 32'h9e3779b9 ^ seed;
    passing_random = 32'h7f4a7c15 ^ (seed * 3);
    trial_random = 32'h2545f491 ^ (seed * 5);
    level_random = 32'h5851f42d ^ (seed * 7);
    report_random = 32'h14057b7e ^ (seed * 11);
    if (coef_random == 0) coef_random = 1;
    if (passing_random == 0) passing_random = 1;
    if (trial_random == 0) trial_random = 1;
    if (level_random == 0) level_random = 1;
    if (report_random == 0) report_random = 1;

    $readmemh({"tests/cases/", test_name, ".in.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".trial.hex"}, trial_expected);
    $readmemh({"tests/cases/", test_name, ".level.hex"}, level_expected);
    $readmemh({"tests/cases/", test_name, ".report.hex"}, report_expected);
    $readmemh({"tests/cases/", test_name, ".pass.hex"}, passing);
    stimulus_count = find_end("in", stimulus);
    trial_count = find_end("trial", trial_expected);
    level_count = find_end("level", level_expected);
    report_count = find_end("report", report_expected);
    passing_count = find_end("pass", passing);
    if (stimulus_count < 0 || trial_count < 0 || level_count < 0 || report_count < 0 || passing_count < 0) begin
      fail_count++;
      finish_run();
    end else begin
      $display("RUN test %s seed %0d gap %0d bp %0d trial_stall %0d hold_level %0d:%0d hold_report %0d:%0d period %0.3f ns",
               test_name, seed, gap_percent, bp_percent, trial_stall, hold_level_from, hold_level_to,
               hold_report_from, hold_report_to, period_ns);
      $display("RUN records in %0d trial %0d level %0d report %0d pass %0d",
               stimulus_count, trial_count, level_count, report_count, passing_count);
      if (stall_period > 0)
        $display("RUN trial_out_ready low for %0d of every %0d cycles, expected span %0d cycles",
                 stall_length, stall_period, expect_span);
    end
  end

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // MONITOR
  always @(posedge clk) begin
    bit trial_fire;
    bit level_fire;
    bit report_fire;
    bit coef_fire;
    bit passing_fire;
    bit closed;

    cycle++;

    // reset windows
    if (!rst_n) begin
      since_rise = 0;
      low_edges++;
    end else if (!prev_rst_n) begin
      since_rise = 1;
      if (started) begin
        trial_pointer = skip_segment(trial_pointer, trial_count, trial_expected);
        level_pointer = skip_segment(level_pointer, level_count, level_expected);
        report_pointer = skip_segment(report_pointer, report_count, report_expected);
        segment++;
        trial_in_segment = 0;
        level_in_segment = 0;
        report_in_segment = 0;
      end
      started = 1'b1;
      passing_seen = passing_accepted;
    end else if (since_rise < CLOSED_CYCLES + 1) begin
      since_rise++;
    end
    if (rst_n) low_edges = 0;

    // The first edge that samples rst_n low closes the ports, so the values
    // seen at that edge are still those of an open cycle.
    closed = started && ((!rst_n && low_edges >= 2) || (rst_n && since_rise <= CLOSED_CYCLES));

    if (closed) begin
      if (coef_in_ready !== 1'b0) fail($sformatf("coef_in_ready is %b %s", coef_in_ready, reset_phase()));
      if (report_in_ready !== 1'b0) fail($sformatf("report_in_ready is %b %s", report_in_ready, reset_phase()));
      if (trial_out_valid !== 1'b0) fail($sformatf("trial_out_valid is %b %s", trial_out_valid, reset_phase()));
      if (level_out_valid !== 1'b0) fail($sformatf("level_out_valid is %b %s", level_out_valid, reset_phase()));
      if (report_out_valid !== 1'b0) fail($sformatf("report_out_valid is %b %s", report_out_valid, reset_phase()));
    end

    if (started && !closed) begin
      if ((^{coef_in_ready, report_in_ready, trial_out_valid, level_out_valid, report_out_valid}) === 1'bx)
        fail($sformatf("unknown valid or ready: coef_in_ready %b report_in_ready %b trial_out_valid %b level_out_valid %b report_out_valid %b",
                       coef_in_ready, report_in_ready, trial_out_valid, level_out_valid, report_out_valid));
      if ((^{trial_out_kind, trial_out_last, level_out_last, scan_out}) === 1'bx)
        fail($sformatf("unknown control output: trial_out_kind %b trial_out_last %b level_out_last %b scan_out %b",
                       trial_out_kind, trial_out_last, level_out_last, scan_out));
    end

    // words held until taken
    if (started && !closed) begin
      if (prev_trial_stalled && (trial_out_valid !== 1'b1 || {trial_out_kind, trial_out_last, trial_out_data} !== prev_trial_word))
        fail($sformatf("trial_out word changed or dropped before transfer: was kind %0d last %0d data %016h",
                       prev_trial_word[66:65], prev_trial_word[64], prev_trial_word[63:0]));
      if (prev_level_stalled && (level_out_valid !== 1'b1 || {level_out_last, level_out_data} !== prev_level_word))
        fail($sformatf("level_out word changed or dropped before transfer: was last %0d data %016h",
                       prev_level_word[64], prev_level_word[63:0]));
      if (prev_report_stalled && (report_out_valid !== 1'b1 || report_out_data !== prev_report_word))
        fail($sformatf("report_out word changed or dropped before transfer: was %08h", prev_report_word));
    end
    prev_trial_stalled = started && trial_out_valid === 1'b1 && trial_out_ready !== 1'b1;
    prev_trial_word = {trial_out_kind, trial_out_last, trial_out_data};
    prev_level_stalled = started && level_out_valid === 1'b1 && level_out_ready !== 1'b1;
    prev_level_word = {level_out_last, level_out_data};
    prev_report_stalled = started && report_out_valid === 1'b1 && report_out_ready !== 1'b1;
    prev_report_word = report_out_data;

    trial_fire = started && trial_out_valid === 1'b1 && trial_out_ready === 1'b1;
    level_fire = started && level_out_valid === 1'b1 && level_out_ready === 1'b1;
    report_fire = started && report_out_valid === 1'b1 && report_out_ready === 1'b1;
    coef_fire = started && coef_in_valid === 1'b1 && coef_in_ready === 1'b1;
    passing_fire = started && report_in_valid === 1'b1 && report_in_ready === 1'b1;

    // input transfers
    if (coef_fire) begin
      coef_accepted++;
      if (coef_accepted == 1) begin
        first_accept_cycle = cycle;
        first_accept_ns = $realtime;
      end
      if (mark_pending) begin
        mark_pending = 1'b0;
        current_group = mark_group;
        if (current_group < MAX_GROUPS) begin
          group_start[current_group] = cycle;
          group_words[current_group] = 0;
          group_size[current_group] = 0;
          if (current_group + 1 > group_total) group_total = current_group + 1;
        end
      end
      if (coef_in_kind == 4'd0) begin
        coef_words++;
        if (current_group >= 0 && current_group < MAX_GROUPS) group_words[current_group]++;
      end
      if (coef_in_kind == 4'd3 && current_group >= 0 && current_group < MAX_GROUPS && 32'(coef_in_data[2:0]) > group_size[current_group])
        group_size[current_group] = 32'(coef_in_data[2:0]);
      if (coef_in_kind == 4'd9) begin
        commit_accepted++;
        if (commit_accepted == hold_level_from || commit_accepted == hold_level_to
            || commit_accepted == hold_report_from || commit_accepted == hold_report_to) begin
          level_hold = commit_accepted >= hold_level_from && commit_accepted < hold_level_to;
          report_hold = commit_accepted >= hold_report_from && commit_accepted < hold_report_to;
          $display("NOTE cycle %0d: commit word %0d accepted, level_out_ready hold %0d, report_out_ready hold %0d",
                   cycle, commit_accepted, level_hold, report_hold);
        end
      end
    end
    if (passing_fire) passing_accepted++;

    // release holds that stall the input
    if (started && coef_in_valid === 1'b1 && coef_in_ready !== 1'b1) coef_stall++;
    else coef_stall = 0;
    if (coef_stall >= HOLD_STALL_LIMIT && (level_hold || report_hold)) begin
      $display("NOTE cycle %0d: holds released after %0d stalled input cycles (commits accepted %0d)", cycle, coef_stall, commit_accepted);
      level_hold = 1'b0;
      report_hold = 1'b0;
    end

    // trial_out
    if (trial_fire) begin
      if (segment_done(trial_pointer, trial_count, trial_expected)) begin
        fail($sformatf("trial_out word %0d of segment %0d is not expected: kind %0d last %0d data %016h",
                       trial_in_segment, segment, trial_out_kind, trial_out_last, trial_out_data));
      end else begin
        logic [79:0] expected;
        expected = trial_expected[trial_pointer];
        if (trial_out_kind !== expected[73:72] || trial_out_last !== expected[68] || trial_out_data !== expected[63:0])
          fail($sformatf("trial_out word %0d of segment %0d (record %0d): expected kind %0d last %0d data %016h, seen kind %0d last %0d data %016h",
                         trial_in_segment, segment, trial_pointer, expected[73:72], expected[68], expected[63:0],
                         trial_out_kind, trial_out_last, trial_out_data));
        trial_pointer++;
      end
      trial_in_segment++;
      if (trial_out_kind == 2'd0 && trial_out_last) begin
        last_result_cycle = cycle;
        last_result_ns = $realtime;
      end
    end

    // level_out
    if (level_fire) begin
      if (segment_done(level_pointer, level_count, level_expected)) begin
        fail($sformatf("level_out word %0d of segment %0d is not expected: last %0d data %016h",
                       level_in_segment, segment, level_out_last, level_out_data));
      end else begin
        logic [79:0] expected;
        expected = level_expected[level_pointer];
        if (level_out_last !== expected[68] || level_out_data !== expected[63:0])
          fail($sformatf("level_out word %0d of segment %0d (record %0d): expected last %0d data %016h, seen last %0d data %016h",
                         level_in_segment, segment, level_pointer, expected[68], expected[63:0], level_out_last, level_out_data));
        level_pointer++;
      end
      level_in_segment++;
    end

    // report_out, passing words by tag
    if (report_fire) begin
      if (report_out_data[31:28] == 4'hf) begin
        if (passing_seen >= passing_accepted)
          fail($sformatf("report_out passing word %08h was never accepted on report_in (passing words out %0d, in %0d)",
                         report_out_data, passing_seen, passing_accepted));
        else begin
          if (report_out_data !== passing[passing_seen][31:0])
            fail($sformatf("report_out passing word %0d: expected %08h, seen %08h", passing_seen, passing[passing_seen][31:0], report_out_data));
          passing_seen++;
        end
      end else if (segment_done(report_pointer, report_count, report_expected)) begin
        fail($sformatf("report_out local word %0d of segment %0d is not expected: %08h", report_in_segment, segment, report_out_data));
      end else begin
        if (report_out_data !== report_expected[report_pointer][31:0])
          fail($sformatf("report_out local word %0d of segment %0d (record %0d): expected %08h, seen %08h",
                         report_in_segment, segment, report_pointer, report_expected[report_pointer][31:0], report_out_data));
        report_pointer++;
      end
      if (report_out_data[31:28] != 4'hf) report_in_segment++;
    end

    // watchdog
    if (trial_fire || level_fire || report_fire || coef_fire || passing_fire) last_progress = cycle;
    if (!finishing && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles at stimulus record %0d (kind %0d, valid %b ready %b), trial_out valid %b, level_out valid %b, report_out valid %b",
                     WATCHDOG_CYCLES, stimulus_record, coef_in_kind, coef_in_valid, coef_in_ready,
                     trial_out_valid, level_out_valid, report_out_valid));
      finish_run();
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run exceeds %0d cycles at stimulus record %0d", max_cycles, stimulus_record));
      finish_run();
    end

    prev_rst_n = rst_n;
  end

  // OUTPUT READY
  always @(negedge clk) begin
    if (finishing) begin
      trial_out_ready = 1'b1;
      level_out_ready = 1'b1;
      report_out_ready = 1'b1;
    end else begin
      trial_random = next_random(trial_random);
      level_random = next_random(level_random);
      report_random = next_random(report_random);
      // A stall longer than a trial leaves a result half sent while the next
      // trial finishes behind it.
      if (stall_period > 0) begin
        trial_out_ready = cycle % stall_period >= stall_length;
      end else if (trial_stall_left > 0) begin
        trial_out_ready = 1'b0;
        trial_stall_left--;
      end else begin
        trial_out_ready = !below(trial_random, bp_percent);
        if (!trial_out_ready) trial_stall_left = trial_stall - 1;
      end
      level_out_ready = !level_hold && !below(level_random, bp_percent);
      report_out_ready = !report_hold && !below(report_random, bp_percent);
    end
  end

  // PASSING REPORTS
  initial begin
    @(negedge clk);
    wait (started);
    for (int i = 0; i < passing_count; i++) begin
      passing_random = next_random(passing_random);
      while (below(passing_random, gap_percent)) begin
        @(negedge clk);
        passing_random = next_random(passing_random);
      end
      report_in_valid = 1'b1;
      report_in_data = passing[i][31:0];
      do @(negedge clk); while (passing_accepted <= i);
      report_in_valid = 1'b0;
    end
  end

  // STIMULUS
  task automatic wait_quiet(string where);
    int start;
    start = cycle;
    while (!all_seen()) begin
      @(negedge clk);
      if (cycle - start > WATCHDOG_CYCLES) begin
        fail($sformatf("%s: outputs incomplete after %0d cycles, trial %0d/%0d level %0d/%0d report %0d/%0d passing %0d/%0d",
                       where, WATCHDOG_CYCLES, trial_pointer, trial_count, level_pointer, level_count,
                       report_pointer, report_count, passing_seen, passing_accepted));
        finish_run();
      end
    end
  endtask

  initial begin
    bit after_reset;
    int low_cycles;

    // power-on reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    after_reset = 1'b1;

    for (int record = 0; record < stimulus_count; record++) begin
      logic [79:0] word;
      word = stimulus[record];
      stimulus_record = record;
      last_progress = cycle;
      case (word[79:76])
        4'h0: begin
          if (!after_reset) begin
            coef_random = next_random(coef_random);
            while (below(coef_random, gap_percent)) begin
              @(negedge clk);
              coef_random = next_random(coef_random);
            end
          end
          after_reset = 1'b0;
          coef_in_valid = 1'b1;
          coef_in_kind = word[75:72];
          coef_in_last = word[68];
          coef_in_data = word[63:0];
          begin
            int target;
            target = coef_accepted + 1;
            do @(negedge clk); while (coef_accepted < target);
          end
          coef_in_valid = 1'b0;
        end
        4'h1: begin
          if (segment >= 14) fail("more than 14 resets in one case");
          repeat (int'(word[15:0])) @(negedge clk);
          low_cycles = int'(word[31:16]);
          if (low_cycles < 4) low_cycles = 4;
          rst_n = 1'b0;
          repeat (low_cycles) @(negedge clk);
          rst_n = 1'b1;
          after_reset = 1'b1;
        end
        4'h2: begin
          repeat (int'(word[15:0])) begin
            @(negedge clk);
            last_progress = cycle;
          end
        end
        4'h3: begin
          mark_group = int'(word[15:0]);
          mark_pending = 1'b1;
        end
        4'h4: wait_quiet($sformatf("wait for quiet at record %0d", record));
        default: fail($sformatf("stimulus record %0d has unknown op %0h", record, word[79:76]));
      endcase
    end

    // end of case
    wait_quiet("end of case");
    finishing = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (passing_accepted != passing_count) fail($sformatf("only %0d of %0d passing words were accepted", passing_accepted, passing_count));

    // result timing
    // Neither the specification nor the model gives cycles under back-pressure,
    // so expect_span holds the count that the RTL gives. A back stage that keeps
    // a bubble behind a stall delays the last result.
    $display("SPAN %0d cycles from the first accepted word (cycle %0d) to the last result word (cycle %0d)",
             last_result_cycle - first_accept_cycle, first_accept_cycle, last_result_cycle);
    if (expect_span > 0 && last_result_cycle - first_accept_cycle != expect_span)
      fail($sformatf("the last result word left %0d cycles after the first accepted word, expected exactly %0d",
                     last_result_cycle - first_accept_cycle, expect_span));

    if (group_total > 0) begin
      int   size_words [5];
      int   size_cycles [5];
      real  rate;
      for (int size = 0; size < 5; size++) begin
        size_words[size] = 0;
        size_cycles[size] = 0;
      end
      for (int group = 0; group < group_total && group < MAX_GROUPS; group++) begin
        int stop;
        stop = group + 1 < group_total ? group_start[group + 1] : last_result_cycle;
        $display("GROUP %0d luma %s words %0d cycles %0d", group, size_name(group_size[group]), group_words[group], stop - group_start[group]);
        size_words[group_size[group]] += group_words[group];
        size_cycles[group_size[group]] += stop - group_start[group];
      end
      rate = real'(coef_words * LANES) / real'(last_result_cycle - first_accept_cycle);
      $display("FIGURE trial_coef_per_cycle %0.4f", rate);
      $display("FIGURE lanes %0d", LANES);
      for (int size = 0; size < 5; size++) begin
        if (size_cycles[size] > 0)
          $display("FIGURE occupancy_%s %0.4f", size_name(size), real'(size_words[size]) / real'(size_cycles[size]));
      end
      $display("FIGURE load_start_ns %0.3f", first_accept_ns);
      $display("FIGURE load_end_ns %0.3f", last_result_ns);

      // idle window
      repeat (SETTLE_CYCLES) @(negedge clk);
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      repeat (IDLE_CYCLES) @(negedge clk);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
    end

    finish_run();
  end

endmodule
