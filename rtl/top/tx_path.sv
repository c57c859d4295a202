// Transmit path
module tx_path (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         west_rst_n,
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

  localparam int QUEUE_DEPTH = 5;

  // partition
  logic             rst_east_n;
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
  logic [15:0] quiet;

  // replay engine
  logic       replay_active;
  logic [3:0] replay_port;
  logic [7:0] replay_position;
  logic       replay_load;
  logic [7:0] replay_seq;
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

  // launch record, transport stage and credits
  logic         slot_free;
  logic         launch;
  logic         launch_null;
  logic [3:0]   launch_port;
  logic         launch_first;
  logic [7:0]   launch_seq;
  logic [7:0]   launch_addr;
  logic         record_valid;
  logic         record_null;
  logic         record_write;
  logic [3:0]   record_port;
  logic         record_first;
  logic [9:0]   record_data_link;
  logic [10:0]  record_codeword_link;
  logic [7:0]   record_seq;
  logic [7:0]   record_addr;
  logic         transport_valid;
  logic         transport_null;
  logic         transport_write;
  logic [3:0]   transport_port;
  logic         transport_first;
  logic [10:0]  transport_link;
  logic [7:0]   transport_seq;
  logic [7:0]   transport_addr;
  logic [511:0] transport_data;
  logic         transport_credit;
  logic         west_credit;
  logic [2:0]   credits;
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
  logic [3:0]  data_port;
  logic [9:0]  data_link;
  logic [10:0] codeword_link;
  logic [1:0]  codeword_kind;
  logic [7:0]  codeword_seq;
  logic        verdict_taken;

  tx_partition u_partition (
    .clk         (clk_core),
    .rst_n       (rst_east_n),
    .port_enable (port_enable),
    .enabled     (enabled),
    .base        (base),
    .mask        (mask),
    .limit       (limit)
  );

  tx_window u_window (
    .clk             (clk_core),
    .rst_n           (rst_east_n),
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
    .rst_n         (rst_east_n),
    .retry_timeout (retry_timeout),
    .group_wait    (group_wait),
    .group_start   (group_start),
    .retry_clear   (retry_clear),
    .numbered      (fire_new),
    .group_expired (group_expired),
    .retry_expired (retry_expired),
    .quiet         (quiet)
  );

  tx_arbiter u_arbiter (
    .clk         (clk_core),
    .rst_n       (rst_east_n),
    .request     (request),
    .grant_valid (select_valid),
    .grant_port  (select_port)
  );

  tx_replay u_replay (
    .clk            (clk_core),
    .rst_n          (rst_east_n),
    .start          (replay_start),
    .start_port     (select_port),
    .start_base     (base[select_port]),
    .start_seq      (seq_old[select_port]),
    .start_end      (seq_next[select_port]),
    .start_waiting  (outstanding[select_port]),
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
    .load_addr      (replay_addr),
    .started        (replay_event)
  );

  assign port_restarting = restarting;

  // Give the transmit control a copy of the reset a cycle later, so that the
  // core reset tree has one load here instead of a thousand. The ports keep
  // the reset itself, because they must be low in its first cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      rst_east_n <= 1'b0;
    else
      rst_east_n <= 1'b1;
  end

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

  // hold the replay while its port's group closes or a verdict for it lands
  assign replay_hold = event_valid && event_port == replay_port;
  assign replay_paused = closing[replay_port];
  assign replay_abort = restart && replaying[event_port];

  // Collect background work by port. An owed verdict waits while its port
  // is still taking new flits, so that it rides the next data group rather
  // than ten null flits.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      restart_codeword[p] = reply_owed[p] || ((restarting[p] || answered[p]) && request_due[p]);
      reply_codeword[p] = reply_owed[p] || (!restarting[p] && answered[p] && request_due[p]);
      data_waiting[p] = candidate && arrive_port == 4'(p) && data_ok[p] && !full[p];
      need_close[p] = closing[p];
      need_codeword[p] = enabled[p] && group_count[p] == 4'd0 && !replay_pending[p] && !replaying[p]
                         && (restart_codeword[p] || (!restarting[p] && owed_kind[p] != 2'd0 && quiet[p]));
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
  // it launches, because the transmit control sits beside txi at the east end.
  // The data is loaded in every cycle that the register is empty, so that
  // neither txi_valid nor the txi_ready output drives the wide enable.
  assign accept = txi_valid && txi_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_east_n) begin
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
    if (!rst_n)
      txi_ready <= 1'b0;
    else
      txi_ready <= !input_valid_next && !accept && !replay_active && !replay_start && restarting_next == '0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_east_n)
      input_valid <= 1'b0;
    else
      input_valid <= input_valid_next;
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

  // Build the link words of data and null codewords apart. The launch
  // decision picks one of them only in the transport stage, because it is
  // too late for a multiplexer in front of the launch record.
  assign data_port = replay_active ? replay_port : arrive_port;
  assign data_link = {owed_seq[data_port], owed_kind[data_port]};

  always_comb begin
    if (restart_codeword[select_port]) begin
      codeword_kind = 2'd3;
      codeword_seq = 8'd0;
    end else begin
      codeword_kind = owed_kind[select_port];
      codeword_seq = owed_seq[select_port];
    end
  end

  assign codeword_link = {reply_codeword[select_port], codeword_seq, codeword_kind};

  // select the flit that takes the slot
  assign launch = replay_load || background_slot || new_fire;
  assign launch_null = background_slot;
  assign write_addr = base[arrive_port] | (seq_next[arrive_port] & mask);

  // Send the link word without first_seq and the null bit, which the west
  // end rebuilds from the record's number and kind. A null record carries
  // its port's next number for that.
  always_comb begin
    if (replay_load) begin
      launch_port = replay_port;
      launch_first = group_count[replay_port] == 4'd0;
      launch_seq = replay_seq;
    end else if (background_slot) begin
      launch_port = select_port;
      launch_first = background_codeword;
      launch_seq = seq_next[select_port];
    end else begin
      launch_port = arrive_port;
      launch_first = new_fire && group_count[arrive_port] == 4'd0;
      launch_seq = seq_next[arrive_port];
    end
  end

  // locate the flit in the replay buffer, for a read back
  assign launch_addr = replay_active ? replay_addr : write_addr;

  // Count the free entries of the output queue at the west end. A credit
  // comes back through the transport stage when a record leaves on txo, so
  // nothing here waits on txo_ready. The count takes a launch from the
  // launch record a cycle late, because the launch itself is late.
  assign slot_free = credits > 3'd1 || (credits == 3'd1 && !record_valid);

  always_ff @(posedge clk_core) begin
    if (!rst_east_n)
      credits <= 3'(QUEUE_DEPTH);
    else
      credits <= credits + 3'(transport_credit) - 3'(record_valid);
  end

  // register the launch at the east end
  always_ff @(posedge clk_core) begin
    if (!rst_east_n)
      record_valid <= 1'b0;
    else
      record_valid <= launch;
    record_null <= launch_null;
    record_write <= new_fire;
    record_port <= launch_port;
    record_first <= launch_first;
    record_data_link <= data_link;
    record_codeword_link <= codeword_link;
    record_seq <= launch_seq;
    record_addr <= launch_addr;
  end

  // Copy the arrival register into the transport register in every cycle.
  // A launched flit is still held there in the cycle after its launch,
  // because txi_ready is low in the cycle after each acceptance.
  always_ff @(posedge clk_core) begin
    if (!rst_east_n) begin
      transport_valid <= 1'b0;
      transport_credit <= 1'b0;
    end else begin
      transport_valid <= record_valid;
      transport_credit <= west_credit;
    end
    transport_null <= record_null;
    transport_write <= record_write;
    transport_port <= record_port;
    transport_first <= record_first;
    transport_link <= record_null ? record_codeword_link : {1'b0, record_data_link};
    transport_seq <= record_seq;
    transport_addr <= record_addr;
    transport_data <= arrive_data;
  end

  tx_west #(
    .DEPTH (QUEUE_DEPTH)
  ) u_west (
    .clk          (clk_core),
    .rst_n        (west_rst_n),
    .record_valid (transport_valid),
    .record_null  (transport_null),
    .record_write (transport_write),
    .record_port  (transport_port),
    .record_first (transport_first),
    .record_link  (transport_link),
    .record_seq   (transport_seq),
    .record_addr  (transport_addr),
    .record_data  (transport_data),
    .txo_valid    (txo_valid),
    .txo_ready    (txo_ready),
    .txo_data     (txo_data),
    .txo_port     (txo_port),
    .txo_first    (txo_first),
    .txo_link     (txo_link),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_rdata    (ram_rdata),
    .credit       (west_credit)
  );

  assign ram_wdata = transport_data;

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
    if (!rst_east_n) begin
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
    if (!rst_east_n) begin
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
