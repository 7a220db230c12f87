// Two-entry skid buffer with a registered ready and a registered output.
module rdoq_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_load;
  logic             out_fill;
  logic             skid_fill;
  logic             out_clk;
  logic             skid_clk;

  // CONTROL
  // Ready is its own register so that it stays low during reset and for the
  // first cycle after it.
  assign in_take = in_valid && in_ready;
  assign out_load = !out_valid || out_ready;
  assign out_fill = out_load && (skid_valid || in_take);
  assign skid_fill = in_take && !out_load;
  assign skid_valid_next = skid_valid ? !out_load : skid_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= skid_valid || in_take;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // DATA
  rdoq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_fill || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  rdoq_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_fill),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // The output word is cleared by reset so that last and kind are known at
  // the ports while valid is low.
  always_ff @(posedge out_clk) begin
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
