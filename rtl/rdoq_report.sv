// Report chain stage: passing words from the south merged with local reports.
module rdoq_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        report_in_valid,
  output logic        report_in_ready,
  input  logic [31:0] report_in_data,
  output logic        report_out_valid,
  input  logic        report_out_ready,
  output logic [31:0] report_out_data,
  input  logic        report_push_valid,
  input  logic [31:0] report_push_data,
  output logic        report_space
);

  logic        pass_valid;
  logic        pass_ready;
  logic [31:0] pass_data;
  logic [1:0]  local_valid;
  logic [31:0] local_data [2];
  logic        local_write;     // entry written by the next push
  logic        local_read;      // entry at the head
  logic        local_ready;
  logic        merge_valid;
  logic        merge_ready;
  logic [31:0] merge_data;
  logic        prefer_local;
  logic        grant_local;

  // PASSING INPUT
  rdoq_skid #(.WIDTH(32)) u_in_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (report_in_valid),
    .in_ready  (report_in_ready),
    .in_data   (report_in_data),
    .out_valid (pass_valid),
    .out_ready (pass_ready),
    .out_data  (pass_data)
  );

  // LOCAL QUEUE
  assign report_space = !local_valid[local_write];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 2'b00;
      local_write <= 1'b0;
      local_read <= 1'b0;
    end else begin
      if (report_push_valid) begin
        local_valid[local_write] <= 1'b1;
        local_write <= !local_write;
      end
      if (local_ready) begin
        local_valid[local_read] <= 1'b0;
        local_read <= !local_read;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_local
    logic        entry_clk;
    logic [31:0] word;

    rdoq_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (report_push_valid && local_write == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= report_push_data;
    end

    assign local_data[entry] = word;
  end

  // ROUND-ROBIN MERGE
  // The turn changes only when both sources wait, so the first contention
  // after reset goes to the passing word.
  assign grant_local = local_valid[local_read] && (!pass_valid || prefer_local);
  assign merge_valid = pass_valid || local_valid[local_read];
  assign merge_data = grant_local ? local_data[local_read] : pass_data;
  assign local_ready = merge_ready && grant_local;
  assign pass_ready = merge_ready && !grant_local;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_local <= 1'b0;
    else if (merge_ready && pass_valid && local_valid[local_read])
      prefer_local <= !grant_local;
  end

  // OUTPUT
  rdoq_skid #(.WIDTH(32)) u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .out_valid (report_out_valid),
    .out_ready (report_out_ready),
    .out_data  (report_out_data)
  );

  // PUSH CHECK
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(report_push_valid && local_valid[local_write]));
  end

endmodule
