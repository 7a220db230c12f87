// Current and kept trial buffers with the packing queue and the shared read port.
module rdoq_trial_buf #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  pack_valid,
  output logic                  pack_ready,
  input  logic                  pack_first,
  input  logic [LANES*18-1:0]   pack_coef,
  input  logic [LANES*14-1:0]   pack_level,
  input  logic                  trial_done_valid,
  input  logic                  trial_done_kept,
  input  logic                  block_abort,
  input  logic                  commit_valid,
  input  logic                  commit_ready,
  input  logic                  commit_kept,
  input  logic [10:0]           commit_eob,
  input  logic [2:0]            commit_size,
  output logic                  commit_allow,
  output logic                  kept_buffer,
  input  logic                  replay_ready,
  input  logic                  replay_read_request,
  input  logic                  replay_read_buffer,
  input  logic [7:0]            replay_read_address,
  output logic [127:0]          replay_read_data,
  output logic                  replay_read_valid,
  input  logic                  level_read_request,
  input  logic                  level_read_buffer,
  input  logic [7:0]            level_read_address,
  output logic                  level_read_grant,
  output logic [127:0]          level_read_data,
  output logic                  level_read_valid,
  input  logic                  level_release
);

  localparam int PIECE_W = LANES * 32;          // one pack word
  localparam int PHASES = 4 / LANES;            // pack words a buffer word
  localparam int GATHER_W = 128 - PIECE_W;
  localparam int PHASE_W = PHASES > 2 ? 2 : 1;

  logic [PIECE_W-1:0]  piece;
  logic [PHASE_W-1:0]  phase;
  logic                phase_last;
  logic                pack_take;
  logic [GATHER_W-1:0] gather;
  logic                gather_first;
  logic                gather_clk;

  logic [128:0]        entry [4];      // first flag and buffer word
  logic [1:0]          queue_head;
  logic [1:0]          queue_tail;
  logic [2:0]          queue_count;
  logic                push;
  logic                pop;
  logic                head_valid;
  logic                head_first;
  logic                queue_clk;

  logic                active;             // the trial being written awaits its keep decision
  logic                decision_pending;   // decision of a trial not yet started
  logic                decision_kept;
  logic                decide;
  logic                decide_kept;
  logic                kept_valid;
  logic                kept_index;
  logic                write_buffer;
  logic                target;
  logic [7:0]          write_address;
  logic                start_trial;
  logic                address_clk;

  logic [1:0]          locked;             // level stream not yet accepted
  logic [1:0]          replaying;          // replay has not yet read the last word
  logic [7:2]          replay_last [2];
  logic [7:2]          last_word;          // last word to read, whose two low bits are always set
  logic [1:0]          busy;
  logic                oldest;
  logic                lock;
  logic [1:0]          locked_next;
  logic                last_clk;

  logic                read_request;
  logic                read_buffer;
  logic [7:0]          read_address;
  logic [2:0]          read_by_level;
  logic [1:0]          sram_request;
  logic [1:0]          sram_write;
  logic [7:0]          sram_address [2];
  logic [127:0]        sram_read_data [2];
  logic [1:0]          sram_read_valid;
  logic [127:0]        read_data;
  logic                read_valid;

  // PACKING
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      piece[32*lane +: 32] = {pack_level[14*lane +: 14], pack_coef[18*lane +: 18]};
  end

  assign phase_last = phase == PHASE_W'(PHASES - 1);
  assign pack_ready = !phase_last || queue_count != 3'd4;
  assign pack_take = pack_valid && pack_ready;
  assign push = pack_take && phase_last;

  // The phase shares the queue's gate, which pack_take opens.
  rdoq_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (pack_take || pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n)
      phase <= '0;
    else if (pack_take)
      phase <= phase_last ? '0 : phase + PHASE_W'(1);
  end

  rdoq_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (pack_take && !phase_last),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  // Earlier pieces shift down, so the first piece of a word lands in slot 0.
  generate
    if (PHASES > 2) begin : g_shift
      always_ff @(posedge gather_clk) begin
        gather <= {piece, gather[GATHER_W-1:PIECE_W]};
      end
    end else begin : g_load
      always_ff @(posedge gather_clk) begin
        gather <= piece;
      end
    end
  endgenerate

  always_ff @(posedge gather_clk) begin
    if (phase == '0)
      gather_first <= pack_first;
  end

  // PACKING QUEUE
  generate
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         entry_clk;
      logic [128:0] word;

      rdoq_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push && queue_tail == 2'(e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= {gather_first, piece, gather};
      end

      assign entry[e] = word;
    end
  endgenerate

  assign head_valid = queue_count != 3'd0;
  assign head_first = entry[queue_head][128];

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 2'd1;
      if (pop)
        queue_head <= queue_head + 2'd1;
      case ({push, pop})
        2'b10:   queue_count <= queue_count + 3'd1;
        2'b01:   queue_count <= queue_count - 3'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  // KEEP AND LOCK
  // A trial starts writing only after the decision of the one before it. A
  // decision that arrives before its own trial has started waits for it.
  assign busy = locked | replaying;
  assign target = kept_valid ? !kept_index : (busy[write_buffer] ? !write_buffer : write_buffer);
  assign start_trial = head_valid && head_first && !active && !busy[target];
  assign pop = head_valid && (head_first ? start_trial : 1'b1);
  assign decide = active && (trial_done_valid || decision_pending);
  assign decide_kept = decision_pending ? decision_kept : trial_done_kept;
  assign lock = commit_valid && commit_ready && commit_kept;
  assign kept_buffer = kept_index;
  assign commit_allow = queue_count == 3'd0 && phase == '0 && !decision_pending;

  always_comb begin
    locked_next = locked;
    if (level_release)
      locked_next[oldest] = 1'b0;
    if (lock)
      locked_next[kept_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      decision_pending <= 1'b0;
      decision_kept <= 1'b0;
      kept_valid <= 1'b0;
      kept_index <= 1'b0;
      write_buffer <= 1'b0;
      locked <= 2'b00;
      replaying <= 2'b00;
      oldest <= 1'b0;
    end else begin
      if (start_trial) begin
        active <= 1'b1;
        write_buffer <= target;
      end else if (decide) begin
        active <= 1'b0;
      end

      if (decide)
        decision_pending <= 1'b0;
      else if (trial_done_valid) begin
        decision_pending <= 1'b1;
        decision_kept <= trial_done_kept;
      end

      if (block_abort) begin
        kept_valid <= 1'b0;
        decision_kept <= 1'b0;
      end else if (lock) begin
        kept_valid <= 1'b0;
      end else if (decide && decide_kept) begin
        kept_valid <= 1'b1;
        kept_index <= write_buffer;
      end

      locked <= locked_next;
      for (int b = 0; b < 2; b++) begin
        if (lock && kept_index == 1'(b))
          replaying[b] <= commit_eob != 11'd0;
        else if (replay_ready && !lock)
          replaying[b] <= 1'b0;
        else if (replay_read_request && replay_read_buffer == 1'(b) && replay_read_address == {replay_last[b], 2'b11})
          replaying[b] <= 1'b0;
      end
      if (level_release)
        oldest <= !oldest;
      if (lock && (locked_next & ~(2'b01 << kept_index)) == 2'b00)
        oldest <= kept_index;
    end
  end

  // The replay reads up to the word of position 0, and the buffer must not
  // be rewritten before that read even when the level stream has already
  // been accepted. A replay that needs no word frees it when it goes idle.
  always_comb begin
    case (commit_size)
      3'd0:    last_word = 6'd0;     // word 3
      3'd1:    last_word = 6'd3;     // word 15
      3'd2:    last_word = 6'd15;    // word 63
      default: last_word = 6'd63;    // word 255
    endcase
  end

  rdoq_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (lock),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    replay_last[kept_index] <= last_word;
  end

  rdoq_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= head_first ? 8'd1 : write_address + 8'd1;
  end

  // READ PORT
  assign level_read_grant = level_read_request && !replay_read_request;
  assign read_request = replay_read_request || level_read_request;
  assign read_buffer = replay_read_request ? replay_read_buffer : level_read_buffer;
  assign read_address = replay_read_request ? replay_read_address : level_read_address;

  always_ff @(posedge clk) begin
    read_by_level <= {read_by_level[1:0], level_read_grant};
  end

  // SRAMS
  generate
    for (genvar b = 0; b < 2; b++) begin : g_sram
      logic write_here;
      logic read_here;

      assign write_here = pop && (head_first ? target : write_buffer) == 1'(b);
      assign read_here = read_request && read_buffer == 1'(b);
      assign sram_request[b] = write_here || read_here;
      assign sram_write[b] = write_here;
      assign sram_address[b] = write_here ? (head_first ? 8'd0 : write_address) : read_address;

      rdoq_sram_256x128 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .request    (sram_request[b]),
        .write      (sram_write[b]),
        .address    (sram_address[b]),
        .write_data (entry[queue_head][127:0]),
        .read_data  (sram_read_data[b]),
        .read_valid (sram_read_valid[b])
      );

      always_ff @(posedge clk) begin
        if (rst_n)
          assert (!(write_here && read_here));
      end
    end
  endgenerate

  assign read_valid = |sram_read_valid;
  assign read_data = sram_read_valid[1] ? sram_read_data[1] : sram_read_data[0];
  assign replay_read_data = read_data;
  assign level_read_data = read_data;
  assign replay_read_valid = read_valid && !read_by_level[2];
  assign level_read_valid = read_valid && read_by_level[2];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pack_take && pack_first && phase != '0));
      assert (!(lock && !kept_valid));
      assert (!(lock && trial_done_valid));
      assert (!(trial_done_valid && decision_pending));
      assert (!(level_release && !locked[oldest]));
      assert (!(read_request && !busy[read_buffer]));
    end
  end

endmodule
