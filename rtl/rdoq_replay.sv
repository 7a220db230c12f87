// Replay of the kept trial as CDF symbols in the entropy coder's order.
module rdoq_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // commit request
  input  logic         commit_valid,
  input  logic         commit_ready,
  output logic         replay_ready,
  input  logic         commit_kept,
  input  logic [10:0]  commit_eob,
  input  logic [13:0]  commit_last_level,
  input  logic [4:0]   commit_last_row,
  input  logic [4:0]   commit_last_col,
  input  logic [2:0]   commit_size,
  input  logic [3:0]   commit_skip_ctx,
  input  logic [1:0]   commit_dc_ctx,
  input  logic [7:0]   commit_tag,
  input  logic [31:0]  commit_rate,
  input  logic [1:0]   commit_dc_cat,
  input  logic         kept_buffer,
  output logic         commit_retire,

  // kept buffer read port
  output logic         replay_read_request,
  output logic         replay_read_buffer,
  output logic [7:0]   replay_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] replay_read_data,     // coefficients unused, the DC sign comes with the commit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         replay_read_valid,

  // report
  input  logic         report_space,
  output logic         report_push_valid,
  output logic [31:0]  report_push_data,

  // symbols to the adaptation
  output logic         symbol_valid,
  input  logic         symbol_ready,
  output logic [2:0]   symbol_kind,
  output logic [4:0]   symbol_context,
  output logic [3:0]   symbol_value,
  output logic         symbol_last,
  input  logic         adapt_done
);

  localparam logic [2:0] KIND_BASE = 3'd0;
  localparam logic [2:0] KIND_RANGE = 3'd1;
  localparam logic [2:0] KIND_EOB_BASE = 3'd2;
  localparam logic [2:0] KIND_EOB_EXTRA = 3'd3;
  localparam logic [2:0] KIND_EOB_POS = 3'd4;
  localparam logic [2:0] KIND_SKIP = 3'd5;
  localparam logic [2:0] KIND_DC_SIGN = 3'd6;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SKIP,
    PHASE_EOB_POS,
    PHASE_EOB_EXTRA,
    PHASE_LEVEL,
    PHASE_RANGE,
    PHASE_DC_SIGN,
    PHASE_DRAIN
  } phase_t;

  phase_t phase;
  logic   accept;
  logic   emit;

  assign accept = commit_valid && commit_ready;
  assign replay_ready = phase == PHASE_IDLE && report_space;

  // COMMIT REGISTERS
  logic [10:0] eob;
  logic [13:0] last_level;
  logic [4:0]  last_row;
  logic [4:0]  last_col;
  logic [2:0]  size;
  logic [3:0]  skip_context;
  logic [1:0]  dc_context;
  logic [1:0]  dc_category;
  logic [7:0]  tag;
  logic [23:0] report_bits;
  logic [1:0]  eob_context;
  logic        buffer;
  logic        commit_clk;

  logic [1:0]  size_min;
  logic [10:0] position_count;     // n
  logic [10:0] last_index;
  logic [11:0] first_after;        // n - eob + 1, linear index of position eob - 2
  logic [1:0]  eob_context_next;
  logic [23:0] report_bits_next;

  assign size_min = commit_size[2] ? 2'd3 : commit_size[1:0];
  assign position_count = 11'd16 << {size_min, 1'b0};
  assign last_index = commit_eob - 11'd1;
  assign first_after = 12'(position_count) - 12'(commit_eob) + 12'd1;
  assign report_bits_next = 24'((33'(commit_rate) + 33'd511) >> 9);

  always_comb begin
    if (last_index == 11'd0)
      eob_context_next = 2'd0;
    else if (last_index <= position_count >> 3)
      eob_context_next = 2'd1;
    else if (last_index <= position_count >> 2)
      eob_context_next = 2'd2;
    else
      eob_context_next = 2'd3;
  end

  rdoq_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    eob <= commit_eob;
    last_level <= commit_last_level;
    last_row <= commit_last_row;
    last_col <= commit_last_col;
    size <= commit_size;
    skip_context <= commit_skip_ctx;
    dc_context <= commit_dc_ctx;
    dc_category <= commit_dc_cat;
    tag <= commit_tag;
    report_bits <= report_bits_next;
    eob_context <= eob_context_next;
    buffer <= kept_buffer;
  end

  // END-OF-BLOCK CLASS
  // pt - 3 is the position of the leading one of eob - 1, less one, and the
  // extra bit is the bit below that leading one.
  logic [10:0] eob_less_one;
  logic [3:0]  leading_one;
  logic [3:0]  eob_class;
  logic        extra_bit;

  assign eob_less_one = eob - 11'd1;

  always_comb begin
    leading_one = 4'd0;
    for (int bit_index = 1; bit_index < 11; bit_index++) begin
      if (eob_less_one[bit_index])
        leading_one = 4'(bit_index);
    end
  end

  assign eob_class = eob <= 11'd2 ? eob[3:0] : leading_one + 4'd2;
  assign extra_bit = eob_less_one[leading_one - 4'd1];

  // KEPT BUFFER READS
  // One word every fourth cycle at most, and only while the two-word level
  // queue has room for it.
  logic [8:0]  reads_left;
  logic [7:0]  read_address;
  logic [1:0]  read_gap;
  logic        read_in_flight;
  logic        head_valid;
  logic        tail_valid;
  logic [55:0] head_levels;
  logic [55:0] tail_levels;
  logic [55:0] arriving_levels;
  logic [1:0]  slot;
  logic        pop;
  logic        queue_clk;
  logic        read_clk;

  assign replay_read_request = phase != PHASE_IDLE && reads_left != 9'd0 && read_gap == 2'd0
                               && 2'(head_valid) + 2'(tail_valid) + 2'(read_in_flight) < 2'd2;
  assign replay_read_buffer = buffer;
  assign replay_read_address = read_address;

  always_comb begin
    for (int word_slot = 0; word_slot < 4; word_slot++)
      arriving_levels[14*word_slot +: 14] = replay_read_data[32*word_slot+18 +: 14];
  end

  rdoq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (accept || replay_read_request || read_gap != 2'd0 || replay_read_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      reads_left <= 9'd0;
      read_gap <= 2'd0;
      read_in_flight <= 1'b0;
    end else begin
      if (accept && commit_kept)
        reads_left <= 9'(position_count >> 2) - 9'(first_after >> 2);
      else if (replay_read_request)
        reads_left <= reads_left - 9'd1;
      if (replay_read_request)
        read_gap <= 2'd3;
      else if (read_gap != 2'd0)
        read_gap <= read_gap - 2'd1;
      if (replay_read_request)
        read_in_flight <= 1'b1;
      else if (replay_read_valid)
        read_in_flight <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n)
      read_address <= 8'd0;
    else if (accept)
      read_address <= first_after[9:2];
    else if (replay_read_request)
      read_address <= read_address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid || replay_read_valid;
      tail_valid <= tail_valid && replay_read_valid;
    end else if (replay_read_valid) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  rdoq_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (replay_read_valid || pop),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (pop) begin
      head_levels <= tail_valid ? tail_levels : arriving_levels;
      tail_levels <= arriving_levels;
    end else if (head_valid) begin
      tail_levels <= arriving_levels;
    end else begin
      head_levels <= arriving_levels;
    end
  end

  // POSITION WALK
  // The context unit walks one position ahead of the symbols, and each
  // position's contexts and level class are registered before its symbols are
  // formed. This keeps the context logic out of the symbol registers.
  logic [10:0] walk_left;          // positions not yet walked
  logic        walk_first;
  logic        walk_advance;
  logic [13:0] level;
  logic [13:0] level_less_three;
  logic [4:0]  context_base;
  logic [4:0]  context_range;
  logic        position_consume;
  logic        position_valid;
  logic        position_first;
  logic        position_last;    // k = 0
  logic [1:0]  position_class;   // min(level, 3)
  logic [3:0]  position_range;   // min(level - 3, 12)
  logic [4:0]  position_base_context;
  logic [4:0]  position_range_context;
  logic        position_clk;
  logic        walk_clk;

  assign level = walk_first ? last_level : head_levels[14*slot +: 14];
  assign level_less_three = level - 14'd3;
  assign walk_advance = walk_left != 11'd0 && (walk_first || head_valid)
                        && (!position_valid || position_consume);
  assign pop = walk_advance && !walk_first && slot == 2'd3;

  // Start comes straight from a flop. The position register is empty after
  // a commit, so the first position is always walked in the cycle after it.
  rdoq_context #(
    .LANES (1)
  ) u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (walk_first),
    .start_size  (size),
    .start_index (eob_less_one),
    .start_row   (last_row),
    .start_col   (last_col),
    .advance     (walk_advance),
    .level       (level),
    .ctx_base    (context_base),
    .ctx_range   (context_range),
    /* verilator lint_off PINCONNECTEMPTY */
    .index       (),
    .row         (),
    .col         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  rdoq_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    ((accept && commit_kept) || walk_advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      walk_left <= 11'd0;
      walk_first <= 1'b0;
      slot <= 2'd0;
    end else if (accept && commit_kept) begin
      walk_left <= commit_eob;
      walk_first <= commit_eob != 11'd0;
      slot <= first_after[1:0];
    end else begin
      walk_left <= walk_left - 11'd1;
      walk_first <= 1'b0;
      if (!walk_first)
        slot <= slot + 2'd1;
    end
  end

  // POSITION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      position_valid <= 1'b0;
    else if (walk_advance)
      position_valid <= 1'b1;
    else if (position_consume)
      position_valid <= 1'b0;
  end

  rdoq_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (walk_advance),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_first <= walk_first;
    position_last <= walk_left == 11'd1;
    position_class <= level >= 14'd3 ? 2'd3 : level[1:0];
    position_range <= level_less_three > 14'd12 ? 4'd12 : level_less_three[3:0];
    position_base_context <= context_base;
    position_range_context <= context_range;
  end

  // SYMBOL SELECTION
  logic       can_load;
  logic [3:0] range_left;
  logic [1:0] range_count;
  logic [1:0] range_symbol;
  logic       range_done;
  logic [2:0] next_kind;
  logic [4:0] next_context;
  logic [3:0] next_value;
  logic       next_last;
  phase_t     next_phase;
  logic       symbol_clk;

  assign can_load = !symbol_valid || symbol_ready;
  assign range_symbol = range_left > 4'd3 ? 2'd3 : range_left[1:0];
  assign range_done = range_symbol != 2'd3 || range_count == 2'd3;
  assign position_consume = emit && (phase == PHASE_LEVEL && position_class != 2'd3
                                     || phase == PHASE_RANGE && range_done);

  always_comb begin
    emit = 1'b0;
    next_kind = KIND_SKIP;
    next_context = 5'd0;
    next_value = 4'd0;
    next_last = 1'b0;
    next_phase = phase;
    case (phase)
      PHASE_SKIP: begin
        emit = can_load;
        next_context = {1'b0, skip_context};
        next_value = {3'd0, eob == 11'd0};
        next_last = eob == 11'd0;
        if (eob == 11'd0)
          next_phase = PHASE_DRAIN;
        else
          next_phase = PHASE_EOB_POS;
      end
      PHASE_EOB_POS: begin
        emit = can_load;
        next_kind = KIND_EOB_POS;
        next_value = eob_class - 4'd1;
        if (eob_class >= 4'd3)
          next_phase = PHASE_EOB_EXTRA;
        else
          next_phase = PHASE_LEVEL;
      end
      PHASE_EOB_EXTRA: begin
        emit = can_load;
        next_kind = KIND_EOB_EXTRA;
        next_context = 5'(eob_class - 4'd3);
        next_value = {3'd0, extra_bit};
        next_phase = PHASE_LEVEL;
      end
      PHASE_LEVEL: begin
        emit = can_load && position_valid;
        if (position_first) begin
          next_kind = KIND_EOB_BASE;
          next_context = {3'd0, eob_context};
          next_value = {2'd0, position_class - 2'd1};
        end else begin
          next_kind = KIND_BASE;
          next_context = position_base_context;
          next_value = {2'd0, position_class};
        end
        if (position_class == 2'd3)
          next_phase = PHASE_RANGE;
        else if (!position_last)
          next_phase = PHASE_LEVEL;
        else if (dc_category != 2'd0)
          next_phase = PHASE_DC_SIGN;
        else
          next_phase = PHASE_DRAIN;
        next_last = position_class != 2'd3 && position_last && dc_category == 2'd0;
      end
      PHASE_RANGE: begin
        emit = can_load;
        next_kind = KIND_RANGE;
        next_context = position_range_context;
        next_value = {2'd0, range_symbol};
        if (!range_done)
          next_phase = PHASE_RANGE;
        else if (!position_last)
          next_phase = PHASE_LEVEL;
        else if (dc_category != 2'd0)
          next_phase = PHASE_DC_SIGN;
        else
          next_phase = PHASE_DRAIN;
        next_last = range_done && position_last && dc_category == 2'd0;
      end
      PHASE_DC_SIGN: begin
        emit = can_load;
        next_kind = KIND_DC_SIGN;
        next_context = {3'd0, dc_context};
        next_value = {3'd0, dc_category == 2'd1};
        next_last = 1'b1;
        next_phase = PHASE_DRAIN;
      end
      default: ;
    endcase
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      symbol_valid <= 1'b0;
    end else begin
      if (accept && commit_kept)
        phase <= PHASE_SKIP;
      else if (emit)
        phase <= next_phase;
      else if (phase == PHASE_DRAIN && adapt_done)
        phase <= PHASE_IDLE;
      if (emit)
        symbol_valid <= 1'b1;
      else if (symbol_ready)
        symbol_valid <= 1'b0;
    end
  end

  // The gate also opens in reset for the range count, so the symbol fields
  // load there too. They are read only with symbol_valid, which reset clears.
  rdoq_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (emit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_kind <= next_kind;
    symbol_context <= next_context;
    symbol_value <= next_value;
    symbol_last <= next_last;
  end

  always_ff @(posedge symbol_clk) begin
    if (!rst_n) begin
      range_left <= 4'd0;
      range_count <= 2'd0;
    end else if (phase == PHASE_LEVEL) begin
      range_left <= position_range;
      range_count <= 2'd0;
    end else if (phase == PHASE_RANGE) begin
      range_left <= range_left - 4'(range_symbol);
      range_count <= range_count + 2'd1;
    end
  end

  // REPORT AND RETIRE
  assign report_push_valid = phase == PHASE_DRAIN && adapt_done;
  assign report_push_data = {tag, report_bits};
  assign commit_retire = (accept && !commit_kept) || report_push_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || (phase == PHASE_IDLE && !head_valid && !read_in_flight && !position_valid));
      assert (!adapt_done || phase == PHASE_DRAIN);
      assert (!report_push_valid || report_space);
      assert (!(replay_read_valid && head_valid && tail_valid && !pop));
      assert (!(walk_advance && walk_left == 11'd1 && (level != 14'd0) != (dc_category != 2'd0)));
      assert (!(accept && commit_kept && commit_eob != 11'd0 && commit_last_level == 14'd0));
      assert (!(emit && phase == PHASE_LEVEL && position_first && position_class == 2'd0));
      assert (!walk_first || walk_advance);
    end
  end

endmodule
