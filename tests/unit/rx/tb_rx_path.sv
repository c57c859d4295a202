// Receive path testbench
`timescale 1ns / 1ps

module tb_rx_path;

  localparam logic [15:0] NULL_FIELD = 16'h3624;

  // Clocks: channel 3 runs on the half-rate clock
  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic half_phase = 1'b1;
  logic [3:0] mode_b = 4'b1000;

  always #5 clk_core = ~clk_core;

  initial begin
    #5;
    forever begin
      clk_half = ~clk_half;
      #10;
    end
  end

  // High in the core cycles that end on a rising edge of the half clock
  always @(posedge clk_core) begin
    half_phase <= !half_phase;
  end

  logic         rst_n = 1'b0;
  logic [3:0]   clk_fec;
  logic [3:0]   fec_rst_n;
  logic [3:0]   fec_phase;
  logic [3:0]   fec_phase_next;
  logic [3:0]   corr_valid = '0;
  logic [199:0] corr_data = '0;
  logic [7:0]   corr_port = '0;
  logic [3:0]   corr_first = '0;
  logic [3:0]   corr_last = '0;
  logic [3:0]   corr_fail = '0;
  logic [3:0]   corr_drop = '0;
  logic [19:0]  corr_errors = '0;
  logic [15:0]  port_restarting = '0;
  logic [15:0]  numbers_reset = '0;
  logic         rxf_valid;
  logic         rxf_ready = 1'b1;
  logic [511:0] rxf_data;
  logic [3:0]   rxf_port;
  logic [7:0]   rxf_seq;
  logic         rxa_valid;
  logic [3:0]   rxa_port;
  logic [1:0]   rxa_kind;
  logic [7:0]   rxa_seq;
  logic         verdict_valid;
  logic [3:0]   verdict_port;
  logic [1:0]   verdict_kind;
  logic [7:0]   verdict_seq;
  logic         peer_valid;
  logic [3:0]   peer_port;
  logic         peer_corrected;
  logic         peer_data;
  logic [1:0]   peer_kind;
  logic [7:0]   peer_seq;
  logic         peer_reply;
  logic [4:0]   corrected_count;
  logic         uncorrectable_event;
  logic         crc_fail_event;
  logic         nak_event;

  // A stuck phase lets a half-rate lane run at the core rate
  bit phase_stuck = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : g_clock
    assign clk_fec[c] = mode_b[c] ? clk_half : clk_core;
    assign fec_phase[c] = mode_b[c] ? (half_phase || phase_stuck) : 1'b1;
    assign fec_phase_next[c] = mode_b[c] ? (!half_phase || phase_stuck) : 1'b1;
  end

  assign fec_rst_n = {4{rst_n}};

  rx_path u_dut (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .clk_fec             (clk_fec),
    .fec_rst_n           (fec_rst_n),
    .fec_phase           (fec_phase),
    .fec_phase_next      (fec_phase_next),
    .corr_valid          (corr_valid),
    .corr_data           (corr_data),
    .corr_port           (corr_port),
    .corr_first          (corr_first),
    .corr_last           (corr_last),
    .corr_fail           (corr_fail),
    .corr_drop           (corr_drop),
    .corr_errors         (corr_errors),
    .port_restarting     (port_restarting),
    .numbers_reset       (numbers_reset),
    .rxf_valid           (rxf_valid),
    .rxf_ready           (rxf_ready),
    .rxf_data            (rxf_data),
    .rxf_port            (rxf_port),
    .rxf_seq             (rxf_seq),
    .rxa_valid           (rxa_valid),
    .rxa_port            (rxa_port),
    .rxa_kind            (rxa_kind),
    .rxa_seq             (rxa_seq),
    .verdict_valid       (verdict_valid),
    .verdict_port        (verdict_port),
    .verdict_kind        (verdict_kind),
    .verdict_seq         (verdict_seq),
    .peer_valid          (peer_valid),
    .peer_port           (peer_port),
    .peer_corrected      (peer_corrected),
    .peer_data           (peer_data),
    .peer_kind           (peer_kind),
    .peer_seq            (peer_seq),
    .peer_reply          (peer_reply),
    .corrected_count     (corrected_count),
    .uncorrectable_event (uncorrectable_event),
    .crc_fail_event      (crc_fail_event),
    .nak_event           (nak_event)
  );

  string fault;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Flit contents: the body is a function of port and number
  function automatic logic [15:0] crc16(input logic [495:0] body);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 496; i++) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [511:0] core_flit(input int port, input int seq);
    logic [495:0] body;
    logic [31:0]  state;
    state = 32'h9E37_79B9 ^ (32'(port) << 12) ^ 32'(seq);
    for (int w = 0; w < 16; w++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      body[32*w +: 32] = (w == 15) ? {16'd0, state[15:0]} : state;
    end
    return {crc16(body), body};
  endfunction

  // Beat queues, one a channel
  typedef struct packed {
    logic        valid;
    logic [49:0] data;
    logic [1:0]  port;
    logic        first;
    logic        last;
    logic        fail;
    logic        drop;
    logic [4:0]  errors;
    logic [6:0]  group;
  } beat_t;

  beat_t      beats [4][$];
  logic [6:0] corr_group [4];

  always @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (!mode_b[c] || half_phase) begin
        beat_t b;
        b = '0;
        if (beats[c].size() != 0) begin
          b = beats[c].pop_front();
        end
        corr_valid[c] <= b.valid;
        corr_data[50*c +: 50] <= b.data;
        corr_port[2*c +: 2] <= b.port;
        corr_first[c] <= b.first;
        corr_last[c] <= b.last;
        corr_fail[c] <= b.fail;
        corr_drop[c] <= b.drop;
        corr_errors[5*c +: 5] <= b.errors;
        corr_group[c] <= b.group;
      end
    end
  end

  // Codeword options
  int  gap_percent = 0;
  int  fail_from = 200;
  int  errors_found = 0;
  logic [15:0] null_field = NULL_FIELD;

  task automatic send_codeword(input int gport, input int first_seq, input int data_flits,
                               input logic [1:0] ack_kind, input int ack_seq, input bit reply,
                               input int bad_flit);
    logic [5149:0] payload;
    logic [511:0]  flit;
    int            c;
    beat_t         b;
    c = gport / 4;
    payload = '0;
    payload[7:0] = 8'(first_seq);
    payload[9:8] = ack_kind;
    payload[17:10] = 8'(ack_seq);
    payload[18] = data_flits == 0;
    payload[19] = reply;
    for (int f = 0; f < 10; f++) begin
      if (f < data_flits) begin
        flit = core_flit(gport, (first_seq + f) % 256);
        flit[503:496] ^= 8'(first_seq + f);
        if (f == bad_flit) begin
          flit[100] = !flit[100];
        end
      end else begin
        flit = {null_field, 496'd0};
      end
      payload[20 + 512*f +: 512] = flit;
    end
    payload[5149:5140] = 10'($urandom);
    for (int g = 0; g < 103; g++) begin
      while ($urandom_range(99) < gap_percent) begin
        beats[c].push_back('0);
      end
      b = '0;
      b.valid = 1'b1;
      b.data = payload[50*g +: 50];
      b.port = 2'(gport);
      b.first = g == 0;
      b.last = g == 102;
      b.fail = g >= fail_from;
      b.errors = (g == 102) ? 5'(errors_found) : 5'd0;
      b.group = 7'(g);
      beats[c].push_back(b);
    end
  endtask

  task automatic send_drop(input int gport);
    beat_t b;
    b = '0;
    b.valid = 1'b1;
    b.port = 2'(gport);
    b.first = 1'b1;
    b.last = 1'b1;
    b.drop = fault != "drop";
    beats[gport / 4].push_back(b);
  endtask

  // Monitors
  int flits_seen [16][$];
  int verdicts_seen [16][$];
  int peers_seen [16][$];
  int crc_fails = 0;
  int uncorrectables = 0;
  int naks = 0;
  int corrected = 0;
  realtime first_flit_time [16];

  always @(posedge clk_core) begin
    if (rxf_valid && rxf_ready) begin
      if (rxf_data !== core_flit(int'(rxf_port), int'(rxf_seq))) begin
        fail($sformatf("port %0d flit %0d: data differs", rxf_port, rxf_seq));
      end
      if (flits_seen[rxf_port].size() == 0) begin
        first_flit_time[rxf_port] = $realtime;
      end
      flits_seen[rxf_port].push_back(int'(rxf_seq));
    end
    if (rxa_valid !== verdict_valid || (rxa_valid && {rxa_port, rxa_kind, rxa_seq} !==
        {verdict_port, verdict_kind, verdict_seq})) begin
      fail("rxa and verdict outputs differ");
    end
    if (rxa_valid) begin
      verdicts_seen[rxa_port].push_back(256 * int'(rxa_kind) + int'(rxa_seq));
      if (nak_event !== (rxa_kind == 2'd2)) begin
        fail("nak event does not follow the verdict");
      end
    end else if (nak_event) begin
      fail("nak event without a verdict");
    end
    if (peer_valid) begin
      peers_seen[peer_port].push_back(4096 * int'(peer_data) + 2048 * int'(peer_corrected) + 512 * int'(peer_reply)
                                      + 256 * int'(peer_kind) + int'(peer_seq));
    end
    crc_fails += int'(crc_fail_event);
    uncorrectables += int'(uncorrectable_event);
    naks += int'(nak_event);
    corrected += int'(corrected_count);
  end

  // Edge that writes the last group of flit 0 of the watched port
  localparam int FLIT0_LAST_GROUP = 10;
  localparam realtime CORE_PERIOD = 10.0;

  int      watch_port = -1;
  realtime write_time = 0.0;
  bit      write_seen = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : g_watch
    always @(posedge clk_fec[c]) begin
      if (corr_valid[c] && corr_group[c] == 7'(FLIT0_LAST_GROUP) &&
          4 * c + int'(corr_port[2*c +: 2]) == watch_port) begin
        write_time = $realtime;
        write_seen = 1'b1;
      end
    end
  end

  // A half-rate lane raises each pulse toward the shared logic once a
  // phase, so it is never high in two core cycles in a row
  logic [5:0] lane_pulses [4];
  logic [5:0] lane_pulses_before [4];

  for (genvar c = 0; c < 4; c++) begin : g_pulses
    assign lane_pulses[c] = {u_dut.deliver[c], u_dut.lane_verdict_valid[c], u_dut.lane_peer_valid[c],
                             u_dut.lane_crc_fail[c], u_dut.lane_uncorrectable[c],
                             u_dut.lane_corrected_valid[c]};

    always @(posedge clk_core) begin
      if (!rst_n) begin
        lane_pulses_before[c] <= '0;
      end else begin
        if (mode_b[c] && (lane_pulses[c] & lane_pulses_before[c]) != '0) begin
          fail($sformatf("channel %0d held pulses %b (deliver, verdict, peer, crc, uncorrectable, corrected) for two core cycles",
                         c, lane_pulses[c] & lane_pulses_before[c]));
        end
        lane_pulses_before[c] <= lane_pulses[c];
      end
    end
  end

  // Random ready for the busy scenario
  bit random_ready = 1'b0;

  always @(posedge clk_core) begin
    if (random_ready) begin
      rxf_ready <= $urandom_range(99) < 85;
    end
  end

  // Flits stay unchanged while they wait
  logic [527:0] held;
  logic         holding = 1'b0;

  always @(posedge clk_core) begin
    if (holding && {rxf_valid, rxf_port, rxf_seq, rxf_data} !== {1'b1, held[523:0]}) begin
      fail("offered flit changed before it was taken");
    end
    holding <= rxf_valid && !rxf_ready;
    held <= {4'd0, rxf_port, rxf_seq, rxf_data};
  end

  // Scenario checks
  function automatic string show(input int list [$]);
    string text;
    text = "";
    foreach (list[i]) begin
      text = {text, $sformatf(" %0d", list[i])};
    end
    return (list.size() == 0) ? " none" : text;
  endfunction

  task automatic expect_flits(input string name, input int gport, input int first, input int count);
    int want [$];
    for (int i = 0; i < count; i++) begin
      want.push_back((first + i) % 256);
    end
    checks++;
    if (flits_seen[gport] != want) begin
      fail($sformatf("%s: port %0d delivered%s, expected%s", name, gport,
                     show(flits_seen[gport]), show(want)));
    end
    flits_seen[gport].delete();
  endtask

  task automatic expect_verdicts(input string name, input int gport, input int want [$]);
    checks++;
    if (verdicts_seen[gport] != want) begin
      fail($sformatf("%s: port %0d verdicts%s, expected%s (kind*256+seq)", name, gport,
                     show(verdicts_seen[gport]), show(want)));
    end
    verdicts_seen[gport].delete();
  endtask

  task automatic expect_peers(input string name, input int gport, input int want [$]);
    checks++;
    if (peers_seen[gport] != want) begin
      fail($sformatf("%s: port %0d peer fields%s, expected%s (data*4096+corrected*2048+reply*512+kind*256+seq)", name,
                     gport, show(peers_seen[gport]), show(want)));
    end
    peers_seen[gport].delete();
  endtask

  task automatic settle();
    while (beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size() != 0) begin
      @(posedge clk_core);
    end
    repeat (60) @(posedge clk_core);
  endtask

  // Count clk_fec cycles from the write of flit 0's last group into the
  // beat FIFO to the edge that launches the flit on rxf. The output stage
  // runs on clk_core, so a half-rate count is rounded up to whole cycles.
  task automatic measure_latency(input int gport, input int first_seq, output int cycles);
    int      c;
    realtime fec_period;
    real     span;
    c = gport / 4;
    fec_period = mode_b[c] ? 2.0 * CORE_PERIOD : CORE_PERIOD;
    watch_port = gport;
    write_seen = 1'b0;
    flits_seen[gport].delete();
    first_flit_time[gport] = 0.0;
    send_codeword(gport, first_seq, 10, 2'd0, 0, 1'b0, -1);
    while (!write_seen) begin
      @(posedge clk_core);
    end
    if (fault == "latency") begin
      rxf_ready <= 1'b0;
      repeat (12) @(posedge clk_core);
      rxf_ready <= 1'b1;
    end
    settle();
    watch_port = -1;
    span = (first_flit_time[gport] - CORE_PERIOD - write_time) / fec_period;
    cycles = int'($ceil(span - 0.001));
    if (first_flit_time[gport] <= write_time) begin
      fail($sformatf("latency: port %0d launched no flit", gport));
      cycles = -1;
    end
    $display("[rx_path] latency: port %0d on %s, first flit launched %0d clk_fec cycles after its last group",
             gport, mode_b[c] ? "clk_half" : "clk_core", cycles);
  endtask

  function automatic int ack(input int seq);
    return 256 + (seq % 256);
  endfunction

  function automatic int nak(input int seq);
    return 512 + (seq % 256);
  endfunction

  // Peer fields of a corrected codeword, with or without data flits
  function automatic int peer_null(input int kind, input int seq, input int reply);
    return 2048 + 512 * reply + 256 * kind + (seq % 256);
  endfunction

  function automatic int peer_full(input int kind, input int seq);
    return 4096 + peer_null(kind, seq, 0);
  endfunction

  // Reset a port's expected number as the transmit side does, for one core cycle
  task automatic pulse_numbers_reset(input int gport);
    numbers_reset[gport] <= 1'b1;
    @(posedge clk_core);
    numbers_reset[gport] <= 1'b0;
  endtask

  int latency_a = 0;
  int latency_b = 0;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("[rx_path] fault injected: %s", fault);
    // Release the reset on an odd edge so that the verdict queue can serve
    // channel 3 in the second core cycle of a half-rate phase, where a lane
    // pulse that lasted the whole phase would be served twice.
    repeat (11) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk_core);

    // Delivery in order
    errors_found = 3;
    send_codeword(0, 0, 10, 2'd0, 0, 1'b0, (fault == "crc") ? 2 : -1);
    send_codeword(0, 10, 10, 2'd0, 0, 1'b0, -1);
    settle();
    errors_found = 0;
    expect_flits("delivery", 0, 0, 20);
    expect_verdicts("delivery", 0, '{ack(9), ack(19)});
    checks++;
    if (corrected != 6) begin
      fail($sformatf("delivery: %0d corrected symbols counted, expected 6", corrected));
    end
    $display("[rx_path] delivery: done");

    // Overlapping replay: flits below E are skipped
    gap_percent = 30;
    send_codeword(0, (fault == "skip") ? 16 : 15, 10, 2'd0, 0, 1'b0, -1);
    settle();
    expect_flits("skip", 0, 20, 5);
    expect_verdicts("skip", 0, '{ack(24)});
    $display("[rx_path] skip: done");

    // A codeword above E is dropped with nak E
    send_codeword(0, 30, 10, 2'd0, 0, 1'b0, -1);
    settle();
    expect_flits("drop above", 0, 0, 0);
    expect_verdicts("drop above", 0, '{nak(25)});
    $display("[rx_path] drop above: done");

    // CRC failure in the middle of a codeword
    crc_fails = 0;
    send_codeword(0, 25, 10, 2'd0, 0, 1'b0, 4);
    send_codeword(0, 29, 10, 2'd0, 0, 1'b0, -1);
    settle();
    expect_flits("crc fail", 0, 25, 14);
    expect_verdicts("crc fail", 0, '{nak(29), ack(38)});
    checks++;
    if (crc_fails != 1) begin
      fail($sformatf("crc fail: %0d failures counted, expected 1", crc_fails));
    end
    $display("[rx_path] crc fail mid-codeword: done");

    // Null codewords carry peer fields only; null flits end a group
    gap_percent = 0;
    if (fault == "null") begin
      null_field = NULL_FIELD ^ 16'h0001;
    end
    send_codeword(1, 0, 0, 2'd1, 77, 1'b0, -1);
    send_codeword(1, 0, 6, 2'd2, 12, 1'b0, -1);
    settle();
    null_field = NULL_FIELD;
    expect_flits("null", 1, 0, 6);
    expect_verdicts("null", 1, '{ack(5)});
    expect_peers("null", 1, '{peer_null(1, 77, 0), peer_full(2, 12)});
    $display("[rx_path] null codewords and null flits: done");

    // Backpressure: flits find the channel's buffer full
    rxf_ready <= fault == "ready";
    send_codeword(2, 0, 10, 2'd0, 0, 1'b0, -1);
    settle();
    rxf_ready <= 1'b1;
    repeat (10) @(posedge clk_core);
    send_codeword(2, 2, 10, 2'd0, 0, 1'b0, -1);
    settle();
    expect_flits("backpressure", 2, 0, 12);
    expect_verdicts("backpressure", 2, '{nak(2), ack(11)});
    $display("[rx_path] backpressure drop: done");

    // Restart: nothing delivered while restarting. A request alone keeps
    // the expected number, which starts again only on the transmit side's reset.
    send_codeword(5, 0, 10, 2'd0, 0, 1'b0, -1);
    settle();
    expect_flits("restart", 5, 0, 10);
    port_restarting[5] <= fault != "restart";
    send_codeword(5, 10, 10, 2'd0, 0, 1'b0, -1);
    fail_from = (fault == "peer") ? 0 : 200;
    send_codeword(5, 0, 0, 2'd3, 0, 1'b0, -1);
    settle();
    fail_from = 200;
    port_restarting[5] <= 1'b0;
    expect_flits("restart", 5, 0, 0);
    send_codeword(5, 10, 10, 2'd0, 0, 1'b0, -1);
    settle();
    expect_flits("restart", 5, 10, 10);
    if (fault != "renumber") begin
      pulse_numbers_reset(5);
    end
    send_codeword(5, 0, 10, 2'd1, 255, 1'b0, -1);
    send_codeword(5, 10, 0, 2'd3, 0, 1'b1, -1);
    settle();
    expect_flits("restart", 5, 0, 10);
    expect_verdicts("restart", 5, '{ack(9), ack(19), ack(9)});
    expect_peers("restart", 5, '{peer_full(0, 0), peer_full(0, 0), peer_null(3, 0, 0), peer_full(0, 0),
                                 peer_full(1, 255), peer_null(3, 0, 1)});
    $display("[rx_path] restart: done");

    // Uncorrectable codewords: known with the last group, and from the first
    fail_from = 102;
    send_codeword(6, 0, 10, 2'd1, 5, 1'b0, -1);
    settle();
    fail_from = 0;
    send_codeword(6, 9, 10, 2'd1, 5, 1'b0, -1);
    settle();
    fail_from = 200;
    expect_flits("uncorrectable", 6, 0, 9);
    expect_verdicts("uncorrectable", 6, '{nak(9), nak(9)});
    expect_peers("uncorrectable", 6, '{4096 + 256 + 5, 4096 + 256 + 5});
    checks++;
    if (uncorrectables != 2) begin
      fail($sformatf("uncorrectable: %0d events, expected 2", uncorrectables));
    end
    $display("[rx_path] uncorrectable: done");

    // A codeword dropped by the writer
    send_drop(7);
    settle();
    expect_verdicts("writer drop", 7, '{nak(0)});
    begin
      int none [$];
      expect_peers("writer drop", 7, none);
    end
    $display("[rx_path] writer drop: done");

    // Latency on a full-rate lane, within the 9 cycles that the
    // Latency and throughput table of the specification allows this path
    measure_latency(3, 0, latency_a);
    checks++;
    if (latency_a > 9) begin
      fail($sformatf("latency: %0d clk_fec cycles on clk_core", latency_a));
    end
    expect_flits("latency", 3, 0, 10);
    expect_verdicts("latency", 3, '{ack(9)});

    // All channels at once, channel 3 at half rate, random ready
    gap_percent = 10;
    random_ready = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int p = 8; p < 16; p++) begin
        send_codeword(p, 10 * n, 10, 2'd1, n, 1'b0, -1);
      end
      send_codeword(4, 10 * n, 10, 2'd0, 0, 1'b0, -1);
      send_codeword(1, 6 + 10 * n, 10, 2'd0, 0, 1'b0, -1);
    end
    repeat (3000) @(posedge clk_core);
    random_ready = 1'b0;
    rxf_ready <= 1'b1;
    settle();
    for (int p = 8; p < 16; p++) begin
      expect_flits("all channels", p, 0, 40);
      expect_verdicts("all channels", p, '{ack(9), ack(19), ack(29), ack(39)});
      expect_peers("all channels", p, '{peer_full(1, 0), peer_full(1, 1), peer_full(1, 2), peer_full(1, 3)});
    end
    expect_flits("all channels", 4, 0, 40);
    expect_verdicts("all channels", 4, '{ack(9), ack(19), ack(29), ack(39)});
    expect_flits("all channels", 1, 6, 40);
    expect_verdicts("all channels", 1, '{ack(15), ack(25), ack(35), ack(45)});
    $display("[rx_path] all channels, channel 3 at half rate: done");

    // Latency on the half-rate lane, equal to the full-rate lane's
    gap_percent = 0;
    phase_stuck = fault == "phase";
    measure_latency(12, 40, latency_b);
    checks++;
    if (latency_b != latency_a) begin
      fail($sformatf("latency: %0d clk_fec cycles on clk_half, %0d on clk_core", latency_b, latency_a));
    end
    expect_flits("half-rate latency", 12, 40, 10);
    expect_verdicts("half-rate latency", 12, '{ack(49)});

    // Events of the half-rate lane count once
    crc_fails = 0;
    uncorrectables = 0;
    naks = 0;
    corrected = 0;
    errors_found = 4;
    send_codeword(13, 40, 10, 2'd0, 0, 1'b0, 5);
    errors_found = 0;
    fail_from = 102;
    send_codeword(14, 40, 10, 2'd0, 0, 1'b0, -1);
    settle();
    fail_from = 200;
    expect_flits("half-rate events", 13, 40, 5);
    expect_verdicts("half-rate events", 13, '{nak(45)});
    expect_flits("half-rate events", 14, 40, 9);
    expect_verdicts("half-rate events", 14, '{nak(49)});
    checks++;
    if (crc_fails != 1 || uncorrectables != 1 || naks != 2 || corrected != 4) begin
      fail($sformatf("half-rate events: %0d crc, %0d uncorrectable, %0d nak, %0d corrected, expected 1, 1, 2, 4",
                     crc_fails, uncorrectables, naks, corrected));
    end
    $display("[rx_path] half-rate latency and events: done");

    // A reset pulse outside the half-rate lane's phase still takes effect
    while (half_phase) begin
      @(posedge clk_core);
    end
    if (fault != "renumber") begin
      pulse_numbers_reset(15);
    end
    send_codeword(15, 0, 10, 2'd0, 0, 1'b0, -1);
    settle();
    expect_flits("half-rate reset", 15, 0, 10);
    expect_verdicts("half-rate reset", 15, '{ack(9)});
    $display("[rx_path] half-rate numbers reset: done");

    if (checks == 0) begin
      fail("no check ran");
    end
    if (errors != 0) begin
      $fatal(1, "[rx_path] FAILED with %0d errors", errors);
    end
    $display("[rx_path] PASSED, %0d checks", checks);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "[rx_path] FAILED: time-out");
  end

endmodule
