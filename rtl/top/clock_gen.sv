// Clock generation

module clock_gen (
  input  logic       clk_core,
  input  logic       clk_pcs,
  input  logic       clk_cfg,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rate_b,
  input  logic [3:0] writer_rst_n,
  input  logic [3:0] channel_wake,
  input  logic [3:0] channel_busy,
  output logic       clk_core_root,
  output logic       clk_half,
  output logic       clk_pcs_root,
  output logic       clk_cfg_root,
  output logic [3:0] clk_fec,
  output logic [3:0] fec_on_half,
  output logic [3:0] fec_phase,
  output logic [3:0] fec_phase_next,
  output logic       switching
);

  logic       gen_rst_n;
  logic       rate_half;
  logic       divider;
  logic       divider_copy;
  logic [3:0] clk_core_leg;
  logic [3:0] clk_switched;
  logic [3:0] moving;
  logic [3:0] half_stopped;
  logic [3:0] fec_enable;

  // Take every root from scan_clk in test mode
  clock_mux u_core_mux (
    .clk_0   (clk_core),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core_root)
  );

  clock_mux u_pcs_mux (
    .clk_0   (clk_pcs),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_pcs_root)
  );

  clock_mux u_cfg_mux (
    .clk_0   (clk_cfg),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_cfg_root)
  );

  // Synchronize reset and rate select into clk_core.
  // Both edges of this reset are synchronous because clk_core always runs
  // and the switches must see its assertion on a clock edge.
  sync_cell u_reset_sync (
    .clk (clk_core_root),
    .d   (rst_core_n),
    .q   (gen_rst_n)
  );

  sync_cell u_rate_sync (
    .clk (clk_core_root),
    .d   (rate_b),
    .q   (rate_half)
  );

  // Divide by two
  // Keep dividing in reset until every switch has stopped its half leg,
  // because a half leg clears its enable only on clk_half edges.
  always_ff @(posedge clk_core_root) begin
    if (!gen_rst_n && (&half_stopped)) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // Hold clk_half low in test mode, where the divider shifts scan data.
  // A half leg gate whose latch powers up open would otherwise pass a high
  // clk_half to the join and hold every channel clock high until the
  // divider first shifts.
  clock_stop u_half_stop (
    .clk_n   (!divider),
    .stop    (test_mode),
    .clk_out (clk_half)
  );

  // Give the switches' logic a copy of the divider, so that no data path
  // starts inside the clk_half clock network, whose nets repair leaves alone.
  // Both are cleared by the same reset, so they toggle in step after it.
  always_ff @(posedge clk_core_root) begin
    if (!gen_rst_n && (&half_stopped)) begin
      divider_copy <= 1'b0;
    end else begin
      divider_copy <= !divider_copy;
    end
  end

  // Switch and gate each channel clock
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    delay_cell u_leg_delay (
      .clk_in  (clk_core_root),
      .clk_out (clk_core_leg[channel])
    );

    fec_clock_switch u_switch (
      .clk_core       (clk_core_root),
      .clk_core_leg   (clk_core_leg[channel]),
      .clk_half       (clk_half),
      .rst_n          (gen_rst_n),
      .test_mode      (test_mode),
      .rate_half      (rate_half),
      .half_rise_next (divider_copy),
      .clk_out        (clk_switched[channel]),
      .on_half        (fec_on_half[channel]),
      .moving         (moving[channel]),
      .half_stopped   (half_stopped[channel]),
      .phase          (fec_phase[channel]),
      .phase_next     (fec_phase_next[channel])
    );

    channel_sleep u_sleep (
      .clk_pcs      (clk_pcs_root),
      .writer_rst_n (writer_rst_n[channel]),
      .wake         (channel_wake[channel]),
      .clk_switched (clk_switched[channel]),
      .busy         (channel_busy[channel]),
      .enable       (fec_enable[channel])
    );

    // Stop the channel clock while idle and pass it in scan test
    clock_gate u_root_gate (
      .clk         (clk_switched[channel]),
      .enable      (fec_enable[channel]),
      .test_enable (test_mode),
      .gated_clk   (clk_fec[channel])
    );
  end

  // Report a switch in progress, including one not yet started
  always_ff @(posedge clk_core_root) begin
    switching <= |(moving | (fec_on_half ^ {4{rate_half}}));
  end

endmodule
