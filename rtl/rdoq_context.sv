// Base and range contexts along the reverse zig-zag scan from a window of levels.
module rdoq_context #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [2:0] start_size,
  input  logic [10:0] start_index,
  input  logic [4:0] start_row,
  input  logic [4:0] start_col,
  input  logic advance,
  input  logic [LANES-1:0][13:0] level,
  output logic [LANES-1:0][4:0] ctx_base,
  output logic [LANES-1:0][4:0] ctx_range,
  output logic [LANES-1:0][10:0] index,
  output logic [LANES-1:0][4:0] row,
  output logic [LANES-1:0][4:0] col
);

  logic window_clk;
  logic [2:0] size;
  logic [LANES-1:0][4:0] held_row;          // positions of the next word
  logic [LANES-1:0][4:0] held_col;
  logic [LANES-1:0][10:0] held_index;
  logic [LANES-1:0][1:0] held_bank;        // diagonal mod 3 of the held positions
  logic [3:0] window [3][32];        // Ln by diagonal mod 3 and row

  logic [2:0] current_size;
  logic [4:0] last;                  // w - 1
  logic [4:0] held_last;             // w - 1 of the held size
  logic [LANES-1:0][3:0] clipped;    // Ln = min(L, 15)
  logic [LANES-1:0][1:0] bank;
  logic [LANES-1:0][4:0] after_row;         // positions after the current ones
  logic [LANES-1:0][4:0] after_col;
  logic [LANES-1:0][10:0] after_index;
  logic [LANES-1:0][1:0] after_bank;

  function automatic logic [1:0] mod3(input logic [5:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = {2'b0, value[1:0]} + {2'b0, value[3:2]} + {2'b0, value[5:4]};
    folded = {1'b0, digits[1:0]} + {1'b0, digits[3:2]};
    return (folded > 3'd2) ? 2'(folded - 3'd3) : folded[1:0];
  endfunction

  // Previous position of the forward zig-zag scan, as {row, col}.
  function automatic logic [9:0] step_back(input logic [4:0] r, input logic [4:0] c, input logic [4:0] edge_index);
    logic [5:0] diagonal;
    logic [5:0] below;
    logic [4:0] r_new;
    logic [4:0] c_new;
    diagonal = {1'b0, r} + {1'b0, c};
    below = diagonal - 6'd1;
    if (diagonal[0] && r != 5'd0 && c != edge_index) begin
      r_new = r - 5'd1;
      c_new = c + 5'd1;
    end else if (!diagonal[0] && r != edge_index && c != 5'd0) begin
      r_new = r + 5'd1;
      c_new = c - 5'd1;
    end else if (diagonal[0]) begin
      r_new = (below > {1'b0, edge_index}) ? 5'(below - {1'b0, edge_index}) : 5'd0;
      c_new = 5'(below - {1'b0, r_new});
    end else begin
      r_new = (below > {1'b0, edge_index}) ? edge_index : below[4:0];
      c_new = 5'(below - {1'b0, r_new});
    end
    return {r_new, c_new};
  endfunction

  // Bank of the previous position: the same diagonal unless the walk meets an edge.
  function automatic logic [1:0] bank_back(input logic [4:0] r, input logic [4:0] c, input logic [4:0] edge_index,
                                           input logic [1:0] current);
    logic odd;
    logic along;
    odd = r[0] ^ c[0];
    along = odd ? (r != 5'd0 && c != edge_index) : (r != edge_index && c != 5'd0);
    if (along) return current;
    return (current == 2'd0) ? 2'd2 : current - 2'd1;
  endfunction

  // WALK
  assign current_size = start ? start_size : size;
  assign last = 5'((6'd4 << ((current_size > 3'd3) ? 2'd3 : current_size[1:0])) - 6'd1);
  assign held_last = 5'((6'd4 << ((size > 3'd3) ? 2'd3 : size[1:0])) - 6'd1);

  // The positions of a word are held in registers with their diagonal mod 3,
  // and the next ones are stepped from the last lane, which keeps the walk out
  // of the context path.
  always_comb begin
    logic [4:0] walk_row;
    logic [4:0] walk_col;
    logic [10:0] walk_index;
    logic [1:0] walk_bank;
    walk_row = start_row;
    walk_col = start_col;
    walk_index = start_index;
    walk_bank = mod3({1'b0, start_row} + {1'b0, start_col});
    for (int l = 0; l < LANES; l++) begin
      row[l] = start ? walk_row : held_row[l];
      col[l] = start ? walk_col : held_col[l];
      index[l] = start ? walk_index : held_index[l];
      bank[l] = start ? walk_bank : held_bank[l];
      walk_bank = bank_back(walk_row, walk_col, last, walk_bank);
      {walk_row, walk_col} = step_back(walk_row, walk_col, last);
      walk_index = walk_index - 11'd1;
    end
    walk_row = row[LANES-1];
    walk_col = col[LANES-1];
    walk_index = index[LANES-1];
    walk_bank = bank[LANES-1];
    for (int l = 0; l < LANES; l++) begin
      walk_bank = bank_back(walk_row, walk_col, last, walk_bank);
      {walk_row, walk_col} = step_back(walk_row, walk_col, last);
      walk_index = walk_index - 11'd1;
      after_row[l] = walk_row;
      after_col[l] = walk_col;
      after_index[l] = walk_index;
      after_bank[l] = walk_bank;
    end
  end

  // CONTEXTS
  // The window is read at the held positions only. A start word reads zeros
  // there, so its start position never reaches the window multiplexers.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] r;
      logic [5:0] c;
      logic [5:0] diagonal;
      logic [4:0] held_r;
      logic [4:0] held_c;
      logic [1:0] near_bank;
      logic [1:0] far_bank;
      logic [3:0] near [32];         // diagonal after the position's own, by row
      logic [3:0] far [32];          // the one after that
      logic [3:0] near_below [32];   // entry e holds row e + 1
      logic [3:0] far_below [32];
      logic [3:0] far_two_below [32];
      logic [3:0] right;             // (r, c+1)
      logic [3:0] down;              // (r+1, c)
      logic [3:0] diagonal_next;     // (r+1, c+1)
      logic [3:0] right_far;         // (r, c+2)
      logic [3:0] down_far;          // (r+2, c)
      logic [4:0] base_sum;
      logic [5:0] range_sum;
      logic [2:0] base_mag;
      logic [2:0] range_mag;
      logic [4:0] offset;

      r = {1'b0, row[l]};
      c = {1'b0, col[l]};
      diagonal = r + c;
      held_r = held_row[l];
      held_c = held_col[l];
      near_bank = (held_bank[l] == 2'd2) ? 2'd0 : held_bank[l] + 2'd1;
      far_bank = (held_bank[l] == 2'd0) ? 2'd2 : held_bank[l] - 2'd1;
      for (int e = 0; e < 32; e++) begin
        near[e] = window[near_bank][e];
        far[e] = window[far_bank][e];
      end

      // Rows past the edge wrap around here, but the edge tests drop them.
      for (int e = 0; e < 32; e++) begin
        near_below[e] = near[(e + 1) % 32];
        far_below[e] = far[(e + 1) % 32];
        far_two_below[e] = far[(e + 2) % 32];
      end

      right = '0;
      down = '0;
      diagonal_next = '0;
      right_far = '0;
      down_far = '0;
      if (!start) begin
        if (held_c < held_last) right = near[held_r];
        if (held_r < held_last) down = near_below[held_r];
        if (held_r < held_last && held_c < held_last) diagonal_next = far_below[held_r];
        if ({1'b0, held_c} + 6'd1 < {1'b0, held_last}) right_far = far[held_r];
        if ({1'b0, held_r} + 6'd1 < {1'b0, held_last}) down_far = far_two_below[held_r];
      end

      // A neighbour can be a position of an earlier lane in the same word.
      for (int m = 0; m < LANES; m++) begin
        if (m < l) begin
          if ({1'b0, row[m]} == r && {1'b0, col[m]} == c + 6'd1) right = clipped[m];
          if ({1'b0, row[m]} == r + 6'd1 && {1'b0, col[m]} == c) down = clipped[m];
          if ({1'b0, row[m]} == r + 6'd1 && {1'b0, col[m]} == c + 6'd1) diagonal_next = clipped[m];
          if ({1'b0, row[m]} == r && {1'b0, col[m]} == c + 6'd2) right_far = clipped[m];
          if ({1'b0, row[m]} == r + 6'd2 && {1'b0, col[m]} == c) down_far = clipped[m];
        end
      end

      base_sum = {3'd0, (right > 4'd3) ? 2'd3 : right[1:0]}
               + {3'd0, (down > 4'd3) ? 2'd3 : down[1:0]}
               + {3'd0, (diagonal_next > 4'd3) ? 2'd3 : diagonal_next[1:0]}
               + {3'd0, (right_far > 4'd3) ? 2'd3 : right_far[1:0]}
               + {3'd0, (down_far > 4'd3) ? 2'd3 : down_far[1:0]};
      base_mag = (base_sum > 5'd7) ? 3'd4 : 3'((base_sum + 5'd1) >> 1);
      if (diagonal == 6'd0) offset = 5'd0;
      else if (diagonal == 6'd1) offset = 5'd1;
      else if (diagonal < 6'd4) offset = 5'd6;
      else offset = 5'd21;
      ctx_base[l] = (diagonal == 6'd0) ? 5'd0 : {2'd0, base_mag} + offset;

      range_sum = {2'd0, right} + {2'd0, down} + {2'd0, diagonal_next};
      range_mag = (range_sum > 6'd11) ? 3'd6 : 3'((range_sum + 6'd1) >> 1);
      if (diagonal == 6'd0) ctx_range[l] = {2'd0, range_mag};
      else if (r < 6'd2 && c < 6'd2) ctx_range[l] = {2'd0, range_mag} + 5'd7;
      else ctx_range[l] = {2'd0, range_mag} + 5'd14;
    end
  end

  // WINDOW AND POSITION
  for (genvar l = 0; l < LANES; l++) begin : g_clip
    assign clipped[l] = (level[l] > 14'd15) ? 4'd15 : level[l][3:0];
  end

  rdoq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (start || advance || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      size <= '0;
      held_row <= '0;
      held_col <= '0;
      held_index <= '0;
      held_bank <= '0;
    end else begin
      size <= current_size;
      held_row <= advance ? after_row : row;
      held_col <= advance ? after_col : col;
      held_index <= advance ? after_index : index;
      held_bank <= advance ? after_bank : bank;
    end
  end

  always_ff @(posedge window_clk) begin
    if (start) begin
      for (int b = 0; b < 3; b++) begin
        for (int entry = 0; entry < 32; entry++) begin
          window[b][entry] <= '0;
        end
      end
    end
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        window[bank[l]][row[l]] <= clipped[l];
      end
    end
  end

endmodule
