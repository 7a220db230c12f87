// East level stream of committed blocks, read from the locked trial buffer.
module rdoq_level_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         commit_valid,
  input  logic         commit_ready,
  input  logic         commit_kept,
  input  logic [10:0]  commit_eob,
  input  logic [13:0]  commit_last_level,
  input  logic [2:0]   commit_size,
  input  logic         commit_plane,
  input  logic [7:0]   commit_tag,
  input  logic [5:0]   commit_cul_level,
  input  logic [1:0]   commit_dc_cat,
  input  logic         kept_buffer,
  output logic         level_space,
  output logic         level_read_request,
  output logic         level_read_buffer,
  output logic [7:0]   level_read_address,
  input  logic         level_read_grant,
  input  logic [127:0] level_read_data,
  input  logic         level_read_valid,
  output logic         level_release,
  output logic         level_out_valid,
  input  logic         level_out_ready,
  output logic         level_out_last,
  output logic [63:0]  level_out_data
);

  typedef struct packed {
    logic [10:0] eob;
    logic [13:0] last_level;
    logic [2:0]  size;
    logic        plane;
    logic [7:0]  tag;
    logic [5:0]  cul_level;
    logic [1:0]  dc_cat;
    logic        buffer;
  } descriptor_t;

  descriptor_t descriptor [2];
  logic [1:0]  descriptor_valid;
  logic        descriptor_write;
  logic        descriptor_read;
  descriptor_t head;
  logic        head_valid;
  logic        commit_take;
  logic        pop;

  logic        busy;
  logic [8:0]  reads_left;
  logic [8:0]  returns_left;
  logic [7:0]  address;
  logic [1:0]  in_flight;
  logic        first_return;
  logic        start;
  logic        out_ready_in;
  logic [1:0]  slots_used;
  logic        slot_free;
  logic [8:0]  group_count;
  logic [7:0]  buffer_words;
  logic [7:0]  first_address;
  logic        read_clk;

  logic [63:0] header_word;
  logic [63:0] level_word;
  logic [1:0]  last_slot;
  logic        push_valid;
  logic        push_last;
  logic [63:0] push_data;

  // DESCRIPTOR QUEUE
  assign commit_take = commit_valid && commit_ready && commit_kept;
  assign level_space = !descriptor_valid[descriptor_write];
  assign head = descriptor[descriptor_read];
  assign head_valid = descriptor_valid[descriptor_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 2'b00;
      descriptor_write <= 1'b0;
      descriptor_read <= 1'b0;
    end else begin
      if (commit_take) begin
        descriptor_valid[descriptor_write] <= 1'b1;
        descriptor_write <= !descriptor_write;
      end
      if (pop) begin
        descriptor_valid[descriptor_read] <= 1'b0;
        descriptor_read <= !descriptor_read;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_descriptor
    logic        entry_clk;
    descriptor_t word;

    rdoq_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (commit_take && descriptor_write == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {commit_eob, commit_last_level, commit_size, commit_plane,
               commit_tag, commit_cul_level, commit_dc_cat, kept_buffer};
    end

    assign descriptor[entry] = word;
  end

  // READ SEQUENCE
  // A read is issued only when its word is sure to find room in the output
  // buffer, so returned words never need back-pressure.
  assign slots_used = in_flight + {1'b0, level_out_valid} + {1'b0, !out_ready_in};
  assign slot_free = slots_used < 2'd2;
  assign start = head_valid && !busy && in_flight == 2'd0 && slot_free;
  assign group_count = head.eob[10:2] + {8'd0, head.eob[1:0] != 2'd0};
  assign first_address = buffer_words - group_count[7:0];

  // A 32x32 block fills all 256 words, which reads as 0 in eight bits.
  always_comb begin
    case (head.size)
      3'd0:    buffer_words = 8'd4;
      3'd1:    buffer_words = 8'd16;
      3'd2:    buffer_words = 8'd64;
      default: buffer_words = 8'd0;
    endcase
  end

  assign level_read_request = busy && reads_left != 9'd0 && slot_free;
  assign level_read_buffer = head.buffer;
  assign level_read_address = address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      if (start)
        busy <= head.eob != 11'd0;
      else if (level_read_valid && returns_left == 9'd1)
        busy <= 1'b0;
      case ({level_read_grant, level_read_valid})
        2'b10:   in_flight <= in_flight + 2'd1;
        2'b01:   in_flight <= in_flight - 2'd1;
        default: in_flight <= in_flight;
      endcase
    end
  end

  rdoq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (start || level_read_grant || level_read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (start) begin
      reads_left <= group_count;
      returns_left <= group_count;
      address <= first_address;
      first_return <= 1'b1;
    end else begin
      if (level_read_grant) begin
        reads_left <= reads_left - 9'd1;
        address <= address + 8'd1;
      end
      if (level_read_valid) begin
        returns_left <= returns_left - 9'd1;
        first_return <= 1'b0;
      end
    end
  end

  assign pop = (start && head.eob == 11'd0) || (level_read_valid && returns_left == 9'd1);

  // WORD FORMAT
  assign header_word = {33'd0, head.dc_cat, head.cul_level, head.tag, head.plane, head.size, head.eob};
  assign last_slot = 2'd0 - head.eob[1:0];

  always_comb begin
    level_word = 64'd0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [13:0] magnitude;
      magnitude = level_read_data[32*slot+18 +: 14];
      if (first_return && slot < int'(last_slot))
        magnitude = 14'd0;
      if (first_return && slot == int'(last_slot))
        magnitude = head.last_level;
      level_word[15*slot +: 14] = magnitude;
      level_word[15*slot+14] = level_read_data[32*slot+17] && magnitude != 14'd0;
    end
  end

  assign push_valid = start || level_read_valid;
  assign push_last = start ? head.eob == 11'd0 : returns_left == 9'd1;
  assign push_data = start ? header_word : level_word;

  // OUTPUT
  rdoq_skid #(.WIDTH(65)) u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (push_valid),
    .in_ready  (out_ready_in),
    .in_data   ({push_last, push_data}),
    .out_valid (level_out_valid),
    .out_ready (level_out_ready),
    .out_data  ({level_out_last, level_out_data})
  );

  assign level_release = level_out_valid && level_out_ready && level_out_last;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && !out_ready_in));
      assert (!(commit_take && descriptor_valid[descriptor_write]));
    end
  end

endmodule
