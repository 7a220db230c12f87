// End of block by running cost, trial totals, kept trial, results and commit requests.
module rdoq_eob_seq #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // word in J
  input  logic word_valid,
  input  logic word_commit,
  input  logic word_first,
  input  logic word_last,
  input  logic word_error,
  input  logic word_slot,
  input  logic [7:0] word_tag,                       // commit marker only
  input  logic [LANES-1:0][36:0] cost_a,
  input  logic [LANES-1:0][36:0] cost_b,
  input  logic [LANES-1:0][35:0] cost_u,
  input  logic [LANES-1:0][35:0] distortion_a,
  input  logic [LANES-1:0][35:0] distortion_b,
  input  logic [LANES-1:0][16:0] rate_a,
  input  logic [LANES-1:0][16:0] rate_b,
  input  logic [LANES-1:0][13:0] level_a,
  input  logic [LANES-1:0][13:0] level_b,
  input  logic [LANES-1:0] candidate,
  input  logic [LANES-1:0] sign,
  input  logic [LANES-1:0][4:0] row,
  input  logic [LANES-1:0][4:0] col,
  output logic word_accept,

  // header of the word in E
  output logic head_slot,
  input  logic [23:0] head_lambda,
  input  logic [2:0] head_size,
  input  logic head_plane,
  input  logic [3:0] head_skip_ctx,
  input  logic [1:0] head_dc_ctx,
  input  logic head_bypass,
  input  logic [7:0] head_trial_num,

  input  logic [272:0] rf_skip,

  output logic trial_done_valid,
  output logic trial_done_kept,

  output logic commit_valid,
  input  logic commit_ready,
  output logic commit_kept,
  output logic [10:0] commit_eob,
  output logic [13:0] commit_last_level,
  output logic [4:0] commit_last_row,
  output logic [4:0] commit_last_col,
  output logic [2:0] commit_size,
  output logic commit_plane,
  output logic [3:0] commit_skip_ctx,
  output logic [1:0] commit_dc_ctx,
  output logic [7:0] commit_tag,
  output logic [31:0] commit_rate,
  output logic [5:0] commit_cul_level,
  output logic [1:0] commit_dc_cat,
  input  logic block_abort,

  output logic result_valid,
  input  logic result_ready,
  output logic result_last,
  output logic [63:0] result_data,

  output logic idle
);

  localparam int DW = 40;            // word-local cost sums

  // E1 WORD SUMS
  logic [LANES-1:0][DW-1:0] x_next;          // compare term, no earlier best in the word
  logic [LANES*LANES-1:0][DW-1:0] y_next;    // compare term at lane l after a best at lane j, index LANES * j + l
  logic [LANES-1:0][DW-1:0] w_pick_next;     // W after a best at lane l
  logic [DW-1:0] x_all_next;
  logic [37:0] u_all_next;
  logic [LANES-1:0][DW-1:0] d_pick_next;     // distortion minus SU after a best at lane l
  logic [DW-1:0] d_all_next;
  logic [LANES-1:0][17:0] r_pick_next;
  logic [17:0] r_all_next;
  logic [LANES-1:0][5:0] c_pick_next;
  logic [5:0] c_all_next;

  function automatic logic [DW-1:0] widen(input logic [36:0] value);
    return {{(DW-37){1'b0}}, value};
  endfunction

  function automatic logic [5:0] level_cap(input logic [13:0] value);
    return (value > 14'd63) ? 6'd63 : value[5:0];
  endfunction

  function automatic logic [5:0] sum_cap(input logic [5:0] left, input logic [5:0] right);
    logic [6:0] total;
    total = {1'b0, left} + {1'b0, right};
    return (total > 7'd63) ? 6'd63 : total[5:0];
  endfunction

  always_comb begin
    logic [DW-1:0] u_minus_a [LANES];
    logic [DW-1:0] b_minus_a [LANES];
    logic [DW-1:0] u_minus_b [LANES];
    logic [DW-1:0] da_minus_u [LANES];
    logic [DW-1:0] total;
    logic [17:0] rate_total;
    logic [5:0] cul_total;

    for (int l = 0; l < LANES; l++) begin
      u_minus_a[l] = widen({1'b0, cost_u[l]}) - widen(cost_a[l]);
      b_minus_a[l] = widen(cost_b[l]) - widen(cost_a[l]);
      u_minus_b[l] = widen({1'b0, cost_u[l]}) - widen(cost_b[l]);
      da_minus_u[l] = widen({1'b0, distortion_a[l]}) - widen({1'b0, cost_u[l]});
    end

    total = '0;
    for (int l = 0; l < LANES; l++) begin
      x_next[l] = total + b_minus_a[l];
      total = total + u_minus_a[l];
    end
    x_all_next = total;

    y_next = '0;
    for (int j = 0; j < LANES; j++) begin
      total = u_minus_b[j];
      for (int l = 0; l < LANES; l++) begin
        if (l > j) begin
          y_next[LANES * j + l] = total + b_minus_a[l];
          total = total + u_minus_a[l];
        end
      end
    end

    u_all_next = '0;
    d_all_next = '0;
    r_all_next = '0;
    c_all_next = '0;
    for (int l = 0; l < LANES; l++) begin
      u_all_next = u_all_next + {2'd0, cost_u[l]};
      d_all_next = d_all_next + da_minus_u[l];
      r_all_next = r_all_next + {1'b0, rate_a[l]};
      c_all_next = sum_cap(c_all_next, level_cap(level_a[l]));
    end

    for (int l = 0; l < LANES; l++) begin
      total = '0;
      d_pick_next[l] = widen({1'b0, distortion_b[l]}) - widen({1'b0, cost_u[l]});
      rate_total = {1'b0, rate_b[l]};
      cul_total = level_cap(level_b[l]);
      for (int m = 0; m < LANES; m++) begin
        if (m > l) begin
          total = total + u_minus_a[m];
          d_pick_next[l] = d_pick_next[l] + da_minus_u[m];
          rate_total = rate_total + {1'b0, rate_a[m]};
          cul_total = sum_cap(cul_total, level_cap(level_a[m]));
        end
      end
      w_pick_next[l] = u_minus_b[l] + total;
      r_pick_next[l] = rate_total;
      c_pick_next[l] = cul_total;
    end
  end

  // E1 REGISTER
  logic e1_valid;
  logic e1_commit;
  logic e1_first;
  logic e1_last;
  logic e1_error;
  logic e1_slot;
  logic [7:0] e1_tag;
  logic [LANES-1:0][DW-1:0] e1_x;
  logic [LANES*LANES-1:0][DW-1:0] e1_y;
  logic [LANES-1:0][DW-1:0] e1_w_pick;
  logic [DW-1:0] e1_x_all;
  logic [37:0] e1_u_all;
  logic [LANES-1:0][DW-1:0] e1_d_pick;
  logic [DW-1:0] e1_d_all;
  logic [LANES-1:0][17:0] e1_r_pick;
  logic [17:0] e1_r_all;
  logic [LANES-1:0][5:0] e1_c_pick;
  logic [5:0] e1_c_all;
  logic [LANES-1:0] e1_candidate;
  logic [LANES-1:0][13:0] e1_level_b;
  logic [LANES-1:0][4:0] e1_row;
  logic [LANES-1:0][4:0] e1_col;
  logic e1_dc_nonzero;                       // a(0) != 0 on the last word
  logic e1_dc_sign;

  logic word_clk;
  logic load_e1;
  logic consume;
  logic finish_pending;                      // last word seen, totals not yet taken
  logic deciding;                            // keep decision in this cycle
  logic result_busy;
  logic result_free;
  logic finish_idle;
  logic commit_fire;

  // E1 hands its word to E2 whatever the packing port does, so the keep
  // decision of a trial never waits for a packing queue that may already hold
  // the first words of the next trial. A commit waits until that decision is out.
  assign finish_idle = !finish_pending && !deciding && !trial_done_valid;
  assign commit_valid = e1_valid && e1_commit && finish_idle;
  assign commit_fire = commit_valid && commit_ready;
  assign consume = e1_valid && (e1_commit ? commit_fire : !(finish_pending && !result_free));
  assign word_accept = !e1_valid || consume;
  assign load_e1 = word_valid && word_accept;

  rdoq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (load_e1),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) e1_valid <= 1'b0;
    else if (word_accept) e1_valid <= word_valid;
  end

  always_ff @(posedge word_clk) begin
    e1_commit <= word_commit;
    e1_first <= word_first;
    e1_last <= word_last;
    e1_error <= word_error;
    e1_slot <= word_slot;
    e1_tag <= word_tag;
    e1_x <= x_next;
    e1_y <= y_next;
    e1_w_pick <= w_pick_next;
    e1_x_all <= x_all_next;
    e1_u_all <= u_all_next;
    e1_d_pick <= d_pick_next;
    e1_d_all <= d_all_next;
    e1_r_pick <= r_pick_next;
    e1_r_all <= r_all_next;
    e1_c_pick <= c_pick_next;
    e1_c_all <= c_all_next;
    e1_candidate <= candidate;
    e1_level_b <= level_b;
    e1_row <= row;
    e1_col <= col;
    e1_dc_nonzero <= (level_a[LANES-1] != 14'd0);
    e1_dc_sign <= sign[LANES-1];
  end

  // E2 RUNNING COST
  logic state_clk;
  logic update;
  logic [47:0] run_w;                        // SU - (cost of the coded choice so far)
  logic [47:0] run_u;                        // SU, sum of U
  logic [47:0] run_d;                        // distortion of the coded choice - SU
  logic [26:0] run_rate;
  logic [5:0] run_cul;
  logic run_best;
  logic [10:0] run_eob;
  logic [13:0] run_level;
  logic [4:0] run_row;
  logic [4:0] run_col;
  logic [10:0] run_index;                    // k of lane 0 in the next word
  logic run_error;
  logic run_dc_nonzero;
  logic run_dc_sign;
  logic [23:0] head_lambda_q;
  logic [2:0] head_size_q;
  logic head_plane_q;
  logic [3:0] head_skip_ctx_q;
  logic [1:0] head_dc_ctx_q;
  logic head_bypass_q;
  logic [7:0] head_trial_num_q;

  logic [47:0] next_w;
  logic [47:0] next_u;
  logic [47:0] next_d;
  logic [26:0] next_rate;
  logic [5:0] next_cul;
  logic next_best;
  logic [10:0] next_eob;
  logic [13:0] next_level;
  logic [4:0] next_row;
  logic [4:0] next_col;
  logic [10:0] index_now;

  function automatic logic [47:0] extend(input logic [DW-1:0] value);
    return {{(48-DW){value[DW-1]}}, value};
  endfunction

  assign update = consume && !e1_commit;
  assign head_slot = e1_slot;

  always_comb begin
    logic best_base;
    logic [47:0] w_base;
    logic below;
    logic beats;
    int picked;
    logic [1:0] size_code;

    size_code = (head_size > 3'd3) ? 2'd3 : head_size[1:0];
    index_now = e1_first ? 11'((16 << (2 * size_code)) - 1) : run_index;
    best_base = e1_first ? 1'b0 : run_best;
    w_base = run_w;

    picked = -1;
    for (int l = 0; l < LANES; l++) begin
      below = 1'((w_base + extend(e1_x[l])) >> 47);
      if (picked < 0) beats = !best_base || below;
      else beats = 1'(e1_y[LANES * picked + l] >> (DW - 1));
      if (e1_candidate[l] && beats) picked = l;
    end

    next_best = best_base || (picked >= 0);
    next_u = (e1_first ? 48'd0 : run_u) + {10'd0, e1_u_all};
    if (picked >= 0) begin
      next_w = extend(e1_w_pick[picked]);
      next_d = extend(e1_d_pick[picked]);
      next_rate = {9'd0, e1_r_pick[picked]};
      next_cul = e1_c_pick[picked];
      next_eob = index_now - 11'(picked) + 11'd1;
      next_level = e1_level_b[picked];
      next_row = e1_row[picked];
      next_col = e1_col[picked];
    end else begin
      next_w = run_w + extend(e1_x_all);
      next_d = (e1_first ? 48'd0 : run_d) + extend(e1_d_all);
      next_rate = (e1_first ? 27'd0 : run_rate) + {9'd0, e1_r_all};
      next_cul = sum_cap(e1_first ? 6'd0 : run_cul, e1_c_all);
      next_eob = run_eob;
      next_level = run_level;
      next_row = run_row;
      next_col = run_col;
    end
  end

  rdoq_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (update),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    run_w <= next_w;
    run_u <= next_u;
    run_d <= next_d;
    run_rate <= next_rate;
    run_cul <= next_cul;
    run_best <= next_best;
    run_eob <= next_eob;
    run_level <= next_level;
    run_row <= next_row;
    run_col <= next_col;
    run_index <= index_now - 11'(LANES);
    run_error <= e1_error;
    run_dc_nonzero <= e1_dc_nonzero;
    run_dc_sign <= e1_dc_sign;
    if (e1_first) begin
      head_lambda_q <= head_lambda;
      head_size_q <= head_size;
      head_plane_q <= head_plane;
      head_skip_ctx_q <= head_skip_ctx;
      head_dc_ctx_q <= head_dc_ctx;
      head_bypass_q <= head_bypass;
      head_trial_num_q <= head_trial_num;
    end
  end

  // SKIP COSTS
  // One cost unit and one multiplier serve both skip symbols over four cycles
  // after the first word. The probability and the multiplier operand are
  // registered, so that neither the cost nor the product follows a multiplexer.
  // The skip CDF stays put until the trial has finished, because a replay
  // starts only after the commit that follows it.
  logic skip_clk;
  logic [2:0] skip_step;
  logic [14:0] skip_v0;
  logic signed [16:0] skip_probability;
  logic [12:0] skip_cost;
  logic [12:0] skip_rate_coded;              // Rskip0
  logic [12:0] skip_rate_zero;               // Rskip1
  logic [27:0] skip_cost_coded;              // Jskip0
  logic [27:0] skip_cost_zero;               // Jskip1
  logic [12:0] skip_operand;                 // Rskip0, then Rskip1
  logic [27:0] skip_product;                 // (lambda * R) >> 9

  always_ff @(posedge clk) begin
    if (!rst_n) skip_step <= 3'd0;
    else if (update && e1_first) skip_step <= 3'd1;
    else if (skip_step == 3'd4) skip_step <= 3'd0;
    else if (skip_step != 3'd0) skip_step <= skip_step + 3'd1;
  end

  assign skip_v0 = rf_skip[21 * head_skip_ctx_q +: 15];

  rdoq_cost u_skip_cost (
    .probability (skip_probability),
    .cost        (skip_cost)
  );

  assign skip_product = 28'(({24'd0, skip_operand} * {13'd0, head_lambda_q}) >> 9);

  rdoq_clock_gate u_skip_gate (
    .clk       (clk),
    .enable    (skip_step != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (skip_clk)
  );

  always_ff @(posedge skip_clk) begin
    if (skip_step == 3'd1) skip_probability <= $signed({2'b0, skip_v0});
    if (skip_step == 3'd2) skip_probability <= 17'sd32768 - $signed({2'b0, skip_v0});
    if (skip_step == 3'd2) skip_rate_coded <= skip_cost;
    if (skip_step == 3'd3) skip_rate_zero <= skip_cost;
    if (skip_step == 3'd2 || skip_step == 3'd3) skip_operand <= skip_cost;
    if (skip_step == 3'd3) skip_cost_coded <= skip_product;
    if (skip_step == 3'd4) skip_cost_zero <= skip_product;
  end

  // F1 TRIAL TOTALS
  logic result_clk;
  logic finish_fire;
  logic [47:0] total_code;
  logic [47:0] total_zero;
  logic coded;
  logic [47:0] res_cost;
  logic [10:0] res_eob;
  logic [47:0] res_distortion;
  logic [26:0] res_rate;
  logic [5:0] res_cul;
  logic [1:0] res_dc;
  logic res_bypass;
  logic res_error;
  logic res_kept;
  logic [7:0] res_trial_num;
  logic [13:0] res_level;
  logic [4:0] res_row;
  logic [4:0] res_col;
  logic [2:0] res_size;
  logic res_plane;
  logic [3:0] res_skip_ctx;
  logic [1:0] res_dc_ctx;
  logic [1:0] res_word;
  logic keep;

  assign finish_fire = finish_pending && result_free;

  always_ff @(posedge clk) begin
    if (rst_n && finish_fire) begin
      assert (skip_step == 3'd0);
    end
  end
  assign total_code = run_u - run_w + {20'd0, skip_cost_coded};
  assign total_zero = run_u + {20'd0, skip_cost_zero};
  assign coded = run_best && (total_code < total_zero) && !head_bypass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
      deciding <= 1'b0;
      result_busy <= 1'b0;
      res_word <= 2'd0;
    end else begin
      if (update && e1_last) finish_pending <= 1'b1;
      else if (finish_fire) finish_pending <= 1'b0;
      deciding <= finish_fire;
      if (finish_fire) result_busy <= 1'b1;
      else if (result_valid && result_ready && result_last) result_busy <= 1'b0;
      if (result_valid && result_ready) res_word <= result_last ? 2'd0 : res_word + 2'd1;
    end
  end

  rdoq_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (finish_fire || deciding),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (finish_fire) begin
      res_cost <= coded ? total_code : (head_bypass_q ? 48'd0 : total_zero);
      res_eob <= coded ? run_eob : 11'd0;
      res_distortion <= head_bypass_q ? 48'd0 : (coded ? run_u + run_d : run_u);
      res_rate <= coded ? run_rate + {14'd0, skip_rate_coded} : (head_bypass_q ? 27'd0 : {14'd0, skip_rate_zero});
      res_cul <= coded ? run_cul : 6'd0;
      res_dc <= (coded && (run_eob == 11'd1 || run_dc_nonzero)) ? (run_dc_sign ? 2'd1 : 2'd2) : 2'd0;
      res_bypass <= head_bypass_q;
      res_error <= run_error;
      res_trial_num <= head_trial_num_q;
      res_level <= run_level;
      res_row <= run_row;
      res_col <= run_col;
      res_size <= head_size_q;
      res_plane <= head_plane_q;
      res_skip_ctx <= head_skip_ctx_q;
      res_dc_ctx <= head_dc_ctx_q;
    end
    if (deciding) res_kept <= keep;
  end

  assign result_free = !result_busy || (result_valid && result_ready && result_last);

  // F2 KEEP DECISION
  logic kept_clk;
  logic kept_valid;
  logic [47:0] kept_cost;

  assign keep = deciding && !res_bypass && (!kept_valid || res_cost < kept_cost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      trial_done_valid <= 1'b0;
      trial_done_kept <= 1'b0;
    end else begin
      if (commit_fire || block_abort) kept_valid <= 1'b0;
      else if (keep) kept_valid <= 1'b1;
      trial_done_valid <= deciding;
      trial_done_kept <= keep;
    end
  end

  rdoq_clock_gate u_kept_gate (
    .clk       (clk),
    .enable    (keep),
    .scan_en   (scan_en),
    .gated_clk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_cost <= res_cost;
    commit_eob <= res_eob;
    commit_last_level <= res_level;
    commit_last_row <= res_row;
    commit_last_col <= res_col;
    commit_size <= res_size;
    commit_plane <= res_plane;
    commit_skip_ctx <= res_skip_ctx;
    commit_dc_ctx <= res_dc_ctx;
    commit_rate <= {5'd0, res_rate};
    commit_cul_level <= res_cul;
    commit_dc_cat <= res_dc;
  end

  assign commit_kept = kept_valid;
  assign commit_tag = e1_tag;

  // RESULT WORDS
  assign result_valid = result_busy && !deciding;
  assign result_last = (res_word == 2'd2);

  always_comb begin
    case (res_word)
      2'd0: result_data = {2'd0, res_error, res_bypass, res_kept, res_eob, res_cost};
      2'd1: result_data = {8'd0, res_trial_num, res_distortion};
      default: result_data = {24'd0, res_dc, res_cul, 5'd0, res_rate};
    endcase
  end

  assign idle = !e1_valid && !finish_pending && !result_busy && !trial_done_valid;

endmodule
