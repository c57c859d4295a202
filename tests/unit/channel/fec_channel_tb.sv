// Channel partition testbench

module fec_channel_tb;

  localparam int ROWS = 128;
  localparam int PORTS = 4;
  localparam int SYMBOLS = 544;
  localparam int MAX_VECTORS = 1024;
  localparam int MAX_CODEWORDS = 2048;
  localparam int DESC_DELAY = 3;
  localparam int FREE_DELAY = 3;
  localparam int DESC_DEPTH = 16;

  // Run settings
  string test_name;
  int    codeword_total;
  int    idle_percent;
  int    break_check;
  int    seed;
  int    vector_count;
  string vector_file;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.4705 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Partition
  logic         desc_valid;
  logic         desc_ready;
  logic [20:0]  desc_data;
  logic         free_valid;
  logic [6:0]   free_row;
  logic         rd_en;
  logic [6:0]   rd_row;
  logic [249:0] rd_data;
  logic         corr_valid;
  logic [49:0]  corr_data;
  logic [1:0]   corr_port;
  logic         corr_first;
  logic         corr_last;
  logic         corr_fail;
  logic         corr_drop;
  logic [4:0]   corr_errors;
  logic [3:0]   scan_out;

  fec_channel dut (
    .clk_fec     (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .free_valid  (free_valid),
    .free_row    (free_row),
    .rd_en       (rd_en),
    .rd_row      (rd_row),
    .rd_data     (rd_data),
    .corr_valid  (corr_valid),
    .corr_data   (corr_data),
    .corr_port   (corr_port),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .corr_fail   (corr_fail),
    .corr_drop   (corr_drop),
    .corr_errors (corr_errors)
  );

  // Fragment SRAMs, one-cycle read
  logic [249:0] memory [ROWS];

  always @(posedge clk) begin
    if (rd_en) begin
      rd_data <= memory[rd_row];
    end
  end

  // Error count
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("tb: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Codewords
  logic [5439:0] vectors [MAX_VECTORS];
  logic [9:0]    error_value [MAX_CODEWORDS][SYMBOLS];
  int            codeword_vector [MAX_CODEWORDS];
  int            codeword_errors [MAX_CODEWORDS];
  int            codeword_abort_at [MAX_CODEWORDS];
  int            started = 0;

  function automatic logic [9:0] clean_symbol(input int codeword, input int position);
    return vectors[codeword_vector[codeword]][10*position +: 10];
  endfunction

  function automatic logic [9:0] sent_symbol(input int codeword, input int position);
    return clean_symbol(codeword, position) ^ error_value[codeword][position];
  endfunction

  // Choose errors and aborts for a new codeword
  function automatic int begin_codeword(input int port);
    int codeword;
    int count;
    int position;
    int pick;
    codeword = started;
    started++;
    codeword_vector[codeword] = codeword % vector_count;
    for (int i = 0; i < SYMBOLS; i++) begin
      error_value[codeword][i] = '0;
    end
    count = 0;
    if (test_name == "errors" || test_name == "mixed" || test_name == "reset") begin
      pick = $urandom_range(0, 99);
      if (pick < 15) begin
        count = 0;
      end else if (pick < 35) begin
        count = 15;
      end else if (pick < 85) begin
        count = $urandom_range(1, 14);
      end else begin
        count = $urandom_range(16, 22);
      end
    end
    for (int e = 0; e < count; e++) begin
      do begin
        position = $urandom_range(0, SYMBOLS - 1);
      end while (error_value[codeword][position] != '0);
      error_value[codeword][position] = 10'($urandom_range(1, 1023));
    end
    codeword_errors[codeword] = count;
    codeword_abort_at[codeword] = -1;
    if ((test_name == "aborts" || test_name == "mixed" || test_name == "reset")
        && ($urandom_range(0, 99) < 30)) begin
      pick = $urandom_range(0, 2);
      if (pick == 0) begin
        codeword_abort_at[codeword] = $urandom_range(1, 20);
      end else if (pick == 1) begin
        codeword_abort_at[codeword] = $urandom_range(21, 500);
      end else begin
        codeword_abort_at[codeword] = $urandom_range(501, 535);
      end
    end
    if (port < 0) begin
      $display("tb: bad port");
    end
    return codeword;
  endfunction

  // Expected results in the order of last symbols and aborts
  typedef struct {
    int     codeword;
    int     port;
    bit     drop;
    longint end_cycle;
  } expect_t;

  expect_t expected [$];
  int      expected_total = 0;

  // Free-row FIFO with its crossing delay
  int     free_list [$];
  int     free_delay_row [$];
  longint free_delay_cycle [$];
  int     row_state [ROWS];
  int     rebuild_next = 0;
  int     min_free = ROWS;

  localparam int ROW_FREE = 0;
  localparam int ROW_WRITER = 1;
  localparam int ROW_POOL = 2;
  localparam int ROW_UNKNOWN = 3;

  // Descriptor FIFO with its crossing delay
  logic [20:0] desc_queue [$];
  logic [20:0] desc_delay_data [$];
  longint      desc_delay_cycle [$];
  int          max_desc = 0;
  int          desc_near_full = 0;

  function automatic void push_desc(input logic [20:0] value);
    desc_delay_data.push_back(value);
    desc_delay_cycle.push_back(cycle + DESC_DELAY);
  endfunction

  // Writer state per port
  int   port_codeword [PORTS];
  int   port_position [PORTS];
  int   port_junk [PORTS];
  bit   port_discard [PORTS];
  bit   port_open_cw [PORTS];
  bit   port_done [PORTS];
  bit   row_open [PORTS];
  int   row_id [PORTS];
  int   row_beats [PORTS];
  bit   row_start [PORTS];
  int   row_start_beat [PORTS];
  int   row_start_offset [PORTS];
  int   pool_empty = 0;

  // Build one beat of a port's stream
  function automatic void make_beat(input int port, output logic [49:0] beat, output bit start,
                                    output int offset, output bit has_end, output int end_codeword);
    beat = '0;
    start = 1'b0;
    offset = 0;
    has_end = 1'b0;
    end_codeword = -1;
    for (int k = 0; k < 5; k++) begin
      if (port_junk[port] > 0 || port_done[port]) begin
        beat[10*k +: 10] = 10'($urandom_range(0, 1023));
        if (port_junk[port] > 0) begin
          port_junk[port]--;
        end
      end else begin
        if (port_position[port] == 0) begin
          if (started >= codeword_total) begin
            port_done[port] = 1'b1;
            beat[10*k +: 10] = 10'($urandom_range(0, 1023));
            continue;
          end
          start = 1'b1;
          offset = k;
          port_codeword[port] = begin_codeword(port);
        end
        beat[10*k +: 10] = sent_symbol(port_codeword[port], port_position[port]);
        port_position[port]++;
        if (port_position[port] == SYMBOLS) begin
          has_end = 1'b1;
          end_codeword = port_codeword[port];
          port_position[port] = 0;
        end
      end
    end
  endfunction

  // Take a free row for a port
  function automatic bit open_row(input int port);
    if (free_list.size() == 0) begin
      pool_empty++;
      return 1'b0;
    end
    row_id[port] = free_list.pop_front();
    if (row_state[row_id[port]] != ROW_FREE) begin
      fail($sformatf("writer took row %0d that is not free", row_id[port]));
    end
    row_state[row_id[port]] = ROW_WRITER;
    row_open[port] = 1'b1;
    row_beats[port] = 0;
    row_start[port] = 1'b0;
    if (free_list.size() < min_free) begin
      min_free = free_list.size();
    end
    return 1'b1;
  endfunction

  // Writer: one beat of one port, returns 1 when a row closed
  function automatic bit write_beat(input int port);
    logic [49:0] beat;
    bit          start;
    int          offset;
    bit          has_end;
    int          end_codeword;
    int          codeword;
    int          first_position;
    bit          closes;
    bit          end_here;
    expect_t     entry;

    first_position = port_position[port];
    codeword = port_codeword[port];
    make_beat(port, beat, start, offset, has_end, end_codeword);

    // Discard until the next start after a drop
    if (port_discard[port]) begin
      if (!start) begin
        return 1'b0;
      end
      port_discard[port] = 1'b0;
      has_end = 1'b0;
    end

    // Drop the open codeword at its chosen position
    if (port_open_cw[port] && !start && !has_end && codeword_abort_at[codeword] >= 0
        && codeword_abort_at[codeword] < first_position + 5) begin
      push_desc({1'b1, 1'b0, 3'd0, 3'd0, 1'b0, 3'd0, 2'(port), 7'd0});
      entry.codeword = codeword;
      entry.port = port;
      entry.drop = 1'b1;
      entry.end_cycle = cycle;
      expected.push_back(entry);
      expected_total++;
      port_open_cw[port] = 1'b0;
      port_discard[port] = 1'b1;
      row_beats[port] = 0;
      row_start[port] = 1'b0;
      return 1'b1;
    end

    if (!port_open_cw[port] && !start) begin
      return 1'b0;
    end

    // Write the beat into the port's row
    if (!row_open[port]) begin
      if (!open_row(port)) begin
        fail("fragment pool empty");
        return 1'b0;
      end
    end
    memory[row_id[port]][50*row_beats[port] +: 50] = beat;
    end_here = has_end && port_open_cw[port];
    if (start) begin
      row_start[port] = 1'b1;
      row_start_beat[port] = row_beats[port];
      row_start_offset[port] = offset;
    end
    row_beats[port]++;
    if (end_here) begin
      entry.codeword = end_codeword;
      entry.port = port;
      entry.drop = 1'b0;
      entry.end_cycle = cycle;
      expected.push_back(entry);
      expected_total++;
    end
    port_open_cw[port] = start || (port_open_cw[port] && !end_here);

    // Close the row when full or at a codeword end
    closes = (row_beats[port] == 5) || end_here;
    if (closes) begin
      push_desc({1'b0, end_here, 3'(row_start_offset[port]), 3'(row_start_beat[port]),
                 row_start[port], 3'(row_beats[port]), 2'(port), 7'(row_id[port])});
      row_state[row_id[port]] = ROW_POOL;
      row_open[port] = 1'b0;
      row_start[port] = 1'b0;
      row_start_offset[port] = 0;
      row_start_beat[port] = 0;
    end
    return closes;
  endfunction

  // Output checker state
  bit     in_codeword = 1'b0;
  expect_t current;
  int     group = 0;
  int     checked = 0;
  int     corrected_words = 0;
  int     fifteen_words = 0;
  int     failed_words = 0;
  int     dropped_words = 0;
  longint latency_max = 0;
  longint latency_min = 1000000;
  longint latency_sum = 0;
  int     latency_count = 0;

  task automatic check_group();
    logic [9:0] symbol;
    logic [9:0] want;
    bit         uncorrectable;
    longint     latency;

    if (corr_first) begin
      if (in_codeword) begin
        fail("codeword started inside another");
      end
      if (expected.size() == 0) begin
        fail("output codeword with nothing expected");
        return;
      end
      current = expected.pop_front();
      in_codeword = 1'b1;
      group = 0;
      if (break_check == 2 && checked == 5) begin
        current.port = (current.port + 1) % PORTS;
      end
      if (break_check == 6 && current.drop) begin
        current.drop = 1'b0;
      end
      if (int'(corr_port) != current.port) begin
        fail($sformatf("codeword %0d on port %0d, expected port %0d", current.codeword,
                       corr_port, current.port));
      end
      if (corr_drop != current.drop) begin
        fail($sformatf("codeword %0d drop %0d, expected %0d", current.codeword, corr_drop,
                       current.drop));
      end
      if (!current.drop) begin
        latency = cycle - current.end_cycle;
        latency_sum += latency;
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
      end
    end else if (!in_codeword) begin
      fail("group outside a codeword");
      return;
    end

    // A dropped codeword is one group
    if (current.drop) begin
      if (!(corr_first && corr_last && corr_drop)) begin
        fail($sformatf("dropped codeword %0d is not a single group", current.codeword));
      end
      dropped_words++;
      in_codeword = 1'b0;
      checked++;
      return;
    end

    uncorrectable = codeword_errors[current.codeword] > 15;
    if (!uncorrectable) begin
      for (int k = 0; k < 5; k++) begin
        if (5 * group + k == 514) begin
          continue;
        end
        symbol = corr_data[10*k +: 10];
        want = clean_symbol(current.codeword, 5 * group + k);
        if (break_check == 1 && checked == 3 && group == 7 && k == 2) begin
          want = want ^ 10'h001;
        end
        if (symbol !== want) begin
          fail($sformatf("codeword %0d c(%0d) = %03h, expected %03h", current.codeword,
                         5 * group + k, symbol, want));
        end
      end
    end

    if (corr_last) begin
      if (group != 102) begin
        fail($sformatf("codeword %0d ended at group %0d", current.codeword, group));
      end
      if (uncorrectable) begin
        if (!corr_fail) begin
          fail($sformatf("codeword %0d with %0d errors not flagged", current.codeword,
                         codeword_errors[current.codeword]));
        end
        failed_words++;
      end else begin
        if (corr_fail) begin
          fail($sformatf("codeword %0d with %0d errors flagged", current.codeword,
                         codeword_errors[current.codeword]));
        end
        if (break_check == 3 && checked == 4) begin
          codeword_errors[current.codeword]++;
        end
        if (int'(corr_errors) != codeword_errors[current.codeword]) begin
          fail($sformatf("codeword %0d reports %0d errors, expected %0d", current.codeword,
                         corr_errors, codeword_errors[current.codeword]));
        end
        corrected_words++;
        if (codeword_errors[current.codeword] == 15) begin
          fifteen_words++;
        end
      end
      in_codeword = 1'b0;
      checked++;
      if (checked % 32 == 0) begin
        $display("tb: %0d codewords checked at cycle %0d", checked, cycle);
      end
    end
    group++;
  endtask

  // Free-row pushes from the partition
  bit free_skipped = 1'b0;
  int frees_seen = 0;

  always @(negedge clk) begin
    if (rst_n && free_valid && break_check == 5 && rebuild_next == ROWS && !free_skipped) begin
      free_skipped = 1'b1;
    end else if (rst_n && free_valid) begin
      if (rebuild_next < ROWS) begin
        if (int'(free_row) != ((break_check == 7) ? rebuild_next + 1 : rebuild_next)) begin
          fail($sformatf("rebuild pushed row %0d, expected %0d", free_row,
                         (break_check == 7) ? rebuild_next + 1 : rebuild_next));
        end
        rebuild_next++;
        row_state[free_row] = ROW_FREE;
      end else begin
        if (break_check == 4 && frees_seen == 10) begin
          row_state[free_row] = ROW_FREE;
        end
        frees_seen++;
        if (row_state[free_row] != ROW_POOL) begin
          fail($sformatf("row %0d freed while not in the pool (state %0d)", free_row,
                         row_state[free_row]));
        end
        row_state[free_row] = ROW_FREE;
      end
      free_delay_row.push_back(int'(free_row));
      free_delay_cycle.push_back(cycle + FREE_DELAY);
    end
    while (free_delay_cycle.size() != 0 && free_delay_cycle[0] <= cycle) begin
      free_list.push_back(free_delay_row.pop_front());
      void'(free_delay_cycle.pop_front());
    end
  end

  // Descriptor FIFO toward the partition
  always @(negedge clk) begin
    while (desc_delay_cycle.size() != 0 && desc_delay_cycle[0] <= cycle) begin
      desc_queue.push_back(desc_delay_data.pop_front());
      void'(desc_delay_cycle.pop_front());
    end
    if (desc_queue.size() > max_desc) begin
      max_desc = desc_queue.size();
    end
    if (desc_queue.size() > DESC_DEPTH - 3) begin
      desc_near_full++;
    end
    if (desc_valid && desc_ready) begin
      void'(desc_queue.pop_front());
    end
    desc_valid = (desc_queue.size() != 0);
    desc_data = (desc_queue.size() != 0) ? desc_queue[0] : '0;
  end

  // Output checker
  always @(negedge clk) begin
    if (rst_n && corr_valid) begin
      check_group();
    end
  end

  // Beat source, ports interleaved row by row
  bit traffic = 1'b0;
  int turn_port = 0;
  int turn_beats = 0;

  function automatic bit all_done();
    for (int p = 0; p < PORTS; p++) begin
      if (!port_done[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit closed;
    if (traffic && !all_done() && ($urandom_range(0, 99) >= idle_percent)) begin
      closed = write_beat(turn_port);
      turn_beats++;
      if (closed || turn_beats == 5 || port_done[turn_port]) begin
        turn_beats = 0;
        for (int step = 1; step <= PORTS; step++) begin
          if (!port_done[(turn_port + step) % PORTS]) begin
            turn_port = (turn_port + step) % PORTS;
            break;
          end
        end
      end
    end
  end

  // Busy counters inside the partition
  longint feed_stall = 0;
  longint feed_empty_backlog = 0;
  longint solver_busy = 0;
  longint emit_idle_backlog = 0;
  longint key_wait = 0;
  longint bm_full = 0;

  longint pass_start = 0;
  longint pass_previous_end = 0;
  longint pass_span_max = 0;
  longint pass_period_max = 0;
  bit     pass_backlog = 1'b0;

  // Measure the correction pass per codeword
  always @(negedge clk) begin
    if (!rst_n) begin
      pass_backlog = 1'b0;
    end else if (dut.grp_valid && !dut.grp_meta[0]) begin
      if (dut.grp_first) begin
        pass_start = cycle;
      end
      if (dut.grp_last) begin
        if (cycle - pass_start > pass_span_max) begin
          pass_span_max = cycle - pass_start;
        end
        if (pass_backlog && cycle - pass_previous_end > pass_period_max) begin
          pass_period_max = cycle - pass_previous_end;
        end
        pass_previous_end = cycle;
        pass_backlog = dut.head_valid && !dut.head_pop;
      end
    end else if (dut.grp_valid) begin
      pass_backlog = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (traffic) begin
      if (dut.beat_valid && !dut.beat_ready) feed_stall++;
      if (!dut.u_syndrome_reader.head_ready && desc_queue.size() != 0) feed_empty_backlog++;
      if (!dut.solve_ready) solver_busy++;
      if (!dut.synd_ready) bm_full++;
      if (!dut.grp_valid && dut.head_valid) emit_idle_backlog++;
      if (dut.u_correct_reader.stall) key_wait++;
    end
  end

  function automatic void print_busy();
    $display("tb: feed stalls %0d, feed empty with backlog %0d, solver busy %0d, bm full %0d",
             feed_stall, feed_empty_backlog, solver_busy, bm_full);
    $display("tb: emitter idle with key %0d, key waits %0d", emit_idle_backlog, key_wait);
    $display("tb: correction pass: group 0 to 102 at most %0d cycles, back to back at most %0d cycles a codeword",
             pass_span_max, pass_period_max);
  endfunction

  // Event trace of the first codewords
  int trace_closes = 0;

  always @(negedge clk) begin
    if ($test$plusargs("trace") && trace_closes < 12) begin
      if (desc_valid && desc_ready && desc_data[19]) $display("trace %0d: end descriptor taken", cycle);
      if (dut.u_syndrome_reader.issue && dut.u_syndrome_reader.picked[19]) $display("trace %0d: end row issued", cycle);
      if (dut.beat_valid && dut.beat_ready) $display("trace %0d: beat row %0d index %0d", cycle, dut.beat_row, dut.beat_index);
      if (dut.synd_valid && dut.synd_ready) begin
        $display("trace %0d: syndromes closed", cycle);
        trace_closes++;
      end
      if (dut.solve_valid && dut.solve_ready) $display("trace %0d: solver loaded", cycle);
      if (dut.key_valid && dut.key_ready) $display("trace %0d: key pushed", cycle);
      if (dut.grp_valid && dut.grp_first) $display("trace %0d: group 0", cycle);
      if (corr_valid && corr_first) $display("trace %0d: output group 0", cycle);
    end
  end

  // Reset the pool and the models around it
  int lost = 0;

  task automatic pool_reset();
    @(negedge clk);
    traffic = 1'b0;
    rst_n = 1'b0;
    lost += expected.size() + int'(in_codeword);
    $display("tb: pool reset at cycle %0d, %0d codewords lost", cycle,
             expected.size() + int'(in_codeword));
    expected.delete();
    in_codeword = 1'b0;
    desc_queue.delete();
    desc_delay_data.delete();
    desc_delay_cycle.delete();
    free_list.delete();
    free_delay_row.delete();
    free_delay_cycle.delete();
    rebuild_next = 0;
    for (int r = 0; r < ROWS; r++) begin
      row_state[r] = ROW_UNKNOWN;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_discard[p] = 1'b1;
      port_open_cw[p] = 1'b0;
      row_open[p] = 1'b0;
    end
    desc_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (ROWS + 8) @(negedge clk);
    if (rebuild_next != ROWS) begin
      fail($sformatf("rebuild after reset pushed %0d rows", rebuild_next));
    end
    traffic = 1'b1;
  endtask

  // Run
  initial begin
    longint limit;
    int     held;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clean";
    end
    if (!$value$plusargs("codewords=%d", codeword_total)) begin
      codeword_total = 200;
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 0;
    end
    if (!$value$plusargs("break=%d", break_check)) begin
      break_check = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "tb: no +vectors= file given");
    end
    if (!$value$plusargs("vector_count=%d", vector_count)) begin
      $fatal(1, "tb: no +vector_count= given");
    end
    if (codeword_total > MAX_CODEWORDS) begin
      $fatal(1, "tb: at most %0d codewords", MAX_CODEWORDS);
    end
    void'($urandom(seed));
    for (int v = 0; v < MAX_VECTORS; v++) begin
      vectors[v] = 'x;
    end
    $readmemh(vector_file, vectors, 0, vector_count - 1);
    if ($isunknown(vectors[vector_count - 1])) begin
      $fatal(1, "tb: could not read %0d codewords from %s", vector_count, vector_file);
    end
    $display("tb: test %s, %0d codewords, idle %0d%%, seed %0d", test_name, codeword_total,
             idle_percent, seed);

    // Start every port at its own offset, or all together
    for (int r = 0; r < ROWS; r++) begin
      row_state[r] = ROW_UNKNOWN;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_position[p] = 0;
      port_codeword[p] = -1;
      if (test_name == "together") begin
        port_junk[p] = 0;
      end else if (test_name == "latency") begin
        port_junk[p] = 137 * p;
      end else begin
        port_junk[p] = 2 * p + 1;
      end
      port_discard[p] = 1'b1;
      port_open_cw[p] = 1'b0;
      port_done[p] = 1'b0;
      row_open[p] = 1'b0;
    end
    desc_valid = 1'b0;
    desc_data = '0;

    // Reset, then wait for the rebuild of the free list
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (ROWS + 8) @(posedge clk);
    if (rebuild_next != ROWS) begin
      fail($sformatf("rebuild pushed %0d rows", rebuild_next));
    end
    $display("tb: free list rebuilt at cycle %0d", cycle);
    traffic = 1'b1;

    // Reset the pool twice in mid-traffic
    if (test_name == "reset") begin
      fork
        begin
          repeat (3000) @(posedge clk);
          pool_reset();
          repeat (4000) @(posedge clk);
          pool_reset();
        end
      join_none
    end

    // Wait for every expected codeword
    limit = cycle + 200 * longint'(codeword_total) + 20000;
    while ((!all_done() || expected.size() != 0 || in_codeword || desc_queue.size() != 0)
           && cycle < limit) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (cycle >= limit) begin
      fail($sformatf("timeout with %0d codewords outstanding", expected.size()));
    end

    // Every row is back except the writer's open ones
    held = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_state[r] == ROW_POOL) begin
        fail($sformatf("row %0d never freed", r));
      end
      if (row_state[r] == ROW_WRITER) begin
        held++;
      end
    end
    if (free_list.size() + held != ROWS) begin
      fail($sformatf("%0d free rows and %0d writer rows", free_list.size(), held));
    end
    if (pool_empty != 0) begin
      fail($sformatf("pool empty %0d times", pool_empty));
    end
    if (desc_near_full != 0 && idle_percent == 0) begin
      fail($sformatf("descriptor FIFO within two entries of full in %0d cycles", desc_near_full));
    end

    $display("tb: %0d checked, %0d corrected (%0d with 15 errors), %0d flagged, %0d dropped",
             checked, corrected_words, fifteen_words, failed_words, dropped_words);
    $display("tb: most descriptors waiting %0d, fewest free rows %0d", max_desc, min_free);
    if (latency_count != 0) begin
      $display("tb: last symbol to first group: min %0d, mean %0d, max %0d cycles",
               latency_min, latency_sum / latency_count, latency_max);
    end
    if (checked == 0 || checked != expected_total - lost) begin
      fail($sformatf("%0d codewords checked of %0d expected", checked, expected_total - lost));
    end
    print_busy();
    if (errors != 0) begin
      $fatal(1, "tb: FAIL, %0d errors", errors);
    end
    $display("tb: PASS");
    $finish;
  end

endmodule
