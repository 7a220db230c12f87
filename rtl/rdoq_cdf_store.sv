// CDF SRAMs with load, dump, reload of the active set and write-through.
module rdoq_cdf_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CDF epoch
  input  logic        hold_need,
  input  logic [2:0]  hold_size,
  input  logic        hold_plane,
  input  logic        commit_pass,
  input  logic        commit_retire,
  output logic        cdf_ok,
  output logic        cdf_idle,
  output logic        adapt_select,
  output logic [2:0]  set_size,

  // load and dump from the ingress
  input  logic        cdf_invalidate,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [9:0]  load_address,
  input  logic [63:0] load_data,
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [9:0]  dump_address,
  input  logic [10:0] dump_count,
  output logic        dump_word_valid,
  input  logic        dump_word_ready,
  output logic        dump_word_last,
  output logic [63:0] dump_word_data,

  // write-through from the adaptation
  input  logic        write_valid,
  input  logic [1:0]  write_sram,
  input  logic [4:0]  write_index,
  input  logic [63:0] write_word,

  // reload into the register file
  output logic [3:0]  reload_write,
  output logic [4:0]  reload_index,
  output logic [50:0] reload_base_even,
  output logic [50:0] reload_base_odd,
  output logic [50:0] reload_range,
  output logic [63:0] reload_misc
);

  localparam int RELOAD_LIMIT = 48;    // cycles from reload start to a loaded set

  // ACTIVE SET AND PENDING COMMITS
  logic       set_valid;
  logic       set_plane;
  logic [3:0] pending;
  logic       reload_active;
  logic       reload_start;
  logic       reload_done;
  logic       set_match;

  // pending_any is a registered copy of pending != 0, set from the count's next
  // value. It drives the register file's adaptation read select and the
  // ready terms directly from a flop: decoded from the count, the select
  // crossed the store, the register file and the adaptation unit in one cycle
  // (the worst setup path at SS in the first whole sign-off). The CHECKS block
  // asserts that the copy always equals the count's test.
  logic       pending_any;

  assign set_match = set_valid && hold_size == set_size && hold_plane == set_plane;
  assign cdf_ok = set_match && !pending_any;
  assign adapt_select = pending_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      pending_any <= 1'b0;
    end else if (commit_pass && !commit_retire) begin
      pending <= pending + 4'd1;
      pending_any <= 1'b1;
    end else if (commit_retire && !commit_pass) begin
      pending <= pending - 4'd1;
      pending_any <= pending != 4'd1;
    end
  end

  // DUMP STATE
  logic [9:0]  dump_pointer;
  logic [10:0] dump_issue_left;
  logic [10:0] dump_deliver_left;
  logic [1:0]  dump_in_flight;
  logic        dump_issue;
  logic        dump_arrive;
  logic        dump_pop;
  logic        dump_accept;
  logic [63:0] dump_arrive_data;
  logic        fifo_head_valid;
  logic        fifo_tail_valid;
  logic [63:0] fifo_head;
  logic [63:0] fifo_tail;
  logic [1:0]  fifo_count;
  logic        dump_clk;

  assign load_ready = !pending_any && !reload_active && dump_issue_left == 11'd0;
  assign dump_ready = !pending_any && !reload_active && dump_deliver_left == 11'd0;
  assign cdf_idle = !pending_any && !reload_active && dump_deliver_left == 11'd0;

  // RELOAD SEQUENCE
  // Reads go out on every SRAM at once from cycle count 0. The return index
  // counts the range SRAM's words, which are always the last to arrive.
  // The base SRAMs skip the words of contexts 11 to 20, which the register
  // file does not hold (even words 6 to 10, odd words 5 to 9).
  logic [5:0] reload_cycle;
  logic [4:0] reload_return;
  logic [1:0] set_size_min;
  logic [3:0] set_code;
  logic       reload_clk;

  assign reload_start = hold_need && !set_match && !pending_any && !reload_active
                        && dump_deliver_left == 11'd0;
  assign set_size_min = set_size[2] ? 2'd3 : set_size[1:0];
  assign set_code = {set_size, 1'b0} + {3'd0, set_plane};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      reload_active <= 1'b0;
    end else begin
      if (reload_start)
        reload_active <= 1'b1;
      else if (reload_done)
        reload_active <= 1'b0;
      if (reload_start || cdf_invalidate)
        set_valid <= 1'b0;
      else if (reload_done)
        set_valid <= 1'b1;
    end
  end

  rdoq_clock_gate u_reload_gate (
    .clk       (clk),
    .enable    (reload_start || reload_active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (reload_clk)
  );

  always_ff @(posedge reload_clk) begin
    if (!rst_n) begin
      reload_cycle <= 6'd0;
      reload_return <= 5'd0;
      set_size <= 3'd0;
      set_plane <= 1'b0;
    end else if (reload_start) begin
      reload_cycle <= 6'd0;
      reload_return <= 5'd0;
      set_size <= hold_size;
      set_plane <= hold_plane;
    end else begin
      reload_cycle <= reload_cycle + 6'd1;
      if (reload_write[2])
        reload_return <= reload_return + 5'd1;
    end
  end

  // ADDRESS MAP
  // One map serves the reload reads and the write-through, both by word index
  // within the active set.
  logic [4:0] map_index;
  logic [7:0] map_address [4];

  assign map_index = reload_active ? reload_cycle[4:0] : write_index;

  always_comb begin
    map_address[0] = 8'(13 * set_code) + 8'(map_index);
    map_address[1] = map_address[0];
    map_address[2] = 8'(21 * {set_size_min, set_plane}) + 8'(map_index);
    if (map_index < 5'd7)
      map_address[3] = 8'd45 + 8'(7 * set_code) + 8'(map_index);
    else if (map_index < 5'd12)
      map_address[3] = 8'(5 * set_size) + 8'(map_index) - 8'd7;
    else if (map_index == 5'd12)
      map_address[3] = 8'd25 + 8'(set_plane);
    else
      map_address[3] = 8'd14 + 8'(9 * set_plane) + 8'({set_size_min, 1'b0}) + 8'(map_index);
  end

  // SRAM PORTS
  logic [3:0]       sram_request;
  logic [3:0]       sram_write;
  logic [3:0][7:0]  sram_address;
  logic [3:0][63:0] sram_write_data;
  logic [3:0][63:0] sram_read_data;
  logic [3:0]       sram_read_valid;
  logic [3:0]       reload_read;
  logic [3:0]       load_write;
  logic [3:0]       dump_read;
  logic [3:0]       through_write;
  logic             load_accept;
  logic [4:0]       misc_words;

  assign load_accept = load_valid && load_ready;
  assign misc_words = set_size_min == 2'd3 ? 5'd16 : 5'd15;

  always_comb begin
    reload_read[0] = reload_active && (reload_cycle < 6'd6 || (reload_cycle >= 6'd11 && reload_cycle < 6'd13));
    reload_read[1] = reload_active && (reload_cycle < 6'd5 || (reload_cycle >= 6'd10 && reload_cycle < 6'd13));
    reload_read[2] = reload_active && reload_cycle < 6'd21;
    reload_read[3] = reload_active && reload_cycle < 6'(misc_words);
    for (int sram = 0; sram < 4; sram++) begin
      load_write[sram] = load_accept && load_address[9:8] == 2'(sram);
      dump_read[sram] = dump_issue && dump_pointer[9:8] == 2'(sram);
      through_write[sram] = write_valid && write_sram == 2'(sram);
      sram_request[sram] = reload_read[sram] || load_write[sram] || dump_read[sram]
                           || through_write[sram];
      sram_write[sram] = load_write[sram] || through_write[sram];
      if (load_accept)
        sram_address[sram] = load_address[7:0];
      else if (dump_issue)
        sram_address[sram] = dump_pointer[7:0];
      else
        sram_address[sram] = map_address[sram];
      sram_write_data[sram] = load_accept ? load_data : write_word;
    end
  end

  rdoq_sram_256x64 u_base_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (sram_request[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0]),
    .read_valid (sram_read_valid[0])
  );

  rdoq_sram_256x64 u_base_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (sram_request[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1]),
    .read_valid (sram_read_valid[1])
  );

  rdoq_sram_256x64 u_range (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (sram_request[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2]),
    .read_valid (sram_read_valid[2])
  );

  rdoq_sram_128x64 u_misc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (sram_request[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3][6:0]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3]),
    .read_valid (sram_read_valid[3])
  );

  // RELOAD WORDS
  assign reload_write = reload_active ? sram_read_valid : 4'd0;
  assign reload_index = reload_return;
  assign reload_base_even = sram_read_data[0][50:0];
  assign reload_base_odd = sram_read_data[1][50:0];
  assign reload_range = sram_read_data[2][50:0];
  assign reload_misc = sram_read_data[3];
  assign reload_done = reload_write[2] && reload_return == 5'd20;

  // DUMP
  // Reads are issued only while the two-word queue has room for every word in
  // flight, so back-pressure on the result port never loses a word.
  assign dump_accept = dump_valid && dump_ready;
  assign fifo_count = 2'(fifo_head_valid) + 2'(fifo_tail_valid);
  assign dump_issue = dump_issue_left != 11'd0 && 3'(fifo_count) + 3'(dump_in_flight) < 3'd2;
  assign dump_arrive = !reload_active && sram_read_valid != 4'd0;
  assign dump_pop = dump_word_valid && dump_word_ready;

  always_comb begin
    dump_arrive_data = '0;
    for (int sram = 0; sram < 4; sram++) begin
      if (sram_read_valid[sram])
        dump_arrive_data = dump_arrive_data | sram_read_data[sram];
    end
  end

  rdoq_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump_accept || dump_issue || dump_arrive || dump_pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (!rst_n) begin
      dump_issue_left <= 11'd0;
      dump_deliver_left <= 11'd0;
      dump_in_flight <= 2'd0;
    end else begin
      if (dump_accept) begin
        dump_issue_left <= dump_count;
        dump_deliver_left <= dump_count;
      end else begin
        if (dump_issue)
          dump_issue_left <= dump_issue_left - 11'd1;
        if (dump_pop)
          dump_deliver_left <= dump_deliver_left - 11'd1;
      end
      if (dump_issue && !dump_arrive)
        dump_in_flight <= dump_in_flight + 2'd1;
      else if (dump_arrive && !dump_issue)
        dump_in_flight <= dump_in_flight - 2'd1;
    end
  end

  always_ff @(posedge dump_clk) begin
    if (!rst_n)
      dump_pointer <= 10'd0;
    else if (dump_accept)
      dump_pointer <= dump_address;
    else if (dump_issue)
      dump_pointer <= dump_pointer + 10'd1;
  end

  // DUMP QUEUE
  logic fifo_clk;

  rdoq_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (dump_arrive || dump_pop),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_valid <= 1'b0;
      fifo_tail_valid <= 1'b0;
    end else begin
      if (dump_pop) begin
        fifo_head_valid <= fifo_tail_valid || dump_arrive;
        fifo_tail_valid <= fifo_tail_valid && dump_arrive;
      end else if (dump_arrive) begin
        fifo_head_valid <= 1'b1;
        fifo_tail_valid <= fifo_head_valid;
      end
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (dump_pop) begin
      fifo_head <= fifo_tail_valid ? fifo_tail : dump_arrive_data;
      fifo_tail <= dump_arrive_data;
    end else if (fifo_head_valid) begin
      fifo_tail <= dump_arrive_data;
    end else begin
      fifo_head <= dump_arrive_data;
    end
  end

  assign dump_word_valid = fifo_head_valid;
  assign dump_word_data = fifo_head;
  assign dump_word_last = dump_deliver_left == 11'd1;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!reload_active || reload_cycle < 6'(RELOAD_LIMIT));
      assert (pending_any == (pending != 4'd0));
      assert (!commit_retire || pending != 4'd0 || commit_pass);
      assert (!(commit_pass && pending == 4'd15));
      assert (!write_valid || (pending != 4'd0 && !reload_active && dump_deliver_left == 11'd0));
      assert (!(load_accept && (dump_issue || reload_active)));
      assert (!(cdf_invalidate && reload_active));
      assert (!(reload_start && dump_valid));
    end
  end

endmodule
