// Reciprocal quantizer of one lane in three front stages.
module rdoq_quant (
  input  logic clk,                  // front stage clock
  input  logic [17:0] coef,          // word entering Q1
  input  logic [16:0] recip,         // header of the word in Q2
  output logic [13:0] level,         // L of the word in Q3
  output logic [17:0] magnitude,
  output logic sign
);

  logic [17:0] q1_magnitude;
  logic q1_sign;
  logic [26:0] q2_product_low;       // a * recip[8:0]
  logic [25:0] q2_product_high;      // a * recip[16:9]
  logic [17:0] q2_magnitude;
  logic q2_sign;
  logic [16:0] rounded;             // (a * recip + 2^18) >> 19

  // Q1 MAGNITUDE
  always_ff @(posedge clk) begin
    q1_magnitude <= coef[17] ? 18'(-coef) : coef;
    q1_sign <= coef[17];
  end

  // Q2 PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    q2_product_low <= 27'(q1_magnitude * recip[8:0]);
    q2_product_high <= 26'(q1_magnitude * recip[16:9]);
    q2_magnitude <= q1_magnitude;
    q2_sign <= q1_sign;
  end

  // Q3 ROUND AND SATURATE
  assign rounded = 17'(({9'd0, q2_product_low} + {1'b0, q2_product_high, 9'd0} + 36'd262144) >> 19);

  always_ff @(posedge clk) begin
    level <= (rounded > 17'd16383) ? 14'd16383 : rounded[13:0];
    magnitude <= q2_magnitude;
    sign <= q2_sign;
  end

endmodule
