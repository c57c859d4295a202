// Correction row reader

module correct_reader #(
  parameter int BUFFERS = 3,
  parameter int CLOSE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,

  // Closed codewords
  input  logic         close_valid,
  input  logic [1:0]   close_port,
  input  logic         close_drop,
  input  logic         close_keyed,
  input  logic [6:0]   close_first_row,
  input  logic [2:0]   close_start_beat,
  input  logic [2:0]   close_start_offset,
  input  logic [2:0]   close_first_last_beat,
  input  logic [6:0]   close_last_row,
  output logic         close_full,

  // Row reads, links and frees
  output logic         rd_en,
  output logic [6:0]   rd_row,
  input  logic [249:0] rd_data,
  output logic [6:0]   lookup_row,
  input  logic [6:0]   lookup_next,
  output logic         free_en,
  output logic [6:0]   free_row,

  // Solved keys
  input  logic         key_valid,
  input  logic [2:0]   key_meta,
  output logic         key_pop,

  // Groups to the Chien search
  output logic         grp_valid,
  output logic [49:0]  grp_data,
  output logic         grp_first,
  output logic         grp_last,
  output logic [2:0]   grp_meta
);

  localparam int CLOSE_BITS = 27;
  localparam int CLOSE_PTR_BITS = (CLOSE_DEPTH > 1) ? $clog2(CLOSE_DEPTH) : 1;
  localparam int CLOSE_COUNT_BITS = $clog2(CLOSE_DEPTH + 1);
  localparam int SLOT_BITS = (BUFFERS > 1) ? $clog2(BUFFERS) : 1;
  localparam int USED_BITS = $clog2(BUFFERS + 1);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(BUFFERS - 1)) begin
      return '0;
    end
    return slot + SLOT_BITS'(1);
  endfunction

  function automatic logic [CLOSE_PTR_BITS-1:0] next_close(input logic [CLOSE_PTR_BITS-1:0] entry);
    if (entry == CLOSE_PTR_BITS'(CLOSE_DEPTH - 1)) begin
      return '0;
    end
    return entry + CLOSE_PTR_BITS'(1);
  endfunction

  // Close queue
  logic [CLOSE_BITS-1:0]       close_entry [CLOSE_DEPTH];
  logic [CLOSE_PTR_BITS-1:0]   close_write;
  logic [CLOSE_PTR_BITS-1:0]   close_read;
  logic [CLOSE_COUNT_BITS-1:0] close_count;
  logic                        claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_write <= '0;
      close_read <= '0;
      close_count <= '0;
    end else begin
      close_count <= close_count + CLOSE_COUNT_BITS'(close_valid) - CLOSE_COUNT_BITS'(claim);
      if (close_valid) begin
        close_write <= next_close(close_write);
      end
      if (claim) begin
        close_read <= next_close(close_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      close_entry[close_write] <= {close_port, close_drop, close_keyed, close_first_row,
                                   close_start_beat, close_start_offset,
                                   close_first_last_beat, close_last_row};
    end
  end

  assign close_full = (close_count == CLOSE_COUNT_BITS'(CLOSE_DEPTH));

  // Unpack the oldest closed codeword
  logic [1:0] head_port;
  logic       head_drop;
  logic       head_keyed;
  logic [6:0] head_first_row;
  logic [2:0] head_start_beat;
  logic [2:0] head_start_offset;
  logic [2:0] head_first_last_beat;
  logic [6:0] head_last_row;

  assign {head_port, head_drop, head_keyed, head_first_row, head_start_beat,
          head_start_offset, head_first_last_beat, head_last_row} = close_entry[close_read];

  // Row buffers
  // Each slot holds a row and its place in the codeword: first and last
  // beat used, first and last row of the codeword, start offset, port, drop
  // marker and whether a key belongs to it.
  localparam int META_BITS = 15;

  logic [249:0]         slot_data [BUFFERS];
  logic [6:0]           slot_row [BUFFERS];
  logic [META_BITS-1:0] slot_meta [BUFFERS];
  logic [BUFFERS-1:0]   slot_loaded;
  logic [SLOT_BITS-1:0] slot_write;
  logic [SLOT_BITS-1:0] slot_read;
  logic [USED_BITS-1:0] slots_used;
  logic                 slot_free;

  assign slot_free = (slots_used != USED_BITS'(BUFFERS));

  // Walk state
  logic       fetching;
  logic       walking;
  logic [6:0] walk_row;
  logic [6:0] walk_last_row;
  logic [6:0] remaining;
  logic       fetch_first;
  logic [2:0] fetch_start_beat;
  logic [2:0] fetch_first_last_beat;
  logic [2:0] fetch_offset;
  logic [1:0] fetch_port;

  assign lookup_row = walk_row;

  // Take the next codeword
  // A dropped codeword puts a marker in the ring at once and then, if it has
  // rows, walks them for freeing only.
  logic mark_drop;

  assign claim = !fetching && !walking && (close_count != '0) && (!head_drop || slot_free);
  assign mark_drop = claim && head_drop;

  // Issue the next row of the codeword
  logic       issue;
  logic [2:0] issue_first_beat;
  logic [2:0] issue_full_last;
  logic [6:0] issue_avail;
  logic       issue_ends;
  logic [2:0] issue_last_beat;

  assign issue = fetching && phase && slot_free;
  assign issue_first_beat = fetch_first ? fetch_start_beat : 3'd0;
  assign issue_full_last = fetch_first ? fetch_first_last_beat : 3'd4;
  assign issue_avail = 7'(issue_full_last - issue_first_beat) + 7'd1;
  assign issue_ends = (issue_avail >= remaining);
  assign issue_last_beat = issue_ends ? issue_first_beat + remaining[2:0] - 3'd1 : issue_full_last;

  assign rd_en = issue;
  assign rd_row = walk_row;

  // Track reads in flight
  logic [1:0]           read_valid;
  logic [SLOT_BITS-1:0] read_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_slot[0] <= slot_write;
    read_slot[1] <= read_slot[0];
  end

  // Free each row as its data comes back, else step a drop walk
  logic walk_step;

  logic [6:0] arrived_row;

  assign walk_step = walking && phase && !read_valid[1];
  assign free_en = read_valid[1] || walk_step;

  always_comb begin
    arrived_row = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      if (read_slot[1] == SLOT_BITS'(i)) begin
        arrived_row = slot_row[i];
      end
    end
  end

  assign free_row = read_valid[1] ? arrived_row : walk_row;

  // Walk control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      walking <= 1'b0;
    end else if (claim) begin
      fetching <= !head_drop;
      walking <= head_drop && head_keyed;
    end else begin
      if (issue && issue_ends) begin
        fetching <= 1'b0;
      end
      if (walk_step && (walk_row == walk_last_row)) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      walk_row <= head_first_row;
      walk_last_row <= head_last_row;
      remaining <= (head_start_offset >= 3'd2) ? 7'd104 : 7'd103;
      fetch_first <= 1'b1;
      fetch_start_beat <= head_start_beat;
      fetch_first_last_beat <= head_first_last_beat;
      fetch_offset <= head_start_offset;
      fetch_port <= head_port;
    end else if (issue) begin
      walk_row <= lookup_next;
      remaining <= remaining - issue_avail;
      fetch_first <= 1'b0;
    end else if (walk_step) begin
      walk_row <= lookup_next;
    end
  end

  // Head of the ring
  logic [249:0]         head_data;
  logic [META_BITS-1:0] head_meta;
  logic                 head_loaded;
  logic [2:0]           head_first_beat;
  logic [2:0]           head_last_beat;
  logic                 head_cw_first;
  logic                 head_cw_last;
  logic [2:0]           offset;
  logic [1:0]           head_slot_port;
  logic                 head_slot_drop;
  logic                 head_slot_keyed;

  always_comb begin
    head_data = '0;
    head_meta = '0;
    head_loaded = 1'b0;
    for (int i = 0; i < BUFFERS; i++) begin
      if (slot_read == SLOT_BITS'(i)) begin
        head_data = slot_data[i];
        head_meta = slot_meta[i];
        head_loaded = slot_loaded[i];
      end
    end
  end

  assign {head_first_beat, head_last_beat, head_cw_first, head_cw_last, offset,
          head_slot_port, head_slot_drop, head_slot_keyed} = head_meta;

  logic head_ready;

  assign head_ready = (slots_used != '0) && head_loaded;

  // Pick the beat
  logic        fresh;
  logic [2:0]  beat_position;
  logic [2:0]  current_beat;
  logic [49:0] beat;
  logic        cw_start;
  logic        cw_end;
  logic        slot_end;

  assign current_beat = fresh ? head_first_beat : beat_position;

  always_comb begin
    case (current_beat)
      3'd0: beat = head_data[49:0];
      3'd1: beat = head_data[99:50];
      3'd2: beat = head_data[149:100];
      3'd3: beat = head_data[199:150];
      default: beat = head_data[249:200];
    endcase
  end

  assign cw_start = fresh && head_cw_first;
  assign slot_end = (current_beat == head_last_beat);
  assign cw_end = head_cw_last && slot_end;

  // Realign beats to groups
  // With a start offset, group g takes the upper symbols of beat g and the
  // lower ones of beat g+1, so the first beat of the codeword gives no group.
  logic [49:10] previous;
  logic [49:0] joined;
  logic        group0_pending;
  logic        flush;
  logic [1:0]  flush_port;
  logic        emits;
  logic        group0;
  logic        key_ok;
  logic        stall;
  logic        consume;
  logic        emit_drop;
  logic        release_head;

  always_comb begin
    case (offset)
      3'd1: joined = {beat[9:0], previous[49:10]};
      3'd2: joined = {beat[19:0], previous[49:20]};
      3'd3: joined = {beat[29:0], previous[49:30]};
      3'd4: joined = {beat[39:0], previous[49:40]};
      default: joined = beat;
    endcase
  end

  assign emits = (offset == 3'd0) || !cw_start;
  assign group0 = (offset == 3'd0) ? cw_start : group0_pending;
  assign key_ok = key_valid && !key_pop;
  assign stall = group0 && !key_ok;
  assign consume = !flush && head_ready && !head_slot_drop && !stall;
  assign emit_drop = !flush && head_ready && head_slot_drop
                  && (!head_slot_keyed || key_ok);
  assign release_head = emit_drop || (consume && slot_end);

  // Group output
  logic grp_keyed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_first <= 1'b0;
      grp_last <= 1'b0;
      grp_keyed <= 1'b0;
    end else begin
      grp_valid <= flush || emit_drop || (consume && emits);
      grp_first <= emit_drop || (consume && emits && group0);
      grp_last <= flush || emit_drop || (consume && emits && cw_end && (offset != 3'd1));
      grp_keyed <= emit_drop ? head_slot_keyed : 1'b1;
    end
  end

  // Zero c(514) in group 102, which needs no parity row
  always_ff @(posedge clk) begin
    if (flush) begin
      grp_data <= {10'd0, previous[49:10]};
      grp_meta <= {flush_port, 1'b0};
    end else if (emit_drop) begin
      grp_data <= '0;
      grp_meta <= {head_slot_port, 1'b1};
    end else if (cw_end && (offset != 3'd1)) begin
      grp_data <= {10'd0, joined[39:0]};
      grp_meta <= {head_slot_port, 1'b0};
    end else begin
      grp_data <= joined;
      grp_meta <= {head_slot_port, 1'b0};
    end
  end

  assign key_pop = grp_valid && grp_first && grp_keyed;

  // Emitter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      group0_pending <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= consume && cw_end && (offset == 3'd1);
      if (release_head) begin
        fresh <= 1'b1;
      end else if (consume) begin
        fresh <= 1'b0;
      end
      if (consume) begin
        group0_pending <= cw_start && (offset != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      previous <= beat[49:10];
      beat_position <= current_beat + 3'd1;
      flush_port <= head_slot_port;
    end
  end

  // Ring bookkeeping
  logic allocate;

  assign allocate = issue || mark_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slots_used <= '0;
      slot_loaded <= '0;
    end else begin
      slots_used <= slots_used + USED_BITS'(allocate) - USED_BITS'(release_head);
      if (allocate) begin
        slot_write <= next_slot(slot_write);
        slot_loaded[slot_write] <= mark_drop;
      end
      if (read_valid[1]) begin
        slot_loaded[read_slot[1]] <= 1'b1;
      end
      if (release_head) begin
        slot_read <= next_slot(slot_read);
        slot_loaded[slot_read] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_row[slot_write] <= walk_row;
      slot_meta[slot_write] <= {issue_first_beat, issue_last_beat, fetch_first, issue_ends,
                                fetch_offset, fetch_port, 1'b0, 1'b1};
    end else if (mark_drop) begin
      slot_meta[slot_write] <= {3'd0, 3'd0, 1'b0, 1'b0, 3'd0, head_port, 1'b1, head_keyed};
    end
    if (read_valid[1]) begin
      slot_data[read_slot[1]] <= rd_data;
    end
  end

  // Keys arrive in the order of the closed codewords
  always_ff @(posedge clk) begin
    if (rst_n && key_pop) begin
      assert (key_meta == grp_meta);
    end
    if (rst_n && close_valid) begin
      assert (close_count != CLOSE_COUNT_BITS'(CLOSE_DEPTH));
    end
  end

endmodule
