// Reset control testbench

`timescale 1ps / 1ps

module tb_reset_ctrl;

  localparam int FEC_PERIOD = 940;

  logic       clk_core = 1'b0;
  logic       clk_pcs  = 1'b0;
  logic       clk_cfg  = 1'b0;
  logic [3:0] clk_fec  = '0;
  logic       rst_core_n = 1'b1;
  logic       rst_pcs_n  = 1'b1;
  logic       rst_cfg_n  = 1'b1;
  logic       test_mode  = 1'b0;
  logic       core_rst_n;
  logic       cfg_rst_n;
  logic [3:0] fec_rst_n;
  logic [3:0] partition_rst_n;
  logic [3:0] writer_rst_n;
  bit         pcs_running = 1'b1;

  string fault;
  int    failures = 0;

  reset_ctrl u_dut (
    .clk_core     (clk_core),
    .clk_pcs      (clk_pcs),
    .clk_cfg      (clk_cfg),
    .clk_fec      (clk_fec),
    .rst_core_n   (rst_core_n),
    .rst_pcs_n    (rst_pcs_n),
    .rst_cfg_n    (rst_cfg_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fec_rst_n    (fec_rst_n),
    .partition_rst_n (partition_rst_n),
    .writer_rst_n (writer_rst_n)
  );

  always #470 clk_core = !clk_core;
  always #4000 clk_cfg = !clk_cfg;

  // Channels 2 and 3 run at half rate
  always #470 clk_fec[1:0] = ~clk_fec[1:0];
  always #940 clk_fec[3:2] = ~clk_fec[3:2];

  always begin
    #473;
    if (pcs_running) begin
      clk_pcs = !clk_pcs;
    end
  end

  // Order of release in each channel
  int fec_cycles [4];
  int pcs_edges_since_release = 0;

  always @(posedge clk_pcs) begin
    pcs_edges_since_release++;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_order
    always @(posedge clk_fec[channel]) begin
      if (fec_rst_n[channel]) begin
        fec_cycles[channel]++;
      end else begin
        fec_cycles[channel] = 0;
      end
    end

    always @(posedge writer_rst_n[channel]) begin
      if (!fec_rst_n[channel] || fec_cycles[channel] < 160) begin
        $display("FAIL %0t: writer %0d released after %0d clk_fec cycles", $time, channel, fec_cycles[channel]);
        failures++;
      end
    end

    // Require one clk_pcs edge only. The kit flop models have no delay, and in
    // a two-state simulator both stages of a synchronizer can take the same edge.
    always @(posedge fec_rst_n[channel]) begin
      if (!rst_core_n || !rst_pcs_n || pcs_edges_since_release < 1) begin
        $display("FAIL %0t: clk_fec side %0d released after %0d clk_pcs edges", $time, channel,
                 pcs_edges_since_release);
        failures++;
      end
    end
  end

  // Synchronizer outputs of the clk_fec side, ahead of the partition stage
  logic [3:0] fec_synced_n;

  for (genvar channel = 0; channel < 4; channel++) begin : g_synced
    assign fec_synced_n[channel] = u_dut.g_pool[channel].fec_synced_n;
  end

  // Check that the synchronizers and the writers' resets are asserted at once,
  // without a clock, and each partition's reset by the next edge of its clk_fec
  task automatic check_asserted(input string what);
    #1;
    if (core_rst_n && !rst_core_n) begin
      $display("FAIL %0t: core reset not asserted at once (%0s)", $time, what);
      failures++;
    end
    if (fec_synced_n != 4'h0 || writer_rst_n != 4'h0) begin
      $display("FAIL %0t: pool resets %b %b not asserted at once (%0s)", $time, fec_synced_n, writer_rst_n,
               what);
      failures++;
    end
    check_partitions(what);
  endtask

  // Each armed channel checks its partition's reset just after its next clk_fec edge
  logic [3:0] partition_armed = '0;
  string      partition_case;

  for (genvar channel = 0; channel < 4; channel++) begin : g_partition
    always @(posedge clk_fec[channel]) begin
      if (partition_armed[channel]) begin
        #1;
        if (fec_rst_n[channel]) begin
          $display("FAIL %0t: partition %0d reset not asserted by the next clk_fec edge (%0s)", $time, channel,
                   partition_case);
          failures++;
        end
        partition_armed[channel] = 1'b0;
      end
    end
  end

  task automatic check_partitions(input string what);
    partition_case = what;
    partition_armed = 4'hF;
    wait (partition_armed == 4'h0);
  endtask

  task automatic wait_released(input int limit);
    int cycles = 0;
    while (!(&writer_rst_n) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!(&writer_rst_n)) begin
      $display("FAIL %0t: pools not released after %0d cycles", $time, limit);
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("tb_reset_ctrl: fault %0s", fault);

    if (fault == "order") begin
      force u_dut.g_pool[2].rebuilt = 1'b1;
    end

    // Power-on release.
    // Assert the resets after time zero so that the flops see the edge.
    #10;
    rst_core_n = 1'b0;
    rst_pcs_n  = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (4) @(posedge clk_cfg);
    rst_cfg_n = 1'b1;
    #3000;
    rst_core_n = 1'b1;
    #2100;
    pcs_edges_since_release = 0;
    rst_pcs_n = 1'b1;
    repeat (8) @(posedge clk_core);
    if (!core_rst_n) begin
      $display("FAIL %0t: core reset not released", $time);
      failures++;
    end
    repeat (4) @(posedge clk_cfg);
    if (!cfg_rst_n) begin
      $display("FAIL %0t: register reset not released", $time);
      failures++;
    end
    wait_released(400);
    $display("power-on release in order");

    // PCS reset alone
    #($urandom_range(5000, 1));
    if (fault == "stage") begin
      force u_dut.g_pool[1].local_rst_n = 1'b1;
    end
    rst_pcs_n = 1'b0;
    check_asserted("pcs");
    release u_dut.g_pool[1].local_rst_n;
    #5000;
    pcs_edges_since_release = 0;
    rst_pcs_n = 1'b1;
    wait_released(400);
    $display("pcs reset released in order");

    // Core reset while clk_pcs is stopped holds the pool
    pcs_running = 1'b0;
    #($urandom_range(5000, 1));
    rst_core_n = 1'b0;
    check_asserted("core");
    if (fault == "ack") begin
      force u_dut.g_pool[0].writer_clocked_n = 1'b1;
    end
    #5000;
    rst_core_n = 1'b1;
    repeat (2000) @(posedge clk_core);
    if (fec_rst_n != 4'h0 || writer_rst_n != 4'h0) begin
      $display("FAIL %0t: pool left reset without clk_pcs: %b %b", $time, fec_rst_n, writer_rst_n);
      failures++;
    end
    $display("pool held in reset while clk_pcs is stopped");
    release u_dut.g_pool[0].writer_clocked_n;
    pcs_edges_since_release = 0;
    pcs_running = 1'b1;
    wait_released(400);
    $display("pool released once clk_pcs runs");

    // Scan test passes the reset pins through
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    #1;
    if (core_rst_n || fec_synced_n != 4'h0 || writer_rst_n != 4'h0) begin
      $display("FAIL %0t: test mode does not pass the reset pin", $time);
      failures++;
    end
    check_partitions("test mode");
    $display("test mode bypass checked");

    if (failures != 0) begin
      $fatal(1, "tb_reset_ctrl: %0d failures", failures);
    end
    $display("tb_reset_ctrl: PASS");
    $finish;
  end

endmodule
