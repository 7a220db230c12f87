// Active CDF set in flops with the lane read ports and the word write ports.
module rdoq_cdf_regfile #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lane read ports
  input  logic [LANES-1:0][4:0]  rf_base_ctx,
  output logic [LANES-1:0][44:0] rf_base_cdf,
  input  logic [LANES-1:0][4:0]  rf_range_ctx,
  output logic [LANES-1:0][44:0] rf_range_cdf,

  // small CDFs
  output logic [13*21-1:0]      rf_skip,
  output logic [3*21-1:0]       rf_dc_sign,
  output logic [155:0]          rf_eob_pos,
  output logic [9*21-1:0]       rf_eob_extra,
  output logic [4*36-1:0]       rf_eob_base,

  // adaptation read through lane 0
  input  logic                  adapt_select,
  input  logic [4:0]            adapt_context,
  output logic [50:0]           adapt_base_cdf,
  output logic [50:0]           adapt_range_cdf,
  input  logic [3:0]            adapt_misc_index,
  output logic [63:0]           adapt_misc_word,
  output logic [91:0]           adapt_eob_pos,

  // reload words, one a SRAM
  input  logic [3:0]            reload_write,    // base 0, base 1, range, misc
  input  logic [4:0]            reload_index,
  input  logic [50:0]           reload_base_even,
  input  logic [50:0]           reload_base_odd,
  input  logic [50:0]           reload_range,
  input  logic [63:0]           reload_misc,

  // adaptation word
  input  logic                  write_valid,
  input  logic [1:0]            write_sram,
  input  logic [4:0]            write_index,
  input  logic [63:0]           write_word
);

  localparam int BASE_SLOTS = 16;

  // Square transforms reach base contexts 0 to 10 and 21 to 25 only, so the
  // file holds those 16. Slot x holds context x below 11 and x + 10 above.
  function automatic int slot_context(input int slot);
    slot_context = slot < 11 ? slot : slot + 10;
  endfunction

  logic [50:0]  base_cdf [BASE_SLOTS];
  logic [50:0]  range_cdf [21];
  logic [20:0]  skip_cdf [13];
  logic [20:0]  dc_cdf [3];
  logic [20:0]  extra_cdf [9];
  logic [35:0]  eob_base_cdf [4];
  logic [155:0] eob_pos_cdf;

  // READ PORTS
  // Each port is a decoded AND-OR selector, which is about half the size of
  // the multiplexer tree that an indexed read gives.
  logic [LANES-1:0][4:0]  base_context;
  logic [LANES-1:0][4:0]  range_context;
  logic [LANES-1:0][50:0] base_read;
  logic [LANES-1:0][50:0] range_read;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] base_select;
    logic [31:0] range_select;

    if (lane == 0) begin : g_shared
      assign base_context[lane] = adapt_select ? adapt_context : rf_base_ctx[lane];
      assign range_context[lane] = adapt_select ? adapt_context : rf_range_ctx[lane];
    end else begin : g_own
      assign base_context[lane] = rf_base_ctx[lane];
      assign range_context[lane] = rf_range_ctx[lane];
    end

    assign base_select = 32'd1 << base_context[lane];
    assign range_select = 32'd1 << range_context[lane];

    always_comb begin
      base_read[lane] = '0;
      for (int slot = 0; slot < BASE_SLOTS; slot++)
        base_read[lane] = base_read[lane] | ({51{base_select[slot_context(slot)]}} & base_cdf[slot]);
      range_read[lane] = '0;
      for (int slot = 0; slot < 21; slot++)
        range_read[lane] = range_read[lane] | ({51{range_select[slot]}} & range_cdf[slot]);
    end

    assign rf_base_cdf[lane] = base_read[lane][44:0];
    assign rf_range_cdf[lane] = range_read[lane][44:0];
  end

  assign adapt_base_cdf = base_read[0];
  assign adapt_range_cdf = range_read[0];

  always_comb begin
    for (int slot = 0; slot < 13; slot++)
      rf_skip[21*slot +: 21] = skip_cdf[slot];
    for (int slot = 0; slot < 3; slot++)
      rf_dc_sign[21*slot +: 21] = dc_cdf[slot];
    for (int slot = 0; slot < 9; slot++)
      rf_eob_extra[21*slot +: 21] = extra_cdf[slot];
    for (int slot = 0; slot < 4; slot++)
      rf_eob_base[36*slot +: 36] = eob_base_cdf[slot];
  end

  assign rf_eob_pos = eob_pos_cdf;

  // WRITE BUSES
  // Adaptation and reload never write in the same cycle, so one bus a SRAM
  // serves both.
  logic [3:0]       adapt_write;
  logic [3:0]       group_write;
  logic [1:0][50:0] base_word;     // even, odd
  logic [1:0][4:0]  base_index;
  logic [50:0]      range_word;
  logic [4:0]       range_index;
  logic [63:0]      misc_word;
  logic [4:0]       misc_index;

  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      adapt_write[sram] = write_valid && write_sram == 2'(sram);
      group_write[sram] = adapt_write[sram] || reload_write[sram];
    end
  end

  assign base_word[0] = adapt_write[0] ? write_word[50:0] : reload_base_even;
  assign base_word[1] = adapt_write[1] ? write_word[50:0] : reload_base_odd;
  assign range_word = adapt_write[2] ? write_word[50:0] : reload_range;
  assign misc_word = adapt_write[3] ? write_word : reload_misc;
  assign base_index[0] = adapt_write[0] ? write_index : reload_index;
  assign base_index[1] = adapt_write[1] ? write_index : reload_index;
  assign range_index = adapt_write[2] ? write_index : reload_index;
  assign misc_index = adapt_write[3] ? write_index : reload_index;

  // WORD STORAGE
  // Every SRAM word has its own clock gate and is always written whole, so
  // the flops need no hold multiplexer. This takes 53 gates but saves about
  // two cells a flop. A base slot takes the word of its context, which is
  // ctxB/2 in the SRAM of its parity.
  logic [BASE_SLOTS-1:0] base_enable;

  for (genvar slot = 0; slot < BASE_SLOTS; slot++) begin : g_base_slot
    localparam int CONTEXT = slot_context(slot);
    localparam int PARITY = CONTEXT % 2;

    logic        slot_clk;
    logic [50:0] cdf;

    assign base_enable[slot] = group_write[PARITY] && base_index[PARITY] == 5'(CONTEXT / 2);

    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (base_enable[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk)
      cdf <= base_word[PARITY];

    assign base_cdf[slot] = cdf;
  end

  for (genvar word = 0; word < 21; word++) begin : g_range_word
    logic        word_clk;
    logic [50:0] cdf;

    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_write[2] && range_index == 5'(word)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk)
      cdf <= range_word;

    assign range_cdf[word] = cdf;
  end

  // Misc word index 0 to 2 extra, 3 to 6 end-of-block base, 7 to 11 skip,
  // 12 DC sign, 13 to 15 end-of-block position.
  function automatic int misc_bits(input int word);
    if (word >= 3 && word < 7)
      misc_bits = 36;
    else if (word == 11)
      misc_bits = 21;
    else if (word == 13 || word == 14)
      misc_bits = 64;
    else if (word == 15)
      misc_bits = 28;
    else
      misc_bits = 63;
  endfunction

  logic [63:0] misc_store [16];

  for (genvar word = 0; word < 16; word++) begin : g_misc_word
    logic                       word_clk;
    logic [misc_bits(word)-1:0] bits;

    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_write[3] && misc_index == 5'(word)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk)
      bits <= misc_word[misc_bits(word)-1:0];

    assign misc_store[word] = 64'(bits);
  end

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      for (int slot = 0; slot < 3; slot++)
        extra_cdf[3*word+slot] = misc_store[word][21*slot +: 21];
    end
    for (int word = 0; word < 4; word++)
      eob_base_cdf[word] = misc_store[3+word][35:0];
    for (int word = 0; word < 5; word++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (3*word + slot < 13)
          skip_cdf[3*word+slot] = misc_store[7+word][21*slot +: 21];
      end
    end
    for (int slot = 0; slot < 3; slot++)
      dc_cdf[slot] = misc_store[12][21*slot +: 21];
    eob_pos_cdf = {misc_store[15][27:0], misc_store[14], misc_store[13]};
  end

  // MISC WORD READ FOR THE ADAPTATION
  logic [15:0] misc_select;

  assign misc_select = 16'd1 << adapt_misc_index;
  assign adapt_eob_pos = eob_pos_cdf[155:64];

  always_comb begin
    adapt_misc_word = '0;
    for (int word = 0; word < 16; word++)
      adapt_misc_word = adapt_misc_word | ({64{misc_select[word]}} & misc_store[word]);
  end

  // CHECKS
  // A base word written to no slot would mean a context of 11 to 20.
  logic [1:0] base_landed;

  always_comb begin
    base_landed = '0;
    for (int slot = 0; slot < BASE_SLOTS; slot++)
      base_landed[slot_context(slot) % 2] = base_landed[slot_context(slot) % 2] | base_enable[slot];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && reload_write != 4'd0));
      assert (base_landed == group_write[1:0]);
    end
  end

endmodule
