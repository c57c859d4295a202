// Channel clock switch with routed delays

`timescale 1ps / 1fs

module clock_switch_sdf_tb;

  localparam real CORE_PERIOD = 941.0;
  localparam real CFG_PERIOD = 8000.0;
  localparam real BAND_LOW = 461.1;
  localparam real BAND_HIGH = 479.9;
  localparam real ROUNDING = 1.0;
  localparam int  SWITCHES = 12;
  localparam int  AFTER = 20;
  localparam int  SHOWN = 20;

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

  `include "clock_probe_stats.svh"
  `include "probes.svh"

  // Take each clk_core edge's time before the edge itself
  always begin
    #(CORE_PERIOD / 2.0);
    source_rise = $realtime;
    clk_core = 1'b1;
    #(CORE_PERIOD / 2.0);
    source_fall = $realtime;
    clk_core = 1'b0;
  end

  always #(CORE_PERIOD / 2.0 + 3.0) clk_pcs = !clk_pcs;
  always #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;

  int    failures = 0;
  string fault = "none";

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

  // Hold channel 0's pin high 20 ps past its longest high phase so far in steady mode A, to see the band check fail
  task automatic force_stretch();
    real width = high_max[probe_number["u_chan0/clk_fec"] * WINDOWS + STEADY_A];
    @(posedge dut.u_chan0.clk_fec);
    force dut.u_chan0.clk_fec = 1'b1;
    #(width + 20.0);
    release dut.u_chan0.clk_fec;
    $display("%0t: fault, high phase on channel 0 stretched from %.1f ps by 20 ps", $realtime, width);
  endtask

  // Set the rate and wait until STATUS shows every channel on it, then 20 cycles more
  task automatic switch_rate(bit half);
    logic [31:0] status;
    int reads = 0;
    window = half ? SWITCH_B : SWITCH_A;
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
    repeat (AFTER) @(posedge clk_core);
    window = half ? STEADY_B : STEADY_A;
    $display("sdf: %.1f ns: channels in mode %s, STATUS 0x%08h", $realtime / 1000.0, half ? "B" : "A", status);
  endtask

  `include "start_state.svh"

  // Judge channel clock pins against their own steady mode A phases and against the band
  int glitches = 0;
  int misses = 0;
  int judged = 0;
  int closed = 0;
  int unswitched = 0;
  int lost = 0;
  real band_high_min = NONE;
  real band_high_max = 0.0;
  real band_low_min = NONE;
  real band_low_max = 0.0;

  function automatic bit behind_closed_gate(int index);
    return probe_gate[index] != "-" && probe_number.exists(probe_gate[index])
           && probe_role[probe_number[probe_gate[index]]] inside {"fec_clock_gate", "core_clock_gate"};
  endfunction

  // Name every gate pin and partition pin that fails, and the first leaves only
  function automatic bit leaf(int index);
    return probe_role[index] inside {"fec_register", "fec_clock_gate"};
  endfunction

  function automatic void judge(int index);
    int slot = index * WINDOWS + STEADY_A;
    real steady;
    real switched;
    bit outside;
    steady = shortest(index, STEADY_A, STEADY_A);
    switched = shortest(index, SWITCH_B, SWITCH_A);
    if (steady >= NONE && behind_closed_gate(index)) begin
      probe_verdict[index] = "closed";
      closed++;
      return;
    end
    if (steady >= NONE) begin
      probe_verdict[index] = "lost";
      lost++;
      if (lost <= SHOWN)
        $display("SDF ABORT: %s has no steady mode A phase", probe_pin[index]);
      return;
    end
    judged++;
    probe_verdict[index] = "pass";
    if (gap_count[slot] != 0 && !behind_closed_gate(index)) begin
      $display("FAIL: GAP %s, %0d pulses missing in steady mode A", probe_pin[index], gap_count[slot]);
      failures++;
    end
    if (switched >= NONE) begin
      if (!behind_closed_gate(index)) begin
        probe_verdict[index] = "lost";
        lost++;
        $display("SDF ABORT: %s has no phase in the switches", probe_pin[index]);
        return;
      end
      unswitched++;
    end else if (switched < steady - ROUNDING) begin
      probe_verdict[index] = "GLITCH";
      glitches++;
      if (glitches <= SHOWN || !leaf(index))
        $display("FAIL: GLITCH %s, a phase of %.1f ps in a switch against %.1f ps in steady mode A",
                 probe_pin[index], switched, steady);
    end
    if (!probe_band[index])
      return;
    if (high_min[slot] < band_high_min) band_high_min = high_min[slot];
    if (high_max[slot] > band_high_max) band_high_max = high_max[slot];
    if (low_min[slot] < band_low_min) band_low_min = low_min[slot];
    if (low_max[slot] > band_low_max) band_low_max = low_max[slot];
    outside = high_min[slot] < BAND_LOW || high_max[slot] > BAND_HIGH || low_min[slot] < BAND_LOW
              || low_max[slot] > BAND_HIGH;
    if (outside) begin
      probe_verdict[index] = (probe_verdict[index] == "GLITCH") ? "GLITCH+BAND" : "BAND";
      misses++;
      if (misses <= SHOWN || !leaf(index))
        $display("MISS: BAND %s steady mode A high %.1f to %.1f ps, low %.1f to %.1f ps", probe_pin[index],
                 high_min[slot], high_max[slot], low_min[slot], low_max[slot]);
    end
  endfunction

  initial begin
    logic [31:0] value;
    string probes;
    string table_path;
    int unknown;
    void'($value$plusargs("fault=%s", fault));
    if (!$value$plusargs("probes=%s", probes) || !$value$plusargs("table=%s", table_path)) begin
      $display("SDF ABORT: +probes= and +table= are needed");
      $fatal(1, "clock_switch_sdf_tb: no probe list or table named");
    end
    source_period = CORE_PERIOD;
    if (read_probes(probes) != PROBE_COUNT) begin
      $display("SDF ABORT: %0d probes in %s, %0d monitors", probe_total, probes, PROBE_COUNT);
      $fatal(1, "clock_switch_sdf_tb: probe list and monitors differ");
    end
    $display("sdf: %0d probes on the clock paths and leaves of clk_core and the channel clocks", probe_total);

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

    // Release the core and register resets; the pools stay in reset, which keeps the root gates open
    #(20 * CORE_PERIOD);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_core);
    window = STEADY_A;
    recording = 1'b1;
    $display("sdf: %.1f ns: recording, steady mode A", $realtime / 1000.0);
    if (fault == "stretch") begin
      repeat (100) @(posedge clk_core);
      force_stretch();
      repeat (100) @(posedge clk_core);
    end else begin
      repeat (200) @(posedge clk_core);
    end

    // Switch at random points of the cycle, with steady running between
    for (int index = 0; index < SWITCHES; index++) begin
      #($urandom_range(1000, 0) * 1.0);
      $display("sdf: %.1f ns: switch %0d of %0d, to mode %s", $realtime / 1000.0, index + 1, SWITCHES,
               (index % 2 == 0) ? "B" : "A");
      switch_rate(index % 2 == 0);
      repeat ($urandom_range(400, 200)) @(posedge clk_core);
    end
    recording = 1'b0;

    // Stop where a probe went unknown
    unknown = 0;
    for (int index = 0; index < probe_total; index++) begin
      if (unknowns[index] != 0) begin
        unknown++;
        probe_verdict[index] = "unknown";
        if (unknown <= SHOWN)
          $display("SDF ABORT: %s unknown %0d times", probe_pin[index], unknowns[index]);
      end
    end

    // Sum up each channel at its partition pin
    for (int index = 0; index < probe_total; index++) begin
      if (probe_role[index] == "partition_pin") begin
        automatic int a = index * WINDOWS;
        $display("SDF channel %s rises %0d steady_a_high_ps %s steady_a_low_ps %s steady_b_high_ps %s steady_b_low_ps %s switch_high_ps %s switch_low_ps %s",
                 probe_channel[index], high_count[a + STEADY_A] + high_count[a + STEADY_B] + high_count[a + SWITCH_B] + high_count[a + SWITCH_A],
                 figure(high_min[a + STEADY_A]), figure(low_min[a + STEADY_A]), figure(high_min[a + STEADY_B]),
                 figure(low_min[a + STEADY_B]), figure(high_min[a + SWITCH_B] < high_min[a + SWITCH_A] ? high_min[a + SWITCH_B] : high_min[a + SWITCH_A]),
                 figure(low_min[a + SWITCH_B] < low_min[a + SWITCH_A] ? low_min[a + SWITCH_B] : low_min[a + SWITCH_A]));
        if (high_count[a + STEADY_A] + high_count[a + STEADY_B] < 1000) begin
          $display("FAIL: clk_fec of channel %s rose only %0d times in steady running", probe_channel[index],
                   high_count[a + STEADY_A] + high_count[a + STEADY_B]);
          failures++;
        end
      end
    end

    for (int index = 0; index < probe_total; index++)
      if (probe_glitch[index] && unknowns[index] == 0)
        judge(index);
    if (write_table(table_path, "tests/rate_switch/clock_switch_sdf_tb.sv") == 0)
      $fatal(1, "clock_switch_sdf_tb: no table written");
    $display("sdf: table of %0d probes in %s", probe_total, table_path);
    if (unknown != 0 || lost != 0 || judged == 0) begin
      $display("SDF ABORT: %0d probes unknown, %0d channel clock pins not measured, %0d judged", unknown, lost, judged);
      $fatal(1, "clock_switch_sdf_tb: the channel clocks could not be measured");
    end

    $display("SDF GLITCH %s: %0d of %0d channel clock pins with a phase in or after a switch shorter than their shortest steady mode A phase",
             glitches ? "FAIL" : "PASS", glitches, judged);
    $display("SDF BAND %s: %0d channel clock pins with a steady mode A phase outside %.1f to %.1f ps, high %.1f to %.1f ps, low %.1f to %.1f ps",
             misses ? "MISS" : "MET", misses, BAND_LOW, BAND_HIGH, band_high_min, band_high_max, band_low_min, band_low_max);
    $display("SDF pins: %0d judged, %0d not clocked in the switches, %0d behind clock gates that stayed closed", judged,
             unswitched, closed);
    $display("SDF DONE");
    if (failures != 0 || glitches != 0 || misses != 0)
      $fatal(1, "clock_switch_sdf_tb: %0d failures, %0d glitches, %0d pins outside the band", failures, glitches, misses);
    $finish;
  end

endmodule
