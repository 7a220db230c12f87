// Trial pipeline from the issue stream to the trial results and commit requests.
module rdoq_trial_pipe #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // issue stream
  input  logic issue_valid,
  output logic issue_ready,
  input  logic issue_commit,
  input  logic [LANES*18-1:0] issue_coef,
  input  logic issue_first,
  input  logic issue_last,
  input  logic [15:0] issue_step,
  input  logic [16:0] issue_recip,
  input  logic [23:0] issue_lambda,
  input  logic [2:0] issue_size,
  input  logic issue_plane,
  input  logic [3:0] issue_skip_ctx,
  input  logic [1:0] issue_dc_ctx,
  input  logic issue_bypass,
  input  logic issue_error,
  input  logic [7:0] issue_trial_num,
  input  logic [7:0] issue_tag,

  // register file
  output logic [LANES-1:0][4:0] rf_base_ctx,
  input  logic [LANES-1:0][44:0] rf_base_cdf,
  output logic [LANES-1:0][4:0] rf_range_ctx,
  input  logic [LANES-1:0][44:0] rf_range_cdf,
  input  logic [13*21-1:0] rf_skip,
  input  logic [3*21-1:0] rf_dc_sign,
  input  logic [155:0] rf_eob_pos,
  input  logic [9*21-1:0] rf_eob_extra,
  input  logic [4*36-1:0] rf_eob_base,

  // CDF epoch
  output logic hold_need,
  output logic [2:0] hold_size,
  output logic hold_plane,
  input  logic cdf_ok,
  output logic commit_pass,

  // packing
  output logic pack_valid,
  input  logic pack_ready,
  output logic pack_first,
  output logic [LANES*18-1:0] pack_coef,
  output logic [LANES*14-1:0] pack_level,
  output logic trial_done_valid,
  output logic trial_done_kept,

  // commit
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

  // results
  output logic result_valid,
  input  logic result_ready,
  output logic result_last,
  output logic [63:0] result_data,

  output logic trial_idle
);

  // TRIAL HEADER TABLE
  // The header fields of a trial are written into one of two slots when its
  // first word is issued, and every word carries its slot. A slot is reused two
  // trials later, when every word of its trial has passed S, the last stage
  // that reads a slot for every word. Later uses copy the fields at the first word.
  logic [16:0] header_recip [2];
  logic [15:0] header_step [2];
  logic [23:0] header_lambda [2];
  logic [2:0] header_size [2];
  logic header_plane [2];
  logic [3:0] header_skip_ctx [2];
  logic [1:0] header_dc_ctx [2];
  logic header_bypass [2];
  logic [7:0] header_trial_num [2];
  logic issue_slot;                          // slot of the open trial
  logic issue_fire;
  logic word_slot;
  logic [1:0] header_clk;
  logic head_slot;

  assign issue_fire = issue_valid && issue_ready;
  assign word_slot = (issue_first && !issue_commit) ? !issue_slot : issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) issue_slot <= 1'b0;
    else if (issue_fire) issue_slot <= word_slot;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_header
    logic write;
    logic [16:0] recip;
    logic [15:0] step;
    logic [23:0] lambda;
    logic [2:0] size;
    logic plane;
    logic [3:0] skip_ctx;
    logic [1:0] dc_ctx;
    logic bypass;
    logic [7:0] trial_num;

    assign write = issue_fire && issue_first && !issue_commit && (word_slot == 1'(slot));

    rdoq_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (header_clk[slot])
    );

    always_ff @(posedge header_clk[slot]) begin
      recip <= issue_recip;
      step <= issue_step;
      lambda <= issue_lambda;
      size <= issue_size;
      plane <= issue_plane;
      skip_ctx <= issue_skip_ctx;
      dc_ctx <= issue_dc_ctx;
      bypass <= issue_bypass;
      trial_num <= issue_trial_num;
    end

    assign header_recip[slot] = recip;
    assign header_step[slot] = step;
    assign header_lambda[slot] = lambda;
    assign header_size[slot] = size;
    assign header_plane[slot] = plane;
    assign header_skip_ctx[slot] = skip_ctx;
    assign header_dc_ctx[slot] = dc_ctx;
    assign header_bypass[slot] = bypass;
    assign header_trial_num[slot] = trial_num;
  end

  // STAGE CONTROL
  typedef struct packed {
    logic commit;
    logic first;
    logic last;
    logic error;
    logic slot;
  } control_t;

  logic q1_valid;
  logic q2_valid;
  logic q3_valid;
  logic c_valid;                             // the word in R
  logic r_valid;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;
  logic s_valid;
  logic m_valid;
  logic j_valid;
  control_t q1_control;
  control_t q2_control;
  control_t q3_control;
  control_t c_control;
  control_t r_control;
  control_t p1_control;
  control_t p2_control;
  control_t p3_control;
  control_t s_control;
  control_t m_control;
  control_t j_control;

  logic c_bypass;                            // header of the word in R
  logic [2:0] c_size;
  logic [1:0] c_dc_ctx;
  logic [2:0] q3_size;

  assign c_bypass = header_bypass[c_control.slot];
  assign c_dc_ctx = header_dc_ctx[c_control.slot];

  logic front_clk;
  logic back_clk;
  logic front_advance;
  logic back_advance;
  logic release_word;                        // the word in R moves on
  logic sequencer_accept;

  assign release_word = c_valid && back_advance && (c_control.commit || c_bypass || cdf_ok);
  assign front_advance = !c_valid || release_word;
  assign issue_ready = front_advance;
  assign back_advance = !j_valid || ((j_control.commit || pack_ready) && sequencer_accept);

  assign hold_need = c_valid && !c_control.commit && !c_bypass;
  assign hold_size = c_size;
  assign hold_plane = header_plane[c_control.slot];
  assign commit_pass = c_valid && c_control.commit && back_advance;

  rdoq_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_advance && (issue_valid || q1_valid || q2_valid || q3_valid)),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  rdoq_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (back_advance && (c_valid || r_valid || p1_valid || p2_valid || p3_valid || s_valid || m_valid)),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      c_valid <= 1'b0;
    end else if (front_advance) begin
      q1_valid <= issue_valid;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      c_valid <= q3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      s_valid <= 1'b0;
      m_valid <= 1'b0;
      j_valid <= 1'b0;
    end else if (back_advance) begin
      r_valid <= release_word;
      p1_valid <= r_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      s_valid <= p3_valid;
      m_valid <= s_valid;
      j_valid <= m_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    q1_control.commit <= issue_commit;
    q1_control.first <= issue_first;
    q1_control.last <= issue_last;
    q1_control.error <= issue_error;
    q1_control.slot <= word_slot;
    q2_control <= q1_control;
    q3_control <= q2_control;
    c_control <= q3_control;
    q3_size <= header_size[q2_control.slot];
    c_size <= q3_size;
  end

  always_ff @(posedge back_clk) begin
    r_control <= c_control;
    p1_control <= r_control;
    p2_control <= p1_control;
    p3_control <= p2_control;
    s_control <= p3_control;
    m_control <= s_control;
    j_control <= m_control;
  end

  // STEP AND LAMBDA
  // The lanes take step and lambda from registers rather than from the header
  // slots, because the slot multiplexer ahead of their multipliers costs too much.
  // Lambda is held in one copy for each of the four rates that a lane
  // multiplies by it: one register for all of them drove every multiplier
  // across the lane through a tree of buffers.
  logic [15:0] p2_step;                      // word in P3
  logic [15:0] p3_step;                      // word in S
  logic [3:0][23:0] s_lambda;                // word in M, one copy for each rate

  always_ff @(posedge back_clk) begin
    p2_step <= header_step[p1_control.slot];
    p3_step <= p2_step;
  end

  for (genvar c = 0; c < 4; c++) begin : g_lambda
    rdoq_reg_copy #(
      .WIDTH (24)
    ) u_copy (
      .clk (back_clk),
      .d   (header_lambda[p3_control.slot]),
      .q   (s_lambda[c])
    );
  end

  // Q1 TO Q3 QUANTIZER
  logic [LANES-1:0][13:0] q3_level;
  logic [LANES-1:0][17:0] q3_magnitude;
  logic [LANES-1:0] q3_sign;

  for (genvar l = 0; l < LANES; l++) begin : g_quant
    logic [17:0] coef;

    // A commit marker carries its tag in lane 0, so the tag reaches the
    // sequencer through the magnitude registers.
    if (l == 0) begin : g_tag
      assign coef = issue_commit ? {10'd0, issue_tag} : issue_coef[17:0];
    end else begin : g_coef
      assign coef = issue_coef[18*l +: 18];
    end

    rdoq_quant u_quant (
      .clk       (front_clk),
      .coef      (coef),
      .recip     (header_recip[q1_control.slot]),
      .level     (q3_level[l]),
      .magnitude (q3_magnitude[l]),
      .sign      (q3_sign[l])
    );
  end

  // C CONTEXTS
  logic [LANES-1:0][4:0] ctx_base;
  logic [LANES-1:0][4:0] ctx_range;
  logic [LANES-1:0][10:0] ctx_index;
  logic [LANES-1:0][4:0] ctx_row;
  logic [LANES-1:0][4:0] ctx_col;
  logic [1:0] q3_size_code;
  logic [4:0] q3_edge;

  assign q3_size_code = (q3_size > 3'd3) ? 2'd3 : q3_size[1:0];
  assign q3_edge = 5'((6'd4 << q3_size_code) - 6'd1);

  rdoq_context #(
    .LANES (LANES)
  ) u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (q3_valid && !q3_control.commit && q3_control.first),
    .start_size  (q3_size),
    .start_index (11'((16 << (2 * q3_size_code)) - 1)),
    .start_row   (q3_edge),
    .start_col   (q3_edge),
    .advance     (front_advance && q3_valid && !q3_control.commit),
    .level       (q3_level),
    .ctx_base    (ctx_base),
    .ctx_range   (ctx_range),
    .index       (ctx_index),
    .row         (ctx_row),
    .col         (ctx_col)
  );

  logic [LANES-1:0][13:0] c_level;
  logic [LANES-1:0][17:0] c_magnitude;
  logic [LANES-1:0] c_sign;
  logic [LANES-1:0][4:0] c_ctx_base;
  logic [LANES-1:0][4:0] c_ctx_range;
  logic [LANES-1:0][10:0] c_index;
  logic [LANES-1:0][4:0] c_row;
  logic [LANES-1:0][4:0] c_col;

  always_ff @(posedge front_clk) begin
    c_level <= q3_level;
    c_magnitude <= q3_magnitude;
    c_sign <= q3_sign;
    c_ctx_base <= ctx_base;
    c_ctx_range <= ctx_range;
    c_index <= ctx_index;
    c_row <= ctx_row;
    c_col <= ctx_col;
  end

  // DC SIGN COST
  // Only lane LANES-1 ever holds k = 0, so one shared cost serves it.
  logic [14:0] dc_v0;
  logic signed [16:0] r_dc_prob;
  logic [12:0] dc_cost;
  logic [12:0] p1_dc_cost;

  assign dc_v0 = rf_dc_sign[21 * c_dc_ctx +: 15];

  always_ff @(posedge back_clk) begin
    r_dc_prob <= c_sign[LANES-1] ? 17'sd32768 - $signed({2'b0, dc_v0}) : $signed({2'b0, dc_v0});
    p1_dc_cost <= dc_cost;
  end

  rdoq_cost u_dc_cost (
    .probability (r_dc_prob),
    .cost        (dc_cost)
  );

  // R TO J LANES
  logic [LANES-1:0][36:0] cost_a;
  logic [LANES-1:0][36:0] cost_b;
  logic [LANES-1:0][35:0] cost_u;
  logic [LANES-1:0][35:0] distortion_a;
  logic [LANES-1:0][35:0] distortion_b;
  logic [LANES-1:0][16:0] rate_a;
  logic [LANES-1:0][16:0] rate_b;
  logic [LANES-1:0][13:0] level_a;
  logic [LANES-1:0][13:0] level_b;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0][17:0] j_magnitude;
  logic [LANES-1:0] j_sign;
  logic [LANES-1:0][4:0] j_row;
  logic [LANES-1:0][4:0] j_col;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rdoq_lane u_lane (
      .clk          (back_clk),
      .level        (c_level[l]),
      .magnitude    (c_magnitude[l]),
      .sign         (c_sign[l]),
      .ctx_base     (c_ctx_base[l]),
      .ctx_range    (c_ctx_range[l]),
      .index        (c_index[l]),
      .row          (c_row[l]),
      .col          (c_col[l]),
      .size         (c_size),
      .dc_sign_cost (p1_dc_cost),
      .step_p3      (p2_step),
      .step_s       (p3_step),
      .lambda_m     (s_lambda),
      .rf_base_ctx  (rf_base_ctx[l]),
      .rf_base_cdf  (rf_base_cdf[l]),
      .rf_range_ctx (rf_range_ctx[l]),
      .rf_range_cdf (rf_range_cdf[l]),
      .rf_eob_pos   (rf_eob_pos),
      .rf_eob_extra (rf_eob_extra),
      .rf_eob_base  (rf_eob_base),
      .cost_a       (cost_a[l]),
      .cost_b       (cost_b[l]),
      .cost_u       (cost_u[l]),
      .distortion_a (distortion_a[l]),
      .distortion_b (distortion_b[l]),
      .rate_a       (rate_a[l]),
      .rate_b       (rate_b[l]),
      .level_a      (level_a[l]),
      .level_b      (level_b[l]),
      .candidate    (candidate[l]),
      .magnitude_j  (j_magnitude[l]),
      .sign_j       (j_sign[l]),
      .row_j        (j_row[l]),
      .col_j        (j_col[l])
    );

    assign pack_coef[18*l +: 18] = j_sign[l] ? 18'(-j_magnitude[l]) : j_magnitude[l];
    assign pack_level[14*l +: 14] = level_a[l];
  end

  // PACKING
  assign pack_valid = j_valid && !j_control.commit && sequencer_accept;
  assign pack_first = j_control.first;

  // E SEQUENCER
  logic sequencer_idle;

  rdoq_eob_seq #(
    .LANES (LANES)
  ) u_eob_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .word_valid        (j_valid && (j_control.commit || pack_ready)),
    .word_commit       (j_control.commit),
    .word_first        (j_control.first),
    .word_last         (j_control.last),
    .word_error        (j_control.error),
    .word_slot         (j_control.slot),
    .word_tag          (j_magnitude[0][7:0]),
    .cost_a            (cost_a),
    .cost_b            (cost_b),
    .cost_u            (cost_u),
    .distortion_a      (distortion_a),
    .distortion_b      (distortion_b),
    .rate_a            (rate_a),
    .rate_b            (rate_b),
    .level_a           (level_a),
    .level_b           (level_b),
    .candidate         (candidate),
    .sign              (j_sign),
    .row               (j_row),
    .col               (j_col),
    .word_accept       (sequencer_accept),
    .head_slot         (head_slot),
    .head_lambda       (header_lambda[head_slot]),
    .head_size         (header_size[head_slot]),
    .head_plane        (header_plane[head_slot]),
    .head_skip_ctx     (header_skip_ctx[head_slot]),
    .head_dc_ctx       (header_dc_ctx[head_slot]),
    .head_bypass       (header_bypass[head_slot]),
    .head_trial_num    (header_trial_num[head_slot]),
    .rf_skip           (rf_skip),
    .trial_done_valid  (trial_done_valid),
    .trial_done_kept   (trial_done_kept),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_kept       (commit_kept),
    .commit_eob        (commit_eob),
    .commit_last_level (commit_last_level),
    .commit_last_row   (commit_last_row),
    .commit_last_col   (commit_last_col),
    .commit_size       (commit_size),
    .commit_plane      (commit_plane),
    .commit_skip_ctx   (commit_skip_ctx),
    .commit_dc_ctx     (commit_dc_ctx),
    .commit_tag        (commit_tag),
    .commit_rate       (commit_rate),
    .commit_cul_level  (commit_cul_level),
    .commit_dc_cat     (commit_dc_cat),
    .block_abort       (block_abort),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_last       (result_last),
    .result_data       (result_data),
    .idle              (sequencer_idle)
  );

  assign trial_idle = !(q1_valid || q2_valid || q3_valid || c_valid)
                   && !(r_valid || p1_valid || p2_valid || p3_valid || s_valid || m_valid || j_valid)
                   && sequencer_idle;

  // COMMIT-TO-COST BOUND
  // The word waiting in R when cdf_ok rises must have its costs in J after at
  // most seven cycles in which the back moves, which leaves one of the eight
  // cycles of the commit-to-cost loop to the register file.
  logic cdf_ok_before;
  logic loop_start;
  logic loop_wait;                           // the word is still in R
  logic [6:0] loop_token;                    // the word in R, P1, P2, P3, S, M, J
  logic [3:0] loop_count;

  assign loop_start = cdf_ok && !cdf_ok_before && hold_need && !loop_wait && (loop_token == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cdf_ok_before <= 1'b0;
      loop_wait <= 1'b0;
      loop_token <= '0;
      loop_count <= '0;
    end else begin
      cdf_ok_before <= cdf_ok;
      loop_wait <= (loop_start || loop_wait) && !release_word;
      if (back_advance) loop_token <= {loop_token[5:0], (loop_start || loop_wait) && release_word};
      if (loop_start) loop_count <= {3'd0, back_advance};
      else if ((loop_wait || loop_token != '0) && back_advance && loop_count != 4'd15) loop_count <= loop_count + 4'd1;
      if (loop_token[6]) begin
        assert (loop_count <= 4'd7);
      end
    end
  end

endmodule
