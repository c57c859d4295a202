// Partition clock tree with routed delays

`timescale 1ps / 1fs

module partition_clock_tb;

  localparam real PERIOD = 941.0;
  localparam int  WARMUP = 40;
  localparam int  CYCLES = 400;

  logic clk_fec = 1'b0;
  logic [3:0] scan_out;

  // Hold every input but the clock still, with the reset asserted
  fec_channel dut (
    .clk_fec     (clk_fec),
    .rst_n       (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .desc_valid  (1'b0),
    .desc_data   (21'd0),
    .desc_ready  (),
    .rd_data     (250'd0),
    .rd_en       (),
    .rd_row      (),
    .free_valid  (),
    .free_row    (),
    .corr_valid  (),
    .corr_first  (),
    .corr_last   (),
    .corr_drop   (),
    .corr_fail   (),
    .corr_data   (),
    .corr_errors (),
    .corr_port   ()
  );

  `include "clock_probe_stats.svh"
  `include "partition_probes.svh"

  // Take each edge's time before the edge itself, so that the pin's own probe reads no delay
  always begin
    #(PERIOD / 2.0);
    source_rise = $realtime;
    clk_fec = 1'b1;
    #(PERIOD / 2.0);
    source_fall = $realtime;
    clk_fec = 1'b0;
  end

  initial begin
    string probes;
    string table_path;
    int stopped;
    int unknown;
    int leaves;
    real high_low;
    real high_high;
    real low_low;
    real low_high;
    real high_total;
    real low_total;

    if (!$value$plusargs("probes=%s", probes) || !$value$plusargs("table=%s", table_path)) begin
      $display("SDF ABORT: +probes= and +table= are needed");
      $fatal(1, "partition_clock_tb: no probe list or table named");
    end
    if (read_probes(probes) != PROBE_COUNT) begin
      $display("SDF ABORT: %0d probes in %s, %0d monitors", probe_total, probes, PROBE_COUNT);
      $fatal(1, "partition_clock_tb: probe list and monitors differ");
    end
    $display("sdf: %0d probes on the partition's clock tree", probe_total);

    repeat (WARMUP) @(posedge clk_fec);
    recording = 1'b1;
    window = STEADY_A;
    $display("sdf: recording %0d cycles of clk_fec at %.1f / %.1f ps", CYCLES, PERIOD / 2.0, PERIOD / 2.0);
    repeat (CYCLES) @(posedge clk_fec);
    #(PERIOD / 2.0);
    recording = 1'b0;

    // Sum up the register pins, and stop on a probe that never toggled or went unknown
    stopped = 0;
    unknown = 0;
    leaves = 0;
    high_low = NONE;
    high_high = 0.0;
    low_low = NONE;
    low_high = 0.0;
    high_total = 0.0;
    low_total = 0.0;
    for (int index = 0; index < probe_total; index++) begin
      automatic int slot = index * WINDOWS + STEADY_A;
      if (unknowns[index] != 0) begin
        unknown++;
        probe_verdict[index] = "unknown";
      end else if (high_count[slot] == 0 || low_count[slot] == 0) begin
        stopped++;
        probe_verdict[index] = "stopped";
      end else if (probe_role[index] == "register") begin
        leaves++;
        high_total += high_min[slot];
        low_total += low_min[slot];
        if (high_min[slot] < high_low) high_low = high_min[slot];
        if (high_min[slot] > high_high) high_high = high_min[slot];
        if (low_min[slot] < low_low) low_low = low_min[slot];
        if (low_min[slot] > low_high) low_high = low_min[slot];
      end
    end
    if (write_table(table_path, "tests/rate_switch/partition_clock_tb.sv") == 0)
      $fatal(1, "partition_clock_tb: no table written");
    $display("sdf: table of %0d probes in %s", probe_total, table_path);
    if (unknown != 0 || stopped != 0 || leaves == 0) begin
      $display("SDF ABORT: %0d probes unknown, %0d stopped, %0d register pins measured", unknown, stopped, leaves);
      $fatal(1, "partition_clock_tb: the clock tree could not be measured");
    end
    $display("SDF partition registers %0d high_ps min %.1f mean %.2f max %.1f low_ps min %.1f mean %.2f max %.1f",
             leaves, high_low, high_total / leaves, high_high, low_low, low_total / leaves, low_high);
    $display("SDF DONE");
    $finish;
  end

endmodule
