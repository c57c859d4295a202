// PCS writer testbench
`timescale 1ns / 1ps

module tb_pcs_writer;

  localparam int SYMBOLS = 544;

  logic         clk_pcs = 1'b0;
  logic         rst_n = 1'b0;
  logic         pcs_valid = 1'b0;
  logic [49:0]  slot_data = '0;
  logic [6:0]   slot_tag = '0;
  logic         free_valid;
  logic [6:0]   free_row;
  logic         free_pop;
  logic         desc_push;
  logic [20:0]  desc_data;
  logic         desc_almost_full;
  logic         wr_en;
  logic [6:0]   wr_row;
  logic [255:0] wr_data;
  logic [255:0] wr_mask;
  logic         drop_event;

  always #0.4705 clk_pcs = ~clk_pcs;

  pcs_writer #(.CONTEXTS(4)) u_dut (
    .clk_pcs          (clk_pcs),
    .rst_n            (rst_n),
    .pcs_valid        (pcs_valid),
    .slot_data        (slot_data),
    .slot_tag         (slot_tag),
    .free_valid       (free_valid),
    .free_row         (free_row),
    .free_pop         (free_pop),
    .desc_push        (desc_push),
    .desc_data        (desc_data),
    .desc_almost_full (desc_almost_full),
    .wr_en            (wr_en),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .drop_event       (drop_event)
  );

  string fault;
  int    errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Fragment pool model: free rows, descriptor queue and row storage
  logic [6:0]   free_rows [$];
  logic [6:0]   parked_rows [$];
  logic [20:0]  descriptors [$];
  logic [255:0] rows [128];
  bit           park = 1'b0;
  bit           force_almost_full = 1'b0;
  int           consume_percent = 100;

  assign free_valid = free_rows.size() != 0;
  assign free_row = free_valid ? free_rows[0] : 7'd0;
  assign desc_almost_full = force_almost_full || descriptors.size() >= 14;

  always @(posedge clk_pcs) begin
    if (free_pop) begin
      if (!free_valid) begin
        fail("pop of an empty free-row FIFO");
      end else begin
        void'(free_rows.pop_front());
      end
    end
    if (wr_en) begin
      rows[wr_row] = (rows[wr_row] & ~wr_mask) | (wr_data & wr_mask);
    end
    if (desc_push) begin
      if (descriptors.size() >= 16) begin
        fail("descriptor FIFO overflow");
      end
      descriptors.push_back(desc_data);
    end
  end

  // Codewords sent: symbol 0 holds the codeword number
  logic [9:0] sent [int][$];
  int         sent_port [int];
  bit         sent_short [int];
  int         next_id = 1;

  // Codeword reassembly, as the channel does it
  logic [9:0] open_cw [4][$];
  bit         open_valid [4];
  int         received = 0;
  int         aborts = 0;
  int         drops = 0;
  bit         got [int];
  int         last_id [4];
  bit [7:0]   offsets_seen = '0;
  int         shared_rows = 0;

  task automatic finish_cw(input int port);
    int id;
    id = int'(open_cw[port][0]);
    if (!sent.exists(id)) begin
      fail($sformatf("port %0d: codeword with unknown number %0d", port, id));
    end else begin
      if (sent_port[id] != port) begin
        fail($sformatf("codeword %0d on port %0d, sent on %0d", id, port, sent_port[id]));
      end
      if (sent_short[id]) begin
        fail($sformatf("short codeword %0d was kept", id));
      end
      if (id <= last_id[port]) begin
        fail($sformatf("port %0d: codeword %0d after %0d", port, id, last_id[port]));
      end
      last_id[port] = id;
      for (int i = 0; i < SYMBOLS; i++) begin
        if (open_cw[port][i] !== sent[id][i]) begin
          fail($sformatf("codeword %0d symbol %0d is %h, sent %h", id, i, open_cw[port][i], sent[id][i]));
          break;
        end
      end
      got[id] = 1'b1;
      received++;
    end
    open_valid[port] = 1'b0;
  endtask

  task automatic take_descriptor(input logic [20:0] desc);
    int       port;
    int       beats;
    bit       ended;
    logic [9:0] symbol;
    port = int'(desc[8:7]);
    if (desc[20]) begin
      aborts++;
      open_valid[port] = 1'b0;
      open_cw[port].delete();
      return;
    end
    beats = int'(desc[11:9]);
    if (desc[12]) begin
      offsets_seen[desc[18:16]] = 1'b1;
      if (desc[19]) begin
        shared_rows++;
      end
    end
    if (beats < 1 || beats > 5) begin
      fail($sformatf("row descriptor with %0d beats", beats));
      return;
    end
    ended = 1'b0;
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 5; k++) begin
        symbol = rows[desc[6:0]][50*b + 10*k +: 10];
        if (desc[12] && b == int'(desc[15:13]) && k == int'(desc[18:16])) begin
          if (open_valid[port]) begin
            fail($sformatf("port %0d: start with %0d symbols open", port, open_cw[port].size()));
          end
          open_valid[port] = 1'b1;
          open_cw[port].delete();
        end
        if (open_valid[port]) begin
          open_cw[port].push_back(symbol);
          if (open_cw[port].size() == SYMBOLS) begin
            if (!desc[19] || b != beats - 1) begin
              fail($sformatf("port %0d: codeword ends in beat %0d of %0d, end %0d", port, b, beats, desc[19]));
            end
            ended = 1'b1;
            finish_cw(port);
          end
        end
      end
    end
    if (desc[19] && !ended) begin
      fail($sformatf("port %0d: end flag without a codeword end", port));
    end
    if (park) begin
      parked_rows.push_back(desc[6:0]);
    end else begin
      free_rows.push_back(desc[6:0]);
    end
  endtask

  always @(posedge clk_pcs) begin
    if (drop_event) begin
      drops++;
    end
    if (descriptors.size() != 0 && $urandom_range(99) < consume_percent) begin
      take_descriptor(descriptors.pop_front());
    end
  end

  // Beat streams, one a port
  logic [9:0] stream [4][$];
  int         starts [4][$];

  task automatic add_codeword(input int port, input int length);
    int id;
    id = next_id++;
    sent_port[id] = port;
    sent_short[id] = length < SYMBOLS;
    starts[port].push_back(stream[port].size());
    for (int i = 0; i < SYMBOLS; i++) begin
      sent[id].push_back((i == 0) ? 10'(id) : 10'($urandom));
    end
    for (int i = 0; i < length; i++) begin
      stream[port].push_back(sent[id][i]);
    end
  endtask

  task automatic add_noise(input int port, input int count);
    for (int i = 0; i < count; i++) begin
      stream[port].push_back(10'($urandom));
    end
  endtask

  int fault_beat = -1;

  task automatic send_streams(input int idle_percent);
    int position [4];
    int left;
    int port;
    int beat_count = 0;
    logic [49:0] data;
    logic [6:0]  tag;
    for (int p = 0; p < 4; p++) begin
      position[p] = 0;
      while (stream[p].size() % 5 != 0) begin
        stream[p].push_back(10'($urandom));
      end
    end
    forever begin
      left = 0;
      for (int p = 0; p < 4; p++) begin
        left += stream[p].size() - position[p];
      end
      if (left == 0) begin
        break;
      end
      @(posedge clk_pcs);
      port = $urandom_range(3);
      if ($urandom_range(99) < idle_percent || position[port] == stream[port].size()) begin
        pcs_valid <= $urandom_range(1);
        slot_tag <= {6'($urandom), 1'b0};
        continue;
      end
      for (int k = 0; k < 5; k++) begin
        data[10*k +: 10] = stream[port][position[port] + k];
      end
      tag = {3'd0, 1'b0, 2'(port), 1'b1};
      while (starts[port].size() != 0 && starts[port][0] < position[port] + 5) begin
        tag[3] = 1'b1;
        tag[6:4] = 3'(starts[port][0] - position[port]);
        void'(starts[port].pop_front());
      end
      if (beat_count == fault_beat) begin
        if (fault == "data") begin
          data[17] = !data[17];
        end
        if (fault == "offset" && tag[3] && tag[6:4] != 3'd0) begin
          tag[6:4] = tag[6:4] - 3'd1;
        end
        if (fault == "nostart" && tag[3]) begin
          tag[3] = 1'b0;
        end
      end
      if (tag[3] || fault == "data") begin
        beat_count++;
      end
      pcs_valid <= 1'b1;
      slot_data <= data;
      slot_tag <= tag;
      position[port] += 5;
    end
    @(posedge clk_pcs);
    pcs_valid <= 1'b0;
    slot_tag <= '0;
    for (int p = 0; p < 4; p++) begin
      stream[p].delete();
      starts[p].delete();
    end
    repeat (200) @(posedge clk_pcs);
  endtask

  // Accounting: every codeword arrives whole or is counted as dropped
  int checked_total = 0;

  task automatic account(input string name, input bit exact, input int want_drops);
    int lost = 0;
    int ids = 0;
    foreach (sent_port[id]) begin
      ids++;
      if (!got.exists(id)) begin
        lost++;
        if (!sent_short[id] && want_drops == 0) begin
          fail($sformatf("%s: codeword %0d lost", name, id));
        end
      end else if (sent_short[id]) begin
        fail($sformatf("%s: short codeword %0d kept", name, id));
      end
    end
    if (exact && lost != drops) begin
      fail($sformatf("%s: %0d codewords lost, %0d drop events", name, lost, drops));
    end
    if (!exact && (lost < drops || lost > 2 * drops)) begin
      fail($sformatf("%s: %0d codewords lost against %0d drop events", name, lost, drops));
    end
    if (want_drops > 0 && drops < want_drops) begin
      fail($sformatf("%s: %0d drop events, at least %0d expected", name, drops, want_drops));
    end
    if (received == 0) begin
      fail($sformatf("%s: no codeword arrived", name));
    end
    $display("[pcs_writer] %s: %0d codewords, %0d arrived, %0d dropped, %0d aborts",
             name, ids, received, drops, aborts);
    checked_total += ids;
    sent_port.delete();
    sent_short.delete();
    sent.delete();
    got.delete();
    received = 0;
    drops = 0;
    aborts = 0;
  endtask

  task automatic restart();
    rst_n = 1'b0;
    descriptors.delete();
    free_rows.delete();
    parked_rows.delete();
    for (int r = 0; r < 128; r++) begin
      free_rows.push_back(7'(r));
    end
    for (int p = 0; p < 4; p++) begin
      open_valid[p] = 1'b0;
      open_cw[p].delete();
      last_id[p] = 0;
    end
    repeat (4) @(posedge clk_pcs);
    rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("[pcs_writer] fault injected: %s", fault);
    if (fault != "none") begin
      fault_beat = 7;
    end
    restart();

    // Back-to-back codewords start at every offset and share beats
    for (int p = 0; p < 4; p++) begin
      add_noise(p, 7 + 3 * p);
      for (int n = 0; n < 11; n++) begin
        add_codeword(p, SYMBOLS);
      end
    end
    send_streams(0);
    if (offsets_seen[4:0] != 5'b11111 || shared_rows == 0) begin
      fail($sformatf("start offsets seen %b, %0d shared rows", offsets_seen[4:0], shared_rows));
    end
    account("framing at every offset", 1'b1, 0);
    $display("[pcs_writer] start offsets seen %b, %0d rows shared by an end and a start",
             offsets_seen[4:0], shared_rows);

    // A start before 544 symbols drops the open codeword
    for (int p = 0; p < 4; p++) begin
      add_noise(p, 2 * p);
      add_codeword(p, SYMBOLS);
      add_codeword(p, (p == 1) ? 300 : SYMBOLS);
      add_codeword(p, SYMBOLS);
      add_codeword(p, (p == 2) ? 541 : SYMBOLS);
      add_codeword(p, SYMBOLS);
    end
    send_streams(20);
    account("short codewords", 1'b1, 2);

    // No free row: rows stay with the pool until released
    park = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 8; n++) begin
        add_codeword(p, SYMBOLS);
      end
    end
    fork
      send_streams(10);
      begin
        repeat (2500) @(posedge clk_pcs);
        park = 1'b0;
        while (parked_rows.size() != 0) begin
          free_rows.push_back(parked_rows.pop_front());
        end
      end
    join
    account("no free row", 1'b0, 1);

    // Descriptor FIFO almost full
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 6; n++) begin
        add_codeword(p, SYMBOLS);
      end
    end
    fork
      send_streams(0);
      begin
        repeat (900) @(posedge clk_pcs);
        force_almost_full = 1'b1;
        repeat (60) @(posedge clk_pcs);
        force_almost_full = 1'b0;
      end
    join
    account("descriptor FIFO almost full", 1'b0, 1);

    // Slow pool: the FIFO level itself drops codewords
    consume_percent = 15;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 4; n++) begin
        add_codeword(p, SYMBOLS);
      end
    end
    send_streams(0);
    consume_percent = 100;
    repeat (500) @(posedge clk_pcs);
    account("slow pool", 1'b0, 1);

    if (checked_total == 0) begin
      fail("no codeword checked");
    end
    if (errors != 0) begin
      $fatal(1, "[pcs_writer] FAILED with %0d errors", errors);
    end
    $display("[pcs_writer] PASSED, %0d codewords checked", checked_total);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "[pcs_writer] FAILED: time-out");
  end

endmodule
