// Rate switch runs

  //--------------------------------------------------------------------------
  // Channel clock phases at the partition pins
  //--------------------------------------------------------------------------

  localparam int RATE_ROUNDS = 3;

  realtime rate_phase_limit = 470.5;
  bit      rate_watch = 1'b0;
  realtime rate_last_edge [4];
  bit      rate_edge_seen [4];
  realtime rate_high_min [4];
  realtime rate_low_min [4];
  int      rate_short [4];
  longint  rate_rises [4];
  string   rate_fault = "none";

  function automatic void rate_phase(int channel, logic level);
    realtime width;
    if (!rate_watch || $isunknown(level)) begin
      rate_edge_seen[channel] = 1'b0;
      return;
    end
    width = $realtime - rate_last_edge[channel];
    if (rate_edge_seen[channel]) begin
      // A falling edge ends a high phase
      if (level == 1'b0 && width < rate_high_min[channel])
        rate_high_min[channel] = width;
      if (level == 1'b1 && width < rate_low_min[channel])
        rate_low_min[channel] = width;
      if (width < rate_phase_limit) begin
        rate_short[channel]++;
        fail($sformatf("clk_fec of channel %0d: %s phase of %.1f ps", channel, level ? "low" : "high", width));
      end
    end
    if (level == 1'b1)
      rate_rises[channel]++;
    rate_edge_seen[channel] = 1'b1;
    rate_last_edge[channel] = $realtime;
  endfunction

  always @(dut.u_chan0.clk_fec) rate_phase(0, dut.u_chan0.clk_fec);
  always @(dut.u_chan1.clk_fec) rate_phase(1, dut.u_chan1.clk_fec);
  always @(dut.u_chan2.clk_fec) rate_phase(2, dut.u_chan2.clk_fec);
  always @(dut.u_chan3.clk_fec) rate_phase(3, dut.u_chan3.clk_fec);

  //--------------------------------------------------------------------------
  // Codewords by channel: starts on the PCS slot, verdicts and flits
  //--------------------------------------------------------------------------

  longint  rate_sent [4];
  longint  rate_acked [4];
  longint  rate_nakked [4];
  longint  rate_flits [4];
  int      rate_owed_before [PORTS];

  // Count the codewords with data that the peer sent since the figures were reset
  function automatic void rate_count_sent();
    for (int channel = 0; channel < 4; channel++)
      rate_sent[channel] = 0;
    for (int p = 0; p < nports; p++)
      rate_sent[p / 4] += verdicts_expected[p] - rate_owed_before[p];
  endfunction

  always @(posedge clk_core) begin
    if (rate_watch && rxa_valid === 1'b1 && !$isunknown(rxa_port)) begin
      if (rxa_kind == 2'd1)
        rate_acked[rxa_port / 4]++;
      if (rxa_kind == 2'd2)
        rate_nakked[rxa_port / 4]++;
    end
    if (rate_watch && rxf_valid === 1'b1 && rxf_ready && !$isunknown(rxf_port))
      rate_flits[rxf_port / 4]++;
  end

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  function automatic void rate_reset_figures();
    for (int channel = 0; channel < 4; channel++) begin
      rate_edge_seen[channel] = 1'b0;
      rate_high_min[channel] = 1.0e9;
      rate_low_min[channel] = 1.0e9;
      rate_short[channel] = 0;
      rate_rises[channel] = 0;
      rate_sent[channel] = 0;
      rate_acked[channel] = 0;
      rate_nakked[channel] = 0;
      rate_flits[channel] = 0;
    end
    for (int p = 0; p < nports; p++)
      rate_owed_before[p] = verdicts_expected[p];
  endfunction

  // Full traffic both ways on the ports of the chosen channels only
  task automatic rate_traffic(logic [3:0] channels);
    logic [15:0] ports;
    ports = '0;
    for (int p = 0; p < nports; p++)
      if (channels[p / 4] && port_enable[p]) begin
        gen_credit[p] = -1;
        ports[p] = 1'b1;
      end
    tdm = 1'b1;
    txi_ports = ports;
    txi_permille = 300;
    txi_on = 1'b1;
  endtask

  // Make one channel clock glitch while the channels go back to clk_core, to see the checks fail
  task automatic rate_glitch(int channel);
    fork
      begin
        repeat (200) @(posedge clk_core);
        case (channel)
          0: @(negedge dut.u_chan0.clk_fec);
          1: @(negedge dut.u_chan1.clk_fec);
          2: @(negedge dut.u_chan2.clk_fec);
          default: @(negedge dut.u_chan3.clk_fec);
        endcase
        #100.0;
        note($sformatf("fault: 100 ps pulse forced on the clk_fec pin of channel %0d", channel));
        case (channel)
          0: force dut.u_chan0.clk_fec = 1'b1;
          1: force dut.u_chan1.clk_fec = 1'b1;
          2: force dut.u_chan2.clk_fec = 1'b1;
          default: force dut.u_chan3.clk_fec = 1'b1;
        endcase
        #100.0;
        case (channel)
          0: release dut.u_chan0.clk_fec;
          1: release dut.u_chan1.clk_fec;
          2: release dut.u_chan2.clk_fec;
          default: release dut.u_chan3.clk_fec;
        endcase
      end
    join_none
  endtask

  task automatic run_rate_matrix(logic [3:0] channels, string label);
    realtime started;
    void'($value$plusargs("fault=%s", rate_fault));
    start_up();
    background_errors = 8;
    rate_reset_figures();
    rate_watch = 1'b1;
    note($sformatf("%s: traffic on channels %04b, %0d rounds of A to B and back", label, channels, RATE_ROUNDS));
    rate_traffic(channels);
    run_for(1.5, "mode A traffic");

    for (int round = 0; round < RATE_ROUNDS; round++) begin
      started = $realtime;
      switch_rate(1'b1);
      note($sformatf("round %0d: A to B took %.2f us", round + 1, ($realtime - started) / 1.0e6));
      run_for(2.0, "mode B traffic");
      started = $realtime;
      if (rate_fault == "glitch" && round == RATE_ROUNDS - 1)
        rate_glitch(0);
      switch_rate(1'b0);
      note($sformatf("round %0d: B to A took %.2f us", round + 1, ($realtime - started) / 1.0e6));
      run_for(1.5, "mode A traffic");
    end

    if (rxa_naks != 0)
      fail($sformatf("%0d naks across the rate switches", rxa_naks));
    drain(20.0);
    rate_watch = 1'b0;
    rate_count_sent();
    final_checks();

    // Report each channel, and fail a channel whose clock never ran or whose codewords were not all acked
    for (int channel = 0; channel < 4; channel++) begin
      $display("RATE %s channel %0d traffic %0d rises %0d high_min_ps %.1f low_min_ps %.1f short %0d sent %0d acked %0d nakked %0d flits %0d",
               label, channel, channels[channel], rate_rises[channel], rate_high_min[channel], rate_low_min[channel],
               rate_short[channel], rate_sent[channel], rate_acked[channel], rate_nakked[channel], rate_flits[channel]);
      if (rate_rises[channel] == 0)
        fail($sformatf("clk_fec of channel %0d never rose", channel));
      if (channels[channel] && rate_sent[channel] == 0)
        fail($sformatf("no codeword sent on channel %0d", channel));
      if (channels[channel] && rate_acked[channel] == 0)
        fail($sformatf("no codeword acked on channel %0d", channel));
      if (rate_acked[channel] != rate_sent[channel])
        fail($sformatf("channel %0d: %0d codewords with data sent, %0d acked", channel, rate_sent[channel],
                       rate_acked[channel]));
    end
  endtask
