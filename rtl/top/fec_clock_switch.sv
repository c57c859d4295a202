// Glitch-free channel clock switch

module fec_clock_switch (
  input  logic clk_core,
  input  logic clk_core_leg,
  input  logic clk_half,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rate_half,
  input  logic half_rise_next,
  output logic clk_out,
  output logic on_half,
  output logic moving,
  output logic half_stopped,
  output logic phase,
  output logic phase_next
);

  localparam logic [3:0] SETTLE = 4'd15;

  logic       target_half;
  logic [3:0] settle;
  logic       request_core;
  logic       request_half;
  logic       core_seen;
  logic       half_seen;
  logic       other_seen;
  logic       core_request_seen;
  logic       half_request_seen;
  logic       core_enable;
  logic       half_enable;
  logic       half_gate_enable;
  logic       core_gated;
  logic       half_gated;

  // Control in clk_core
  assign other_seen = target_half ? core_seen : half_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      // Move to the clk_core leg in reset and keep it running, because every
      // register behind clk_fec, the partition included, resets synchronously.
      // A channel already on clk_core keeps its clock without a gap.
      target_half  <= 1'b0;
      moving       <= 1'b1;
      on_half      <= 1'b0;
      request_half <= 1'b0;

      if (half_seen || request_half) begin
        settle       <= '0;
        request_core <= 1'b0;
      end else if (settle != SETTLE) begin
        settle <= settle + 4'd1;
      end else begin
        request_core <= 1'b1;
      end
    end else if (moving) begin
      // Count clean cycles of the old leg so that a request still in its
      // synchronizers can no longer raise its enable
      if (other_seen) begin
        settle <= '0;
      end else if (settle != SETTLE) begin
        settle <= settle + 4'd1;
      end

      if (settle == SETTLE) begin
        request_core <= !target_half;
        request_half <= target_half;
      end

      if (target_half && request_half && half_seen) begin
        moving  <= 1'b0;
        on_half <= 1'b1;
      end

      if (!target_half && request_core && core_seen) begin
        moving <= 1'b0;
      end
    end else if (rate_half != target_half) begin
      target_half  <= rate_half;
      moving       <= 1'b1;
      on_half      <= 1'b0;
      settle       <= '0;
      request_core <= 1'b0;
      request_half <= 1'b0;
    end
  end

  // The core leg is requested only after the half leg has been seen off
  // for SETTLE cycles, so its synchronizers are clear by then
  assign half_stopped = request_core;

  sync_cell u_core_seen (
    .clk (clk_core),
    .d   (core_enable),
    .q   (core_seen)
  );

  sync_cell u_half_seen (
    .clk (clk_core),
    .d   (half_enable),
    .q   (half_seen)
  );

  // clk_core leg
  // Its enable registers run on the clk_core tree, not on the leg behind the matched delay,
  // because a leg register sits 350 ps ahead of every other clk_core register. The gate's
  // latch passes its enable only while the leg is low, so an enable that changes after the
  // tree's edge, while the leg is still high, cuts no pulse.
  sync_cell u_core_request (
    .clk (clk_core),
    .d   (request_core),
    .q   (core_request_seen)
  );

  always_ff @(posedge clk_core) begin
    core_enable <= core_request_seen;
  end

  // Open the clk_core leg in scan test
  clock_gate u_core_gate (
    .clk         (clk_core_leg),
    .enable      (core_enable),
    .test_enable (test_mode),
    .gated_clk   (core_gated)
  );

  // clk_half leg
  sync_cell u_half_request (
    .clk (clk_half),
    .d   (request_half),
    .q   (half_request_seen)
  );

  always_ff @(posedge clk_half) begin
    half_enable <= half_request_seen;
  end

  // Close the clk_half leg in scan test
  assign half_gate_enable = half_enable && !test_mode;

  clock_gate u_half_gate (
    .clk         (clk_half),
    .enable      (half_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (half_gated)
  );

  // Join the legs
  clock_or u_join (
    .clk_0   (core_gated),
    .clk_1   (half_gated),
    .clk_out (clk_out)
  );

  // Predict whether the next clk_core edge is a rising edge of clk_out.
  // Both gates latch their enable while their clock is low, so the core leg
  // passes the next edge when core_enable is about to take core_request_seen,
  // and the half leg when half_enable is set and clk_half rises there.
  // The next value goes out as well, so that a copy far from here can be
  // registered in step with this one.
  assign phase_next = test_mode || core_request_seen || (half_gate_enable && half_rise_next);

  always_ff @(posedge clk_core) begin
    phase <= phase_next;
  end

endmodule
