// Register block testbench

`timescale 1ps / 1ps

module tb_cfg_regs;

  logic        clk_cfg  = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_pcs  = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        rate_b;
  logic [15:0] port_enable;
  logic [15:0] retry_timeout;
  logic [15:0] group_wait;
  logic [3:0]  fec_on_half = '0;
  logic        switching = 1'b0;
  logic [4:0]  corrected_count = '0;
  logic        uncorrectable_event = 1'b0;
  logic        crc_fail_event = 1'b0;
  logic        nak_event = 1'b0;
  logic        replay_event = 1'b0;
  logic [3:0]  writer_rst_n = '0;
  logic [3:0]  drop_event = '0;

  string fault;
  int    failures = 0;
  bit    events_on = 1'b0;

  // Expected counter values, in register order from 0x20
  longint expected [6];

  cfg_regs u_dut (
    .clk_cfg             (clk_cfg),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .rate_b              (rate_b),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .port_enable         (port_enable),
    .retry_timeout       (retry_timeout),
    .group_wait          (group_wait),
    .fec_on_half         (fec_on_half),
    .switching           (switching),
    .corrected_count     (corrected_count),
    .uncorrectable_event (uncorrectable_event),
    .crc_fail_event      (crc_fail_event),
    .nak_event           (nak_event),
    .replay_event        (replay_event),
    .clk_pcs             (clk_pcs),
    .writer_rst_n        (writer_rst_n),
    .drop_event          (drop_event)
  );

  always #4000 clk_cfg = !clk_cfg;
  always #470 clk_core = !clk_core;
  always #477 clk_pcs = !clk_pcs;

  // Random events in clk_core
  always @(posedge clk_core) begin
    corrected_count     <= '0;
    uncorrectable_event <= 1'b0;
    crc_fail_event      <= 1'b0;
    nak_event           <= 1'b0;
    replay_event        <= 1'b0;
    if (events_on) begin
      corrected_count     <= 5'($urandom_range(31, 0));
      uncorrectable_event <= 1'($urandom_range(1, 0));
      crc_fail_event      <= 1'($urandom_range(1, 0));
      nak_event           <= 1'($urandom_range(1, 0));
      replay_event        <= 1'($urandom_range(1, 0));
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      expected[0] += longint'(corrected_count);
      expected[1] += longint'(uncorrectable_event);
      expected[3] += longint'(crc_fail_event);
      expected[4] += longint'(nak_event);
      expected[5] += longint'(replay_event);
    end
  end

  // Drops in clk_pcs, back to back at times
  always @(posedge clk_pcs) begin
    drop_event <= '0;
    if (events_on) begin
      drop_event <= 4'($urandom_range(15, 0)) & 4'($urandom_range(15, 0));
    end
  end

  always @(posedge clk_pcs) begin
    expected[2] += longint'($countones(drop_event & writer_rst_n));
  end

  // One register access; returns the read data
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles = 0;
    @(posedge clk_cfg);
    #1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;

    // Sample just after each edge, when the block has updated its outputs
    @(posedge clk_cfg);
    #1;
    while (!cfg_ack && cycles < 40) begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end
    if (!cfg_ack) begin
      $display("FAIL %0t: no acknowledge for address %02h", $time, address);
      failures++;
    end
    if (!write && address >= 8'h20 && cycles > 15) begin
      $display("FAIL %0t: counter read took %0d cycles", $time, cycles + 1);
      failures++;
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_data;
    access(1'b0, address, '0, read_data);
    if (read_data !== value) begin
      $display("FAIL %0t: %0s at %02h reads %08h, expected %08h", $time, what, address, read_data, value);
      failures++;
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    access(1'b1, address, value, read_data);
  endtask

  initial begin
    logic [31:0] read_data;
    logic [31:0] lower_bound;

    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("tb_cfg_regs: fault %0s", fault);
    for (int index = 0; index < 6; index++) begin
      expected[index] = 0;
    end

    repeat (3) @(posedge clk_cfg);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk_cfg);

    // Register reset values and the copies in clk_core.
    // The core side is still in reset, which must not stall the settings.
    check_read(8'h00, 32'h4B46_0001, "ID");
    check_read(8'h04, 32'h0, "CONTROL");
    check_read(8'h08, 32'h0000_FFFF, "PORT_ENABLE");
    check_read(8'h0C, 32'd4096, "RETRY_TIMEOUT");
    check_read(8'h10, 32'd512, "GROUP_WAIT");
    check_read(8'h14, 32'h0004_0000, "STATUS in reset");
    if (port_enable !== 16'hFFFF || retry_timeout !== 16'd4096 || group_wait !== 16'd512) begin
      $display("FAIL %0t: settings in clk_core %h %h %h", $time, port_enable, retry_timeout, group_wait);
      failures++;
    end
    $display("reset values checked");

    // Settings reach clk_core by the acknowledge
    if (fault == "setting") begin
      force u_dut.setting_echo_next = 1'b0;
    end
    write(8'h0C, 32'hABCD_1234);
    write(8'h10, 32'h0000_0777);
    write(8'h08, 32'h0000_00F3);
    write(8'h04, 32'h0000_0001);
    repeat (16) @(posedge clk_core);
    if (retry_timeout !== 16'h1234 || group_wait !== 16'h0777 || port_enable !== 16'h00F3) begin
      $display("FAIL %0t: settings in clk_core %h %h %h after the write", $time, port_enable, retry_timeout,
               group_wait);
      failures++;
    end
    if (rate_b !== 1'b1) begin
      $display("FAIL %0t: rate_b not set", $time);
      failures++;
    end
    check_read(8'h0C, 32'h0000_1234, "RETRY_TIMEOUT");
    check_read(8'h04, 32'h1, "CONTROL");
    release u_dut.setting_echo_next;
    $display("settings checked");

    // Read-only and unused addresses
    write(8'h00, 32'hFFFF_FFFF);
    write(8'h20, 32'hFFFF_FFFF);
    write(8'h3C, 32'hFFFF_FFFF);
    check_read(8'h00, 32'h4B46_0001, "ID after a write");
    check_read(8'h18, 32'h0, "unused word");
    check_read(8'hFC, 32'h0, "unused word");
    $display("read-only and unused addresses checked");

    // Status
    core_rst_n   = 1'b1;
    writer_rst_n = 4'hF;
    fec_on_half  = 4'b0101;
    switching    = 1'b1;
    repeat (4) @(posedge clk_cfg);
    check_read(8'h14, 32'h0004_0315, "STATUS");
    fec_on_half = 4'hF;
    switching   = 1'b0;
    repeat (4) @(posedge clk_cfg);
    check_read(8'h14, 32'h0004_030F, "STATUS");
    $display("status checked");

    // Counters under traffic
    events_on = 1'b1;
    if (fault == "count") begin
      @(posedge clk_core);
      force u_dut.crc_fail_event = 1'b1;
      @(posedge clk_core);
      release u_dut.crc_fail_event;
    end
    repeat (200) @(posedge clk_cfg);

    // A read while counting lies between the values lower_bound and after
    lower_bound = 32'(expected[0]);
    access(1'b0, 8'h20, '0, read_data);
    if (read_data < lower_bound || read_data > 32'(expected[0])) begin
      $display("FAIL %0t: CORRECTED read %0d outside %0d to %0d", $time, read_data, lower_bound, expected[0]);
      failures++;
    end

    events_on = 1'b0;
    repeat (10) @(posedge clk_cfg);
    check_read(8'h20, 32'(expected[0]), "CORRECTED");
    check_read(8'h24, 32'(expected[1]), "UNCORRECTABLE");
    check_read(8'h28, 32'(expected[2]), "DROPPED");
    check_read(8'h2C, 32'(expected[3]), "CRC_FAIL");
    check_read(8'h30, 32'(expected[4]), "NAK_SENT");
    check_read(8'h34, 32'(expected[5]), "REPLAYS");
    $display("counters checked: corrected %0d, dropped %0d, replays %0d", expected[0], expected[2], expected[5]);

    // A writer reset clears its count without adding drops
    writer_rst_n = 4'h0;
    repeat (10) @(posedge clk_core);
    writer_rst_n = 4'hF;
    repeat (10) @(posedge clk_cfg);
    check_read(8'h28, 32'(expected[2]), "DROPPED after a writer reset");

    // A core reset clears the counters
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk_core);
    core_rst_n = 1'b1;
    for (int index = 0; index < 6; index++) begin
      expected[index] = 0;
    end
    check_read(8'h20, 32'h0, "CORRECTED after a core reset");
    check_read(8'h0C, 32'h0000_1234, "RETRY_TIMEOUT after a core reset");
    if (retry_timeout !== 16'h1234) begin
      $display("FAIL %0t: core reset lost a setting", $time);
      failures++;
    end
    $display("resets checked");

    if (failures != 0) begin
      $fatal(1, "tb_cfg_regs: %0d failures", failures);
    end
    $display("tb_cfg_regs: PASS");
    $finish;
  end

endmodule
