// Rate-distortion quantizer macro for one AV1 tile column.
module rdoq #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coef_in_valid,
  output logic        coef_in_ready,
  input  logic [3:0]  coef_in_kind,
  input  logic        coef_in_last,
  input  logic [63:0] coef_in_data,
  output logic        trial_out_valid,
  input  logic        trial_out_ready,
  output logic [1:0]  trial_out_kind,
  output logic        trial_out_last,
  output logic [63:0] trial_out_data,
  output logic        level_out_valid,
  input  logic        level_out_ready,
  output logic        level_out_last,
  output logic [63:0] level_out_data,
  input  logic        report_in_valid,
  output logic        report_in_ready,
  input  logic [31:0] report_in_data,
  output logic        report_out_valid,
  input  logic        report_out_ready,
  output logic [31:0] report_out_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,            // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESET TREE
  logic rst_pin_q;
  logic rst_root_q;
  logic rst_ingress;
  logic rst_trial;
  logic rst_trial_buf;
  logic rst_regfile;
  logic rst_store;
  logic rst_replay;
  logic rst_adapt;
  logic rst_level_out;
  logic rst_report;
  logic rst_trial_out;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_root_q <= rst_pin_q;
    rst_ingress <= rst_root_q;
    rst_trial <= rst_root_q;
    rst_trial_buf <= rst_root_q;
    rst_regfile <= rst_root_q;
    rst_store <= rst_root_q;
    rst_replay <= rst_root_q;
    rst_adapt <= rst_root_q;
    rst_level_out <= rst_root_q;
    rst_report <= rst_root_q;
    rst_trial_out <= rst_root_q;
  end

  // The unit resets arrive two cycles after the pin register, so every port
  // handshake is gated by the pin register to close the ports from the first
  // edge that samples rst_n low.
  logic coef_in_ready_unit;
  logic trial_out_valid_unit;
  logic level_out_valid_unit;
  logic report_in_ready_unit;
  logic report_out_valid_unit;

  assign coef_in_ready = coef_in_ready_unit && rst_pin_q;
  assign trial_out_valid = trial_out_valid_unit && rst_pin_q;
  assign level_out_valid = level_out_valid_unit && rst_pin_q;
  assign report_in_ready = report_in_ready_unit && rst_pin_q;
  assign report_out_valid = report_out_valid_unit && rst_pin_q;
  assign scan_out = 8'd0;

  // ISSUE STREAM
  logic                issue_valid;
  logic                issue_ready;
  logic                issue_commit;
  logic [LANES*18-1:0] issue_coef;
  logic                issue_first;
  logic                issue_last;
  logic [15:0]         issue_step;
  logic [16:0]         issue_recip;
  logic [23:0]         issue_lambda;
  logic [2:0]          issue_size;
  logic                issue_plane;
  logic [3:0]          issue_skip_ctx;
  logic [1:0]          issue_dc_ctx;
  logic                issue_bypass;
  logic                issue_error;
  logic [7:0]          issue_trial_num;
  logic [7:0]          issue_tag;

  // CONTROL AND CDF TRAFFIC
  logic        trial_idle;
  logic        cdf_idle;
  logic        cdf_invalidate;
  logic        block_abort;
  logic        load_valid;
  logic        load_ready;
  logic [9:0]  load_address;
  logic [63:0] load_data;
  logic        dump_valid;
  logic        dump_ready;
  logic [9:0]  dump_address;
  logic [10:0] dump_count;
  logic        dump_word_valid;
  logic        dump_word_ready;
  logic        dump_word_last;
  logic [63:0] dump_word_data;
  logic        tile_end_valid;
  logic        tile_end_ready;
  logic [15:0] tile_end_count;

  // REGISTER FILE
  logic [LANES-1:0][4:0]  rf_base_ctx;
  logic [LANES-1:0][44:0] rf_base_cdf;
  logic [LANES-1:0][4:0]  rf_range_ctx;
  logic [LANES-1:0][44:0] rf_range_cdf;
  logic [13*21-1:0]       rf_skip;
  logic [3*21-1:0]        rf_dc_sign;
  logic [155:0]           rf_eob_pos;
  logic [9*21-1:0]        rf_eob_extra;
  logic [4*36-1:0]        rf_eob_base;
  logic                   hold_need;
  logic [2:0]             hold_size;
  logic                   hold_plane;
  logic                   cdf_ok;
  logic                   commit_pass;
  logic                   commit_retire;
  logic                   adapt_select;
  logic [2:0]             set_size;
  logic [50:0]            adapt_base_cdf;
  logic [50:0]            adapt_range_cdf;
  logic [3:0]             adapt_misc_index;
  logic [63:0]            adapt_misc_word;
  logic [91:0]            adapt_eob_pos;
  logic [3:0]             reload_write;
  logic [4:0]             reload_index;
  logic [50:0]            reload_base_even;
  logic [50:0]            reload_base_odd;
  logic [50:0]            reload_range;
  logic [63:0]            reload_misc;
  logic                   write_valid;
  logic [1:0]             write_sram;
  logic [4:0]             write_index;
  logic [63:0]            write_word;

  // PACKING AND COMMIT
  logic                pack_valid;
  logic                pack_ready;
  logic                pack_first;
  logic [LANES*18-1:0] pack_coef;
  logic [LANES*14-1:0] pack_level;
  logic                trial_done_valid;
  logic                trial_done_kept;
  logic                commit_valid;
  logic                commit_ready;
  logic                commit_kept;
  logic [10:0]         commit_eob;
  logic [13:0]         commit_last_level;
  logic [4:0]          commit_last_row;
  logic [4:0]          commit_last_col;
  logic [2:0]          commit_size;
  logic                commit_plane;
  logic [3:0]          commit_skip_ctx;
  logic [1:0]          commit_dc_ctx;
  logic [7:0]          commit_tag;
  logic [31:0]         commit_rate;
  logic [5:0]          commit_cul_level;
  logic [1:0]          commit_dc_cat;
  logic                commit_allow;
  logic                kept_buffer;
  logic                replay_ready;
  logic                level_space;
  logic                dump_open;

  // BUFFER READS, SYMBOLS AND REPORTS
  logic         replay_read_request;
  logic         replay_read_buffer;
  logic [7:0]   replay_read_address;
  logic [127:0] replay_read_data;
  logic         replay_read_valid;
  logic         level_read_request;
  logic         level_read_buffer;
  logic [7:0]   level_read_address;
  logic         level_read_grant;
  logic [127:0] level_read_data;
  logic         level_read_valid;
  logic         level_release;
  logic         symbol_valid;
  logic         symbol_ready;
  logic [2:0]   symbol_kind;
  logic [4:0]   symbol_context;
  logic [3:0]   symbol_value;
  logic         symbol_last;
  logic         adapt_done;
  logic         report_push_valid;
  logic [31:0]  report_push_data;
  logic         report_space;

  // RESULTS
  logic        result_valid;
  logic        result_ready;
  logic        result_last;
  logic [63:0] result_data;

  // A replay waits for the words of an earlier dump, because its
  // write-through would change words that the dump has not yet read.
  assign commit_ready = replay_ready && level_space && commit_allow && !dump_open;

  // UNITS
  rdoq_ingress #(.LANES(LANES)) u_ingress (
    .clk             (clk),
    .rst_n           (rst_ingress),
    .scan_en         (scan_en),
    .coef_in_valid   (coef_in_valid && rst_pin_q),
    .coef_in_ready   (coef_in_ready_unit),
    .coef_in_kind    (coef_in_kind),
    .coef_in_last    (coef_in_last),
    .coef_in_data    (coef_in_data),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_commit    (issue_commit),
    .issue_coef      (issue_coef),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_step      (issue_step),
    .issue_recip     (issue_recip),
    .issue_lambda    (issue_lambda),
    .issue_size      (issue_size),
    .issue_plane     (issue_plane),
    .issue_skip_ctx  (issue_skip_ctx),
    .issue_dc_ctx    (issue_dc_ctx),
    .issue_bypass    (issue_bypass),
    .issue_error     (issue_error),
    .issue_trial_num (issue_trial_num),
    .issue_tag       (issue_tag),
    .trial_idle      (trial_idle),
    .cdf_idle        (cdf_idle),
    .cdf_invalidate  (cdf_invalidate),
    .block_abort     (block_abort),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_address    (load_address),
    .load_data       (load_data),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_address    (dump_address),
    .dump_count      (dump_count),
    .tile_end_valid  (tile_end_valid),
    .tile_end_ready  (tile_end_ready),
    .tile_end_count  (tile_end_count)
  );

  rdoq_trial_pipe #(.LANES(LANES)) u_trial (
    .clk               (clk),
    .rst_n             (rst_trial),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_commit      (issue_commit),
    .issue_coef        (issue_coef),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_step        (issue_step),
    .issue_recip       (issue_recip),
    .issue_lambda      (issue_lambda),
    .issue_size        (issue_size),
    .issue_plane       (issue_plane),
    .issue_skip_ctx    (issue_skip_ctx),
    .issue_dc_ctx      (issue_dc_ctx),
    .issue_bypass      (issue_bypass),
    .issue_error       (issue_error),
    .issue_trial_num   (issue_trial_num),
    .issue_tag         (issue_tag),
    .rf_base_ctx       (rf_base_ctx),
    .rf_base_cdf       (rf_base_cdf),
    .rf_range_ctx      (rf_range_ctx),
    .rf_range_cdf      (rf_range_cdf),
    .rf_skip           (rf_skip),
    .rf_dc_sign        (rf_dc_sign),
    .rf_eob_pos        (rf_eob_pos),
    .rf_eob_extra      (rf_eob_extra),
    .rf_eob_base       (rf_eob_base),
    .hold_need         (hold_need),
    .hold_size         (hold_size),
    .hold_plane        (hold_plane),
    .cdf_ok            (cdf_ok),
    .commit_pass       (commit_pass),
    .pack_valid        (pack_valid),
    .pack_ready        (pack_ready),
    .pack_first        (pack_first),
    .pack_coef         (pack_coef),
    .pack_level        (pack_level),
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
    .trial_idle        (trial_idle)
  );

  rdoq_trial_buf #(.LANES(LANES)) u_trial_buf (
    .clk                 (clk),
    .rst_n               (rst_trial_buf),
    .scan_en             (scan_en),
    .pack_valid          (pack_valid),
    .pack_ready          (pack_ready),
    .pack_first          (pack_first),
    .pack_coef           (pack_coef),
    .pack_level          (pack_level),
    .trial_done_valid    (trial_done_valid),
    .trial_done_kept     (trial_done_kept),
    .block_abort         (block_abort),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .commit_kept         (commit_kept),
    .commit_eob          (commit_eob),
    .commit_size         (commit_size),
    .commit_allow        (commit_allow),
    .kept_buffer         (kept_buffer),
    .replay_ready        (replay_ready),
    .replay_read_request (replay_read_request),
    .replay_read_buffer  (replay_read_buffer),
    .replay_read_address (replay_read_address),
    .replay_read_data    (replay_read_data),
    .replay_read_valid   (replay_read_valid),
    .level_read_request  (level_read_request),
    .level_read_buffer   (level_read_buffer),
    .level_read_address  (level_read_address),
    .level_read_grant    (level_read_grant),
    .level_read_data     (level_read_data),
    .level_read_valid    (level_read_valid),
    .level_release       (level_release)
  );

  rdoq_cdf_regfile #(.LANES(LANES)) u_regfile (
    .clk              (clk),
    .rst_n            (rst_regfile),
    .scan_en          (scan_en),
    .rf_base_ctx      (rf_base_ctx),
    .rf_base_cdf      (rf_base_cdf),
    .rf_range_ctx     (rf_range_ctx),
    .rf_range_cdf     (rf_range_cdf),
    .rf_skip          (rf_skip),
    .rf_dc_sign       (rf_dc_sign),
    .rf_eob_pos       (rf_eob_pos),
    .rf_eob_extra     (rf_eob_extra),
    .rf_eob_base      (rf_eob_base),
    .adapt_select     (adapt_select),
    .adapt_context    (symbol_context),
    .adapt_base_cdf   (adapt_base_cdf),
    .adapt_range_cdf  (adapt_range_cdf),
    .adapt_misc_index (adapt_misc_index),
    .adapt_misc_word  (adapt_misc_word),
    .adapt_eob_pos    (adapt_eob_pos),
    .reload_write     (reload_write),
    .reload_index     (reload_index),
    .reload_base_even (reload_base_even),
    .reload_base_odd  (reload_base_odd),
    .reload_range     (reload_range),
    .reload_misc      (reload_misc),
    .write_valid      (write_valid),
    .write_sram       (write_sram),
    .write_index      (write_index),
    .write_word       (write_word)
  );

  rdoq_cdf_store u_store (
    .clk              (clk),
    .rst_n            (rst_store),
    .scan_en          (scan_en),
    .hold_need        (hold_need),
    .hold_size        (hold_size),
    .hold_plane       (hold_plane),
    .commit_pass      (commit_pass),
    .commit_retire    (commit_retire),
    .cdf_ok           (cdf_ok),
    .cdf_idle         (cdf_idle),
    .adapt_select     (adapt_select),
    .set_size         (set_size),
    .cdf_invalidate   (cdf_invalidate),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_address     (load_address),
    .load_data        (load_data),
    .dump_valid       (dump_valid),
    .dump_ready       (dump_ready),
    .dump_address     (dump_address),
    .dump_count       (dump_count),
    .dump_word_valid  (dump_word_valid),
    .dump_word_ready  (dump_word_ready),
    .dump_word_last   (dump_word_last),
    .dump_word_data   (dump_word_data),
    .write_valid      (write_valid),
    .write_sram       (write_sram),
    .write_index      (write_index),
    .write_word       (write_word),
    .reload_write     (reload_write),
    .reload_index     (reload_index),
    .reload_base_even (reload_base_even),
    .reload_base_odd  (reload_base_odd),
    .reload_range     (reload_range),
    .reload_misc      (reload_misc)
  );

  rdoq_replay u_replay (
    .clk                 (clk),
    .rst_n               (rst_replay),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .replay_ready        (replay_ready),
    .commit_kept         (commit_kept),
    .commit_eob          (commit_eob),
    .commit_last_level   (commit_last_level),
    .commit_last_row     (commit_last_row),
    .commit_last_col     (commit_last_col),
    .commit_size         (commit_size),
    .commit_skip_ctx     (commit_skip_ctx),
    .commit_dc_ctx       (commit_dc_ctx),
    .commit_tag          (commit_tag),
    .commit_rate         (commit_rate),
    .commit_dc_cat       (commit_dc_cat),
    .kept_buffer         (kept_buffer),
    .commit_retire       (commit_retire),
    .replay_read_request (replay_read_request),
    .replay_read_buffer  (replay_read_buffer),
    .replay_read_address (replay_read_address),
    .replay_read_data    (replay_read_data),
    .replay_read_valid   (replay_read_valid),
    .report_space        (report_space),
    .report_push_valid   (report_push_valid),
    .report_push_data    (report_push_data),
    .symbol_valid        (symbol_valid),
    .symbol_ready        (symbol_ready),
    .symbol_kind         (symbol_kind),
    .symbol_context      (symbol_context),
    .symbol_value        (symbol_value),
    .symbol_last         (symbol_last),
    .adapt_done          (adapt_done)
  );

  rdoq_adapt u_adapt (
    .clk              (clk),
    .rst_n            (rst_adapt),
    .scan_en          (scan_en),
    .symbol_valid     (symbol_valid),
    .symbol_ready     (symbol_ready),
    .symbol_kind      (symbol_kind),
    .symbol_context   (symbol_context),
    .symbol_value     (symbol_value),
    .symbol_last      (symbol_last),
    .adapt_done       (adapt_done),
    .set_size         (set_size),
    .adapt_base_cdf   (adapt_base_cdf),
    .adapt_range_cdf  (adapt_range_cdf),
    .adapt_misc_index (adapt_misc_index),
    .adapt_misc_word  (adapt_misc_word),
    .adapt_eob_pos    (adapt_eob_pos),
    .write_valid      (write_valid),
    .write_sram       (write_sram),
    .write_index      (write_index),
    .write_word       (write_word)
  );

  rdoq_level_out u_level_out (
    .clk                (clk),
    .rst_n              (rst_level_out),
    .scan_en            (scan_en),
    .commit_valid       (commit_valid),
    .commit_ready       (commit_ready),
    .commit_kept        (commit_kept),
    .commit_eob         (commit_eob),
    .commit_last_level  (commit_last_level),
    .commit_size        (commit_size),
    .commit_plane       (commit_plane),
    .commit_tag         (commit_tag),
    .commit_cul_level   (commit_cul_level),
    .commit_dc_cat      (commit_dc_cat),
    .kept_buffer        (kept_buffer),
    .level_space        (level_space),
    .level_read_request (level_read_request),
    .level_read_buffer  (level_read_buffer),
    .level_read_address (level_read_address),
    .level_read_grant   (level_read_grant),
    .level_read_data    (level_read_data),
    .level_read_valid   (level_read_valid),
    .level_release      (level_release),
    .level_out_valid    (level_out_valid_unit),
    .level_out_ready    (level_out_ready && rst_pin_q),
    .level_out_last     (level_out_last),
    .level_out_data     (level_out_data)
  );

  rdoq_report u_report (
    .clk               (clk),
    .rst_n             (rst_report),
    .scan_en           (scan_en),
    .report_in_valid   (report_in_valid && rst_pin_q),
    .report_in_ready   (report_in_ready_unit),
    .report_in_data    (report_in_data),
    .report_out_valid  (report_out_valid_unit),
    .report_out_ready  (report_out_ready && rst_pin_q),
    .report_out_data   (report_out_data),
    .report_push_valid (report_push_valid),
    .report_push_data  (report_push_data),
    .report_space      (report_space)
  );

  // TRIAL OUT MUX
  // Results that follow a dump request wait until its last word has passed,
  // because the dump words must leave first.
  logic        mux_valid;
  logic        mux_ready;
  logic [1:0]  mux_kind;
  logic        mux_last;
  logic [63:0] mux_data;
  logic        take_tile_end;
  logic        take_result;

  assign take_tile_end = tile_end_valid && !dump_open;
  assign take_result = !tile_end_valid && !dump_open && !dump_valid;

  always_comb begin
    if (take_tile_end) begin
      mux_valid = 1'b1;
      mux_kind = 2'd2;
      mux_last = 1'b1;
      mux_data = {48'd0, tile_end_count};
    end else if (dump_open) begin
      mux_valid = dump_word_valid;
      mux_kind = 2'd1;
      mux_last = dump_word_last;
      mux_data = dump_word_data;
    end else begin
      mux_valid = result_valid && take_result;
      mux_kind = 2'd0;
      mux_last = result_last;
      mux_data = result_data;
    end
  end

  assign tile_end_ready = mux_ready && take_tile_end;
  assign dump_word_ready = mux_ready && dump_open && !tile_end_valid;
  assign result_ready = mux_ready && take_result;

  always_ff @(posedge clk) begin
    if (!rst_trial_out)
      dump_open <= 1'b0;
    else if (dump_valid && dump_ready)
      dump_open <= 1'b1;
    else if (dump_word_valid && dump_word_ready && dump_word_last)
      dump_open <= 1'b0;
  end

  rdoq_skid #(.WIDTH(67)) u_trial_out (
    .clk       (clk),
    .rst_n     (rst_trial_out),
    .scan_en   (scan_en),
    .in_valid  (mux_valid),
    .in_ready  (mux_ready),
    .in_data   ({mux_kind, mux_last, mux_data}),
    .out_valid (trial_out_valid_unit),
    .out_ready (trial_out_ready && rst_pin_q),
    .out_data  ({trial_out_kind, trial_out_last, trial_out_data})
  );

endmodule
