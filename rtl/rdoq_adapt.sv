// AV1 adaptation of one CDF a symbol with its write-through word.
module rdoq_adapt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // symbols from the replay
  input  logic         symbol_valid,
  output logic         symbol_ready,
  input  logic [2:0]   symbol_kind,
  input  logic [4:0]   symbol_context,
  input  logic [3:0]   symbol_value,
  input  logic         symbol_last,
  output logic         adapt_done,

  // register file reads
  input  logic [2:0]   set_size,
  input  logic [50:0]  adapt_base_cdf,
  input  logic [50:0]  adapt_range_cdf,
  output logic [3:0]   adapt_misc_index,
  input  logic [63:0]  adapt_misc_word,
  input  logic [91:0]  adapt_eob_pos,    // end-of-block position CDF above its first word

  // register file and SRAM word
  output logic         write_valid,
  output logic [1:0]   write_sram,
  output logic [4:0]   write_index,
  output logic [63:0]  write_word
);

  localparam logic [2:0] KIND_BASE = 3'd0;
  localparam logic [2:0] KIND_RANGE = 3'd1;
  localparam logic [2:0] KIND_EOB_BASE = 3'd2;
  localparam logic [2:0] KIND_EOB_EXTRA = 3'd3;
  localparam logic [2:0] KIND_EOB_POS = 3'd4;
  localparam logic [2:0] KIND_SKIP = 3'd5;
  localparam logic [2:0] KIND_DC_SIGN = 3'd6;

  // Three 21-bit CDFs share a misc word, with context x in word x/3 and slot x mod 3.
  function automatic logic [2:0] word_of(input logic [3:0] context_index);
    if (context_index >= 4'd12)
      word_of = 3'd4;
    else if (context_index >= 4'd9)
      word_of = 3'd3;
    else if (context_index >= 4'd6)
      word_of = 3'd2;
    else if (context_index >= 4'd3)
      word_of = 3'd1;
    else
      word_of = 3'd0;
  endfunction

  // One value of AV1 adaptation. Both directions fold into a single adder
  // with carry in: v - (v >> r) is v + ~(v >> r) + 1, and
  // v + ((32768 - v) >> r) is v + (~v >> r) plus one when the low r bits of
  // v are all zero. ~(v >> r) and ~v >> r differ only in the top r bits.
  function automatic logic [14:0] adapt_value(input logic [14:0] value, input logic down,
                                              input logic [2:0] rate);
    logic [14:0] addend;
    logic        carry;
    addend = (~value) >> rate;
    if (down)
      addend = addend | ~(15'h7fff >> rate);
    carry = down || (value & ~(15'h7fff << rate)) == 15'd0;
    adapt_value = 15'(({value, 1'b1} + {addend, carry}) >> 1);
  endfunction

  // STAGE REGISTERS
  logic         update_valid;
  logic [1:0]   update_part;      // misc word of an end-of-block position CDF
  logic         update_hold;      // more parts to come
  logic [2:0]   update_kind;
  logic [4:0]   update_context;
  logic [3:0]   update_value;
  logic         update_last;
  logic         update_shared;    // CDF in a three-slot misc word
  logic         update_chain;     // same CDF as the symbol ahead
  logic [1:0]   update_slot;
  logic [1:0]   update_sram;
  logic [4:0]   update_index;
  logic [155:0] operand;
  logic         write_stage_valid;
  logic         write_last;
  logic [2:0]   write_kind;
  logic [4:0]   write_context;
  logic [1:0]   last_part;
  logic [3:0]   value_count;      // N - 1

  // READ STAGE
  // Base and range CDFs come through lane 0's ports, every other CDF as its
  // whole misc word. A symbol on the CDF in the write stage takes the word
  // being written, and one on the CDF in the update stage is chained to it.
  logic         advance;
  logic         bypass;
  logic         chain;
  logic         chainable;
  logic [2:0]   symbol_word;
  logic [1:0]   symbol_slot;
  logic [63:0]  operand_low;
  logic [155:0] operand_next;
  logic [1:0]   sram_next;
  logic [4:0]   index_next;
  logic [3:0]   value_count_next;  // N - 1

  assign last_part = set_size[2] || set_size[1:0] == 2'd3 ? 2'd2 : 2'd1;
  assign symbol_ready = !update_hold;
  assign advance = symbol_valid && symbol_ready;

  assign chainable = symbol_kind == KIND_BASE || symbol_kind == KIND_RANGE;
  assign bypass = chainable && write_stage_valid && write_kind == symbol_kind
                  && write_context == symbol_context;
  assign chain = chainable && update_valid && update_kind == symbol_kind
                 && update_context == symbol_context;

  assign symbol_word = word_of(symbol_context[3:0]);
  assign symbol_slot = 2'(symbol_context[3:0] - 4'(3 * symbol_word));

  always_comb begin
    sram_next = 2'd3;
    case (symbol_kind)
      KIND_BASE: begin
        sram_next = {1'b0, symbol_context[0]};
        index_next = {1'b0, symbol_context[4:1]};
      end
      KIND_RANGE: begin
        sram_next = 2'd2;
        index_next = symbol_context;
      end
      KIND_EOB_BASE: index_next = 5'd3 + 5'(symbol_context[1:0]);
      KIND_EOB_EXTRA: index_next = 5'(symbol_word);
      KIND_SKIP: index_next = 5'd7 + 5'(symbol_word);
      KIND_DC_SIGN: index_next = 5'd12;
      default: index_next = 5'd13;
    endcase
  end

  assign adapt_misc_index = index_next[3:0];

  always_comb begin
    if (bypass)
      operand_low = {13'd0, write_word[50:0]};
    else if (symbol_kind == KIND_BASE)
      operand_low = {13'd0, adapt_base_cdf};
    else if (symbol_kind == KIND_RANGE)
      operand_low = {13'd0, adapt_range_cdf};
    else
      operand_low = adapt_misc_word;
  end

  assign operand_next = {adapt_eob_pos, operand_low};

  always_comb begin
    case (symbol_kind)
      KIND_BASE, KIND_RANGE: value_count_next = 4'd3;
      KIND_EOB_BASE: value_count_next = 4'd2;
      KIND_EOB_POS: value_count_next = 4'd4 + {1'b0, last_part == 2'd2 ? 2'd3 : set_size[1:0], 1'b0};
      default: value_count_next = 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_part <= 2'd0;
      update_hold <= 1'b0;
    end else if (symbol_ready) begin
      update_valid <= symbol_valid;
      update_part <= 2'd0;
      update_hold <= symbol_valid && symbol_kind == KIND_EOB_POS;
    end else begin
      update_part <= update_part + 2'd1;
      update_hold <= update_part + 2'd1 != last_part;
    end
  end

  logic operand_clk;

  rdoq_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    update_kind <= symbol_kind;
    update_context <= symbol_context;
    update_value <= symbol_value;
    update_last <= symbol_last;
    update_shared <= symbol_kind == KIND_EOB_EXTRA || symbol_kind == KIND_SKIP
                     || symbol_kind == KIND_DC_SIGN;
    update_chain <= chain;
    update_slot <= symbol_slot;
    update_sram <= sram_next;
    update_index <= index_next;
    value_count <= value_count_next;
    operand <= operand_next;
  end

  // UPDATE STAGE
  // The counter is taken from the operand here rather than in the read stage,
  // which ends on the register file multiplexers. It sits above the last
  // value, at bit 15 (N - 1) of the CDF. A chained symbol counts on from the
  // base or range CDF in the write stage.
  logic [5:0]   count_read;
  logic [5:0]   count_now;
  logic [5:0]   count_after;
  logic [2:0]   update_rate;

  always_comb begin
    case (update_kind)
      KIND_BASE, KIND_RANGE: count_read = operand[50:45];
      KIND_EOB_BASE: count_read = operand[35:30];
      KIND_EOB_POS: begin
        case (last_part == 2'd2 ? 2'd3 : set_size[1:0])
          2'd0: count_read = operand[65:60];
          2'd1: count_read = operand[95:90];
          2'd2: count_read = operand[125:120];
          default: count_read = operand[155:150];
        endcase
      end
      default: count_read = operand[21*update_slot+15 +: 6];
    endcase
  end

  assign count_now = update_chain ? write_word[50:45] : count_read;
  assign count_after = count_now + 6'(count_now < 6'd32);
  assign update_rate = 3'd3 + 3'(count_now[5:4] != 2'd0) + 3'(count_now[5])
                       + (value_count >= 4'd3 ? 3'd2 : 3'd1);

  // The end-of-block position CDF is updated one misc word a cycle. Part j
  // covers value slots 4j to 4j+4, which start at bit 60j.
  logic [74:0]  window;
  logic [74:0]  updated;
  logic [3:0]   first_slot;
  logic [194:0] operand_padded;
  logic [20:0]  shared_cdf;

  assign operand_padded = {39'd0, operand};
  assign shared_cdf = operand[21*update_slot +: 21];
  assign first_slot = {update_part, 2'b00};

  always_comb begin
    if (update_chain)
      window = {24'd0, write_word[50:0]};
    else if (update_shared)
      window = {54'd0, shared_cdf};
    else
      window = operand_padded[60*update_part +: 75];
  end

  // Slots below N - 1 hold values, slot N - 1 the counter, and every bit
  // above the counter is cleared so that unused SRAM bits read as zero.
  always_comb begin
    for (int unit = 0; unit < 5; unit++) begin
      if (first_slot + 4'(unit) < value_count)
        updated[15*unit +: 15] = adapt_value(window[15*unit +: 15],
                                             first_slot + 4'(unit) < update_value, update_rate);
      else if (first_slot + 4'(unit) == value_count)
        updated[15*unit +: 15] = {9'd0, count_after};
      else
        updated[15*unit +: 15] = 15'd0;
    end
  end

  logic [138:0] updated_padded;
  logic [62:0]  shared_word;
  logic [63:0]  word_next;

  assign updated_padded = {64'd0, updated};

  // Written as a case: Yosys's read of the indexed part-select assignment
  // cleared the other slots, so the netlist differed from the RTL.
  always_comb begin
    shared_word = operand[62:0];
    case (update_slot)
      2'd0: shared_word[20:0] = updated[20:0];
      2'd1: shared_word[41:21] = updated[20:0];
      default: shared_word[62:42] = updated[20:0];
    endcase
  end

  assign word_next = update_shared ? {1'b0, shared_word} : updated_padded[4*update_part +: 64];

  // WRITE STAGE
  // The register file and the SRAM take the word in the same cycle.
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_stage_valid <= 1'b0;
    else
      write_stage_valid <= update_valid;
  end

  rdoq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_last <= update_last;
    write_kind <= update_kind;
    write_context <= update_context;
    write_sram <= update_sram;
    write_index <= update_index + 5'(update_part);
    write_word <= word_next;
  end

  assign write_valid = write_stage_valid;
  assign adapt_done = write_stage_valid && write_last;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(update_valid && update_last && update_kind == KIND_EOB_POS));
      assert (!(update_valid && update_kind != KIND_EOB_POS && update_part != 2'd0));
      assert (update_hold == (update_valid && update_kind == KIND_EOB_POS && update_part != last_part));
      assert (!symbol_valid || symbol_kind <= KIND_DC_SIGN);
    end
  end

endmodule
