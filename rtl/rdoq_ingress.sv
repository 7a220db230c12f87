// Input word decode, header registers, trial count, error flag and order waits.
module rdoq_ingress #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                coef_in_valid,
  output logic                coef_in_ready,
  input  logic [3:0]          coef_in_kind,
  input  logic                coef_in_last,
  input  logic [63:0]         coef_in_data,
  output logic                issue_valid,
  input  logic                issue_ready,
  output logic                issue_commit,
  output logic [LANES*18-1:0] issue_coef,
  output logic                issue_first,
  output logic                issue_last,
  output logic [15:0]         issue_step,
  output logic [16:0]         issue_recip,
  output logic [23:0]         issue_lambda,
  output logic [2:0]          issue_size,
  output logic                issue_plane,
  output logic [3:0]          issue_skip_ctx,
  output logic [1:0]          issue_dc_ctx,
  output logic                issue_bypass,
  output logic                issue_error,
  output logic [7:0]          issue_trial_num,
  output logic [7:0]          issue_tag,
  input  logic                trial_idle,
  input  logic                cdf_idle,
  output logic                cdf_invalidate,
  output logic                block_abort,
  output logic                load_valid,
  input  logic                load_ready,
  output logic [9:0]          load_address,
  output logic [63:0]         load_data,
  output logic                dump_valid,
  input  logic                dump_ready,
  output logic [9:0]          dump_address,
  output logic [10:0]         dump_count,
  output logic                tile_end_valid,
  input  logic                tile_end_ready,
  output logic [15:0]         tile_end_count
);

  localparam logic [3:0] KIND_COEF = 4'd0;
  localparam logic [3:0] KIND_QUANT = 4'd1;
  localparam logic [3:0] KIND_LAMBDA = 4'd2;
  localparam logic [3:0] KIND_HEADER = 4'd3;
  localparam logic [3:0] KIND_TILE_START = 4'd4;
  localparam logic [3:0] KIND_TILE_END = 4'd5;
  localparam logic [3:0] KIND_LOAD_HEADER = 4'd6;
  localparam logic [3:0] KIND_LOAD_DATA = 4'd7;
  localparam logic [3:0] KIND_DUMP = 4'd8;
  localparam logic [3:0] KIND_COMMIT = 4'd9;

  logic        head_valid;
  logic        head_take;
  logic [3:0]  head_kind;
  logic        head_last;
  logic [63:0] head_data;

  logic        in_trial;
  logic [9:0]  word_count;
  logic [9:0]  last_index;
  logic        count_last;
  logic        last_mismatch;
  logic        has_trial;          // the block has a finished trial
  logic        loading;            // the last word that took effect was a load header or load data
  logic        error_flag;
  logic [7:0]  trial_number;
  logic [15:0] commit_count;
  logic        handoff;            // a word left for the pipe or the store last cycle

  logic [15:0] step;
  logic [16:0] recip;
  logic [23:0] lambda;
  logic [2:0]  size;
  logic        plane;
  logic [3:0]  skip_ctx;
  logic [1:0]  dc_ctx;

  logic        issue_free;
  logic        quiet;
  logic        order_ok;
  logic        drop;
  logic        ready;
  logic        apply;
  logic        begin_block;
  logic        abort;
  logic        issue_done;
  logic        load_done;
  logic        dump_done;
  logic        take_coef;
  logic        count_clk;
  logic        trial_clk;
  logic        tile_clk;
  logic        quant_clk;
  logic        lambda_clk;
  logic        header_clk;
  logic        issue_clk;
  logic        address_clk;
  logic        load_clk;
  logic        dump_clk;

  // INPUT SKID
  rdoq_skid #(.WIDTH(69)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (coef_in_valid),
    .in_ready  (coef_in_ready),
    .in_data   ({coef_in_kind, coef_in_last, coef_in_data}),
    .out_valid (head_valid),
    .out_ready (head_take),
    .out_data  ({head_kind, head_last, head_data})
  );

  // TRIAL COUNT
  always_comb begin
    case (size)
      3'd0:    last_index = 10'(16 / LANES - 1);
      3'd1:    last_index = 10'(64 / LANES - 1);
      3'd2:    last_index = 10'(256 / LANES - 1);
      default: last_index = 10'(1024 / LANES - 1);
    endcase
  end

  assign count_last = word_count == last_index;
  assign last_mismatch = head_last != count_last;

  // DECODE
  assign issue_done = issue_valid && issue_ready;
  assign load_done = load_valid && load_ready;
  assign dump_done = dump_valid && dump_ready;
  assign issue_free = !issue_valid || issue_ready;
  assign quiet = !issue_valid && !load_valid && !dump_valid && !handoff;
  assign order_ok = quiet && trial_idle && cdf_idle;

  always_comb begin
    drop = 1'b0;
    ready = 1'b0;
    if (head_kind != KIND_COEF && in_trial) begin
      drop = 1'b1;
    end else begin
      case (head_kind)
        KIND_COEF, KIND_QUANT, KIND_LAMBDA: begin
          ready = issue_free;
        end
        KIND_HEADER: begin
          drop = has_trial || head_data[2:0] > 3'd4 || head_data[7:4] > 4'd12 || head_data[9:8] == 2'd3;
          ready = issue_free;
        end
        KIND_TILE_START, KIND_TILE_END, KIND_LOAD_HEADER: begin
          ready = order_ok;
        end
        KIND_LOAD_DATA: begin
          drop = !loading;
          ready = !load_valid || load_ready;
        end
        KIND_DUMP: begin
          drop = head_data[20:10] == 11'd0 || head_data[20:10] > 11'd1024;
          ready = order_ok;
        end
        KIND_COMMIT: begin
          drop = !has_trial;
          ready = issue_free;
        end
        default: begin
          drop = 1'b1;
        end
      endcase
    end
  end

  // Nothing is decoded while a tile-end word or a dump request waits. The
  // tile-end word has no other guard against later results, and a commit
  // that passed the pipe ahead of an unaccepted dump would block it.
  assign head_take = head_valid && !tile_end_valid && !dump_valid && (drop || ready);
  assign apply = head_take && !drop;
  assign begin_block = apply && (head_kind == KIND_COMMIT || head_kind == KIND_TILE_START || head_kind == KIND_TILE_END || head_kind == KIND_LOAD_HEADER);
  assign abort = begin_block && head_kind != KIND_COMMIT && has_trial;
  assign take_coef = apply && head_kind == KIND_COEF;

  // BLOCK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_trial <= 1'b0;
      loading <= 1'b0;
      error_flag <= 1'b0;
      handoff <= 1'b0;
      cdf_invalidate <= 1'b0;
      block_abort <= 1'b0;
    end else begin
      if (begin_block)
        has_trial <= 1'b0;
      else if (take_coef && count_last)
        has_trial <= 1'b1;

      if (apply)
        loading <= head_kind == KIND_LOAD_HEADER || head_kind == KIND_LOAD_DATA;

      if ((head_take && drop) || abort)
        error_flag <= 1'b1;
      else if (take_coef)
        error_flag <= count_last ? 1'b0 : error_flag || last_mismatch;

      handoff <= issue_done || load_done || dump_done || begin_block;
      cdf_invalidate <= apply && (head_kind == KIND_TILE_START || head_kind == KIND_LOAD_HEADER);
      block_abort <= abort;
    end
  end

  // WORD COUNT
  rdoq_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (take_coef || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      in_trial <= 1'b0;
      word_count <= 10'd0;
    end else begin
      in_trial <= !count_last;
      word_count <= count_last ? 10'd0 : word_count + 10'd1;
    end
  end

  // TRIAL AND COMMIT NUMBERS
  rdoq_clock_gate u_trial_gate (
    .clk       (clk),
    .enable    (begin_block || (issue_done && issue_last && !issue_commit) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (trial_clk)
  );

  always_ff @(posedge trial_clk) begin
    if (!rst_n || begin_block)
      trial_number <= 8'd0;
    else
      trial_number <= trial_number + 8'd1;
  end

  rdoq_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    ((apply && (head_kind == KIND_TILE_START || head_kind == KIND_COMMIT)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (!rst_n || head_kind == KIND_TILE_START)
      commit_count <= 16'd0;
    else
      commit_count <= commit_count + 16'd1;
  end

  // HEADER REGISTERS
  rdoq_clock_gate u_quant_gate (
    .clk       (clk),
    .enable    ((apply && head_kind == KIND_QUANT) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (quant_clk)
  );

  rdoq_clock_gate u_lambda_gate (
    .clk       (clk),
    .enable    ((apply && head_kind == KIND_LAMBDA) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lambda_clk)
  );

  rdoq_clock_gate u_header_gate (
    .clk       (clk),
    .enable    ((apply && head_kind == KIND_HEADER) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge quant_clk) begin
    if (!rst_n) begin
      step <= 16'd0;
      recip <= 17'd0;
    end else begin
      step <= head_data[15:0];
      recip <= head_data[32:16];
    end
  end

  always_ff @(posedge lambda_clk) begin
    if (!rst_n)
      lambda <= 24'd0;
    else
      lambda <= head_data[23:0];
  end

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      size <= 3'd0;
      plane <= 1'b0;
      skip_ctx <= 4'd0;
      dc_ctx <= 2'd0;
    end else begin
      size <= head_data[2:0];
      plane <= head_data[3];
      skip_ctx <= head_data[7:4];
      dc_ctx <= head_data[9:8];
    end
  end

  // The pipe reads the header registers with each issued word. They change
  // only when the issue register is empty or draining, so a trial sees
  // the values present at its first word.
  assign issue_step = step;
  assign issue_recip = recip;
  assign issue_lambda = lambda;
  assign issue_size = size;
  assign issue_plane = plane;
  assign issue_skip_ctx = skip_ctx;
  assign issue_dc_ctx = dc_ctx;
  assign issue_bypass = step[15:3] == 13'd0;
  assign issue_trial_num = trial_number;
  assign issue_tag = issue_coef[7:0];

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else if (apply && (head_kind == KIND_COEF || head_kind == KIND_COMMIT))
      issue_valid <= 1'b1;
    else if (issue_ready)
      issue_valid <= 1'b0;
  end

  rdoq_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (apply && (head_kind == KIND_COEF || head_kind == KIND_COMMIT)),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_commit <= head_kind == KIND_COMMIT;
    issue_coef <= head_data[LANES*18-1:0];
    issue_first <= !in_trial;
    issue_last <= count_last;
    issue_error <= error_flag || last_mismatch;
  end

  // CDF LOAD AND DUMP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      if (apply && head_kind == KIND_LOAD_DATA)
        load_valid <= 1'b1;
      else if (load_ready)
        load_valid <= 1'b0;
      if (apply && head_kind == KIND_DUMP)
        dump_valid <= 1'b1;
      else if (dump_ready)
        dump_valid <= 1'b0;
    end
  end

  rdoq_clock_gate u_address_gate (
    .clk       (clk),
    .enable    ((apply && head_kind == KIND_LOAD_HEADER) || load_done),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  rdoq_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (apply && head_kind == KIND_LOAD_DATA),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  rdoq_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (apply && head_kind == KIND_DUMP),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge address_clk) begin
    if (apply && head_kind == KIND_LOAD_HEADER)
      load_address <= head_data[9:0];
    else
      load_address <= load_address + 10'd1;
  end

  always_ff @(posedge load_clk) begin
    load_data <= head_data;
  end

  always_ff @(posedge dump_clk) begin
    dump_address <= head_data[9:0];
    dump_count <= head_data[20:10];
  end

  // TILE END
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_end_valid <= 1'b0;
    else if (apply && head_kind == KIND_TILE_END)
      tile_end_valid <= 1'b1;
    else if (tile_end_ready)
      tile_end_valid <= 1'b0;
  end

  assign tile_end_count = commit_count;

endmodule
