// A register of its own. Synthesis merges registers that load the same value,
// so a copy that must stand apart, near its own readers, is made one of these.
module rdoq_reg_copy #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
