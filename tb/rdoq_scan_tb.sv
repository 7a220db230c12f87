`timescale 1ns / 1ps

module rdoq_scan_tb;

  localparam int CHAINS = 8;

  // CLOCK AND SCAN
  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // FUNCTIONAL PORTS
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

  // SETTINGS
  int          cycles;
  int          seed;
  real         period_ns;
  string       trace_name;
  int          trace;
  logic [31:0] pattern [CHAINS];

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 5.0;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_trace.txt";

    // Functional inputs are held still, so only the chains move.
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    coef_in_valid = 1'b0;
    coef_in_kind = '0;
    coef_in_last = 1'b0;
    coef_in_data = '0;
    trial_out_ready = 1'b0;
    level_out_ready = 1'b0;
    report_in_valid = 1'b0;
    report_in_data = '0;
    report_out_ready = 1'b0;

    // xorshift states must not start at zero
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'(seed);
      if (pattern[chain] == 0) pattern[chain] = 1;
    end

    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("SCAN FAIL cannot write %s", trace_name);
      $finish;
    end
    $fdisplay(trace, "cycles %0d chains %0d seed %0d", cycles, CHAINS, seed);
  end

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SHIFT
  // Each line holds scan_out as seen at a falling edge and the scan_in that is
  // driven from that edge on, so a chain of L flops shows the bit of line n
  // again at line n + L.
  initial begin
    logic [CHAINS-1:0] next_in;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_random(pattern[chain]);
        next_in[chain] = pattern[chain][0];
      end
      $fdisplay(trace, "%b %b", next_in, scan_out);
      scan_in = next_in;
      @(negedge clk);
    end
    $fdisplay(trace, "end");
    $fclose(trace);
    $display("SCAN shifted %0d cycles", cycles);
    $finish;
  end

endmodule
