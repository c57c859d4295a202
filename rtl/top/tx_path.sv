// Transmit path
module tx_path (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [15:0]  port_enable,
  input  logic [15:0]  retry_timeout,
  input  logic [15:0]  group_wait,
  input  logic         txi_valid,
  output logic         txi_ready,
  input  logic [511:0] txi_data,
  input  logic [3:0]   txi_port,
  output logic         txo_valid,
  input  logic         txo_ready,
  output logic [511:0] txo_data,
  output logic [3:0]   txo_port,
  output logic         txo_first,
  output logic [19:0]  txo_link,
  input  logic         verdict_valid,
  input  logic [3:0]   verdict_port,
  input  logic [1:0]   verdict_kind,
  input  logic [7:0]   verdict_seq,
  input  logic         peer_valid,
  input  logic [3:0]   peer_port,
  input  logic         peer_corrected,
  input  logic         peer_data,
  input  logic [1:0]   peer_kind,
  input  logic [7:0]   peer_seq,
  input  logic         peer_reply,
  output logic [15:0]  port_restarting,
  output logic [15:0]  numbers_reset,
  output logic         replay_event,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [511:0] ram_wdata,
  input  logic [511:0] ram_rdata
);

  localparam logic [511:0] NULL_FLIT = {16'h3624, 496'd0};

  // partition
  logic [15:0]      enabled;
  logic [15:0][7:0] base;
  logic [7:0]       mask;
  logic [7:0]       limit;

  // windows and verdicts
  logic [15:0][7:0] seq_next;
  logic [15:0][7:0] seq_old;
  logic [15:0]      full;
  logic [15:0]      outstanding;
  logic             arriving_valid;
  logic [3:0]       arriving_port;
  logic             event_valid;
  logic [3:0]       event_port;
  logic             freed;
  logic             replay_request;
  logic             reposition;
  logic [7:0]       reposition_seq;
  logic             restart;
  logic             restart_request;
  logic             resume;
  logic             reply_running;
  logic             answer_end;

  // port state
  logic [15:0][3:0] group_count;
  logic [15:0]      closing;
  logic [15:0][1:0] owed_kind;
  logic [15:0][7:0] owed_seq;
  logic [15:0]      owed_nak;
  logic [7:0]       reply_ack_seq;
  logic [15:0]      reply_owed;
  logic [15:0]      restarting;
  logic [15:0]      answered;
  logic [15:0]      request_due;
  logic [15:0]      fence;
  logic [3:0]       fence_count;
  logic [15:0]      replay_pending;
  logic [15:0]      data_ok;

  // timers
  logic [15:0] group_start;
  logic [15:0] retry_clear;
  logic [15:0] group_expired;
  logic [15:0] retry_expired;
  logic [15:0] guard_open;

  // replay engine
  logic       replay_active;
  logic [3:0] replay_port;
  logic [7:0] replay_position;
  logic       replay_load;
  logic [7:0] replay_seq;
  logic       replay_issue;
  logic [7:0] replay_addr;
  logic       replay_hold;
  logic       replay_paused;
  logic       replay_abort;
  logic       replay_start;

  // background work
  logic [15:0] need_close;
  logic [15:0] need_codeword;
  logic [15:0] need_replay;
  logic [15:0] data_waiting;
  logic [15:0] request;
  logic        select_valid;
  logic [3:0]  select_port;
  logic        select_guard;
  logic        codeword_valid;
  logic        background_close;
  logic        background_codeword;
  logic        background_want;
  logic        background_slot;

  // arrival register and new flits
  logic         accept;
  logic         arrive_valid;
  logic [511:0] arrive_data;
  logic [3:0]   arrive_port;
  logic         input_valid;
  logic         input_valid_next;
  logic         candidate;
  logic [15:0]  port_ok;
  logic         new_fire;
  logic         drop;
  logic [7:0]   write_addr;

  // output slot and skid register
  logic         slot_free;
  logic         output_free;
  logic         launch;
  logic         launch_null;
  logic [3:0]   launch_port;
  logic         launch_first;
  logic [19:0]  launch_link;
  logic [7:0]   launch_seq;
  logic [7:0]   launch_addr;
  logic         txo_skid_valid;
  logic         txo_skid_null;
  logic [3:0]   txo_skid_port;
  logic         txo_skid_first;
  logic [19:0]  txo_skid_link;
  logic [7:0]   txo_skid_seq;
  logic [7:0]   txo_skid_addr;
  logic         txo_skid_read;
  logic         txo_skid_ready;
  logic         skid_go;
  logic         skid_read_next;
  logic         from_ram;
  logic         from_null;
  logic [7:0]   ram_seq;
  logic [15:0] fire_other;
  logic [15:0] fire_new;
  logic [15:0] fire;
  logic [15:0] codeword_start;
  logic [15:0] restart_codeword;
  logic [15:0] reply_codeword;
  logic [15:0] port_answer_end;
  logic [15:0] port_restart;
  logic [15:0] verdict_used;
  logic [15:0] group_close_event;
  logic [15:0] retry_event;
  logic [15:0] port_event;
  logic [15:0] set_close;
  logic [15:0] closing_next;
  logic [15:0] restarting_next;
  logic [15:0] answered_next;
  logic [15:0] reply_owed_next;
  logic [15:0] replay_pending_next;
  logic [15:0] replaying;
  logic [19:0] replay_link;
  logic [19:0] codeword_link;
  logic [19:0] new_link;
  logic [1:0]  codeword_kind;
  logic [7:0]  codeword_seq;
  logic        verdict_taken;

  tx_partition u_partition (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .port_enable (port_enable),
    .enabled     (enabled),
    .base        (base),
    .mask        (mask),
    .limit       (limit)
  );

  tx_window u_window (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .enabled         (enabled),
    .limit           (limit),
    .restarting      (restarting),
    .answered        (answered),
    .guard_open      (guard_open),
    .numbered        (fire_new),
    .peer_valid      (peer_valid),
    .peer_port       (peer_port),
    .peer_corrected  (peer_corrected),
    .peer_data       (peer_data),
    .peer_kind       (peer_kind),
    .peer_seq        (peer_seq),
    .peer_reply      (peer_reply),
    .replay_active   (replay_active),
    .replay_port     (replay_port),
    .replay_position (replay_position),
    .seq_next        (seq_next),
    .seq_old         (seq_old),
    .full            (full),
    .outstanding     (outstanding),
    .arriving_valid  (arriving_valid),
    .arriving_port   (arriving_port),
    .event_valid     (event_valid),
    .event_port      (event_port),
    .freed           (freed),
    .replay_request  (replay_request),
    .reposition      (reposition),
    .reposition_seq  (reposition_seq),
    .restart         (restart),
    .restart_request (restart_request),
    .resume          (resume),
    .reply_running   (reply_running),
    .answer_end      (answer_end)
  );

  tx_timers u_timers (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .retry_timeout (retry_timeout),
    .group_wait    (group_wait),
    .group_start   (group_start),
    .retry_clear   (retry_clear),
    .group_expired (group_expired),
    .retry_expired (retry_expired)
  );

  tx_arbiter u_arbiter (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .request     (request),
    .grant_valid (select_valid),
    .grant_port  (select_port)
  );

  tx_replay u_replay (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .start          (replay_start),
    .start_port     (select_port),
    .start_base     (base[select_port]),
    .start_seq      (seq_old[select_port]),
    .start_end      (seq_next[select_port]),
    .mask           (mask),
    .slot_free      (slot_free),
    .hold           (replay_hold),
    .paused         (replay_paused),
    .reposition     (reposition),
    .reposition_seq (reposition_seq),
    .abort          (replay_abort),
    .active         (replay_active),
    .port           (replay_port),
    .position       (replay_position),
    .load           (replay_load),
    .load_seq       (replay_seq),
    .issue          (replay_issue),
    .issue_addr     (replay_addr),
    .started        (replay_event)
  );

  assign port_restarting = restarting;

  // decode this cycle's events by port
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      port_event[p] = event_valid && event_port == 4'(p);
      port_restart[p] = port_event[p] && restart;
      port_answer_end[p] = answer_end && event_port == 4'(p);
      replaying[p] = replay_active && replay_port == 4'(p);
      group_close_event[p] = group_expired[p] && group_count[p] != 4'd0 && !closing[p];
      retry_event[p] = enabled[p] && retry_expired[p] && outstanding[p] && !replay_pending[p] && !replaying[p] && !restarting[p];
    end
  end

  // hold the replay while its port's group closes, a verdict for it lands or the skid register reads
  assign replay_hold = (event_valid && event_port == replay_port) || txo_skid_valid;
  assign replay_paused = closing[replay_port];
  assign replay_abort = restart && replaying[event_port];

  // collect background work by port
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      restart_codeword[p] = reply_owed[p] || ((restarting[p] || answered[p]) && request_due[p]);
      reply_codeword[p] = reply_owed[p] || (!restarting[p] && answered[p] && request_due[p]);
      data_waiting[p] = candidate && arrive_port == 4'(p) && data_ok[p] && !full[p];
      need_close[p] = closing[p];
      need_codeword[p] = enabled[p] && group_count[p] == 4'd0 && !replay_pending[p] && !replaying[p]
                         && (restart_codeword[p] || (!restarting[p] && owed_kind[p] != 2'd0));
      need_replay[p] = enabled[p] && group_count[p] == 4'd0 && replay_pending[p] && !replay_active && !restarting[p];
      request[p] = need_close[p] || need_replay[p] || (need_codeword[p] && !data_waiting[p]);
    end
  end

  // Recheck last cycle's choice against the state now. A flit of the chosen
  // port in the arrival register was accepted too late to withdraw the request,
  // so it takes the slot and carries the owed verdict instead of a null codeword.
  assign select_guard = (arriving_valid && arriving_port == select_port)
                        || (event_valid && event_port == select_port)
                        || (arrive_valid && arrive_port == select_port);
  assign codeword_valid = need_codeword[select_port];
  assign background_close = select_valid && need_close[select_port];
  assign background_codeword = select_valid && !need_close[select_port] && codeword_valid && !select_guard;
  assign background_want = (background_close || background_codeword) && slot_free;
  assign background_slot = background_want && !replay_load;
  assign replay_start = select_valid && !need_close[select_port] && !codeword_valid && need_replay[select_port] && !select_guard;

  // Keep every accepted flit in the arrival register at the east edge until
  // it leaves, because the transmit flits cross the die from txi to txo.
  // The data is loaded in every cycle that the register is empty, so that
  // neither txi_valid nor the txi_ready output drives the wide enable.
  assign accept = txi_valid && txi_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!candidate)
      arrive_data <= txi_data;
    if (accept)
      arrive_port <= txi_port;
  end

  // decide whether the held flit leaves
  assign candidate = arrive_valid || input_valid;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      port_ok[p] = data_ok[p] && !full[p] && !group_close_event[p] && !retry_event[p] && !port_event[p];
    end
  end

  assign drop = candidate && !enabled[arrive_port];
  // Leave the replay load out of this term, because an active replay already
  // holds new flits back and the load is on the longest path.
  assign new_fire = candidate && port_ok[arrive_port] && slot_free && !background_want && !replay_active;
  assign input_valid_next = candidate && !new_fire && !drop;

  // Take no flit at all while any port restarts, because txi_ready cannot
  // depend on txi_port and a restarting port accepts no flit.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      txi_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      txi_ready <= !input_valid_next && !accept && !replay_active && !replay_start && restarting_next == '0;
    end
  end

  // decode the flits that take the slot
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      fire_other[p] = (replay_load && replay_port == 4'(p)) || (background_slot && select_port == 4'(p));
      fire_new[p] = new_fire && arrive_port == 4'(p);
      fire[p] = fire_other[p] || fire_new[p];
      group_start[p] = fire[p] && group_count[p] == 4'd0;
      codeword_start[p] = background_slot && background_codeword && select_port == 4'(p);
      verdict_used[p] = group_start[p] && !(codeword_start[p] && restart_codeword[p]);
    end
  end

  // build the link words of the three sources
  assign replay_link = {2'b00, owed_seq[replay_port], owed_kind[replay_port], replay_seq};
  assign new_link = {2'b00, owed_seq[arrive_port], owed_kind[arrive_port], seq_next[arrive_port]};

  always_comb begin
    if (restart_codeword[select_port]) begin
      codeword_kind = 2'd3;
      codeword_seq = 8'd0;
    end else begin
      codeword_kind = owed_kind[select_port];
      codeword_seq = owed_seq[select_port];
    end
  end

  assign codeword_link = {reply_codeword[select_port], 1'b1, codeword_seq, codeword_kind, seq_next[select_port]};

  // select the flit that takes the slot
  assign launch = replay_load || background_slot || new_fire;
  assign launch_null = background_slot;
  assign write_addr = base[arrive_port] | (seq_next[arrive_port] & mask);

  always_comb begin
    if (replay_load) begin
      launch_port = replay_port;
      launch_first = group_count[replay_port] == 4'd0;
      launch_link = group_count[replay_port] == 4'd0 ? replay_link : 20'd0;
    end else if (background_slot) begin
      launch_port = select_port;
      launch_first = background_codeword;
      launch_link = background_codeword ? codeword_link : 20'd0;
    end else begin
      launch_port = arrive_port;
      launch_first = new_fire && group_count[arrive_port] == 4'd0;
      launch_link = group_count[arrive_port] == 4'd0 ? new_link : 20'd0;
    end
  end

  // locate the flit in the replay buffer, for a read back
  always_comb begin
    if (replay_load) begin
      launch_seq = replay_seq;
      launch_addr = base[replay_port] | (replay_seq & mask);
    end else begin
      launch_seq = seq_next[arrive_port];
      launch_addr = write_addr;
    end
  end

  // The slot logic sees only the skid register, never txo_ready, because
  // txo_ready arrives late at the west edge. A flit launched while the
  // output register is held waits in the skid register without its data.
  // The skid register reads the data back from the replay buffer, where a
  // new flit was written a cycle after its launch, and the replay reads
  // hold off meanwhile. A null flit needs no read.
  assign slot_free = !txo_skid_valid;
  assign output_free = !txo_valid || txo_ready;
  assign skid_go = txo_skid_valid && (txo_skid_null || txo_skid_ready);
  assign skid_read_next = txo_skid_valid && !txo_skid_null;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      txo_skid_valid <= 1'b0;
      txo_skid_first <= 1'b0;
      txo_skid_read <= 1'b0;
      txo_skid_ready <= 1'b0;
    end else begin
      if (txo_skid_valid)
        txo_skid_valid <= !(output_free && skid_go);
      else
        txo_skid_valid <= launch && !output_free;
      if (!txo_skid_valid)
        txo_skid_first <= launch_first;
      txo_skid_read <= skid_read_next;
      txo_skid_ready <= txo_skid_read && txo_skid_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!txo_skid_valid) begin
      txo_skid_null <= launch_null;
      txo_skid_port <= launch_port;
      txo_skid_link <= launch_link;
      txo_skid_seq <= launch_seq;
      txo_skid_addr <= launch_addr;
    end
  end

  // load the output register from the skid register first
  assign from_ram = txo_skid_valid ? !txo_skid_null : replay_load;
  assign from_null = txo_skid_valid ? txo_skid_null : background_slot;
  assign ram_seq = txo_skid_valid ? txo_skid_seq : replay_seq;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      txo_valid <= 1'b0;
      txo_first <= 1'b0;
    end else if (output_free) begin
      txo_valid <= skid_go || (!txo_skid_valid && launch);
      txo_first <= txo_skid_valid ? txo_skid_first : launch_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      if (txo_skid_valid) begin
        txo_port <= txo_skid_port;
        txo_link <= txo_skid_link;
      end else begin
        txo_port <= launch_port;
        txo_link <= launch_link;
      end
      if (from_ram)
        txo_data <= {ram_rdata[511:504], ram_rdata[503:496] ^ ram_seq, ram_rdata[495:0]};
      else if (from_null)
        txo_data <= NULL_FLIT;
      else
        txo_data <= {arrive_data[511:504], arrive_data[503:496] ^ seq_next[arrive_port], arrive_data[495:0]};
    end
  end

  // Write a new flit from the arrival register a cycle after its launch,
  // because the next accepted flit replaces it at the end of that cycle at
  // the earliest. The data crosses the die to the replay buffer as wires.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= new_fire || replay_issue || skid_read_next;
      ram_we <= new_fire;
    end
  end

  always_ff @(posedge clk_core) begin
    if (txo_skid_valid)
      ram_addr <= txo_skid_addr;
    else if (replay_active)
      ram_addr <= replay_addr;
    else
      ram_addr <= write_addr;
  end

  assign ram_wdata = arrive_data;

  // compute the next port flags
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      set_close[p] = group_count[p] != 4'd0
                     && (group_close_event[p] || retry_event[p] || (port_event[p] && replay_request) || port_restart[p]
                         || (reposition && replay_port == 4'(p)));
      closing_next[p] = ((closing[p] || set_close[p]) && !(fire_other[p] && group_count[p] == 4'd9)) || codeword_start[p];
      restarting_next[p] = restarting[p] && !(port_event[p] && resume);
      answered_next[p] = (port_event[p] && restart_request) || (answered[p] && !port_answer_end[p]);
      reply_owed_next[p] = (port_event[p] && restart_request) || (reply_owed[p] && !codeword_start[p]);
      replay_pending_next[p] = !port_restart[p]
                               && ((port_event[p] && replay_request) || retry_event[p]
                                   || (replay_pending[p] && !(replay_start && select_port == 4'(p))));
    end
  end

  // Take E - 1 of the port whose fields arrive, for a reply to a running
  // port. A verdict between this cycle and the reply's makes it unused.
  always_ff @(posedge clk_core) begin
    if (owed_nak[arriving_port])
      reply_ack_seq <= owed_seq[arriving_port] - 8'd1;
    else
      reply_ack_seq <= owed_seq[arriving_port];
  end

  // Ignore verdicts of a port for a while after its numbers reset, because
  // a dropped codeword that ended just after the request was judged against
  // the old expected number.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fence <= '0;
      fence_count <= '0;
    end else if (port_restart != '0) begin
      fence <= fence | port_restart;
      fence_count <= 4'd15;
    end else if (fence_count != 4'd0) begin
      fence_count <= fence_count - 4'd1;
    end else begin
      fence <= '0;
    end
  end

  assign verdict_taken = verdict_valid && !fence[verdict_port];

  // update the port state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_count <= '0;
      closing <= '0;
      owed_kind <= '0;
      owed_seq <= '1;
      owed_nak <= '0;
      reply_owed <= '0;
      restarting <= port_enable;
      answered <= '0;
      request_due <= port_enable;
      replay_pending <= '0;
      data_ok <= '0;
      numbers_reset <= '0;
    end else begin
      closing <= closing_next;
      restarting <= restarting_next;
      answered <= answered_next;
      reply_owed <= reply_owed_next;
      replay_pending <= replay_pending_next;
      for (int p = 0; p < 16; p++) begin
        // count the group position
        if (fire[p]) begin
          if (group_count[p] == 4'd9)
            group_count[p] <= '0;
          else
            group_count[p] <= group_count[p] + 4'd1;
        end

        // keep the verdict owed to the peer and the last one given
        if (port_restart[p]) begin
          owed_kind[p] <= 2'd0;
          owed_seq[p] <= 8'hFF;
          owed_nak[p] <= 1'b0;
        end else if (verdict_taken && verdict_port == 4'(p)) begin
          owed_kind[p] <= verdict_kind;
          owed_seq[p] <= verdict_seq;
          owed_nak[p] <= verdict_kind == 2'd2;
        end else if (port_event[p] && resume) begin
          owed_kind[p] <= 2'd1;
          owed_seq[p] <= 8'hFF;
          owed_nak[p] <= 1'b0;
        end else if (port_event[p] && reply_running && owed_kind[p] == 2'd0) begin
          owed_kind[p] <= 2'd1;
          owed_seq[p] <= reply_ack_seq;
          owed_nak[p] <= 1'b0;
        end else if (verdict_used[p]) begin
          owed_kind[p] <= 2'd0;
        end

        // ask for a restart, or repeat the answer, every group wait
        if (!(restarting_next[p] || answered_next[p]) || codeword_start[p])
          request_due[p] <= 1'b0;
        else if (group_expired[p] && group_count[p] == 4'd0)
          request_due[p] <= 1'b1;

        data_ok[p] <= enabled[p] && !restarting_next[p] && !answered_next[p] && !reply_owed_next[p]
                      && !replay_pending_next[p] && !closing_next[p];
        numbers_reset[p] <= port_event[p] && (restart || resume);
      end
    end
  end

  // Keep the retry timer running from reset while a port restarts, so that
  // its expiry ends the guard against answers from before the reset.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      retry_clear[p] = !restarting[p]
                       && (!enabled[p] || !outstanding[p] || replay_pending[p] || replaying[p]
                           || retry_event[p] || (port_event[p] && (freed || restart)));
      guard_open[p] = retry_expired[p];
    end
  end

endmodule
