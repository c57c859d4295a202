// Syndrome row reader

module syndrome_reader #(
  parameter int CONTEXTS = 4,
  parameter int WINDOW = 4,
  parameter int BUFFERS = 3,
  parameter int LEAD = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic         pool_ready,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [20:0]  desc_data,

  // Row reads
  output logic         rd_en,
  output logic [6:0]   rd_row,
  input  logic [249:0] rd_data,

  // Link table and frees
  output logic         link_write,
  output logic [6:0]   link_row,
  output logic [6:0]   link_next,
  output logic         free_en,
  output logic [6:0]   free_row,

  // Closed codewords
  output logic         close_valid,
  output logic [1:0]   close_port,
  output logic         close_drop,
  output logic         close_keyed,
  output logic [6:0]   close_first_row,
  output logic [2:0]   close_start_beat,
  output logic [2:0]   close_start_offset,
  output logic [2:0]   close_first_last_beat,
  output logic [6:0]   close_last_row,
  input  logic         close_full,

  // Beats to the syndrome unit
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [49:0]  beat_data,
  output logic [1:0]   beat_port,
  output logic         beat_start,
  output logic [2:0]   beat_offset,
  output logic         beat_abort,
  output logic [6:0]   beat_row,
  output logic [2:0]   beat_index
);

  localparam int PICK_BITS = (WINDOW > 1) ? $clog2(WINDOW) : 1;
  localparam int COUNT_BITS = $clog2(WINDOW + 1);
  localparam int SLOT_BITS = (BUFFERS > 1) ? $clog2(BUFFERS) : 1;
  localparam int USED_BITS = $clog2(BUFFERS + 1);
  localparam logic [9:0] PAYLOAD_SYMBOLS = 10'd514;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(BUFFERS - 1)) begin
      return '0;
    end
    return slot + SLOT_BITS'(1);
  endfunction

  // Descriptor window, oldest entry first
  logic [20:0]           window_desc [WINDOW];
  logic [WINDOW-1:0]     window_valid;
  logic [COUNT_BITS-1:0] window_count;

  // Pick the next row
  // The oldest closing entry (end or abort) keeps codewords in the order of
  // their last symbols. Its port's oldest row goes first, which keeps each
  // port's own row order while letting the codeword pass other ports' rows.
  logic                 any_closing;
  logic [1:0]           closing_port;
  logic [PICK_BITS-1:0] pick;
  logic [20:0]          picked;

  always_comb begin
    any_closing = 1'b0;
    closing_port = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (window_valid[i] && (window_desc[i][19] || window_desc[i][20])) begin
        any_closing = 1'b1;
        closing_port = window_desc[i][8:7];
      end
    end
    pick = '0;
    if (any_closing) begin
      for (int i = WINDOW - 1; i >= 0; i--) begin
        if (window_valid[i] && (window_desc[i][8:7] == closing_port)) begin
          pick = PICK_BITS'(i);
        end
      end
    end
    picked = window_desc[pick];
  end

  // Per-port codeword state
  logic [9:0] port_position [CONTEXTS];
  logic       port_open [CONTEXTS];
  logic [6:0] port_prev_row [CONTEXTS];
  logic       port_prev_payload [CONTEXTS];
  logic [6:0] port_first_row [CONTEXTS];
  logic [2:0] port_start_beat [CONTEXTS];
  logic [2:0] port_start_offset [CONTEXTS];
  logic [2:0] port_first_last_beat [CONTEXTS];
  logic [6:0] port_last_row [CONTEXTS];

  logic picked_open;

  always_comb begin
    picked_open = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (picked[8:7] == 2'(c)) begin
        picked_open = port_open[c];
      end
    end
  end

  // Issue one row a read slot
  // An abort takes a ring slot only when the syndrome unit holds an open
  // codeword for the port, because only then does it close one.
  logic [SLOT_BITS-1:0] slot_write;
  logic [SLOT_BITS-1:0] slot_read;
  logic [USED_BITS-1:0] slots_used;
  logic                 picked_abort;
  logic                 picked_closing;
  logic                 needs_slot;
  logic                 issue;
  logic                 allocate;

  assign picked_abort = picked[20];
  assign picked_closing = picked[19] || picked[20];
  assign needs_slot = !picked_abort || picked_open;

  // Hold rows back while LEAD or more beats wait in the ring, so that an end
  // row that arrives later can still pass other ports' rows in the window.
  // Issues come every other cycle and a row's first beat reaches the output
  // register three cycles after its issue, so a LEAD below 5 lets the feed
  // run dry at full rate.
  logic [5:0] waiting_beats;

  assign issue = pool_ready && !phase && window_valid[0]
              && (!needs_slot || ((slots_used != USED_BITS'(BUFFERS)) && (waiting_beats < 6'(LEAD))))
              && !(picked_closing && close_full);
  assign allocate = issue && needs_slot;

  assign rd_en = issue && !picked_abort;
  assign rd_row = picked[6:0];

  // Update the window
  logic                  push;
  logic [20:0]           shifted_desc [WINDOW];
  logic [WINDOW-1:0]     shifted_valid;
  logic [COUNT_BITS-1:0] count_next;

  assign push = desc_valid && desc_ready;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      shifted_desc[i] = window_desc[i];
      shifted_valid[i] = window_valid[i];
      if (issue && (PICK_BITS'(i) >= pick)) begin
        if (i < WINDOW - 1) begin
          shifted_desc[i] = window_desc[i + 1];
          shifted_valid[i] = window_valid[i + 1];
        end else begin
          shifted_valid[i] = 1'b0;
        end
      end
    end
    count_next = window_count - COUNT_BITS'(issue);
    if (push) begin
      shifted_desc[count_next] = desc_data;
      shifted_valid[count_next] = 1'b1;
      count_next = count_next + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_count <= '0;
      desc_ready <= 1'b0;
    end else begin
      window_valid <= shifted_valid;
      window_count <= count_next;
      desc_ready <= pool_ready && (count_next != COUNT_BITS'(WINDOW));
    end
  end

  always_ff @(posedge clk) begin
    window_desc <= shifted_desc;
  end

  // Row buffers
  // Each slot keeps the row's descriptor fields: row, port, beats, start,
  // start beat and offset, abort.
  localparam int META_BITS = 20;

  logic [249:0]         slot_data [BUFFERS];
  logic [META_BITS-1:0] slot_meta [BUFFERS];
  logic [BUFFERS-1:0]   slot_loaded;
  logic [BUFFERS-1:0]   slot_parity_only;

  // Tracking stage, one cycle behind the issue
  logic                 track;
  logic [20:0]          track_desc;
  logic [SLOT_BITS-1:0] track_slot;
  logic                 track_payload;

  // Track reads in flight
  logic [1:0]           read_valid;
  logic [SLOT_BITS-1:0] read_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_slot[0] <= slot_write;
    read_slot[1] <= read_slot[0];
  end

  // Free a row without payload once its data is back
  logic arrived_parity_only;

  always_comb begin
    arrived_parity_only = 1'b0;
    free_row = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      if (read_slot[1] == SLOT_BITS'(i)) begin
        arrived_parity_only = slot_parity_only[i];
        free_row = slot_meta[i][6:0];
      end
    end
  end

  assign free_en = read_valid[1] && arrived_parity_only;

  // Head of the ring
  logic [249:0]         head_data;
  logic [META_BITS-1:0] head_meta;
  logic                 head_loaded;
  logic [6:0]           head_row;
  logic [1:0]           head_port;
  logic [2:0]           head_beats;
  logic                 head_start;
  logic [2:0]           head_start_beat;
  logic [2:0]           head_offset;
  logic                 head_abort;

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

  assign {head_abort, head_offset, head_start_beat, head_start, head_beats, head_port,
          head_row} = head_meta;

  // Feed the head row one beat a cycle
  logic [2:0]  feed_beat;
  logic        head_ready;
  logic        advance;
  logic        release_head;
  logic [49:0] head_beat;

  assign head_ready = (slots_used != '0) && head_loaded;
  assign advance = head_ready && (!beat_valid || beat_ready);
  assign release_head = advance && (head_abort || (feed_beat == head_beats - 3'd1));

  always_comb begin
    case (feed_beat)
      3'd0: head_beat = head_data[49:0];
      3'd1: head_beat = head_data[99:50];
      3'd2: head_beat = head_data[149:100];
      3'd3: head_beat = head_data[199:150];
      default: head_beat = head_data[249:200];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (!beat_valid || beat_ready) begin
      beat_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_data <= head_beat;
      beat_port <= head_port;
      beat_abort <= head_abort;
      beat_row <= head_row;
      beat_index <= feed_beat;
      if (!head_abort && head_start && (feed_beat == head_start_beat)) begin
        beat_start <= 1'b1;
        beat_offset <= head_offset;
      end else begin
        beat_start <= 1'b0;
        beat_offset <= '0;
      end
    end
  end

  // Ring bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slots_used <= '0;
      waiting_beats <= '0;
      slot_loaded <= '0;
      feed_beat <= '0;
    end else begin
      slots_used <= slots_used + USED_BITS'(allocate) - USED_BITS'(release_head);
      waiting_beats <= waiting_beats + (allocate ? (picked_abort ? 6'd1 : 6'(picked[11:9])) : 6'd0)
                     - 6'(advance);
      if (allocate) begin
        slot_write <= next_slot(slot_write);
        slot_loaded[slot_write] <= picked_abort;
      end
      if (read_valid[1]) begin
        slot_loaded[read_slot[1]] <= 1'b1;
      end
      if (release_head) begin
        slot_read <= next_slot(slot_read);
        slot_loaded[slot_read] <= 1'b0;
        feed_beat <= '0;
      end else if (advance) begin
        feed_beat <= feed_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_meta[slot_write] <= {picked_abort, picked[18:0]};
    end
    if (read_valid[1]) begin
      slot_data[read_slot[1]] <= rd_data;
    end
    if (track && !track_desc[20]) begin
      slot_parity_only[track_slot] <= !track_payload;
    end
  end

  // Track the issued row one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= 1'b0;
    end else begin
      track <= issue;
    end
  end

  always_ff @(posedge clk) begin
    track_desc <= picked;
    track_slot <= slot_write;
  end

  // Select the port's state
  logic [1:0] track_port;
  logic [9:0] position;
  logic       open;
  logic [6:0] prev_row;
  logic       prev_payload;
  logic [6:0] first_row;
  logic [2:0] start_beat;
  logic [2:0] start_offset;
  logic [2:0] first_last_beat;
  logic [6:0] last_row;

  assign track_port = track_desc[8:7];

  always_comb begin
    position = '0;
    open = 1'b0;
    prev_row = '0;
    prev_payload = 1'b0;
    first_row = '0;
    start_beat = '0;
    start_offset = '0;
    first_last_beat = '0;
    last_row = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (track_port == 2'(c)) begin
        position = port_position[c];
        open = port_open[c];
        prev_row = port_prev_row[c];
        prev_payload = port_prev_payload[c];
        first_row = port_first_row[c];
        start_beat = port_start_beat[c];
        start_offset = port_start_offset[c];
        first_last_beat = port_first_last_beat[c];
        last_row = port_last_row[c];
      end
    end
  end

  // Decide payload and symbol position
  // A row holds payload when a codeword starts in it or when the open
  // codeword has not reached c(514) at its first symbol.
  logic       row_abort;
  logic       row_start;
  logic       row_end;
  logic [2:0] row_beats;
  logic [9:0] start_symbols;
  logic [9:0] next_position;

  assign row_abort = track_desc[20];
  assign row_start = track_desc[12];
  assign row_end = track_desc[19];
  assign row_beats = track_desc[11:9];
  assign track_payload = row_start || (open && (position < PAYLOAD_SYMBOLS));
  assign start_symbols = 10'd5 * 10'(row_beats - track_desc[15:13]) - 10'(track_desc[18:16]);
  assign next_position = row_start ? start_symbols : position + 10'd5 * 10'(row_beats);

  // Link the previous payload row of the port
  // Only a payload row is linked from, because a row without payload may be
  // free and written again by another port by now.
  assign link_write = track && !row_abort && prev_payload;
  assign link_row = prev_row;
  assign link_next = track_desc[6:0];

  // Close the codeword
  assign close_valid = track && (row_abort || row_end);
  assign close_port = track_port;
  assign close_drop = row_abort;
  assign close_keyed = !row_abort || open;
  assign close_first_row = first_row;
  assign close_start_beat = start_beat;
  assign close_start_offset = start_offset;
  assign close_first_last_beat = first_last_beat;
  assign close_last_row = last_row;

  // Update the port's state
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_port
    logic selected;
    assign selected = track && (track_port == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_open[c] <= 1'b0;
        port_prev_payload[c] <= 1'b0;
      end else if (selected) begin
        if (row_abort) begin
          port_open[c] <= 1'b0;
          port_prev_payload[c] <= 1'b0;
        end else begin
          port_prev_payload[c] <= track_payload;
          if (row_start) begin
            port_open[c] <= 1'b1;
          end else if (row_end) begin
            port_open[c] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (selected && !row_abort) begin
        port_position[c] <= next_position;
        port_prev_row[c] <= track_desc[6:0];
        if (row_start) begin
          port_first_row[c] <= track_desc[6:0];
          port_start_beat[c] <= track_desc[15:13];
          port_start_offset[c] <= track_desc[18:16];
          port_first_last_beat[c] <= row_beats - 3'd1;
        end
        if (track_payload) begin
          port_last_row[c] <= track_desc[6:0];
        end
      end
    end
  end

  // Rows follow the writer's framing
  always_ff @(posedge clk) begin
    if (rst_n && track && !row_abort) begin
      assert (row_start || open);
      assert (row_beats != 3'd0 && row_beats <= 3'd5);
    end
  end

endmodule
