// Sequence windows and peer verdicts
module tx_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      enabled,
  input  logic [7:0]       limit,
  input  logic [15:0]      restarting,
  input  logic [15:0]      answered,
  input  logic [15:0]      guard_open,
  input  logic [15:0]      numbered,
  input  logic             peer_valid,
  input  logic [3:0]       peer_port,
  input  logic             peer_corrected,
  input  logic             peer_data,
  input  logic [1:0]       peer_kind,
  input  logic [7:0]       peer_seq,
  input  logic             peer_reply,
  input  logic             replay_active,
  input  logic [3:0]       replay_port,
  input  logic [7:0]       replay_position,
  output logic [15:0][7:0] seq_next,
  output logic [15:0][7:0] seq_old,
  output logic [15:0]      full,
  output logic [15:0]      outstanding,
  output logic             arriving_valid,
  output logic [3:0]       arriving_port,
  output logic             event_valid,
  output logic [3:0]       event_port,
  output logic             freed,
  output logic             replay_request,
  output logic             reposition,
  output logic [7:0]       reposition_seq,
  output logic             restart,
  output logic             restart_request,
  output logic             resume,
  output logic             reply_running,
  output logic             answer_end
);

  logic        arriving_corrected;
  logic        arriving_data;
  logic [1:0]  arriving_kind;
  logic [7:0]  arriving_seq;
  logic        arriving_reply;
  logic [7:0]  arriving_old;
  logic [7:0]  arriving_next;
  logic        arriving_numbered;
  logic        stage_valid;
  logic        stage_event;
  logic [3:0]  stage_port;
  logic        stage_corrected;
  logic        stage_data;
  logic [1:0]  stage_kind;
  logic [7:0]  stage_seq;
  logic        stage_reply;
  logic        stage_restarting;
  logic        stage_answered;
  logic        stage_guard_open;
  logic        restart_kind;
  logic        reply;
  logic [7:0]  delta_seq;
  logic [7:0]  delta_next;
  logic [7:0]  delta_position;
  logic [15:0] at_limit;
  logic [15:0] near_limit;
  logic [15:0] numbered_last;
  logic        ack_ok;
  logic        nak_ok;
  logic        replay_hit;
  logic [7:0]  count [16];

  // Take the peer fields into registers first, with the port's numbers. The
  // oldest number cannot move before use, and the next number moves only by
  // the flit numbered in this cycle, which is kept beside it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      arriving_valid <= 1'b0;
    else
      arriving_valid <= peer_valid;
    arriving_port <= peer_port;
    arriving_corrected <= peer_corrected;
    arriving_data <= peer_data;
    arriving_kind <= peer_kind;
    arriving_seq <= peer_seq;
    arriving_reply <= peer_reply;
    arriving_old <= seq_old[peer_port];
    arriving_next <= seq_next[peer_port];
    arriving_numbered <= numbered[peer_port];
  end

  // measure distances from the oldest entry a cycle before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_event <= 1'b0;
    end else begin
      stage_valid <= arriving_valid;
      stage_event <= arriving_valid && arriving_corrected && arriving_kind != 2'd0 && enabled[arriving_port];
    end
    stage_port <= arriving_port;
    stage_corrected <= arriving_corrected;
    stage_data <= arriving_data;
    stage_kind <= arriving_kind;
    stage_seq <= arriving_seq;
    stage_reply <= arriving_reply;
    stage_restarting <= restarting[arriving_port];
    stage_answered <= answered[arriving_port];
    stage_guard_open <= guard_open[arriving_port];
    delta_seq <= arriving_seq - arriving_old;
    delta_next <= arriving_next + 8'(arriving_numbered) - arriving_old;
    delta_position <= replay_position - arriving_old;
  end

  // Apply only the fields of a corrected codeword. The port and restart
  // state were sampled a cycle early, which is safe because two codewords of
  // one port end more than a hundred cycles apart.
  assign event_valid = stage_event;
  assign event_port = stage_port;

  // classify the verdict against the window
  assign ack_ok = event_valid && !stage_restarting && stage_kind == 2'd1 && delta_seq < delta_next;
  assign nak_ok = event_valid && !stage_restarting && stage_kind == 2'd2 && delta_seq <= delta_next;
  assign freed = ack_ok || nak_ok;
  assign replay_hit = replay_active && replay_port == stage_port;
  assign replay_request = nak_ok && !replay_hit && delta_seq != delta_next;
  assign reposition_seq = ack_ok ? stage_seq + 8'd1 : stage_seq;

  // classify the restart fields, ignored by a restarting port until its guard ends
  assign restart_kind = event_valid && stage_kind == 2'd3 && (!stage_restarting || stage_guard_open);
  assign restart_request = restart_kind && !stage_reply;
  assign reply = restart_kind && stage_reply;
  assign restart = restart_request && !stage_restarting && !stage_answered;
  assign resume = reply && stage_restarting;
  assign reply_running = reply && !stage_restarting;

  // end the answered state on data, even uncorrectable, or a corrected non-restart kind
  assign answer_end = stage_valid && (stage_data || (stage_corrected && stage_kind != 2'd3));

  // move a running replay that a verdict overtakes
  assign reposition = replay_hit && ((ack_ok && delta_seq >= delta_position) || (nak_ok && delta_seq != delta_position));

  // update the numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_next <= '0;
      seq_old <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        if ((restart || resume) && stage_port == 4'(p)) begin
          seq_next[p] <= '0;
          seq_old[p] <= '0;
        end else begin
          if (numbered[p])
            seq_next[p] <= seq_next[p] + 8'd1;
          if (freed && stage_port == 4'(p))
            seq_old[p] <= reposition_seq;
        end
      end
    end
  end

  // estimate occupancy a cycle late, corrected for the flit numbered since
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      count[p] = seq_next[p] - seq_old[p];
      outstanding[p] = seq_next[p] != seq_old[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_limit <= '0;
      near_limit <= '0;
      numbered_last <= '0;
    end else begin
      numbered_last <= numbered;
      for (int p = 0; p < 16; p++) begin
        at_limit[p] <= count[p] >= limit;
        near_limit[p] <= count[p] >= limit - 8'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      full[p] = numbered_last[p] ? near_limit[p] : at_limit[p];
    end
  end

endmodule
