// Clock generator testbench

`timescale 1ps / 1ps

module tb_clock_gen;

  localparam int CORE_PERIOD = 940;
  localparam int HALF_PHASE  = CORE_PERIOD / 2;
  localparam int SWITCHES    = 200;

  logic       clk_core  = 1'b0;
  logic       clk_pcs   = 1'b0;
  logic       clk_cfg   = 1'b0;
  logic       scan_clk  = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rate_b = 1'b0;
  // Hold every pool in reset, which keeps the root gates open
  logic [3:0] writer_rst_n = 4'h0;
  logic       clk_core_root;
  logic       clk_half;
  logic       clk_pcs_root;
  logic       clk_cfg_root;
  logic [3:0] clk_fec;
  logic [3:0] fec_on_half;
  logic [3:0] fec_phase;
  logic [3:0] fec_phase_next;
  logic       switching;

  string fault;
  int    failures = 0;
  int    checked_edges = 0;
  int    checked_phases = 0;
  bit    monitor_on = 1'b1;
  int    completed = 0;

  clock_gen u_dut (
    .clk_core      (clk_core),
    .clk_pcs       (clk_pcs),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .rate_b        (rate_b),
    .writer_rst_n  (writer_rst_n),
    .channel_wake  (4'h0),
    .channel_busy  (4'h0),
    .clk_core_root (clk_core_root),
    .clk_half      (clk_half),
    .clk_pcs_root  (clk_pcs_root),
    .clk_cfg_root  (clk_cfg_root),
    .clk_fec       (clk_fec),
    .fec_on_half   (fec_on_half),
    .fec_phase     (fec_phase),
    .fec_phase_next (fec_phase_next),
    .switching     (switching)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #473 clk_pcs = !clk_pcs;
  always #4000 clk_cfg = !clk_cfg;
  always #5000 scan_clk = !scan_clk;

  // Measure every high and low phase of each channel clock
  for (genvar channel = 0; channel < 4; channel++) begin : g_monitor
    time last_edge = 0;
    time last_rise = 0;
    bit  seen_edge = 1'b0;
    bit  phase_before;

    always @(clk_fec[channel]) begin
      if (monitor_on && seen_edge && ($time - last_edge < HALF_PHASE)) begin
        $display("FAIL %0t: clk_fec[%0d] phase of %0t ps", $time, channel, $time - last_edge);
        failures++;
      end

      seen_edge = 1'b1;
      last_edge = $time;
      checked_edges++;

      if (clk_fec[channel]) begin
        last_rise = $time;
      end
    end

    // Check fec_phase against the clk_fec edges it predicts
    always @(posedge clk_core_root) begin
      phase_before = fec_phase[channel];
      #1;
      if (monitor_on && rst_core_n && (phase_before != (last_rise == $time - 1))) begin
        $display("FAIL %0t: fec_phase[%0d] is %0b but clk_fec rose %0s", $time, channel, phase_before,
                 (last_rise == $time - 1) ? "here" : "not here");
        failures++;
      end
      checked_phases++;
    end
  end

  // Never enable both legs of a switch
  for (genvar channel = 0; channel < 4; channel++) begin : g_legs
    always @(posedge clk_core_root) begin
      if (rst_core_n && u_dut.g_channel[channel].u_switch.core_enable === 1'b1
          && u_dut.g_channel[channel].u_switch.half_enable === 1'b1) begin
        $display("FAIL %0t: both legs of channel %0d enabled", $time, channel);
        failures++;
      end
    end
  end

  // Count channel clock edges while the core reset is held
  int reset_edges [4];

  for (genvar channel = 0; channel < 4; channel++) begin : g_reset_edges
    always @(posedge clk_fec[channel]) begin
      if (!rst_core_n) begin
        reset_edges[channel]++;
      end
    end
  end

  // Hold the core reset for 100 cycles from a settled mode and expect every
  // channel clock to run on clk_core for most of it
  task automatic check_reset_clock(input bit half);
    rate_b = half;
    wait_settled(half);
    for (int channel = 0; channel < 4; channel++) begin
      reset_edges[channel] = 0;
    end
    rst_core_n = 1'b0;
    #(100 * CORE_PERIOD);
    rst_core_n = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      if (reset_edges[channel] < 60) begin
        $display("FAIL %0t: clk_fec[%0d] rose %0d times in a core reset of 100 cycles from mode %0s", $time,
                 channel, reset_edges[channel], half ? "B" : "A");
        failures++;
      end
    end
    $display("core reset from mode %0s: clk_fec rose %0d, %0d, %0d and %0d times", half ? "B" : "A",
             reset_edges[0], reset_edges[1], reset_edges[2], reset_edges[3]);
  endtask

  // Count finished switches
  always @(fec_on_half[0]) begin
    completed++;
  end

  // Wait for the switches to settle on the requested rate
  task automatic wait_settled(input bit half);
    int cycles = 0;
    while ((switching || (fec_on_half != {4{half}})) && cycles < 200) begin
      @(posedge clk_core_root);
      cycles++;
    end
    if (cycles >= 200) begin
      $display("FAIL %0t: switch to %0s did not finish", $time, half ? "clk_half" : "clk_core");
      failures++;
    end
  endtask

  // Measure the settled period of every channel
  task automatic check_period(input bit half);
    time rise [4];
    for (int channel = 0; channel < 4; channel++) begin
      @(posedge clk_fec[channel]);
      rise[channel] = $time;
      @(posedge clk_fec[channel]);
      if ($time - rise[channel] != (half ? 2 * CORE_PERIOD : CORE_PERIOD)) begin
        $display("FAIL %0t: clk_fec[%0d] period %0t ps in mode %0s", $time, channel, $time - rise[channel],
                 half ? "B" : "A");
        failures++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("tb_clock_gen: fault %0s", fault);

    repeat (10) @(posedge clk_core);
    rst_core_n = 1'b1;
    wait_settled(1'b0);
    check_period(1'b0);
    $display("mode A running");

    rate_b = 1'b1;
    wait_settled(1'b1);
    check_period(1'b1);
    $display("mode B running");

    // Break the design on request to show that the checks fire
    if (fault == "glitch") begin
      @(negedge clk_fec[2]);
      #100;
      force u_dut.clk_fec[2] = 1'b1;
      #100;
      release u_dut.clk_fec[2];
    end

    if (fault == "phase") begin
      @(posedge clk_core_root);
      force u_dut.fec_phase[1] = 1'b1;
      repeat (4) @(posedge clk_core_root);
      release u_dut.fec_phase[1];
    end

    // Switch at random times, some before the last switch has finished
    for (int index = 0; index < SWITCHES; index++) begin
      #($urandom_range(60 * CORE_PERIOD, 1));
      rate_b = !rate_b;

      if (index % 25 == 24) begin
        wait_settled(rate_b);
        check_period(rate_b);
        $display("switch %0d settled in mode %0s", index + 1, rate_b ? "B" : "A");
      end
    end

    // Reset in the middle of a switch
    rate_b = !rate_b;
    #(9 * CORE_PERIOD + 130);
    rst_core_n = 1'b0;
    #(30 * CORE_PERIOD);
    rst_core_n = 1'b1;
    wait_settled(rate_b);
    check_period(rate_b);
    $display("reset during a switch recovered in mode %0s", rate_b ? "B" : "A");

    check_reset_clock(1'b0);
    check_reset_clock(1'b1);
    wait_settled(1'b1);

    if (fault == "overlap") begin
      rate_b = 1'b0;
      wait_settled(1'b0);
      force u_dut.g_channel[3].u_switch.half_enable = 1'b1;
      repeat (8) @(posedge clk_core_root);
      release u_dut.g_channel[3].u_switch.half_enable;
    end

    // Scan test takes every channel to scan_clk.
    // The root mux is not glitch-free, so stop measuring across the change.
    monitor_on = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    for (int channel = 0; channel < 4; channel++) begin
      @(posedge scan_clk);
      #1;
      if (clk_fec[channel] !== 1'b1) begin
        $display("FAIL %0t: clk_fec[%0d] does not follow scan_clk", $time, channel);
        failures++;
      end
    end
    test_mode = 1'b0;
    $display("scan clock checked");

    $display("%0d switches finished, %0d clk_fec edges and %0d fec_phase cycles checked", completed, checked_edges,
             checked_phases);
    if (failures != 0) begin
      $fatal(1, "tb_clock_gen: %0d failures", failures);
    end
    $display("tb_clock_gen: PASS");
    $finish;
  end

endmodule
