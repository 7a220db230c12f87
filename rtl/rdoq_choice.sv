// The J costs of candidates L and L - 1 and the choice between them.
module rdoq_choice (
  input  logic clk,
  input  logic [1:0][35:0] distortion,   // index 0 is L, 1 is L - 1
  input  logic [3:0][19:0] product_low,  // (R * lambda[11:0]) >> 9
  input  logic [3:0][28:0] product_high, // R * lambda[23:12]
  input  logic [13:0] level,
  output logic [36:0] cost_a,
  output logic [36:0] cost_b,
  output logic [35:0] distortion_a,
  output logic [35:0] distortion_b,
  output logic choose_a,                 // A is J(L - 1)
  output logic choose_b                  // B is Jlast(L - 1)
);

  // COSTS
  logic [3:0][36:0] cost_j;              // J(L), J(L-1), Jlast(L), Jlast(L-1)

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cost_j[i] = {1'b0, distortion[i % 2]} + {17'd0, product_low[i]} + {5'd0, product_high[i], 3'd0};
    end
  end

  // CHOICE
  // The choice takes the sign of one sum of all six terms of both costs, rather
  // than comparing the two costs after their own carries.
  logic signed [38:0] margin_a;          // J(L-1) - J(L)
  logic signed [38:0] margin_b;          // Jlast(L-1) - Jlast(L)
  logic next_a;
  logic next_b;

  assign margin_a = $signed({3'd0, distortion[1]}) - $signed({3'd0, distortion[0]})
                  + $signed({19'd0, product_low[1]}) - $signed({19'd0, product_low[0]})
                  + $signed({7'd0, product_high[1], 3'd0}) - $signed({7'd0, product_high[0], 3'd0});
  assign margin_b = $signed({3'd0, distortion[1]}) - $signed({3'd0, distortion[0]})
                  + $signed({19'd0, product_low[3]}) - $signed({19'd0, product_low[2]})
                  + $signed({7'd0, product_high[3], 3'd0}) - $signed({7'd0, product_high[2], 3'd0});

  assign next_a = (level != 14'd0) && (margin_a < 39'sd0);
  assign next_b = (level > 14'd1) && (margin_b < 39'sd0);

  // J REGISTERS
  always_ff @(posedge clk) begin
    cost_a <= next_a ? cost_j[1] : cost_j[0];
    cost_b <= next_b ? cost_j[3] : cost_j[2];
    distortion_a <= distortion[next_a];
    distortion_b <= distortion[next_b];
    choose_a <= next_a;
    choose_b <= next_b;
  end

endmodule
