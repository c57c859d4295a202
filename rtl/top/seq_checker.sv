// Sequence checker for one channel
module seq_checker #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fec_phase,
  input  logic [19:8] link,
  input  logic        flit_done,
  input  logic [3:0]  flit_index,
  input  logic [7:0]  flit_seq,
  input  logic        check_ok,
  input  logic        check_null,
  input  logic        beat_valid,
  input  logic [1:0]  beat_port,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_fail,
  input  logic        beat_drop,
  input  logic [4:0]  beat_errors,
  input  logic [3:0]  restarting,
  input  logic [3:0]  numbers_reset,
  input  logic        buffer_full,
  output logic        deliver,
  output logic [3:0]  deliver_port,
  output logic [7:0]  deliver_seq,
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
  output logic        crc_fail,
  output logic        uncorrectable,
  output logic        corrected_valid,
  output logic [4:0]  corrected_count
);

  localparam logic [1:0] KIND_ACK = 2'd1;
  localparam logic [1:0] KIND_NAK = 2'd2;

  logic [7:0] expected [4];

  // Codeword state
  logic       cw_null;
  logic       cw_drop;
  logic       cw_fail;
  logic       cw_stopped;
  logic       cw_data;
  logic [1:0] cw_kind;
  logic [7:0] cw_ack_seq;
  logic       cw_reply;

  // Flit decision
  logic [7:0] expected_now;
  logic       equal;
  logic       below;
  logic       above;
  logic       fail_now;
  logic       data_flit;
  logic       drop_now;
  logic       checked;
  logic       wanted;
  logic       stop_now;

  assign expected_now = expected[beat_port];
  assign equal = flit_seq == expected_now;
  assign below = 8'(flit_seq - expected_now) >= 8'd128;
  assign above = !equal && !below;
  assign fail_now = cw_fail || (beat_valid && beat_fail);
  assign data_flit = flit_done && !check_null && !cw_null;

  // The first data flit decides whether the whole codeword is above E
  assign drop_now = (flit_index == 4'd0) ? (data_flit && above) : cw_drop;
  assign checked = data_flit && !drop_now && !below;
  assign wanted = checked && !restarting[beat_port];

  // Pulses that leave the lane are qualified with fec_phase, because on
  // clk_half every lane register holds for two core cycles
  assign deliver = fec_phase && wanted && !cw_stopped && !fail_now && check_ok && !buffer_full;
  assign stop_now = wanted && !deliver;
  assign deliver_port = {2'(CHANNEL), beat_port};
  assign deliver_seq = flit_seq;

  always_ff @(posedge clk) begin
    if (fec_phase && beat_valid && beat_first) begin
      cw_null <= link[18];
      cw_kind <= link[9:8];
      cw_ack_seq <= link[17:10];
      cw_reply <= link[19];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_drop <= 1'b0;
      cw_fail <= 1'b0;
      cw_stopped <= 1'b0;
      cw_data <= 1'b0;
    end else if (fec_phase) begin
      if (beat_valid && beat_first) begin
        cw_drop <= 1'b0;
        cw_fail <= beat_fail;
        cw_stopped <= 1'b0;
        cw_data <= 1'b0;
      end else begin
        if (flit_done) begin
          cw_drop <= drop_now;
          cw_stopped <= cw_stopped || stop_now;
          cw_data <= cw_data || data_flit;
        end
        if (beat_valid && beat_fail) begin
          cw_fail <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_fail <= 1'b0;
    end else begin
      crc_fail <= fec_phase && checked && !check_ok;
    end
  end

  // Codeword end snapshot
  logic       end_valid;
  logic [1:0] end_port;
  logic       end_drop;
  logic       end_fail;
  logic       end_null;
  logic       end_data;
  logic       end_nak;
  logic [1:0] end_kind;
  logic [7:0] end_ack_seq;
  logic       end_reply;
  logic [4:0] end_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else if (fec_phase) begin
      end_valid <= beat_valid && beat_last;
    end
  end

  // A beat that is both first and last (a writer drop) sees no state of
  // the codeword before it
  always_ff @(posedge clk) begin
    if (fec_phase && beat_valid && beat_last) begin
      end_port <= beat_port;
      end_drop <= beat_drop;
      end_fail <= beat_first ? beat_fail : fail_now;
      end_null <= beat_first ? link[18] : cw_null;
      end_data <= !beat_first && (cw_data || data_flit);
      end_nak <= !beat_first && ((flit_done ? drop_now : cw_drop) || cw_stopped || stop_now);
      end_kind <= beat_first ? link[9:8] : cw_kind;
      end_ack_seq <= beat_first ? link[17:10] : cw_ack_seq;
      end_reply <= beat_first ? link[19] : cw_reply;
      end_errors <= beat_errors;
    end
  end

  // Verdict and peer fields
  logic [7:0] expected_end;
  logic       end_restarting;
  logic       end_step;
  logic       owes;
  logic       refuse;
  logic       corrected;

  assign end_step = fec_phase && end_valid;
  assign expected_end = expected[end_port];
  assign end_restarting = restarting[end_port];
  assign refuse = end_drop || end_fail || end_nak;
  assign owes = end_drop || end_fail || (!end_null && end_data);
  assign corrected = !end_drop && !end_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      peer_valid <= 1'b0;
      uncorrectable <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      verdict_valid <= end_step && owes && !end_restarting;
      peer_valid <= end_step && !end_drop;
      uncorrectable <= end_step && end_fail && !end_drop;
      corrected_valid <= end_step && corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (end_step) begin
      verdict_port <= {2'(CHANNEL), end_port};
      verdict_kind <= refuse ? KIND_NAK : KIND_ACK;
      verdict_seq <= refuse ? expected_end : expected_end - 8'd1;
      peer_port <= {2'(CHANNEL), end_port};
      peer_corrected <= corrected;
      peer_data <= end_data;
      peer_kind <= end_kind;
      peer_seq <= end_ack_seq;
      peer_reply <= end_reply;
      corrected_count <= end_errors;
    end
  end

  // Expected numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        expected[p] <= '0;
      end
    end else begin
      if (deliver) begin
        expected[beat_port] <= flit_seq + 8'd1;
      end

      // Take the transmit side's reset in any core cycle, because its pulse
      // is not aligned to fec_phase
      for (int p = 0; p < 4; p++) begin
        if (numbers_reset[p]) begin
          expected[p] <= '0;
        end
      end
    end
  end

endmodule
