// PCS writer for one channel
module pcs_writer #(
  parameter int CONTEXTS = 4
) (
  input  logic         clk_pcs,
  input  logic         rst_n,
  input  logic         pcs_valid,
  input  logic [49:0]  slot_data,
  input  logic [6:0]   slot_tag,
  input  logic         free_valid,
  input  logic [6:0]   free_row,
  output logic         free_pop,
  output logic         desc_push,
  output logic [20:0]  desc_data,
  input  logic         desc_almost_full,
  output logic         wr_en,
  output logic [6:0]   wr_row,
  output logic [255:0] wr_data,
  output logic [255:0] wr_mask,
  output logic         drop_event
);

  localparam int PW = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;

  // Input register
  logic        in_valid;
  logic [49:0] in_data;
  logic [1:0]  in_port;
  logic        in_start;
  logic [2:0]  in_offset;

  always_ff @(posedge clk_pcs) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pcs_valid && slot_tag[0] && 32'(slot_tag[2:1]) < CONTEXTS;
    end
  end

  always_ff @(posedge clk_pcs) begin
    in_data <= slot_data;
    in_port <= slot_tag[2:1];
    in_start <= slot_tag[3];
    in_offset <= slot_tag[6:4];
  end

  // Port state
  // left counts the symbols that the open codeword still needs.
  logic       active [CONTEXTS];
  logic [9:0] left [CONTEXTS];
  logic       row_held [CONTEXTS];
  logic [6:0] row [CONTEXTS];
  logic [2:0] beats [CONTEXTS];
  logic       row_start [CONTEXTS];
  logic [2:0] row_start_offset [CONTEXTS];
  logic [3:0] abort_owed [CONTEXTS];

  logic [PW-1:0] port;
  logic          now_active;
  logic [9:0]    now_left;
  logic          now_held;
  logic [6:0]    now_row;
  logic [2:0]    now_beats;
  logic          now_row_start;
  logic [2:0]    now_row_start_offset;

  assign port = PW'(in_port);
  assign now_active = active[port];
  assign now_left = left[port];
  assign now_held = row_held[port];
  assign now_row = row[port];
  assign now_beats = beats[port];
  assign now_row_start = row_start[port];
  assign now_row_start_offset = row_start_offset[port];

  // Framing of the beat
  logic start;
  logic ends;
  logic shared;
  logic early;
  logic late;
  logic opens;
  logic continues;

  // A start with an offset above 4 has no symbol to start at and is ignored
  assign start = in_start && in_offset <= 3'd4;
  assign ends = now_left <= 10'd5;
  assign shared = now_active && start && now_left == 10'(in_offset);
  assign early = now_active && start && now_left > 10'(in_offset);
  assign late = now_active && start && now_left < 10'(in_offset);
  assign opens = in_valid && start && (!now_active || early);
  assign continues = in_valid && now_active && !early;

  // Row for the beat
  logic       row_ready;
  logic [6:0] beat_row;
  logic [2:0] beat_index;
  logic       closes;

  assign row_ready = now_held || free_valid;
  assign beat_row = now_held ? now_row : free_row;
  assign beat_index = (now_held && continues) ? now_beats : 3'd0;
  assign closes = continues && (beat_index == 3'd4 || ends);
  assign free_pop = (opens || continues) && !now_held && free_valid;

  // Outcome
  // When a closing row cannot be described, the open codeword is aborted.
  // A start in that beat then opens its codeword at beat 0 of the same row.
  logic       owed;
  logic       blocked;
  logic       write;
  logic       describe;
  logic       abort;
  logic       lost;
  logic       begins;
  logic [2:0] write_index;

  assign owed = abort_owed[port] != 4'd0;
  assign blocked = desc_almost_full || owed;

  always_comb begin
    write = 1'b0;
    describe = 1'b0;
    abort = 1'b0;
    lost = 1'b0;
    begins = 1'b0;
    if (opens) begin
      abort = early || !row_ready;
      lost = early || !row_ready;
      write = row_ready;
      begins = row_ready;
    end else if (continues) begin
      if (!row_ready) begin
        abort = 1'b1;
        lost = 1'b1;
      end else if (closes && blocked) begin
        abort = 1'b1;
        lost = 1'b1;
        write = shared || late;
        begins = shared || late;
      end else begin
        write = 1'b1;
        describe = closes;
        lost = late;
      end
    end
  end

  assign write_index = begins ? 3'd0 : beat_index;

  // Abort descriptors
  // An abort waits while the descriptor FIFO is almost full, so that the
  // FIFO never overflows. Its port describes no row until it has gone out.
  // Each port counts its waiting aborts, because a long overload can drop
  // several of its codewords before the first abort goes out, and every
  // dropped codeword owes its own nak.
  logic          abort_now;
  logic          abort_later;
  logic          owe_abort;
  logic          owed_any;
  logic [PW-1:0] owed_port;
  logic          send_owed;

  assign abort_now = abort && !desc_almost_full;
  assign abort_later = abort && desc_almost_full;

  // A late start is lost in the beat whose row describes the codeword
  // before it, so its abort waits for the next free cycle
  assign owe_abort = abort_later || (describe && late);

  always_comb begin
    owed_any = 1'b0;
    owed_port = '0;
    for (int p = CONTEXTS - 1; p >= 0; p--) begin
      if (abort_owed[p] != 4'd0) begin
        owed_any = 1'b1;
        owed_port = PW'(p);
      end
    end
  end

  assign send_owed = owed_any && !describe && !abort_now && !desc_almost_full;

  // An abort that goes out at once leaves the count as it is. A port that
  // owes aborts describes no row, so all of its aborts give the same nak and
  // their order does not matter. A send and a new waiting abort never meet,
  // because a send needs a cycle without a push and the FIFO not almost full.
  always_ff @(posedge clk_pcs) begin
    if (!rst_n) begin
      for (int p = 0; p < CONTEXTS; p++) begin
        abort_owed[p] <= '0;
      end
    end else begin
      if (send_owed) begin
        abort_owed[owed_port] <= abort_owed[owed_port] - 4'd1;
      end
      if (owe_abort && abort_owed[port] != 4'hF) begin
        abort_owed[port] <= abort_owed[port] + 4'd1;
      end
    end
  end

  // Flag a lost abort, from the writer's first reset on.
  // Before it the counts hold whatever the registers started with, and a gate-level run from a random
  // start would flag a count that no abort ever made. The flag only feeds the check, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_pcs) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(owe_abort && abort_owed[port] == 4'hF));
    end
  end

  // Descriptor fields
  logic        row_has_start;
  logic [20:0] row_desc;
  logic [20:0] abort_desc;

  assign row_has_start = now_held && now_row_start;
  assign row_desc = {1'b0, ends, row_has_start ? now_row_start_offset : in_offset,
                     row_has_start ? 3'd0 : beat_index, row_has_start || shared,
                     beat_index + 3'd1, in_port, beat_row};
  assign abort_desc = {1'b1, 11'd0, abort_now ? in_port : 2'(owed_port), 7'd0};

  // State update
  always_ff @(posedge clk_pcs) begin
    if (!rst_n) begin
      for (int p = 0; p < CONTEXTS; p++) begin
        active[p] <= 1'b0;
        row_held[p] <= 1'b0;
      end
    end else if (begins) begin
      active[port] <= 1'b1;
      row_held[port] <= 1'b1;
    end else if (opens || continues) begin
      if (!write) begin
        active[port] <= 1'b0;
        if (row_ready) begin
          row_held[port] <= 1'b1;
        end
      end else if (closes) begin
        active[port] <= !ends || shared;
        row_held[port] <= 1'b0;
      end else begin
        row_held[port] <= 1'b1;
      end
    end
  end

  // Keep the row and codeword fields out of reset.
  // They are read only while active or row_held is set, and a reset term in
  // their enables would lengthen the path from the descriptor FIFO level.
  always_ff @(posedge clk_pcs) begin
    if (begins) begin
      row[port] <= beat_row;
      beats[port] <= 3'd1;
      row_start[port] <= 1'b1;
      row_start_offset[port] <= in_offset;
      left[port] <= 10'd539 + 10'(in_offset);
    end else if (opens || continues) begin
      if (!write) begin
        if (row_ready) begin
          row[port] <= beat_row;
          beats[port] <= 3'd0;
        end
      end else if (closes) begin
        row_start[port] <= 1'b0;
        left[port] <= shared ? 10'd539 + 10'(in_offset) : now_left - 10'd5;
      end else begin
        row[port] <= beat_row;
        beats[port] <= beat_index + 3'd1;
        row_start[port] <= row_has_start;
        left[port] <= now_left - 10'd5;
      end
    end
  end

  // SRAM write and descriptor registers
  always_ff @(posedge clk_pcs) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      desc_push <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      wr_en <= write;
      desc_push <= describe || abort_now || send_owed;
      drop_event <= lost;
    end
  end

  // Register the beat and its one-hot slot only.
  // Every 50-bit slot of the row carries the same beat, and the mask picks one.
  logic [49:0] wr_beat;
  logic [4:0]  wr_slot;

  always_ff @(posedge clk_pcs) begin
    if (write) begin
      wr_row <= beat_row;
      wr_beat <= in_data;
      for (int slot = 0; slot < 5; slot++) begin
        wr_slot[slot] <= (write_index == 3'(slot));
      end
    end
    if (describe || abort_now || send_owed) begin
      desc_data <= describe ? row_desc : abort_desc;
    end
  end

  // Spread the beat and the slot over the row
  assign wr_data = {6'd0, {5{wr_beat}}};

  for (genvar slot = 0; slot < 5; slot++) begin : g_mask
    assign wr_mask[50*slot +: 50] = {50{wr_slot[slot]}};
  end

  assign wr_mask[255:250] = '0;

endmodule
