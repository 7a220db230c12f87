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
  logic [3:0] window [3][32];        // Ln by diagonal mod 3 and row

  logic [2:0] current_size;
  logic [4:0] last;                  // w - 1
  logic [LANES-1:0][3:0] clipped;    // Ln = min(L, 15)
  logic [LANES-1:0][1:0] bank;
  logic [LANES-1:0][4:0] after_row;         // positions after the current ones
  logic [LANES-1:0][4:0] after_col;
  logic [LANES-1:0][10:0] after_index;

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

  // WALK
  assign current_size = start ? start_size : size;
  assign last = 5'((6'd4 << ((current_size > 3'd3) ? 2'd3 : current_size[1:0])) - 6'd1);

  // The positions of a word are held in registers and the next ones are
  // stepped from the last lane, which keeps the walk out of the context path.
  always_comb begin
    logic [4:0] walk_row;
    logic [4:0] walk_col;
    logic [10:0] walk_index;
    walk_row = start_row;
    walk_col = start_col;
    walk_index = start_index;
    for (int l = 0; l < LANES; l++) begin
      row[l] = start ? walk_row : held_row[l];
      col[l] = start ? walk_col : held_col[l];
      index[l] = start ? walk_index : held_index[l];
      {walk_row, walk_col} = step_back(walk_row, walk_col, last);
      walk_index = walk_index - 11'd1;
    end
    walk_row = row[LANES-1];
    walk_col = col[LANES-1];
    walk_index = index[LANES-1];
    for (int l = 0; l < LANES; l++) begin
      {walk_row, walk_col} = step_back(walk_row, walk_col, last);
      walk_index = walk_index - 11'd1;
      after_row[l] = walk_row;
      after_col[l] = walk_col;
      after_index[l] = walk_index;
    end
  end

  // CONTEXTS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] r;
      logic [5:0] c;
      logic [5:0] diagonal;
      logic [1:0] near_bank;
      logic [1:0] far_bank;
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
      bank[l] = mod3(diagonal);
      near_bank = (bank[l] == 2'd2) ? 2'd0 : bank[l] + 2'd1;
      far_bank = (bank[l] == 2'd0) ? 2'd2 : bank[l] - 2'd1;

      right = '0;
      down = '0;
      diagonal_next = '0;
      right_far = '0;
      down_far = '0;
      if (!start) begin
        if (c < {1'b0, last}) right = window[near_bank][r[4:0]];
        if (r < {1'b0, last}) down = window[near_bank][5'(r + 6'd1)];
        if (r < {1'b0, last} && c < {1'b0, last}) diagonal_next = window[far_bank][5'(r + 6'd1)];
        if (c + 6'd1 < {1'b0, last}) right_far = window[far_bank][r[4:0]];
        if (r + 6'd1 < {1'b0, last}) down_far = window[far_bank][5'(r + 6'd2)];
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
    end else begin
      size <= current_size;
      held_row <= advance ? after_row : row;
      held_col <= advance ? after_col : col;
      held_index <= advance ? after_index : index;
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
