// Channel clock switch with routed delays

`timescale 1ps / 1fs

module clock_switch_sdf_tb;

  localparam real CORE_PERIOD = 941.0;
  localparam real CFG_PERIOD = 8000.0;
  localparam real LIMIT = 470.5;
  localparam int  SWITCHES = 12;

  logic         clk_core = 1'b0;
  logic         clk_pcs = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pcs_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [19:0]  scan_out;
  logic         rxf_valid;
  logic [511:0] rxf_data;
  logic [3:0]   rxf_port;
  logic [7:0]   rxf_seq;
  logic         rxa_valid;
  logic [3:0]   rxa_port;
  logic [1:0]   rxa_kind;
  logic [7:0]   rxa_seq;
  logic         txi_ready;
  logic         txo_valid;
  logic [511:0] txo_data;
  logic [3:0]   txo_port;
  logic         txo_first;
  logic [19:0]  txo_link;

  keila_fec dut (
    .clk_core   (clk_core),
    .clk_pcs    (clk_pcs),
    .clk_cfg    (clk_cfg),
    .scan_clk   (1'b0),
    .rst_core_n (rst_core_n),
    .rst_pcs_n  (rst_pcs_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .pcs_valid  (1'b0),
    .pcs_data   (200'd0),
    .pcs_tag    (28'd0),
    .rxf_valid  (rxf_valid),
    .rxf_ready  (1'b1),
    .rxf_data   (rxf_data),
    .rxf_port   (rxf_port),
    .rxf_seq    (rxf_seq),
    .rxa_valid  (rxa_valid),
    .rxa_port   (rxa_port),
    .rxa_kind   (rxa_kind),
    .rxa_seq    (rxa_seq),
    .txi_valid  (1'b0),
    .txi_ready  (txi_ready),
    .txi_data   (512'd0),
    .txi_port   (4'd0),
    .txo_valid  (txo_valid),
    .txo_ready  (1'b1),
    .txo_data   (txo_data),
    .txo_port   (txo_port),
    .txo_first  (txo_first),
    .txo_link   (txo_link),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(CORE_PERIOD / 2.0 + 3.0) clk_pcs = !clk_pcs;
  always #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;

  // Phases at the partition pins, apart for steady running and for switches
  bit      watching = 1'b0;
  bit      in_switch = 1'b0;
  int      failures = 0;
  int      misses = 0;
  string   fault = "none";
  realtime last_edge [4];
  bit      edge_seen [4];
  realtime steady_high [4];
  realtime steady_low [4];
  realtime switch_high [4];
  realtime switch_low [4];
  int      rises [4];

  function automatic void phase(int channel, logic level);
    realtime width;
    if (!watching || $isunknown(level)) begin
      if (watching) begin
        $display("FAIL %0t: clk_fec of channel %0d unknown", $realtime, channel);
        failures++;
      end
      edge_seen[channel] = 1'b0;
      return;
    end
    width = $realtime - last_edge[channel];
    if (edge_seen[channel]) begin
      if (in_switch) begin
        if (level == 1'b0 && width < switch_high[channel])
          switch_high[channel] = width;
        if (level == 1'b1 && width < switch_low[channel])
          switch_low[channel] = width;
      end else begin
        if (level == 1'b0 && width < steady_high[channel])
          steady_high[channel] = width;
        if (level == 1'b1 && width < steady_low[channel])
          steady_low[channel] = width;
      end
    end
    if (level == 1'b1)
      rises[channel]++;
    edge_seen[channel] = 1'b1;
    last_edge[channel] = $realtime;
  endfunction

  always @(dut.u_chan0.clk_fec) phase(0, dut.u_chan0.clk_fec);
  always @(dut.u_chan1.clk_fec) phase(1, dut.u_chan1.clk_fec);
  always @(dut.u_chan2.clk_fec) phase(2, dut.u_chan2.clk_fec);
  always @(dut.u_chan3.clk_fec) phase(3, dut.u_chan3.clk_fec);

  // One register access
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] value);
    int cycles = 0;
    @(posedge clk_cfg);
    #(CFG_PERIOD / 4.0);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 40);
    value = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      $display("FAIL %0t: no cfg_ack for 0x%02h", $realtime, addr);
      failures++;
    end
    #(CFG_PERIOD / 4.0);
    cfg_req = 1'b0;
  endtask

  // Force a 100 ps pulse on channel 0's pin inside a switch, to see the glitch check fail
  task automatic force_glitch();
    fork
      begin
        repeat (10) @(posedge clk_core);
        @(negedge dut.u_chan0.clk_fec);
        #100.0;
        $display("%0t: fault, 100 ps pulse forced on channel 0", $realtime);
        force dut.u_chan0.clk_fec = 1'b1;
        #100.0;
        release dut.u_chan0.clk_fec;
      end
    join_none
  endtask

  // Set the rate and wait until STATUS shows every channel on it
  task automatic switch_rate(bit half);
    logic [31:0] status;
    int reads = 0;
    in_switch = 1'b1;
    if (fault == "glitch" && !half)
      force_glitch();
    access(1'b1, 8'h04, {31'd0, half}, status);
    do begin
      access(1'b0, 8'h14, '0, status);
      reads++;
    end while (status[4:0] !== (half ? 5'h0F : 5'h00) && reads < 100);
    if (reads >= 100) begin
      $display("FAIL %0t: STATUS 0x%08h, switch to mode %s did not finish", $realtime, status, half ? "B" : "A");
      failures++;
    end
    repeat (20) @(posedge clk_core);
    in_switch = 1'b0;
    $display("%0t: channels in mode %s, STATUS 0x%08h", $realtime, half ? "B" : "A", status);
  endtask

  `include "start_state.svh"

  initial begin
    logic [31:0] value;
    realtime steady;
    void'($value$plusargs("fault=%s", fault));

    // Hold every register at zero while the clocks start, free the divider, then the rest.
    // With delays, a net that has had no event since time 0 reads unknown, clock nets included,
    // so a register whose data changes before its first clock edge turns unknown, and the
    // switch's loop between its legs never clears in four states. The divider goes first
    // so that the clk_half registers load known data before they are freed.
    hold_registers();
    #(40 * CORE_PERIOD);
    free_first_registers();
    #(40 * CORE_PERIOD);
    free_other_registers();

    for (int channel = 0; channel < 4; channel++) begin
      edge_seen[channel] = 1'b0;
      steady_high[channel] = 1.0e9;
      steady_low[channel] = 1.0e9;
      switch_high[channel] = 1.0e9;
      switch_low[channel] = 1.0e9;
      rises[channel] = 0;
    end

    // Release the core and register resets; the pools stay in reset, which keeps the root gates open
    #(20 * CORE_PERIOD);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_core);
    watching = 1'b1;
    repeat (200) @(posedge clk_core);

    // Switch at random points of the cycle, with steady running between
    for (int index = 0; index < SWITCHES; index++) begin
      #($urandom_range(1000, 0) * 1.0);
      switch_rate(index % 2 == 0);
      repeat ($urandom_range(400, 200)) @(posedge clk_core);
    end
    watching = 1'b0;

    for (int channel = 0; channel < 4; channel++) begin
      $display("SDF channel %0d rises %0d steady_high_ps %.1f steady_low_ps %.1f switch_high_ps %.1f switch_low_ps %.1f",
               channel, rises[channel], steady_high[channel], steady_low[channel], switch_high[channel], switch_low[channel]);
      if (rises[channel] < 1000) begin
        $display("FAIL: clk_fec of channel %0d rose only %0d times", channel, rises[channel]);
        failures++;
      end
      // A switch must make no phase shorter than steady running does
      steady = (steady_high[channel] < steady_low[channel]) ? steady_high[channel] : steady_low[channel];
      if (switch_high[channel] < steady - 1.0 || switch_low[channel] < steady - 1.0) begin
        $display("FAIL: GLITCH on channel %0d, a switch made a phase shorter than the steady %.1f ps", channel, steady);
        failures++;
      end
      if (switch_high[channel] < LIMIT || switch_low[channel] < LIMIT || steady_high[channel] < LIMIT || steady_low[channel] < LIMIT)
      begin
        $display("MISS: channel %0d has a phase below %.1f ps", channel, LIMIT);
        misses++;
      end
    end
    $display("SDF DONE");
    if (failures != 0 || misses != 0)
      $fatal(1, "clock_switch_sdf_tb: %0d failures, %0d channels with a phase below %.1f ps", failures, misses, LIMIT);
    $finish;
  end

endmodule
