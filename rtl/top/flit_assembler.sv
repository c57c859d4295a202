// Flit assembler
module flit_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fec_phase,
  input  logic         in_valid,
  input  logic [49:0]  in_data,
  input  logic [1:0]   in_port,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_fail,
  input  logic         in_drop,
  input  logic [4:0]   in_errors,
  output logic         word_valid,
  output logic [49:0]  word_data,
  output logic [11:0]  word_tail,
  output logic [3:0]   word_index,
  output logic [7:0]   word_seq,
  output logic [19:8]  link,
  output logic         flit_done,
  output logic [3:0]   flit_index,
  output logic [7:0]   flit_seq,
  output logic [511:0] flit_data,
  output logic         beat_valid,
  output logic [1:0]   beat_port,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_fail,
  output logic         beat_drop,
  output logic [4:0]   beat_errors
);

  // End of the current word within the group, for each alignment. Flit f
  // starts at payload bit 20 + 512 f, so its first nine words end at bit
  // (19 + 12 f) mod 50 of a group, and its 62-bit last word ends where
  // flit f + 1 would begin its first word.
  localparam int ALIGNS = 11;
  localparam int END_BIT [ALIGNS] = '{19, 31, 43, 5, 17, 29, 41, 3, 15, 27, 39};

  // Group window
  logic         take;
  logic [49:0]  prev;
  logic [49:0]  prev2;
  logic [149:0] window;

  assign take = fec_phase && in_valid;
  assign window = {in_data, prev, prev2};

  always_ff @(posedge clk) begin
    if (take) begin
      prev <= in_data;
      prev2 <= prev;
    end
  end

  // Word schedule
  logic [6:0]        remain;
  logic [3:0]        flit_count;
  logic [3:0]        word_count;
  logic [ALIGNS-1:0] align;
  logic              open_cw;
  logic [6:0]        remain_now;
  logic              emit;
  logic              last_word;
  logic [ALIGNS-1:0] select;

  assign remain_now = in_first ? 7'd69 : remain;
  assign emit = in_valid && !in_drop && (in_first || open_cw) && remain_now < 7'd50;
  assign last_word = word_count == 4'd9;
  assign select = last_word ? {align[ALIGNS-2:0], 1'b0} : align;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remain <= '0;
      flit_count <= '0;
      word_count <= '0;
      align <= '0;
      open_cw <= 1'b0;
    end else if (take) begin
      if (in_first) begin
        flit_count <= '0;
        word_count <= '0;
        align <= ALIGNS'(1);
        open_cw <= !in_drop;
      end
      if (emit) begin
        remain <= (word_count == 4'd8) ? remain_now + 7'd12 : remain_now;
        word_count <= last_word ? 4'd0 : word_count + 4'd1;
        if (last_word) begin
          flit_count <= flit_count + 4'd1;
          align <= {align[ALIGNS-2:0], 1'b0};
          open_cw <= flit_count != 4'd9;
        end
      end else begin
        remain <= remain_now - 7'd50;
      end
    end
  end

  // Funnel
  logic [49:0] funnel_word;
  logic [11:0] funnel_tail;

  always_comb begin
    funnel_word = '0;
    funnel_tail = '0;
    for (int k = 0; k < ALIGNS; k++) begin
      funnel_word |= {50{select[k]}} & window[51 + END_BIT[k] +: 50];
      funnel_tail |= {12{select[k]}} & window[39 + END_BIT[k] +: 12];
    end
  end

  // Link word
  logic [7:0] first_seq;

  always_ff @(posedge clk) begin
    if (take && in_first) begin
      first_seq <= in_data[7:0];
      link <= in_data[19:8];
    end
  end

  // Word stage
  logic [3:0] word_flit;
  logic [1:0] word_port;
  logic       word_first;
  logic       word_last;
  logic       word_fail;
  logic       word_drop;
  logic [4:0] word_errors;
  logic       word_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_beat <= 1'b0;
    end else if (fec_phase) begin
      word_valid <= emit;
      word_beat <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fec_phase && emit) begin
      word_data <= funnel_word;
      word_tail <= funnel_tail;
      word_index <= word_count;
      word_flit <= flit_count;
      word_seq <= first_seq + 8'(flit_count);
    end
    if (take) begin
      word_port <= in_port;
      word_first <= in_first;
      word_last <= in_last;
      word_fail <= in_fail;
      word_drop <= in_drop;
      word_errors <= in_errors;
    end
  end

  // Assembly register
  // Take the sequence number out of the CRC field as the last word is
  // written, so a delivered flit carries the field as its sender wrote it.
  logic word_take;
  logic word_is_last;

  assign word_take = fec_phase && word_valid;
  assign word_is_last = word_valid && word_index == 4'd9;

  for (genvar w = 0; w < 9; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (word_take && word_index == 4'(w)) begin
        flit_data[50*w +: 50] <= word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fec_phase && word_is_last) begin
      flit_data[450 +: 12] <= word_tail;
      flit_data[462 +: 50] <= word_data ^ {8'd0, word_seq, 34'd0};
    end
  end

  // Flit stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_done <= 1'b0;
      beat_valid <= 1'b0;
    end else if (fec_phase) begin
      flit_done <= word_is_last;
      beat_valid <= word_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (fec_phase && word_is_last) begin
      flit_index <= word_flit;
      flit_seq <= word_seq;
    end
    if (fec_phase && word_beat) begin
      beat_port <= word_port;
      beat_first <= word_first;
      beat_last <= word_last;
      beat_fail <= word_fail;
      beat_drop <= word_drop;
      beat_errors <= word_errors;
    end
  end

endmodule
