// Verdict, peer and event merge
module verdict_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_verdict_valid,
  input  logic [15:0] in_verdict_port,
  input  logic [7:0]  in_verdict_kind,
  input  logic [31:0] in_verdict_seq,
  input  logic [3:0]  in_peer_valid,
  input  logic [15:0] in_peer_port,
  input  logic [3:0]  in_peer_corrected,
  input  logic [3:0]  in_peer_data,
  input  logic [7:0]  in_peer_kind,
  input  logic [31:0] in_peer_seq,
  input  logic [3:0]  in_peer_reply,
  input  logic [3:0]  in_crc_fail,
  input  logic [3:0]  in_uncorrectable,
  input  logic [3:0]  in_corrected_valid,
  input  logic [19:0] in_corrected_count,
  output logic        verdict_valid,
  output logic [3:0]  verdict_port,
  output logic [1:0]  verdict_kind,
  output logic [7:0]  verdict_seq,
  output logic        peer_valid,
  output logic [3:0]  peer_port,
  output logic        peer_corrected,
  output logic        peer_data,
  output logic [1:0]  peer_kind,
  output logic [7:0]  peer_seq,
  output logic        peer_reply,
  output logic        nak_event,
  output logic        crc_fail_event,
  output logic        uncorrectable_event,
  output logic [4:0]  corrected_count
);

  localparam int VERDICT_DEPTH = 4;

  // One channel is served a cycle in turn. A channel raises each kind of
  // item other than verdicts at most once in ten cycles, so such an item
  // waits three cycles at most.
  logic [1:0] turn;
  logic [3:0] serve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign serve = 4'b0001 << turn;

  // Pending items
  logic [3:0] verdict_pending;
  logic [3:0] peer_pending;
  logic [3:0] crc_pending;
  logic [3:0] uncorrectable_pending;
  logic [3:0] corrected_pending;
  logic [3:0] peer_port_held [4];
  logic       peer_corrected_held [4];
  logic       peer_data_held [4];
  logic [1:0] peer_kind_held [4];
  logic [7:0] peer_seq_held [4];
  logic       peer_reply_held [4];
  logic [4:0] corrected_held [4];
  logic       verdict_nak_head [4];
  logic [1:0] verdict_port_head [4];
  logic [7:0] verdict_seq_head [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_pending <= '0;
      crc_pending <= '0;
      uncorrectable_pending <= '0;
      corrected_pending <= '0;
    end else begin
      peer_pending <= (peer_pending & ~serve) | in_peer_valid;
      crc_pending <= (crc_pending & ~serve) | in_crc_fail;
      uncorrectable_pending <= (uncorrectable_pending & ~serve) | in_uncorrectable;
      corrected_pending <= (corrected_pending & ~serve) | in_corrected_valid;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_hold
    always_ff @(posedge clk) begin
      if (in_peer_valid[c]) begin
        peer_port_held[c] <= in_peer_port[4*c +: 4];
        peer_corrected_held[c] <= in_peer_corrected[c];
        peer_data_held[c] <= in_peer_data[c];
        peer_kind_held[c] <= in_peer_kind[2*c +: 2];
        peer_seq_held[c] <= in_peer_seq[8*c +: 8];
        peer_reply_held[c] <= in_peer_reply[c];
      end
      if (in_corrected_valid[c]) begin
        corrected_held[c] <= in_corrected_count[5*c +: 5];
      end
    end

    // Queue the channel's verdicts. A writer drop reaches the lane as a
    // single beat right behind the codeword before it, so a channel can give
    // verdicts in up to five cycles in a row (a codeword, then a dropped one
    // for each port). Four entries hold such a burst, because the channel
    // is served once in every four cycles.
    logic [10:0] verdict_entry [VERDICT_DEPTH];
    logic [1:0]  verdict_write;
    logic [1:0]  verdict_read;
    logic [2:0]  verdict_used;
    logic        verdict_pop;

    assign verdict_pop = serve[c] && verdict_used != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        verdict_write <= '0;
        verdict_read <= '0;
        verdict_used <= '0;
      end else begin
        if (in_verdict_valid[c]) begin
          verdict_write <= verdict_write + 2'd1;
        end
        if (verdict_pop) begin
          verdict_read <= verdict_read + 2'd1;
        end
        verdict_used <= verdict_used + 3'(in_verdict_valid[c]) - 3'(verdict_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (in_verdict_valid[c]) begin
        verdict_entry[verdict_write] <= {in_verdict_kind[2*c +: 2] == 2'd2, in_verdict_port[4*c +: 2],
                                         in_verdict_seq[8*c +: 8]};
      end
    end

    assign verdict_pending[c] = verdict_used != 3'd0;
    assign {verdict_nak_head[c], verdict_port_head[c], verdict_seq_head[c]} = verdict_entry[verdict_read];

    // Flag a lost verdict, from the first reset on, as the writer does
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end else if (reset_seen) begin
        assert (!(in_verdict_valid[c] && verdict_used == 3'(VERDICT_DEPTH) && !verdict_pop));
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      peer_valid <= 1'b0;
      nak_event <= 1'b0;
      crc_fail_event <= 1'b0;
      uncorrectable_event <= 1'b0;
      corrected_count <= '0;
    end else begin
      verdict_valid <= verdict_pending[turn];
      peer_valid <= peer_pending[turn];
      nak_event <= verdict_pending[turn] && verdict_nak_head[turn];
      crc_fail_event <= crc_pending[turn];
      uncorrectable_event <= uncorrectable_pending[turn];
      corrected_count <= corrected_pending[turn] ? corrected_held[turn] : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    verdict_port <= {turn, verdict_port_head[turn]};
    verdict_kind <= verdict_nak_head[turn] ? 2'd2 : 2'd1;
    verdict_seq <= verdict_seq_head[turn];
    peer_port <= peer_port_held[turn];
    peer_corrected <= peer_corrected_held[turn];
    peer_data <= peer_data_held[turn];
    peer_kind <= peer_kind_held[turn];
    peer_seq <= peer_seq_held[turn];
    peer_reply <= peer_reply_held[turn];
  end

endmodule
