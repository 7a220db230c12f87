// One coefficient lane from the register-file read to the RD choice.
module rdoq_lane (
  input  logic clk,                      // back stage clock

  // word in R
  input  logic [13:0] level,
  input  logic [17:0] magnitude,
  input  logic sign,
  input  logic [4:0] ctx_base,
  input  logic [4:0] ctx_range,
  input  logic [10:0] index,
  input  logic [4:0] row,
  input  logic [4:0] col,
  input  logic [2:0] size,

  // header and shared costs of later stages
  input  logic [12:0] dc_sign_cost,      // word in P2, position 0 only
  input  logic [15:0] step_p3,           // word in P3
  input  logic [15:0] step_s,            // word in S
  input  logic [3:0][23:0] lambda_m,     // word in M, one copy for each rate

  // register file
  output logic [4:0] rf_base_ctx,
  input  logic [44:0] rf_base_cdf,
  output logic [4:0] rf_range_ctx,
  input  logic [44:0] rf_range_cdf,
  input  logic [155:0] rf_eob_pos,
  input  logic [188:0] rf_eob_extra,
  input  logic [143:0] rf_eob_base,

  // J stage
  output logic [36:0] cost_a,            // A = min(J(L), J(L-1))
  output logic [36:0] cost_b,            // B = min(Jlast(L), Jlast(L-1))
  output logic [35:0] cost_u,            // U = a^2
  output logic [35:0] distortion_a,
  output logic [35:0] distortion_b,
  output logic [16:0] rate_a,
  output logic [16:0] rate_b,
  output logic [13:0] level_a,
  output logic [13:0] level_b,
  output logic candidate,                // L >= 1
  output logic [17:0] magnitude_j,
  output logic sign_j,
  output logic [4:0] row_j,
  output logic [4:0] col_j
);

  // Index 0 of a pair is candidate L, index 1 is L - 1.

  logic [1:0][13:0] value;

  logic [44:0] r_base_cdf;
  logic [44:0] r_range_cdf;
  logic [1:0][1:0] r_base_symbol;
  logic [1:0][1:0] r_range_symbol;
  logic [1:0][16:0] r_eob_prob;
  logic [16:0] r_position_prob;
  logic [16:0] r_extra_prob;
  logic r_index_zero;
  logic r_extra_on;
  logic [3:0] r_extra_bits;              // pt - 3
  logic [13:0] r_level;
  logic [17:0] r_magnitude;
  logic r_sign;
  logic [4:0] r_row;
  logic [4:0] r_col;

  logic [1:0][16:0] p1_base_prob;
  logic [16:0] p1_range3_prob;
  logic [1:0][16:0] p1_range_prob;
  logic [1:0][12:0] p1_eob_cost;
  logic [12:0] p1_position_cost;
  logic [12:0] p1_extra_cost;
  logic p1_index_zero;
  logic p1_extra_on;
  logic [3:0] p1_extra_bits;
  logic [13:0] p1_level;
  logic [17:0] p1_magnitude;
  logic p1_sign;
  logic [4:0] p1_row;
  logic [4:0] p1_col;

  logic [1:0][12:0] p2_base_cost;
  logic [12:0] p2_range3_cost;
  logic [1:0][12:0] p2_range_cost;
  logic [1:0][15:0] p2_last_cost;        // end-of-block base cost + Reob
  logic [12:0] p2_sign_cost;
  logic [1:0][2:0] p2_range_threes;      // count of symbol 3 in Rbr
  logic [1:0] p2_range_tail;             // Rbr ends on a symbol below 3
  logic [1:0][4:0] p2_golomb;            // Rgol / 512
  logic [1:0] p2_nonzero;
  logic [13:0] p2_level;
  logic [17:0] p2_magnitude;
  logic p2_sign;
  logic [4:0] p2_row;
  logic [4:0] p2_col;

  logic [1:0][16:0] p3_common;           // Rbr + Rgol + Rsign
  logic [1:0][12:0] p3_base_cost;
  logic [1:0][15:0] p3_last_cost;
  logic [29:0] p3_level_step;
  logic [13:0] p3_level;
  logic [17:0] p3_magnitude;
  logic p3_sign;
  logic [4:0] p3_row;
  logic [4:0] p3_col;

  logic [1:0][16:0] s_rate;
  logic [1:0][16:0] s_last_rate;
  logic [1:0][17:0] s_error;             // min(|e|, 2^18 - 1)
  logic [13:0] s_level;
  logic [17:0] s_magnitude;
  logic s_sign;
  logic [4:0] s_row;
  logic [4:0] s_col;

  logic [1:0][35:0] m_distortion;
  logic [35:0] m_zero_distortion;
  logic [3:0][19:0] m_product_low;       // (R * lambda[11:0]) >> 9
  logic [3:0][28:0] m_product_high;      // R * lambda[23:12]
  logic [1:0][16:0] m_rate;
  logic [1:0][16:0] m_last_rate;
  logic [13:0] m_level;
  logic [17:0] m_magnitude;
  logic m_sign;
  logic [4:0] m_row;
  logic [4:0] m_col;

  function automatic logic signed [16:0] difference(input logic [15:0] high, input logic [15:0] low);
    return $signed({1'b0, high}) - $signed({1'b0, low});
  endfunction

  function automatic logic signed [16:0] probability4(input logic [44:0] cdf, input logic [1:0] symbol);
    case (symbol)
      2'd0: return difference({1'b0, cdf[14:0]}, 16'd0);
      2'd1: return difference({1'b0, cdf[29:15]}, {1'b0, cdf[14:0]});
      2'd2: return difference({1'b0, cdf[44:30]}, {1'b0, cdf[29:15]});
      default: return difference(16'd32768, {1'b0, cdf[44:30]});
    endcase
  endfunction

  function automatic logic [1:0] capped(input logic [13:0] v);
    return (v > 14'd3) ? 2'd3 : v[1:0];
  endfunction

  function automatic logic [3:0] leading_one(input logic [13:0] v);
    logic [3:0] position;
    position = '0;
    for (int i = 1; i < 14; i++) begin
      if (v[i]) position = 4'(i);
    end
    return position;
  endfunction

  // Rbr = threes * cost(3) + cost(tail) for t = v - 3 below 12, as {threes, tail, tail symbol}
  function automatic logic [5:0] range_split(input logic [13:0] v);
    logic [3:0] excess;
    logic [1:0] symbol;
    excess = 4'(v - 14'd3);
    symbol = 2'(excess % 4'd3);
    if (v < 14'd3) return {3'd0, 1'b0, symbol};
    if (v > 14'd14) return {3'd4, 1'b0, symbol};
    return {3'(excess / 4'd3), 1'b1, symbol};
  endfunction

  function automatic logic [4:0] golomb(input logic [13:0] v);
    return (v < 14'd15) ? 5'd0 : {leading_one(v - 14'd14), 1'b1};
  endfunction

  // R STAGE
  // The lane registers the register-file words untouched, because they arrive
  // late in the cycle. The small CDFs come straight from flops and are used here.
  assign rf_base_ctx = ctx_base;
  assign rf_range_ctx = ctx_range;
  assign value[0] = level;
  assign value[1] = level - 14'd1;

  logic [1:0][16:0] r_eob_prob_next;
  logic [16:0] r_position_prob_next;
  logic [16:0] r_extra_prob_next;
  logic r_extra_on_next;
  logic [3:0] r_extra_bits_next;
  logic [1:0][5:0] split;
  logic [1:0][5:0] p1_split;

  always_comb begin
    logic [1:0] size_code;
    logic [10:0] eighth;
    logic [1:0] ctx_eob;
    logic [29:0] eob_cdf;
    logic [3:0] top;
    logic [3:0] symbol;
    logic [3:0] msb;
    logic [15:0] high;
    logic [15:0] low;
    logic [3:0] slot;
    logic [14:0] extra_v0;
    logic [14:0] position_v [10];

    size_code = (size > 3'd3) ? 2'd3 : size[1:0];
    eighth = 11'd2 << (2 * size_code);
    msb = leading_one({3'd0, index});

    // end-of-block base context
    if (index == 11'd0) ctx_eob = 2'd0;
    else if (index <= eighth) ctx_eob = 2'd1;
    else if (index <= (eighth << 1)) ctx_eob = 2'd2;
    else ctx_eob = 2'd3;
    eob_cdf = rf_eob_base[36 * ctx_eob +: 30];

    // end-of-block position symbol pt - 1
    top = 4'd4 + {1'b0, size_code, 1'b0};
    symbol = (index == 11'd0) ? 4'd0 : msb + 4'd1;
    for (int i = 0; i < 10; i++) begin
      position_v[i] = rf_eob_pos[15 * i +: 15];
    end
    high = (symbol == top) ? 16'd32768 : {1'b0, position_v[(symbol > 4'd9) ? 4'd9 : symbol]};
    low = (symbol == 4'd0) ? 16'd0 : {1'b0, position_v[symbol - 4'd1]};
    r_position_prob_next = difference(high, low);

    // extra bit k[msb - 1] in extra CDF pt - 3
    r_extra_on_next = (index > 11'd1);
    slot = r_extra_on_next ? msb - 4'd1 : 4'd0;
    extra_v0 = rf_eob_extra[21 * slot +: 15];
    r_extra_prob_next = index[slot] ? difference(16'd32768, {1'b0, extra_v0}) : difference({1'b0, extra_v0}, 16'd0);
    r_extra_bits_next = slot;

    for (int v = 0; v < 2; v++) begin
      logic [1:0] eob_symbol;
      eob_symbol = capped(value[v]) - 2'd1;
      case (eob_symbol)
        2'd0: r_eob_prob_next[v] = difference({1'b0, eob_cdf[14:0]}, 16'd0);
        2'd1: r_eob_prob_next[v] = difference({1'b0, eob_cdf[29:15]}, {1'b0, eob_cdf[14:0]});
        default: r_eob_prob_next[v] = difference(16'd32768, {1'b0, eob_cdf[29:15]});
      endcase
    end
  end

  assign split[0] = range_split(value[0]);
  assign split[1] = range_split(value[1]);

  always_ff @(posedge clk) begin
    r_base_cdf <= rf_base_cdf;
    r_range_cdf <= rf_range_cdf;
    r_base_symbol[0] <= capped(value[0]);
    r_base_symbol[1] <= capped(value[1]);
    r_range_symbol[0] <= split[0][1:0];
    r_range_symbol[1] <= split[1][1:0];
    r_eob_prob <= r_eob_prob_next;
    r_position_prob <= r_position_prob_next;
    r_extra_prob <= r_extra_prob_next;
    r_index_zero <= (index == 11'd0);
    r_extra_on <= r_extra_on_next;
    r_extra_bits <= r_extra_bits_next;
    r_level <= level;
    r_magnitude <= magnitude;
    r_sign <= sign;
    r_row <= row;
    r_col <= col;
  end

  // P1 PROBABILITIES AND END-OF-BLOCK COSTS
  logic [1:0][12:0] eob_cost;
  logic [12:0] position_cost;
  logic [12:0] extra_cost;

  for (genvar v = 0; v < 2; v++) begin : g_eob_cost
    rdoq_cost u_eob_cost (
      .probability (r_eob_prob[v]),
      .cost        (eob_cost[v])
    );
  end

  rdoq_cost u_position_cost (
    .probability (r_position_prob),
    .cost        (position_cost)
  );

  rdoq_cost u_extra_cost (
    .probability (r_extra_prob),
    .cost        (extra_cost)
  );

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      p1_base_prob[v] <= probability4(r_base_cdf, r_base_symbol[v]);
      p1_range_prob[v] <= probability4(r_range_cdf, r_range_symbol[v]);
    end
    p1_range3_prob <= probability4(r_range_cdf, 2'd3);
    p1_eob_cost <= eob_cost;
    p1_position_cost <= position_cost;
    p1_extra_cost <= extra_cost;
    p1_index_zero <= r_index_zero;
    p1_extra_on <= r_extra_on;
    p1_extra_bits <= r_extra_bits;
    p1_level <= r_level;
    p1_magnitude <= r_magnitude;
    p1_sign <= r_sign;
    p1_row <= r_row;
    p1_col <= r_col;
  end

  // P2 SYMBOL COSTS
  logic [1:0][12:0] base_cost;
  logic [12:0] range3_cost;
  logic [1:0][12:0] range_cost;
  logic [1:0][15:0] last_cost;
  logic [1:0][13:0] p1_value;

  for (genvar v = 0; v < 2; v++) begin : g_pair_cost
    rdoq_cost u_base_cost (
      .probability (p1_base_prob[v]),
      .cost        (base_cost[v])
    );
    rdoq_cost u_range_cost (
      .probability (p1_range_prob[v]),
      .cost        (range_cost[v])
    );
  end

  rdoq_cost u_range3_cost (
    .probability (p1_range3_prob),
    .cost        (range3_cost)
  );

  assign p1_value[0] = p1_level;
  assign p1_value[1] = p1_level - 14'd1;
  assign p1_split[0] = range_split(p1_value[0]);
  assign p1_split[1] = range_split(p1_value[1]);

  always_comb begin
    logic [15:0] eob_position_rate;
    eob_position_rate = {3'd0, p1_position_cost};
    if (p1_extra_on) begin
      eob_position_rate = eob_position_rate + {3'd0, p1_extra_cost} + {3'd0, p1_extra_bits, 9'd0};
    end
    for (int v = 0; v < 2; v++) begin
      last_cost[v] = {3'd0, p1_eob_cost[v]} + eob_position_rate;
    end
  end

  always_ff @(posedge clk) begin
    p2_base_cost <= base_cost;
    p2_range3_cost <= range3_cost;
    p2_range_cost <= range_cost;
    p2_last_cost <= last_cost;
    p2_sign_cost <= p1_index_zero ? dc_sign_cost : 13'd512;
    p2_range_threes[0] <= p1_split[0][5:3];
    p2_range_threes[1] <= p1_split[1][5:3];
    p2_range_tail[0] <= p1_split[0][2];
    p2_range_tail[1] <= p1_split[1][2];
    p2_golomb[0] <= golomb(p1_value[0]);
    p2_golomb[1] <= golomb(p1_value[1]);
    p2_nonzero[0] <= (p1_value[0] != 14'd0);
    p2_nonzero[1] <= (p1_value[1] != 14'd0);
    p2_level <= p1_level;
    p2_magnitude <= p1_magnitude;
    p2_sign <= p1_sign;
    p2_row <= p1_row;
    p2_col <= p1_col;
  end

  // P3 PARTIAL SUMS AND L * STEP
  logic [1:0][16:0] common;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic [16:0] threes;
      case (p2_range_threes[v])
        3'd0: threes = 17'd0;
        3'd1: threes = {4'd0, p2_range3_cost};
        3'd2: threes = {3'd0, p2_range3_cost, 1'b0};
        3'd3: threes = {4'd0, p2_range3_cost} + {3'd0, p2_range3_cost, 1'b0};
        default: threes = {2'd0, p2_range3_cost, 2'b0};
      endcase
      common[v] = threes
                + (p2_range_tail[v] ? {4'd0, p2_range_cost[v]} : 17'd0)
                + {3'd0, p2_golomb[v], 9'd0}
                + (p2_nonzero[v] ? {4'd0, p2_sign_cost} : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    p3_common <= common;
    p3_base_cost <= p2_base_cost;
    p3_last_cost <= p2_last_cost;
    p3_level_step <= p2_level * step_p3;
    p3_level <= p2_level;
    p3_magnitude <= p2_magnitude;
    p3_sign <= p2_sign;
    p3_row <= p2_row;
    p3_col <= p2_col;
  end

  // S RATE SUMS AND ERRORS
  // Each error is formed with both signs at once, so that its magnitude needs
  // no negation after the sum.
  logic signed [31:0] error_l;           // a - L * step
  logic signed [31:0] error_l1;          // a - (L - 1) * step
  logic signed [31:0] negated_l;
  logic signed [31:0] negated_l1;

  function automatic logic [17:0] saturated(input logic signed [31:0] e, input logic signed [31:0] negated);
    logic [31:0] size_of;
    size_of = e[31] ? 32'(negated) : 32'(e);
    return (size_of[31:18] != 14'd0) ? 18'd262143 : size_of[17:0];
  endfunction

  assign error_l = $signed({14'd0, p3_magnitude}) - $signed({2'd0, p3_level_step});
  assign error_l1 = $signed({14'd0, p3_magnitude}) + $signed({16'd0, step_s}) - $signed({2'd0, p3_level_step});
  assign negated_l = $signed({2'd0, p3_level_step}) - $signed({14'd0, p3_magnitude});
  assign negated_l1 = $signed({2'd0, p3_level_step}) - $signed({14'd0, p3_magnitude}) - $signed({16'd0, step_s});

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      s_rate[v] <= {4'd0, p3_base_cost[v]} + p3_common[v];
      s_last_rate[v] <= {1'b0, p3_last_cost[v]} + p3_common[v];
    end
    s_error[0] <= saturated(error_l, negated_l);
    s_error[1] <= saturated(error_l1, negated_l1);
    s_level <= p3_level;
    s_magnitude <= p3_magnitude;
    s_sign <= p3_sign;
    s_row <= p3_row;
    s_col <= p3_col;
  end

  // M SQUARES AND LAMBDA PRODUCTS
  function automatic logic [35:0] square(input logic [17:0] x);
    logic [17:0] high_square;
    logic [17:0] low_square;
    logic [17:0] middle;
    high_square = x[17:9] * x[17:9];
    low_square = x[8:0] * x[8:0];
    middle = x[17:9] * x[8:0];
    return {high_square, low_square} + {8'd0, middle, 10'd0};
  endfunction

  logic [3:0][16:0] rate_in;
  logic [3:0][11:0] lambda_low;          // the copy of lambda for each rate
  logic [3:0][11:0] lambda_high;
  assign rate_in = {s_last_rate[1], s_last_rate[0], s_rate[1], s_rate[0]};

  for (genvar i = 0; i < 4; i++) begin : g_lambda
    assign lambda_low[i] = lambda_m[i][11:0];
    assign lambda_high[i] = lambda_m[i][23:12];
  end

  always_ff @(posedge clk) begin
    m_distortion[0] <= square(s_error[0]);
    m_distortion[1] <= square(s_error[1]);
    m_zero_distortion <= square(s_magnitude);
    for (int i = 0; i < 4; i++) begin
      m_product_low[i] <= 20'(({12'd0, rate_in[i]} * {17'd0, lambda_low[i]}) >> 9);
      m_product_high[i] <= rate_in[i] * lambda_high[i];
    end
    m_rate <= s_rate;
    m_last_rate <= s_last_rate;
    m_level <= s_level;
    m_magnitude <= s_magnitude;
    m_sign <= s_sign;
    m_row <= s_row;
    m_col <= s_col;
  end

  // J COSTS AND CHOICE
  // The choice is a module of its own so that synthesis maps it for its own
  // delay. Mapped with the rest of the lane, its paths were relaxed to the
  // lane's longest, the error path of stage S.
  logic j_choose_a;
  logic j_choose_b;

  rdoq_choice u_choice (
    .clk,
    .distortion(m_distortion),
    .product_low(m_product_low),
    .product_high(m_product_high),
    .level(m_level),
    .cost_a,
    .cost_b,
    .distortion_a,
    .distortion_b,
    .choose_a(j_choose_a),
    .choose_b(j_choose_b)
  );

  // The rates and levels of the choice are picked after the J registers, from
  // both candidates and the registered choice. Picked ahead of them, each
  // choice's select fanned out to some 190 gates across the lane behind the
  // sum whose sign it is, and the rates and levels missed setup, while their
  // readers have hundreds of ps to spare.
  logic [1:0][16:0] j_rate;
  logic [1:0][16:0] j_last_rate;
  logic [13:0] j_level;

  always_ff @(posedge clk) begin
    cost_u <= m_zero_distortion;
    j_rate <= m_rate;
    j_last_rate <= m_last_rate;
    j_level <= m_level;
    candidate <= (m_level != 14'd0);
    magnitude_j <= m_magnitude;
    sign_j <= m_sign;
    row_j <= m_row;
    col_j <= m_col;
  end

  assign rate_a = j_rate[j_choose_a];
  assign rate_b = j_last_rate[j_choose_b];
  assign level_a = j_level - {13'd0, j_choose_a};
  assign level_b = j_level - {13'd0, j_choose_b};

endmodule
