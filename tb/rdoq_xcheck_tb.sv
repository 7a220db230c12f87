`timescale 1ns / 1ps

module rdoq_xcheck_tb;

  localparam int DEPTH = 1 << 14;
  localparam int IDLE_CYCLES = 64;
  localparam int DRAIN_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 20000;

  logic        clk;
  logic        rst_n;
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

  // The first records of the normal case hold the CDF load and its first trials.
  logic [79:0] stimulus [DEPTH];
  logic [79:0] trial_expected [DEPTH];

  int cycle;
  int since_rise;
  int fail_count;
  int words;
  int accepted;
  int trial_seen;
  int last_progress;

  task automatic finish_check();
    $display("XCHECK cycles %0d words accepted %0d trial words compared %0d failures %0d", cycle, accepted, trial_seen, fail_count);
    if (fail_count == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    fail_count++;
    $display("XCHECK FAIL cycle %0d: %s", cycle, message);
    if (fail_count >= 20) finish_check();
  endtask

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) since_rise = 0;
    else if (since_rise < 1000) since_rise++;

    // An X or Z bit makes the reduction XOR unknown. Icarus misreports $isunknown of a concatenation.
    if (rst_n && since_rise >= 5) begin
      if ((^{coef_in_ready, report_in_ready, trial_out_valid, level_out_valid, report_out_valid}) === 1'bx)
        fail($sformatf("unknown valid or ready: coef_in_ready %b report_in_ready %b trial_out_valid %b level_out_valid %b report_out_valid %b",
                       coef_in_ready, report_in_ready, trial_out_valid, level_out_valid, report_out_valid));
      if ((^{trial_out_kind, trial_out_last, level_out_last, scan_out}) === 1'bx)
        fail($sformatf("unknown control output: trial_out_kind %b trial_out_last %b level_out_last %b scan_out %b",
                       trial_out_kind, trial_out_last, level_out_last, scan_out));
    end

    if (rst_n && coef_in_valid && coef_in_ready === 1'b1) begin
      accepted++;
      last_progress = cycle;
    end

    // results compared as a prefix of the expected stream
    if (rst_n && trial_out_valid === 1'b1 && trial_out_ready) begin
      if (trial_expected[trial_seen][79:76] != 4'h0) begin
        fail($sformatf("trial_out word %0d is not expected: kind %b last %b data %h", trial_seen, trial_out_kind, trial_out_last, trial_out_data));
      end else if ({trial_out_kind, trial_out_last, trial_out_data} !== {trial_expected[trial_seen][73:72], trial_expected[trial_seen][68], trial_expected[trial_seen][63:0]}) begin
        fail($sformatf("trial_out word %0d: expected kind %0d last %0d data %h, seen kind %b last %b data %h", trial_seen,
                       trial_expected[trial_seen][73:72], trial_expected[trial_seen][68], trial_expected[trial_seen][63:0],
                       trial_out_kind, trial_out_last, trial_out_data));
      end
      trial_seen++;
      last_progress = cycle;
    end

    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail("watchdog: no input accepted and no result for too long");
      finish_check();
    end
  end

  // STIMULUS
  initial begin
    cycle = 0;
    since_rise = 0;
    fail_count = 0;
    accepted = 0;
    trial_seen = 0;
    last_progress = 0;
    rst_n = 1'b0;
    coef_in_valid = 1'b0;
    coef_in_kind = 4'd0;
    coef_in_last = 1'b0;
    coef_in_data = 64'd0;
    trial_out_ready = 1'b1;
    level_out_ready = 1'b1;
    report_in_valid = 1'b0;
    report_in_data = 32'd0;
    report_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    if (!$value$plusargs("words=%d", words)) words = 1000;
    $readmemh("tests/cases/normal.in.hex", stimulus);
    $readmemh("tests/cases/normal.trial.hex", trial_expected);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4 + IDLE_CYCLES) @(negedge clk);

    // first words of the normal case
    for (int record = 0; record < words && stimulus[record][79:76] != 4'hf && stimulus[record][79:76] != 4'h1; record++) begin
      if (stimulus[record][79:76] != 4'h0) continue;
      coef_in_valid = 1'b1;
      coef_in_kind = stimulus[record][75:72];
      coef_in_last = stimulus[record][68];
      coef_in_data = stimulus[record][63:0];
      begin
        int target;
        target = accepted + 1;
        do @(negedge clk); while (accepted < target);
      end
      coef_in_valid = 1'b0;
    end

    repeat (DRAIN_CYCLES) @(negedge clk);
    if (trial_seen == 0) fail("no trial result word came out");
    finish_check();
  end

endmodule
