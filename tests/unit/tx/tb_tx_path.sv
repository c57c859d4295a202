// Transmit path unit testbench
`timescale 1ns / 1ps

module tb_tx_path;

  localparam logic [511:0] NULL_FLIT = {16'h3624, 496'd0};

  typedef struct {
    longint      cycle;
    bit          first;
    bit          is_null;
    int          seq;
    logic [19:0] link;
  } flit_event_t;

  typedef struct {
    longint due;
    int     port;
    int     kind;
    int     seq;
    bit     reply;
    bit     corrected;
    bit     data;
  } peer_event_t;

  typedef struct {
    int           port;
    logic [511:0] data;
  } offer_t;

  // clock, reset and settings
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  port_enable = 16'hFFFF;
  logic [15:0]  retry_timeout = 16'd4096;
  logic [15:0]  group_wait = 16'd512;

  // transmit flits
  logic         txi_valid = 1'b0;
  logic         txi_ready;
  logic [511:0] txi_data = '0;
  logic [3:0]   txi_port = '0;
  logic         txo_valid;
  logic         txo_ready = 1'b1;
  logic [511:0] txo_data;
  logic [3:0]   txo_port;
  logic         txo_first;
  logic [19:0]  txo_link;

  // verdicts and peer link words
  logic         verdict_valid = 1'b0;
  logic [3:0]   verdict_port = '0;
  logic [1:0]   verdict_kind = '0;
  logic [7:0]   verdict_seq = '0;
  logic         peer_valid = 1'b0;
  logic [3:0]   peer_port = '0;
  logic         peer_corrected = 1'b0;
  logic         peer_data = 1'b0;
  logic [1:0]   peer_kind = '0;
  logic [7:0]   peer_seq = '0;
  logic         peer_reply = 1'b0;
  logic [15:0]  port_restarting;
  logic [15:0]  numbers_reset;
  logic         replay_event;

  // replay buffer
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [511:0] ram_wdata;
  logic [511:0] ram_rdata;

  always #0.4705 clk = ~clk;

  tx_path dut (
    .clk_core        (clk),
    .rst_n           (rst_n),
    .west_rst_n      (rst_n),
    .port_enable     (port_enable),
    .retry_timeout   (retry_timeout),
    .group_wait      (group_wait),
    .txi_valid       (txi_valid),
    .txi_ready       (txi_ready),
    .txi_data        (txi_data),
    .txi_port        (txi_port),
    .txo_valid       (txo_valid),
    .txo_ready       (txo_ready),
    .txo_data        (txo_data),
    .txo_port        (txo_port),
    .txo_first       (txo_first),
    .txo_link        (txo_link),
    .verdict_valid   (verdict_valid),
    .verdict_port    (verdict_port),
    .verdict_kind    (verdict_kind),
    .verdict_seq     (verdict_seq),
    .peer_valid      (peer_valid),
    .peer_port       (peer_port),
    .peer_corrected  (peer_corrected),
    .peer_data       (peer_data),
    .peer_kind       (peer_kind),
    .peer_seq        (peer_seq),
    .peer_reply      (peer_reply),
    .port_restarting (port_restarting),
    .numbers_reset   (numbers_reset),
    .replay_event    (replay_event),
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_rdata       (ram_rdata)
  );

  tb_replay_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // testbench state
  string        test_name;
  bit           fault;
  bit           stall;
  int           errors = 0;
  longint       cycle = 0;
  logic [15:0]  enabled = '0;
  logic [511:0] sent [16][256];
  longint       accept_cycle [16][256];
  int           core_seq [16];
  offer_t       offers [$];
  flit_event_t  log_q [16][$];
  int           group_pos [16];
  bit           group_null [16];
  bit           group_filled [16];
  int           group_first [16];
  int           group_data [16];
  bit           group_gap [16];
  int           data_seen [16];
  int           highest [16];
  longint       new_count [16];
  int           replays = 0;
  int           repositions = 0;
  int           flushes = 0;
  int           corrupt_flit = -1;
  bit           accepted_last = 1'b0;
  bit           hold_output = 1'b0;
  int           release_every = 0;
  bit           allow_stale = 1'b0;
  int           stale_flits = 0;

  // one replay record followed through the output queue
  bit           watch = 1'b0;
  int           watch_port;
  int           watch_seq;
  int           watch_slot;
  bit           watch_queued = 1'b0;
  longint       queued_cycle;
  longint       leave_cycle;
  longint       ack_cycle;
  bit           ack_while_queued;
  longint       slot_cycle;
  int           slot_seq;
  bit           first_seen;
  longint       first_cycle;
  int           first_seq;
  logic [511:0] first_data;

  // peer model
  bit           auto_ack = 1'b1;
  bit           auto_restart = 1'b1;
  int           round_trip = 50;
  int           expected [16];
  int           drop_ack_seq = -1;
  int           mute_port = -1;
  peer_event_t  peer_q [$];
  int           drop_percent = 0;
  int           lose_percent = 0;
  bit           group_drop [16];
  longint       accepted [16];
  longint       delivered [16];
  longint       last_ack_cycle [16];
  int           peer_acked [16];
  int           resets_seen [16];
  longint       reset_cycle;

  // replay buffer writes
  int           write_count = 0;
  bit           written [256];
  int           write_low = 256;
  int           write_high = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // record a failed check
  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // a number at or below the peer's last ack
  function automatic bit acked(int port, int seq);
    return ((peer_acked[port] - seq) & 255) < 128;
  endfunction

  // a data record of this port and number waits in the output queue
  function automatic bit queued(int port, int seq);
    int index;
    int stop;
    index = int'(dut.u_west.head);
    stop = int'(dut.u_west.tail);
    for (int i = 0; i < 5 && index != stop; i++) begin
      if (!dut.u_west.entry_null[index & 7] && int'(dut.u_west.entry_port[index & 7]) == port
          && int'(dut.u_west.entry_seq[index & 7]) == seq)
        return 1'b1;
      index = (index & 7) == 4 ? (index ^ 8) & 8 : index + 1;
    end
    return 1'b0;
  endfunction

  function automatic logic [511:0] random_flit(int port);
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32 * w +: 32] = $urandom;
    end
    value[3:0] = 4'(port);
    return value;
  endfunction

  // queue flits for the core driver
  task automatic send(int port, int count);
    offer_t offer;
    for (int i = 0; i < count; i++) begin
      offer.port = port;
      offer.data = random_flit(port);
      offers.push_back(offer);
    end
  endtask

  // schedule the end of a peer codeword, in due order
  task automatic peer_codeword(int port, int kind, int seq, bit reply, bit corrected, bit data, int delay);
    peer_event_t event_item;
    int at;
    event_item.due = cycle + longint'(delay);
    event_item.port = port;
    event_item.kind = kind;
    event_item.seq = seq & 255;
    event_item.reply = reply;
    event_item.corrected = corrected;
    event_item.data = data;
    at = peer_q.size();
    while (at > 0 && peer_q[at - 1].due > event_item.due) begin
      at--;
    end
    peer_q.insert(at, event_item);
  endtask

  // a corrected null codeword with these fields
  task automatic peer_push(int port, int kind, int seq, bit reply, int delay);
    peer_codeword(port, kind, seq, reply, 1'b1, 1'b0, delay);
  endtask

  // core driver
  always @(posedge clk) begin
    int port;
    if (txi_valid && txi_ready) begin
      port = int'(txi_port);
      sent[port][core_seq[port]] = txi_data;
      accept_cycle[port][core_seq[port]] = cycle;
      core_seq[port] = (core_seq[port] + 1) & 255;
      accepted[port]++;
      void'(offers.pop_front());
    end
    if (offers.size() > 0) begin
      txi_valid <= 1'b1;
      txi_port <= 4'(offers[0].port);
      txi_data <= offers[0].data;
    end else begin
      txi_valid <= 1'b0;
    end
  end

  // output backpressure
  always @(posedge clk) begin
    if (hold_output)
      txo_ready <= release_every > 0 && cycle % longint'(release_every) == 0;
    else if (stall)
      txo_ready <= ($urandom % 4) != 0;
    else
      txo_ready <= 1'b1;
  end

  // check the input handshake every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      check(!(accepted_last && txi_ready), "txi_ready high in the cycle after an acceptance");
      check(!(dut.arrive_valid && dut.input_valid), "arrival and input registers hold a flit together");
      check(!(txi_valid && txi_ready && port_restarting != '0), "flit accepted while a port restarts");
    end
    accepted_last <= rst_n && txi_valid && txi_ready;
  end

  // peer link words to the path, one a cycle
  always @(posedge clk) begin
    if (peer_q.size() > 0 && peer_q[0].due <= cycle) begin
      peer_valid <= 1'b1;
      peer_port <= 4'(peer_q[0].port);
      peer_corrected <= peer_q[0].corrected;
      peer_data <= peer_q[0].data;
      peer_kind <= 2'(peer_q[0].kind);
      peer_seq <= 8'(peer_q[0].seq);
      peer_reply <= peer_q[0].reply;
      if (peer_q[0].kind == 1) begin
        last_ack_cycle[peer_q[0].port] = cycle;
        peer_acked[peer_q[0].port] = peer_q[0].seq;
      end
      void'(peer_q.pop_front());
    end else begin
      peer_valid <= 1'b0;
    end
  end

  // replay buffer writes and replays
  always @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (rst_n && numbers_reset[p])
        resets_seen[p]++;
    end
    if (ram_ce && ram_we) begin
      write_count++;
      written[ram_addr] = 1'b1;
      if (int'(ram_addr) < write_low)
        write_low = int'(ram_addr);
      if (int'(ram_addr) > write_high)
        write_high = int'(ram_addr);
    end
    if (replay_event)
      replays++;
    if (dut.reposition)
      repositions++;
    if (dut.u_west.flush || dut.u_west.drop)
      flushes++;
  end

  // follow the watched record: queue, ack and slot write
  always @(posedge clk) begin
    bit now_queued;
    if (watch) begin
      now_queued = queued(watch_port, watch_seq);
      if (now_queued && !watch_queued)
        queued_cycle = cycle;
      if (!now_queued && watch_queued)
        leave_cycle = cycle;
      watch_queued = now_queued;
      if (ack_cycle < 0 && dut.u_window.ack_ok && int'(dut.event_port) == watch_port) begin
        ack_cycle = cycle;
        ack_while_queued = now_queued;
      end
      if (slot_cycle < 0 && ram_ce && ram_we && int'(ram_addr) == watch_slot && ack_cycle >= 0) begin
        slot_cycle = cycle;
        slot_seq = int'(dut.transport_seq);
      end
    end
  end

  // the peer closes a group: verdicts and restart answers
  task automatic group_end(int port);
    logic [19:0] link;
    link = log_q[port][log_q[port].size() - 10].link;
    if (group_null[port]) begin
      if (link[9:8] == 2'd3) begin
        expected[port] = 0;
        if (!link[19] && auto_restart)
          peer_push(port, 3, 0, 1'b1, round_trip);
      end
    end else if (auto_ack && port != mute_port && ($urandom % 100) >= lose_percent) begin
      if (group_gap[port] || group_drop[port])
        peer_push(port, 2, expected[port], 1'b0, round_trip);
      else if (drop_ack_seq == ((expected[port] - 1) & 255))
        drop_ack_seq = -1;
      else
        peer_push(port, 1, expected[port] - 1, 1'b0, round_trip);
    end
  endtask

  // transmit monitor
  always @(posedge clk) begin
    int          port;
    int          seq;
    int          distance;
    bit          is_null;
    logic [511:0] data;
    flit_event_t item;
    if (rst_n && txo_valid && txo_ready) begin
      port = int'(txo_port);
      data = txo_data;
      if (corrupt_flit == 0)
        data[496] = !data[496];
      if (corrupt_flit >= 0)
        corrupt_flit--;
      is_null = data == NULL_FLIT;
      seq = -1;
      check(enabled[port], $sformatf("flit for disabled port %0d", port));
      check(txo_first == (group_pos[port] == 0), $sformatf("port %0d first flag at group position %0d", port, group_pos[port]));

      // a group opens with its link word
      if (group_pos[port] == 0) begin
        group_null[port] = txo_link[18];
        group_first[port] = int'(txo_link[7:0]);
        group_data[port] = 0;
        group_filled[port] = 1'b0;
        group_gap[port] = 1'b0;
        group_drop[port] = !txo_link[18] && ($urandom % 100) < drop_percent;
        check(txo_link[19] == 1'b0 || txo_link[9:8] == 2'd3, "reply bit without restart kind");
        check(txo_link[18] || txo_link[9:8] != 2'd3, "restart kind on a data group");
        check(txo_link[18] || !is_null, $sformatf("port %0d data group opens with a null flit", port));
        distance = (group_first[port] - expected[port]) & 255;
        if (!txo_link[18] && distance >= 1 && distance < 128)
          group_gap[port] = 1'b1;
      end

      // data flits carry their number, null flits only close
      if (group_null[port]) begin
        check(is_null, $sformatf("port %0d data flit inside a null codeword", port));
      end else if (is_null) begin
        group_filled[port] = 1'b1;
      end else begin
        check(!group_filled[port], $sformatf("port %0d data flit after a null flit", port));
        seq = (group_first[port] + group_pos[port]) & 255;
        data[503:496] = data[503:496] ^ 8'(seq);
        if (watch && port == watch_port && !first_seen) begin
          first_seen = 1'b1;
          first_cycle = cycle;
          first_seq = seq;
          first_data = data;
        end

        // Count another flit's data under a number the peer has acked, which
        // the peer drops as a duplicate, where the test allows it.
        if (allow_stale && data != sent[port][seq] && acked(port, seq)) begin
          stale_flits++;
          $display("[%0d] port %0d flit %0d carries other data under a number the peer has acked", cycle, port, seq);
        end else begin
          check(data == sent[port][seq], $sformatf("port %0d flit %0d does not match the flit sent under that number", port, seq));
        end
        group_data[port]++;
        if (seq == expected[port] && !group_drop[port] && !group_gap[port]) begin
          expected[port] = (expected[port] + 1) & 255;
          delivered[port]++;
        end
        distance = (seq - highest[port]) & 255;
        if (distance < 128) begin
          highest[port] = (seq + 1) & 255;
          new_count[port]++;
        end
      end

      item.cycle = cycle;
      item.first = txo_first;
      item.is_null = is_null;
      item.seq = seq;
      item.link = txo_link;
      log_q[port].push_back(item);

      group_pos[port]++;
      if (group_pos[port] == 10) begin
        group_pos[port] = 0;
        group_end(port);
      end
    end
  end

  // reset the path with new settings and wait for every port to restart
  task automatic start(logic [15:0] enable, int wait_cycles, int timeout, int trip);
    port_enable = enable;
    group_wait = 16'(wait_cycles);
    retry_timeout = 16'(timeout);
    round_trip = trip;
    enabled = enable;
    @(negedge clk);
    rst_n = 1'b0;
    offers.delete();
    peer_q.delete();
    for (int p = 0; p < 16; p++) begin
      core_seq[p] = 0;
      group_pos[p] = 0;
      expected[p] = 0;
      highest[p] = 0;
      new_count[p] = 0;
      accepted[p] = 0;
      delivered[p] = 0;
      resets_seen[p] = 0;
      peer_acked[p] = 255;
      log_q[p].delete();
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_cycle = cycle;
    if (auto_restart) begin
      wait_resumed(enable);
      wait_idle(20);
      for (int p = 0; p < 16; p++) begin
        resets_seen[p] = 0;
      end
    end
    $display("[%0d] reset with ports %04h, group wait %0d, retry %0d, round trip %0d", cycle, enable, wait_cycles, timeout, trip);
  endtask

  task automatic wait_resumed(logic [15:0] ports);
    int guard;
    guard = 0;
    @(posedge clk);
    while ((port_restarting & ports) != 0 && guard < int'(retry_timeout) + 4 * int'(group_wait) + 4 * round_trip + 2000) begin
      @(posedge clk);
      guard++;
    end
    check((port_restarting & ports) == 0, "ports did not leave restart");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait for the output to stay idle, as after the owed acks that follow a restart
  task automatic wait_idle(int quiet);
    int idle;
    int guard;
    idle = 0;
    guard = 0;
    while (idle < quiet && guard < 10000) begin
      @(posedge clk);
      guard++;
      idle = txo_valid ? 0 : idle + 1;
    end
    check(idle >= quiet, "output never went idle after the restart");
  endtask

  // wait until a cycle counted from the last reset
  task automatic wait_until(longint since_reset);
    while (cycle < reset_cycle + since_reset)
      @(posedge clk);
  endtask

  // wait until the core queue is empty and the output has been quiet
  task automatic wait_quiet(int quiet);
    int idle;
    int guard;
    idle = 0;
    guard = 0;
    while (idle < quiet && guard < 100000) begin
      @(posedge clk);
      guard++;
      if (offers.size() == 0 && !txo_valid && !dut.input_valid)
        idle++;
      else
        idle = 0;
    end
    check(idle >= quiet, "output never went quiet");
  endtask

  task automatic pulse_verdict(int port, int kind, int seq);
    @(negedge clk);
    verdict_valid = 1'b1;
    verdict_port = 4'(port);
    verdict_kind = 2'(kind);
    verdict_seq = 8'(seq);
    @(negedge clk);
    verdict_valid = 1'b0;
  endtask

  // data group first numbers of a port from log entry `from` on
  function automatic string group_list(int port, int from);
    string text;
    text = "";
    for (int i = from; i < log_q[port].size(); i++) begin
      if (log_q[port][i].first)
        text = {text, $sformatf("%s%0d ", log_q[port][i].link[18] ? "N" : "D", log_q[port][i].link[7:0])};
    end
    return text;
  endfunction

  // the flits of a port from log entry `from` on: numbers, or '-' for null
  function automatic string flit_list(int port, int from);
    string text;
    text = "";
    for (int i = from; i < log_q[port].size(); i++) begin
      if (log_q[port][i].first)
        text = {text, "| "};
      if (log_q[port][i].is_null)
        text = {text, "- "};
      else
        text = {text, $sformatf("%0d ", log_q[port][i].seq)};
    end
    return text;
  endfunction

  // numbering, groups and the direct path
  task automatic test_numbering();
    longint latency;
    int mark3;
    int mark7;
    start(16'h1089, 400, 4000, 50);
    wait_cycles(20);
    mark3 = log_q[3].size();
    mark7 = log_q[7].size();
    send(3, 1);
    wait_cycles(10);
    latency = log_q[3][mark3].cycle - accept_cycle[3][0];
    $display("[%0d] first flit left %0d cycles after it was accepted", cycle, latency);
    check(latency == 4, "an idle path must send a new flit four cycles after acceptance");
    if (fault)
      corrupt_flit = 4;
    send(1, 1);
    for (int i = 0; i < 25; i++) begin
      send(3, 1);
      if (i < 7)
        send(7, 1);
    end
    wait_quiet(600);
    $display("[%0d] port 3 groups: %s", cycle, group_list(3, mark3));
    $display("[%0d] port 7 groups: %s", cycle, group_list(7, mark7));
    check(group_list(3, mark3) == "D0 D10 D20 ", "port 3 groups");
    check(group_list(7, mark7) == "D0 ", "port 7 groups");
    check(new_count[3] == 26 && new_count[7] == 7, "every flit numbered once");
    check(replays == 0, "no replay expected");
    check(log_q[1].size() == 0, "a flit for a disabled port is dropped");
  endtask

  // a full window holds the flit in the input register
  task automatic test_window();
    int seen;
    bit ready_low;
    auto_ack = 1'b0;
    start(16'hFFFF, 3000, 60000, 50);
    send(2, 17);
    wait_cycles(40);
    ready_low = 1'b1;
    for (int i = 0; i < 60; i++) begin
      @(posedge clk);
      ready_low = ready_low && !txi_ready;
    end
    seen = int'(new_count[2]);
    $display("[%0d] port 2 sent %0d flits with a 16-entry window, txi_ready low while waiting: %0d", cycle, seen, ready_low);
    check(seen == (fault ? 15 : 16), "window of 16 flits");
    check(ready_low, "txi_ready must stay low while the flit waits");
    check(dut.input_valid && offers.size() == 0, "17th flit must wait in the input register");
    peer_push(2, 1, 0, 1'b0, 0);
    wait_cycles(20);
    $display("[%0d] after ack 0: port 2 sent %0d flits", cycle, new_count[2]);
    check(new_count[2] == 17, "ack must release the waiting flit");
    check(txi_ready, "txi_ready must return");
  endtask

  // ack and nak free entries, nak replays
  task automatic test_ack_nak();
    int mark;
    string flits;
    auto_ack = 1'b0;
    start(16'hFFFF, 3000, 60000, 50);
    send(0, 23);
    wait_cycles(60);
    check(new_count[0] == 16, "window full at 16");
    peer_push(0, 1, 4, 1'b0, 0);
    wait_cycles(40);
    $display("[%0d] after ack 4: %0d flits sent", cycle, new_count[0]);
    check(new_count[0] == 21, "ack 4 frees five entries");
    mark = log_q[0].size();
    peer_push(0, 2, 10, 1'b0, 0);
    wait_cycles(60);
    peer_push(0, 1, 22, 1'b0, 0);
    wait_cycles(60);
    flits = flit_list(0, mark);
    $display("[%0d] port 0 after nak 10: %s", cycle, flits);
    if (fault)
      check(flits == "- - - - - - - - - | 11 12 13 14 15 16 17 18 19 20 | 20 21 22 ", "replay after nak 10");
    else
      check(flits == "- - - - - - - - - | 10 11 12 13 14 15 16 17 18 19 | 20 21 22 ", "replay after nak 10");
    check(replays == 1, "one replay");
    check(new_count[0] == 23, "every flit sent");
  endtask

  // retry time-out with an open group: the lost acks of 40 to 49
  task automatic test_timeout();
    int mark;
    string flits;
    drop_ack_seq = 49;
    start(16'h0001, 1000, 2000, 100);
    send(0, 50);
    wait_cycles(300);
    check(expected[0] == 50, "peer has 0 to 49");
    $display("[%0d] last ack at %0d, ack 49 lost", cycle, last_ack_cycle[0]);
    wait_cycles(int'(last_ack_cycle[0] + 1700 - cycle));
    mark = log_q[0].size();
    send(0, 4);
    wait_cycles(1600);
    flits = flit_list(0, mark);
    $display("[%0d] port 0 from flit 50: %s", cycle, flits);
    if (fault)
      check(flits == "| 50 51 52 53 - - - - - | 40 41 42 43 44 45 46 47 48 49 | 50 51 52 53 - - - - - - ", "null fill before the replay");
    else
      check(flits == "| 50 51 52 53 - - - - - - | 40 41 42 43 44 45 46 47 48 49 | 50 51 52 53 - - - - - - ", "null fill before the replay");
    check(replays == 1, "one replay");
  endtask

  // a started group closes with nulls after the group wait
  task automatic test_group_wait();
    longint opened;
    longint closed;
    int mark;
    start(16'h8421, 200, 4000, 50);
    wait_cycles(10);
    mark = log_q[10].size();
    send(10, 3);
    wait_cycles(400);
    check(flit_list(10, mark) == "| 0 1 2 - - - - - - - ", "three flits and seven nulls");
    opened = log_q[10][mark].cycle;
    closed = log_q[10][mark + 3].cycle;
    $display("[%0d] port 10: %s, first null %0d cycles after the first flit", cycle, flit_list(10, mark), closed - opened);
    if (fault)
      check(closed - opened >= 100 && closed - opened <= 110, "group wait of 200 cycles");
    else
      check(closed - opened >= 200 && closed - opened <= 210, "group wait of 200 cycles");
  endtask

  // an owed verdict rides data while its port takes new flits, then goes in a null codeword
  task automatic test_quiet();
    int mark;
    int null_at;
    longint gap;
    string groups;
    start(16'h0004, 2000, 4000, 50);
    wait_cycles(10);
    mark = log_q[2].size();
    for (int i = 0; i < 10; i++) begin
      send(2, 1);
      wait_cycles(6);
    end
    pulse_verdict(2, 1, 5);
    for (int i = 0; i < 10; i++) begin
      wait_cycles(6);
      send(2, 1);
    end
    wait_cycles(10);
    pulse_verdict(2, 1, 9);
    wait_cycles(80);
    groups = group_list(2, mark);
    $display("[%0d] port 2 groups: %s", cycle, groups);
    check(groups == (fault ? "D0 N10 D10 N20 " : "D0 D10 N20 "), "verdicts ride the data groups until the port is quiet");
    null_at = -1;
    for (int i = mark; i < log_q[2].size(); i++) begin
      if (null_at < 0 && log_q[2][i].first && log_q[2][i].link[18])
        null_at = i;
    end
    if (null_at > mark) begin
      gap = log_q[2][null_at].cycle - log_q[2][null_at - 1].cycle;
      $display("[%0d] null codeword %0d cycles after the last data flit", cycle, gap);
      check(gap >= 17 && gap <= 32, "null codeword 17 to 32 cycles after the last data flit");
    end
  endtask

  // an owed verdict goes in a null codeword, or with the next data group
  task automatic test_verdict();
    int mark3;
    int mark0;
    logic [19:0] link;
    start(16'h000F, 300, 4000, 50);
    wait_cycles(10);
    mark3 = log_q[3].size();
    pulse_verdict(3, 1, 77);
    wait_cycles(30);
    check(log_q[3].size() == mark3 + 10, "one null codeword for port 3");
    if (log_q[3].size() > mark3) begin
      link = log_q[3][mark3].link;
      $display("[%0d] port 3 link word %05h: null %0d kind %0d seq %0d", cycle, link, link[18], link[9:8], link[17:10]);
      check(link[18] && link[9:8] == 2'd1 && int'(link[17:10]) == (fault ? 78 : 77), "null codeword carries ack 77");
    end
    mark0 = log_q[0].size();
    send(0, 5);
    wait_cycles(20);
    pulse_verdict(0, 2, 5);
    wait_cycles(20);
    send(0, 6);
    wait_cycles(30);
    $display("[%0d] port 0 groups: %s", cycle, group_list(0, mark0));
    check(group_list(0, mark0) == "D0 D10 ", "verdict waits for the next data group");
    for (int i = mark0; i < log_q[0].size(); i++) begin
      if (log_q[0][i].first && log_q[0][i].link[7:0] == 8'd10) begin
        link = log_q[0][i].link;
        check(link[9:8] == 2'd2 && link[17:10] == 8'd5, "data group 10 carries nak 5");
      end
    end
  endtask

  // name a link word: req, ans, ack N, nak N, null, or D first/verdict
  function automatic string link_name(logic [19:0] link);
    string verdict;
    verdict = "";
    if (link[9:8] == 2'd1)
      verdict = $sformatf("ack%0d", link[17:10]);
    else if (link[9:8] == 2'd2)
      verdict = $sformatf("nak%0d", link[17:10]);
    if (!link[18])
      return verdict == "" ? $sformatf("D%0d", link[7:0]) : $sformatf("D%0d/%s", link[7:0], verdict);
    if (link[9:8] == 2'd3)
      return link[19] ? "ans" : "req";
    return verdict == "" ? "null" : verdict;
  endfunction

  // the codewords of a port from log entry `from` on
  function automatic string codeword_list(int port, int from);
    string text;
    text = "";
    for (int i = from; i < log_q[port].size(); i++) begin
      if (log_q[port][i].first)
        text = {text, text == "" ? "" : " ", link_name(log_q[port][i].link)};
    end
    return text;
  endfunction

  // count the codewords of one name from log entry `from` on
  function automatic int codeword_count(int port, int from, string name);
    int count;
    count = 0;
    for (int i = from; i < log_q[port].size(); i++) begin
      if (log_q[port][i].first && link_name(log_q[port][i].link) == name)
        count++;
    end
    return count;
  endfunction

  // data flits of a port from log entry `from` on
  function automatic int data_count(int port, int from);
    int count;
    count = 0;
    for (int i = from; i < log_q[port].size(); i++) begin
      if (!log_q[port][i].is_null)
        count++;
    end
    return count;
  endfunction

  // the core's numbering starts again with the port's
  task automatic renumber(int port);
    core_seq[port] = 0;
    highest[port] = 0;
    expected[port] = 0;
  endtask

  // requests after reset, the guard, and the answer of a restarting port
  task automatic test_restart();
    int requests;
    int mark;
    longint previous;
    longint gap;
    bit spacing_ok;
    auto_restart = 1'b0;
    start(16'h0202, 300, 2000, 50);
    send(1, 1);
    wait_cycles(1400);
    requests = 0;
    spacing_ok = 1'b1;
    previous = -1;
    foreach (log_q[1][i]) begin
      if (log_q[1][i].first) begin
        check(link_name(log_q[1][i].link) == "req", "restart request codeword");
        if (previous >= 0) begin
          gap = log_q[1][i].cycle - previous;
          spacing_ok = spacing_ok && gap >= 300 && gap <= 320;
          if (requests == 1)
            $display("[%0d] request spacing %0d cycles", cycle, gap);
        end
        previous = log_q[1][i].cycle;
        requests++;
      end else begin
        check(log_q[1][i].is_null, "only nulls while restarting");
      end
    end
    $display("[%0d] port 1 sent %0d restart requests, restarting %04h", cycle, requests, port_restarting);
    check(requests >= 4 && spacing_ok, "a request every group wait");
    check(port_restarting == 16'h0202, "both ports restarting");
    check(new_count[1] == 0 && !txi_ready, "no data while restarting");

    // both kinds are ignored inside the guard
    mark = log_q[9].size();
    peer_push(1, 3, 0, 1'b1, 0);
    peer_push(9, 3, 0, 1'b0, 0);
    wait_cycles(400);
    $display("[%0d] inside the guard: port 9 sent %s, restarting %04h", cycle, codeword_list(9, mark), port_restarting);
    check(port_restarting == 16'h0202, "a reply inside the guard must not resume the port");
    check(codeword_count(9, mark, "ans") == 0, "a request inside the guard must not be answered");

    // a restarting port answers a request and keeps restarting
    wait_until(2100);
    mark = log_q[9].size();
    peer_push(9, 3, 0, 1'b0, 0);
    wait_cycles(700);
    $display("[%0d] port 9 after a request: %s", cycle, codeword_list(9, mark));
    check(codeword_list(9, mark).substr(0, 2) == "ans", "the answer comes first");
    check(codeword_count(9, mark, "req") >= 2 && port_restarting[9], "port 9 keeps restarting");
    check(resets_seen[9] == 0, "the answer of a restarting port resets nothing");

    // a reply resumes the port, which owes ack 255
    mark = log_q[1].size();
    peer_push(1, 3, 0, fault ? 1'b0 : 1'b1, 0);
    wait_cycles(40);
    $display("[%0d] port 1 after the reply: %s", cycle, codeword_list(1, mark));
    check(!port_restarting[1], "port 1 resumed on the reply");
    check(codeword_list(1, mark) == "ack255", "port 1 resumes owing ack 255");
    check(resets_seen[1] == 1, "one numbers reset on resume");
    check(accepted[1] == 0 && !txi_ready, "no flit taken while port 9 restarts");

    // the flit is taken once every port has resumed
    peer_push(9, 3, 0, 1'b1, 0);
    wait_cycles(40);
    $display("[%0d] port 1 after port 9 resumed: %s", cycle, codeword_list(1, mark));
    check(port_restarting == '0, "port 9 resumed on the reply");
    check(codeword_list(1, mark) == "ack255 D0", "the waiting flit leaves as number 0");
  endtask

  // a running port answers a request and waits for the peer's first codeword
  task automatic test_answered();
    int first;
    int mark;
    auto_ack = 1'b0;
    start(16'h0006, 300, 2000, 50);

    // the request closes the open group and resets the numbers
    first = log_q[2].size();
    send(2, 4);
    wait_cycles(20);
    peer_push(2, 3, 0, 1'b0, 0);
    renumber(2);

    // a verdict judged against the old numbers is ignored
    wait_cycles(fault ? 40 : 6);
    pulse_verdict(2, 2, 7);
    wait_cycles(30);
    send(2, 2);
    wait_cycles(700);
    $display("[%0d] port 2 after a request: %s, flits %s", cycle, codeword_list(2, first), flit_list(2, first));
    check(codeword_list(2, first) == "D0 ans ans ans", "answer first, repeated every group wait, no data");
    check(resets_seen[2] == 1 && !dut.outstanding[2], "numbers reset and entries freed once");
    check(resets_seen[1] == 0, "other ports keep their numbers");

    // a repeated request is answered without a reset
    mark = log_q[2].size();
    peer_push(2, 3, 0, 1'b0, 0);
    wait_cycles(40);
    check(codeword_list(2, mark) == "ans" && resets_seen[2] == 1, "repeated request answered without a reset");

    // an uncorrectable request changes nothing
    mark = log_q[2].size();
    peer_codeword(2, 3, 0, 1'b0, 1'b0, 1'b0, 0);
    wait_cycles(40);
    check(codeword_list(2, mark) == "" && resets_seen[2] == 1, "uncorrectable request ignored");

    // the peer's data codeword, even uncorrectable, ends the answered state
    mark = log_q[2].size();
    if (fault)
      peer_codeword(2, 3, 0, 1'b1, 1'b1, 1'b0, 0);
    else
      peer_codeword(2, 3, 0, 1'b0, 1'b0, 1'b1, 0);
    wait_cycles(40);
    $display("[%0d] port 2 after the peer's data: %s, flits %s", cycle, codeword_list(2, mark), flit_list(2, mark));
    check(codeword_list(2, mark) == "D0" && data_count(2, mark) == 2, "data numbered from 0 after the answered state");
  endtask

  // a reply to a running port keeps its numbers and owes ack E - 1
  task automatic test_reply();
    int mark;
    int first;
    auto_ack = 1'b0;
    start(16'h0010, 300, 2000, 50);
    first = log_q[4].size();
    send(4, 10);
    wait_cycles(40);

    // after an ack, and after a nak
    pulse_verdict(4, 1, 41);
    wait_cycles(30);
    mark = log_q[4].size();
    peer_push(4, 3, 0, fault ? 1'b0 : 1'b1, 0);
    wait_cycles(30);
    check(codeword_list(4, mark) == "ack41", "reply after ack 41 owes ack 41");
    pulse_verdict(4, 2, 42);
    wait_cycles(30);
    mark = log_q[4].size();
    peer_push(4, 3, 0, 1'b1, 0);
    wait_cycles(30);
    check(codeword_list(4, mark) == "ack41", "reply after nak 42 owes ack 41");

    // an owed verdict is kept
    mark = log_q[4].size();
    send(4, 3);
    wait_cycles(20);
    pulse_verdict(4, 2, 50);
    peer_push(4, 3, 0, 1'b1, 5);
    wait_cycles(400);
    check(codeword_list(4, mark) == "D10 nak50", "an owed verdict is not replaced");
    $display("[%0d] port 4: %s", cycle, codeword_list(4, first));
    check(resets_seen[4] == 0 && new_count[4] == 13, "numbers kept");
  endtask

  // counterexample: duplicate reply
  task automatic test_duplicate_reply();
    int mark;
    auto_restart = 1'b0;
    auto_ack = 1'b0;
    start(16'h0001, 300, 2000, 50);
    wait_until(2400);
    mark = log_q[0].size();
    check(codeword_count(0, 0, "req") >= 8, "requests before the replies");
    peer_push(0, 3, 0, 1'b1, 0);
    wait_cycles(20);
    send(0, 3);
    wait_cycles(20);
    peer_push(0, 3, 0, fault ? 1'b0 : 1'b1, 0);
    if (fault)
      renumber(0);
    wait_cycles(20);
    send(0, 2);
    wait_cycles(400);
    $display("[%0d] port 0 after two replies: %s, flits %s", cycle, codeword_list(0, mark), flit_list(0, mark));
    check(!port_restarting[0] && resets_seen[0] == 1, "resumed once");
    check(codeword_list(0, mark) == "ack255 D0 ack255", "second reply owes ack 255 again");
    check(flit_list(0, mark) == "| - - - - - - - - - - | 0 1 2 3 4 - - - - - | - - - - - - - - - - ", "numbers kept across the second reply");
  endtask

  // counterexample: repeated request after data
  task automatic test_repeated_request();
    int mark;
    string flits;
    auto_ack = 1'b0;
    start(16'h0008, 300, 2000, 50);
    send(3, 5);
    wait_cycles(400);
    pulse_verdict(3, 1, 9);
    wait_cycles(30);

    // the peer restarts and sends two requests
    mark = log_q[3].size();
    peer_push(3, 3, 0, 1'b0, 0);
    renumber(3);
    wait_cycles(30);
    send(3, 2);
    wait_cycles(100);
    peer_push(3, 3, 0, 1'b0, 0);
    wait_cycles(100);
    check(data_count(3, mark) == 0, "no data before the peer's first codeword");

    // the peer resumes owing ack 255, delivers flit 0 and naks 1
    if (fault)
      peer_codeword(3, 1, 255, 1'b0, 1'b0, 1'b0, 0);
    else
      peer_push(3, 1, 255, 1'b0, 0);
    wait_cycles(30);
    peer_push(3, 2, 1, 1'b0, 0);
    wait_cycles(400);
    flits = flit_list(3, mark);
    $display("[%0d] port 3: %s, flits %s", cycle, codeword_list(3, mark), flits);
    check(resets_seen[3] == 1, "one reset for two requests");
    check(codeword_count(3, mark, "ans") == 2, "both requests answered");
    check(flits == "| - - - - - - - - - - | - - - - - - - - - - | 0 1 - - - - - - - - | 1 - - - - - - - - - ", "nak 1 replays flit 1");
    check(replays == 1, "one replay");
  endtask

  // counterexample: stale reply after a second reset
  task automatic test_stale_reply();
    start(16'h0020, 300, 2000, 50);
    send(5, 3);
    wait_cycles(40);
    check(new_count[5] == 3, "data before the second reset");
    auto_restart = 1'b0;
    start(16'h0020, 300, 2000, 50);
    peer_push(5, 3, 0, 1'b1, fault ? 2100 : 150);
    wait_until(2300);
    $display("[%0d] port 5 after the stale reply: %s, restarting %0d", cycle, codeword_list(5, 0), port_restarting[5]);
    check(port_restarting[5] && resets_seen[5] == 0, "stale reply ignored");
    peer_push(5, 3, 0, 1'b1, 0);
    wait_cycles(30);
    check(!port_restarting[5], "a reply after the guard resumes the port");
  endtask

  // counterexample: stale request to a restarting port
  task automatic test_stale_request();
    int mark;
    start(16'h0040, 300, 2000, 50);
    mark = log_q[6].size();
    peer_push(6, 3, 0, 1'b0, 0);
    wait_cycles(40);
    check(codeword_list(6, mark) == "ans", "answer before the reset");
    auto_restart = 1'b0;
    start(16'h0040, 300, 2000, 50);
    peer_push(6, 3, 0, 1'b0, fault ? 2100 : 200);
    wait_until(2300);
    $display("[%0d] port 6 after the stale request: %s", cycle, codeword_list(6, 0));
    check(codeword_count(6, 0, "ans") == 0, "stale request not answered");
    check(port_restarting[6] && resets_seen[6] == 0, "stale request changes nothing");
  endtask

  // counterexample: mutual restart
  task automatic test_mutual();
    int mark;
    int resumed;
    auto_restart = 1'b0;
    auto_ack = 1'b0;
    start(16'h0080, 300, 2000, 50);
    wait_until(2100);

    // the peer's request, answered while restarting, then its reply
    mark = log_q[7].size();
    peer_push(7, 3, 0, 1'b0, 0);
    wait_cycles(400);
    check(port_restarting[7], "still restarting after the answer");
    send(7, 2);
    resumed = log_q[7].size();
    peer_codeword(7, 3, 0, 1'b1, !fault, 1'b0, 0);
    wait_cycles(30);
    check(!port_restarting[7], "resumed on the reply");

    // the peer's repeated request, then its owed ack
    wait_cycles(300);
    peer_push(7, 3, 0, 1'b0, 0);
    wait_cycles(400);
    check(data_count(7, mark) == 0, "no data in the answered state");
    peer_push(7, 1, 255, 1'b0, 0);
    wait_cycles(40);
    $display("[%0d] port 7: %s", cycle, codeword_list(7, mark));
    $display("[%0d] port 7 from the reply: %s", cycle, codeword_list(7, resumed));
    check(codeword_list(7, resumed).substr(0, 5) == "ack255" && codeword_count(7, resumed, "ans") >= 2, "ack 255, then answers");
    check(codeword_count(7, resumed, "D0") == 1 && link_name(log_q[7][log_q[7].size() - 10].link) == "D0", "data from 0 only after the peer's ack");
    check(codeword_list(7, mark).substr(0, 2) == "ans", "the answer comes first");
    check(resets_seen[7] == 1, "no reset after the resume");
  endtask

  // a replay record held in the output queue while the peer acks it and new flits follow
  task automatic test_acked_replay();
    int ack_seq;
    int guard;
    int mark;
    bit reached;
    string source;
    auto_ack = 1'b0;
    start(16'hFFFF, 3000, 60000, 50);

    // fill the window of port 0
    send(0, 16);
    wait_cycles(60);
    check(new_count[0] == 16, "window full at 16");

    // hold the output and nak 0, so that the replay of 0 queues
    watch_port = 0;
    watch_seq = 0;
    watch_slot = int'(dut.base[0]) | (watch_seq & int'(dut.mask));
    queued_cycle = -1;
    leave_cycle = -1;
    ack_cycle = -1;
    slot_cycle = -1;
    slot_seq = -1;
    ack_while_queued = 1'b0;
    first_seen = 1'b0;
    allow_stale = 1'b1;
    mark = log_q[0].size();
    hold_output = 1'b1;
    release_every = 0;
    wait_cycles(2);
    watch = 1'b1;
    peer_push(0, 2, 0, 1'b0, 0);
    guard = 0;
    while (!watch_queued && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    check(watch_queued, "replay record 0 reaches the output queue");
    $display("[%0d] replay record 0 waits in the output queue since cycle %0d", cycle, queued_cycle);

    // The fault acks 255, one below the record, which the path ignores.
    ack_seq = fault ? 255 : 15;
    peer_push(0, 1, ack_seq, 1'b0, 0);
    send(0, 4);
    wait_cycles(20);
    $display("[%0d] ack %0d sent, ack landed at cycle %0d, record still queued %0d", cycle, ack_seq, ack_cycle, watch_queued);

    // let one flit out every 8 cycles, then release the output
    release_every = 8;
    wait_cycles(400);
    hold_output = 1'b0;
    wait_cycles(200);
    watch = 1'b0;

    // report what the record carried
    reached = first_seen && first_data != sent[0][first_seq];
    if (!first_seen)
      source = "none";
    else if (first_data == sent[0][first_seq])
      source = $sformatf("its own flit %0d", first_seq);
    else if (first_data == sent[0][(first_seq + 16) & 255])
      source = $sformatf("new flit %0d", (first_seq + 16) & 255);
    else
      source = "unknown";
    $display("[%0d] port 0 flits: %s", cycle, flit_list(0, mark));
    $display("[%0d] record 0: queued at %0d, left the queue at %0d, ack %0d landed at %0d, sent at %0d as number %0d with the data of %s",
             cycle, queued_cycle, leave_cycle, ack_seq, ack_cycle, first_cycle, first_seq, source);
    if (slot_cycle >= 0)
      $display("[%0d] slot %0d rewritten by flit %0d at cycle %0d, %0s the record left the queue", cycle, watch_slot, slot_seq,
               slot_cycle, slot_cycle < leave_cycle ? "before" : "after");
    else
      $display("[%0d] slot %0d not rewritten after the ack", cycle, watch_slot);
    $display("[%0d] hazard reached: %0s, %0d flits with other data under acked numbers", cycle, reached ? "yes" : "no", stale_flits);

    // the record leaves under its old number, which the peer has acked
    check(first_seen && first_seq == watch_seq, "the first flit after the nak carries number 0");
    check(first_seen && acked(0, first_seq), "the replayed number is at or below the peer's ack");
    check(ack_cycle >= 0 && ack_while_queued, "the ack landed while the record waited in the output queue");
    check(slot_seq == watch_seq + 16 && new_count[0] == 20, "new flit 16 took the slot of flit 0");
    check(stale_flits == int'(reached), "other data only under the watched acked number");
  endtask

  // replay buffer shares for 1, 4 and 16 enabled ports
  task automatic share_case(logic [15:0] enable, int port, int base, int share, int limit);
    auto_ack = 1'b0;
    start(enable, 10000, 60000, 50);
    write_count = 0;
    write_low = 256;
    write_high = -1;
    for (int a = 0; a < 256; a++) begin
      written[a] = 1'b0;
    end
    send(port, limit + 1);
    wait_cycles(2 * limit + 100);
    $display("[%0d] ports %04h: port %0d sent %0d, writes %0d in %0d..%0d", cycle, enable, port, new_count[port], write_count, write_low, write_high);
    check(int'(new_count[port]) == (fault ? limit + 1 : limit), $sformatf("window of %0d", limit));
    check(write_count == limit && write_low == base && write_high == base + limit - 1, "writes fill the port's share");
    check(share >= limit, "share holds the window");
    check(dut.input_valid, "next flit waits");
  endtask

  task automatic test_shares();
    share_case(16'h0040, 6, 0, 256, 255);
    share_case(16'h8124, 8, 128, 64, 64);
    share_case(16'hFFFF, 13, 208, 16, 16);
  endtask

  // sustained rate with an ideal peer
  task automatic test_rate();
    int ports;
    int measure;
    longint baseline [16];
    real rate;
    real low;
    real high;
    real sum;
    logic [15:0] enable;
    int group_wait_cycles;
    if (!$value$plusargs("ports=%d", ports))
      ports = 16;
    if (!$value$plusargs("group_wait=%d", group_wait_cycles))
      group_wait_cycles = 512;
    measure = 60000;
    enable = 16'((32'd1 << ports) - 1);
    if (ports == 4)
      enable = 16'h1111;
    if (fault)
      mute_port = 0;
    start(enable, group_wait_cycles, 4096, 1000);
    fork
      begin
        int next_port;
        next_port = 0;
        while (1) begin
          @(posedge clk);
          if (offers.size() < 4) begin
            while (!enable[next_port])
              next_port = (next_port + 1) % 16;
            send(next_port, 1);
            next_port = (next_port + 1) % 16;
          end
        end
      end
    join_none
    wait_cycles(10000);
    for (int p = 0; p < 16; p++) begin
      baseline[p] = new_count[p];
    end
    wait_cycles(measure);
    low = 1.0;
    high = 0.0;
    sum = 0.0;
    for (int p = 0; p < 16; p++) begin
      if (enable[p]) begin
        rate = real'(new_count[p] - baseline[p]) / real'(measure);
        low = rate < low ? rate : low;
        high = rate > high ? rate : high;
        sum += rate;
      end
    end
    $display("[%0d] rate, %0d ports, round trip 1000, group wait %0d: per port %.4f to %.4f flits/cycle (%.1f to %.1f Gb/s), all ports %.3f flits/cycle, %0d replays",
             cycle, ports, group_wait_cycles, low, high, low * 512.0 * 1.0625, high * 512.0 * 1.0625, sum, replays);
    check(low > 0.0, "every port makes progress");
    disable fork;
  endtask

  // random traffic, lost codewords and verdicts, backpressure
  task automatic test_random();
    int ports;
    int guard;
    bit done;
    logic [15:0] enable;
    if (!$value$plusargs("ports=%d", ports))
      ports = 16;
    enable = ports == 4 ? 16'h4321 : 16'hFFFF;
    if (!$value$plusargs("drop=%d", drop_percent))
      drop_percent = 5;
    if (!$value$plusargs("lose=%d", lose_percent))
      lose_percent = 5;
    stall = 1'b1;
    start(enable, 150, 1500, 200);
    if (fault)
      corrupt_flit = 3000;
    for (int step = 0; step < 400; step++) begin
      int port;
      port = int'($urandom % 16);
      if (enable[port])
        send(port, 1 + int'($urandom % 12));
      if (($urandom % 8) == 0)
        pulse_verdict(int'($urandom % 16), 1 + int'($urandom % 2), int'($urandom % 256));
      wait_cycles(int'($urandom % 40));
      if (step % 100 == 99)
        $display("[%0d] step %0d, %0d replays so far", cycle, step + 1, replays);
    end
    drop_percent = 0;
    lose_percent = 0;
    guard = 0;
    done = 1'b0;
    while (!done && guard < 100000) begin
      wait_cycles(100);
      guard += 100;
      done = offers.size() == 0;
      for (int p = 0; p < 16; p++) begin
        done = done && delivered[p] == accepted[p];
      end
    end
    for (int p = 0; p < 16; p++) begin
      if (enable[p])
        check(delivered[p] == accepted[p], $sformatf("port %0d delivered %0d of %0d", p, delivered[p], accepted[p]));
    end
    $display("[%0d] all flits delivered in order after %0d replays, %0d moved by a verdict, %0d replay reads repeated", cycle, replays, repositions, flushes);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "numbering";
    fault = $test$plusargs("fault");
    stall = $test$plusargs("stall");
    $display("[0] test %s%s%s", test_name, fault ? " with a bad input" : "", stall ? " with output backpressure" : "");
    case (test_name)
      "numbering": test_numbering();
      "window": test_window();
      "ack_nak": test_ack_nak();
      "timeout": test_timeout();
      "group_wait": test_group_wait();
      "verdict": test_verdict();
      "quiet": test_quiet();
      "restart": test_restart();
      "answered": test_answered();
      "reply": test_reply();
      "duplicate_reply": test_duplicate_reply();
      "repeated_request": test_repeated_request();
      "stale_reply": test_stale_reply();
      "stale_request": test_stale_request();
      "mutual": test_mutual();
      "shares": test_shares();
      "acked_replay": test_acked_replay();
      "rate": test_rate();
      "random": test_random();
      default: check(1'b0, {"unknown test ", test_name});
    endcase
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "test failed");
    end
  end

endmodule
