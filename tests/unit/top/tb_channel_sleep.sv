// Channel sleep testbench

`timescale 1ps / 1ps

module tb_channel_sleep;

  localparam int CORE_PERIOD = 940;
  localparam int HALF_PHASE  = CORE_PERIOD / 2;
  localparam int IDLE_CYCLES = 1024;
  // A wake stays visible for up to eight edges while its request crosses
  // both ways, and the gate closes on an even edge
  localparam int STOP_SLACK  = 10;
  localparam int WAKE_EDGES  = 5;
  localparam int LONGEST_GAP = 700;

  logic       clk_core   = 1'b0;
  logic       clk_pcs    = 1'b0;
  logic       clk_cfg    = 1'b0;
  logic       scan_clk   = 1'b0;
  logic       test_mode  = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_pcs_n  = 1'b0;
  logic       rate_b     = 1'b0;
  logic       clk_core_root;
  logic       clk_half;
  logic       clk_pcs_root;
  logic       clk_cfg_root;
  logic [3:0] clk_fec;
  logic [3:0] fec_on_half;
  logic [3:0] fec_phase;
  logic       switching;
  logic       core_rst_n;
  logic       cfg_rst_n;
  logic [3:0] fec_rst_n;
  logic [3:0] partition_rst_n;
  logic [3:0] writer_rst_n;
  logic [3:0] channel_wake;
  logic [3:0] channel_busy;

  string fault;
  int    failures = 0;
  int    pcs_half_period = 471;
  bit    monitor_on = 1'b1;
  int    job_work [4][256];
  int    job_wait [4][256];
  int    job_rounds [4][256];

  clock_gen u_dut (
    .clk_core      (clk_core),
    .clk_pcs       (clk_pcs),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .rate_b        (rate_b),
    .writer_rst_n  (writer_rst_n),
    .channel_wake  (channel_wake),
    .channel_busy  (channel_busy),
    .clk_core_root (clk_core_root),
    .clk_half      (clk_half),
    .clk_pcs_root  (clk_pcs_root),
    .clk_cfg_root  (clk_cfg_root),
    .clk_fec       (clk_fec),
    .fec_on_half   (fec_on_half),
    .fec_phase     (fec_phase),
    .switching     (switching)
  );

  reset_ctrl u_reset_ctrl (
    .clk_core        (clk_core_root),
    .clk_pcs         (clk_pcs_root),
    .clk_cfg         (clk_cfg_root),
    .clk_fec         (clk_fec),
    .rst_core_n      (rst_core_n),
    .rst_pcs_n       (rst_pcs_n),
    .rst_cfg_n       (1'b1),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fec_rst_n       (fec_rst_n),
    .partition_rst_n (partition_rst_n),
    .writer_rst_n    (writer_rst_n)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #4000 clk_cfg = !clk_cfg;
  always #5000 scan_clk = !scan_clk;

  // Run clk_pcs slightly slower than clk_core, at a drifting phase
  initial begin
    #137;
    forever begin
      #(pcs_half_period) clk_pcs = !clk_pcs;
    end
  end

  // Channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic       beat = 1'b0;
    logic       push = 1'b0;
    logic [7:0] push_id = '0;
    logic       desc_valid;
    logic [7:0] desc_id;
    logic       desc_pop;
    logic       active;
    logic       working;
    logic [7:0] job;
    int         round;
    int         remaining;
    bit         waiting;
    int         rebuild;

    int  pushed = 0;
    int  finished = 0;
    int  sleeps = 0;
    int  wakes = 0;
    int  since_busy = 0;
    int  since_wake = 0;
    int  since_any = 0;
    bit  opened = 1'b0;
    bit  asleep = 1'b0;
    bit  stop_reported = 1'b0;
    time wake_due = 0;
    time last_edge = 0;
    bit  seen_edge = 1'b0;

    // Descriptor FIFO as in the top
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
      .WIDTH      (8),
      .DEPTH_LOG2 (4)
    ) u_desc_fifo (
      .wr_clk         (clk_pcs_root),
      .wr_rst_n       (writer_rst_n[channel]),
      .wr_push        (push),
      .wr_data        (push_id),
      .wr_full        (),
      .wr_almost_full (),
      .rd_clk         (clk_fec[channel]),
      .rd_rst_n       (fec_rst_n[channel]),
      .rd_valid       (desc_valid),
      .rd_data        (desc_id),
      .rd_pop         (desc_pop)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign desc_pop = desc_valid && !working && rebuild == 0;
    assign channel_wake[channel] = beat || push;
    assign channel_busy[channel] = desc_valid || active;

    // Model the partition: a rebuild after reset, then each job alternates
    // work, when an output is active, with quiet waits inside the job
    always @(posedge clk_fec[channel]) begin
      if (!partition_rst_n[channel]) begin
        working <= 1'b0;
        active <= 1'b0;
        rebuild <= 129;
      end else if (rebuild != 0) begin
        active <= rebuild > 1;
        rebuild <= rebuild - 1;
      end else if (desc_pop) begin
        working <= 1'b1;
        job <= desc_id;
        round <= 0;
        remaining <= job_work[channel][desc_id];
        waiting <= 1'b0;
        active <= 1'b1;
      end else if (working) begin
        if (remaining > 1) begin
          remaining <= remaining - 1;
        end else if (!waiting && round + 1 < job_rounds[channel][job]) begin
          waiting <= 1'b1;
          active <= 1'b0;
          remaining <= job_wait[channel][job] + 1;
        end else if (waiting) begin
          waiting <= 1'b0;
          active <= 1'b1;
          round <= round + 1;
          remaining <= job_work[channel][job];
        end else begin
          working <= 1'b0;
          active <= 1'b0;
          finished++;
        end
      end
    end

    // Send one job like the PCS writer: five beats, then the descriptor two cycles later
    task automatic send_job(input bit with_descriptor);
      int id;
      id = pushed % 256;
      if (with_descriptor) begin
        job_rounds[channel][id] = $urandom_range(4, 1);
        job_work[channel][id] = $urandom_range(200, 5);
        job_wait[channel][id] = $urandom_range(LONGEST_GAP, 0);
      end
      for (int index = 0; index < 5; index++) begin
        @(posedge clk_pcs_root);
        #1;
        beat = 1'b1;
      end
      @(posedge clk_pcs_root);
      #1;
      beat = 1'b0;
      if (with_descriptor) begin
        @(posedge clk_pcs_root);
        #1;
        push = 1'b1;
        push_id = 8'(id);
        pushed++;
        @(posedge clk_pcs_root);
        #1;
        push = 1'b0;
      end
    endtask

    // Expect a clk_fec edge soon after every wake that the request register takes
    always @(posedge clk_pcs_root) begin
      if (channel_wake[channel] && writer_rst_n[channel] && wake_due == 0 && monitor_on) begin
        wake_due = $time + (switching ? 200 : WAKE_EDGES) * (fec_on_half[channel] ? 2 : 1) * CORE_PERIOD;
      end
    end

    always @(posedge clk_core_root) begin
      if (wake_due != 0 && $time > wake_due) begin
        $display("FAIL %0t: clk_fec[%0d] did not start after a wake", $time, channel);
        failures++;
        wake_due = 0;
      end
    end

    // Measure every phase of the channel clock
    always @(clk_fec[channel]) begin
      if (monitor_on && seen_edge && ($time - last_edge < HALF_PHASE)) begin
        $display("FAIL %0t: clk_fec[%0d] phase of %0t ps", $time, channel, $time - last_edge);
        failures++;
      end
      seen_edge = 1'b1;
      last_edge = $time;
      if (clk_fec[channel]) begin
        wake_due = 0;
      end
    end

    // Count the edges that the gate passes after the last activity.
    // A wake that comes while the gate closes may stop the clock for the few
    // edges that the request takes to arrive, which the wake deadline covers.
    // Nothing is judged before the first edge passes, because the gate's
    // latch model holds no value until its clock first falls.
    always @(posedge u_dut.clk_switched[channel]) begin
      #1;
      if (!monitor_on || test_mode || !opened) begin
        since_busy = 0;
        since_wake = 0;
        since_any = 0;
        opened = clk_fec[channel];
      end else if (clk_fec[channel]) begin
        if (asleep) begin
          wakes++;
          asleep = 1'b0;
        end
        since_busy++;
        since_wake++;
        since_any++;
        if (since_any == IDLE_CYCLES + STOP_SLACK) begin
          $display("FAIL %0t: clk_fec[%0d] still runs %0d cycles after its last activity", $time, channel,
                   since_any);
          failures++;
        end
      end else if (!asleep) begin
        asleep = 1'b1;
        sleeps++;
        if (working || !writer_rst_n[channel]) begin
          $display("FAIL %0t: clk_fec[%0d] stopped while the channel works", $time, channel);
          failures++;
        end else if (since_busy < IDLE_CYCLES) begin
          $display("FAIL %0t: clk_fec[%0d] stopped %0d cycles after the partition was busy", $time, channel,
                   since_busy);
          failures++;
        end else if (since_wake > WAKE_EDGES && since_wake < IDLE_CYCLES) begin
          $display("FAIL %0t: clk_fec[%0d] stopped %0d cycles after a wake", $time, channel, since_wake);
          failures++;
        end
      end

      // Restart the counts on activity, also while the gate is closed
      if (channel_busy[channel] || !writer_rst_n[channel]) begin
        since_busy = 0;
        since_any = 0;
      end
      if (channel_wake[channel]) begin
        since_wake = 0;
        since_any = 0;
      end
    end
  end

  // Send jobs and lone beats with random gaps on every channel at once
  task automatic traffic(input int events, input int longest_gap);
    fork
      begin
        for (int index = 0; index < events; index++) begin
          #($urandom_range(longest_gap * CORE_PERIOD, 1));
          g_channel[0].send_job($urandom_range(9, 0) != 0);
        end
      end
      begin
        for (int index = 0; index < events; index++) begin
          #($urandom_range(longest_gap * CORE_PERIOD, 1));
          g_channel[1].send_job($urandom_range(9, 0) != 0);
        end
      end
      begin
        for (int index = 0; index < events; index++) begin
          #($urandom_range(longest_gap * CORE_PERIOD, 1));
          g_channel[2].send_job($urandom_range(9, 0) != 0);
        end
      end
      begin
        for (int index = 0; index < events; index++) begin
          #($urandom_range(longest_gap * CORE_PERIOD, 1));
          g_channel[3].send_job($urandom_range(9, 0) != 0);
        end
      end
    join
  endtask

  // Wait until every job has finished and every channel sleeps
  task automatic settle(input string label);
    int cycles = 0;
    while (cycles < 20000 && !(g_channel[0].asleep && g_channel[1].asleep && g_channel[2].asleep
                               && g_channel[3].asleep)) begin
      @(posedge clk_core_root);
      cycles++;
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (!asleep_of(channel)) begin
        $display("FAIL %0t: channel %0d does not sleep %0s", $time, channel, label);
        failures++;
      end
    end
    $display("%0s: every channel asleep", label);
  endtask

  function automatic bit asleep_of(input int channel);
    case (channel)
      0: return g_channel[0].asleep;
      1: return g_channel[1].asleep;
      2: return g_channel[2].asleep;
      default: return g_channel[3].asleep;
    endcase
  endfunction

  // Wait for the pools to leave reset, which needs the channel clocks
  task automatic wait_pools(input string label);
    int cycles = 0;
    while (writer_rst_n != 4'hF && cycles < 3000) begin
      @(posedge clk_core_root);
      cycles++;
    end
    if (writer_rst_n != 4'hF) begin
      $display("FAIL %0t: pools %4b still in reset %0s", $time, ~writer_rst_n, label);
      failures++;
    end else begin
      $display("%0s: pools released after %0d clk_core cycles", label, cycles);
    end
  endtask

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

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("tb_channel_sleep: fault %0s", fault);

    // Break the design on request to show that the checks fire
    if (fault == "wake") begin
      force u_dut.g_channel[1].u_sleep.request = 1'b0;
    end
    if (fault == "busy") begin
      force u_dut.g_channel[2].u_sleep.busy_seen = 1'b0;
    end

    repeat (20) @(posedge clk_core);
    rst_pcs_n = 1'b1;
    rst_core_n = 1'b1;
    wait_pools("power-up");
    settle("after power-up");

    if (fault == "reset") begin
      force u_dut.g_channel[3].u_sleep.writer_rst_n = 1'b1;
    end

    traffic(150, 3000);
    settle("mode A traffic");

    // Reset the pools while every channel sleeps
    rst_pcs_n = 1'b0;
    repeat (60) @(posedge clk_core);
    rst_pcs_n = 1'b1;
    wait_pools("PCS reset while asleep");
    settle("after the PCS reset");

    // Switch while asleep, then run at half rate
    pcs_half_period = 942;
    rate_b = 1'b1;
    wait_settled(1'b1);
    traffic(40, 4000);
    settle("mode B traffic");

    // Wake in the middle of a switch back
    rate_b = 1'b0;
    repeat (3) @(posedge clk_core);
    g_channel[0].send_job(1'b1);
    g_channel[3].send_job(1'b1);
    wait_settled(1'b0);
    pcs_half_period = 471;
    settle("jobs across a switch");

    // Core reset while asleep
    rst_core_n = 1'b0;
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    wait_pools("core reset while asleep");
    traffic(30, 2000);
    settle("after the core reset");

    // Scan test passes scan_clk through a sleeping gate
    monitor_on = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    for (int channel = 0; channel < 4; channel++) begin
      @(posedge scan_clk);
      #1;
      if (clk_fec[channel] !== 1'b1) begin
        $display("FAIL %0t: clk_fec[%0d] does not follow scan_clk while asleep", $time, channel);
        failures++;
      end
    end
    test_mode = 1'b0;
    $display("scan clock checked");

    for (int channel = 0; channel < 4; channel++) begin
      int pushed;
      int finished;
      int sleeps;
      int wakes;
      case (channel)
        0: begin pushed = g_channel[0].pushed; finished = g_channel[0].finished; sleeps = g_channel[0].sleeps; wakes = g_channel[0].wakes; end
        1: begin pushed = g_channel[1].pushed; finished = g_channel[1].finished; sleeps = g_channel[1].sleeps; wakes = g_channel[1].wakes; end
        2: begin pushed = g_channel[2].pushed; finished = g_channel[2].finished; sleeps = g_channel[2].sleeps; wakes = g_channel[2].wakes; end
        default: begin pushed = g_channel[3].pushed; finished = g_channel[3].finished; sleeps = g_channel[3].sleeps; wakes = g_channel[3].wakes; end
      endcase
      $display("channel %0d: %0d jobs sent, %0d finished, %0d sleeps, %0d wakes", channel, pushed, finished,
               sleeps, wakes);
      if (finished != pushed) begin
        $display("FAIL: channel %0d lost %0d jobs", channel, pushed - finished);
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "tb_channel_sleep: %0d failures", failures);
    end
    $display("tb_channel_sleep: PASS");
    $finish;
  end

endmodule
