// Reset control

module reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_pcs,
  input  logic       clk_cfg,
  input  logic [3:0] clk_fec,
  input  logic       rst_core_n,
  input  logic       rst_pcs_n,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       cfg_rst_n,
  output logic [3:0] fec_rst_n,
  output logic [3:0] partition_rst_n,
  output logic [3:0] writer_rst_n
);

  localparam logic [7:0] REBUILD_CYCLES = 8'd160;

  logic pool_rst_n;

  // Domain resets
  reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // Fragment pools
  assign pool_rst_n = rst_core_n && rst_pcs_n;

  for (genvar channel = 0; channel < 4; channel++) begin : g_pool
    logic       writer_clocked_n;
    logic       fec_synced_n;
    logic       local_rst_n;
    logic [7:0] rebuild_count;
    logic       rebuilt;
    logic       writer_release_n;

    // Acknowledge in clk_pcs that the writer side saw clock edges in reset.
    // A stopped clk_pcs leaves this low, so the clk_fec side stays in reset.
    reset_sync u_pcs_ack (
      .clk       (clk_pcs),
      .rst_in_n  (pool_rst_n),
      .test_mode (test_mode),
      .rst_out_n (writer_clocked_n)
    );

    // Release the clk_fec side first
    reset_sync u_fec_sync (
      .clk       (clk_fec[channel]),
      .rst_in_n  (writer_clocked_n),
      .test_mode (test_mode),
      .rst_out_n (fec_synced_n)
    );

    // Add a register stage after the synchronizer, one copy for the partition
    // and one for the clk_fec side of the top. The synchronizer is placed with
    // the writer, far from the partition's reset pin, so the partition's copy
    // can be placed near the pin and the top's copy in the south band.
    // Clear both copies at once with the synchronizer, so that the clk_fec
    // side is in reset from the moment the pool reset is asserted.
    always_ff @(posedge clk_fec[channel] or negedge writer_clocked_n) begin
      if (!writer_clocked_n) begin
        partition_rst_n[channel] <= 1'b0;
        local_rst_n <= 1'b0;
      end else begin
        partition_rst_n[channel] <= fec_synced_n;
        local_rst_n <= fec_synced_n;
      end
    end

    assign fec_rst_n[channel] = local_rst_n;

    // Wait for the free list to be rebuilt, counting from the partition's release.
    // Clear the count with the synchronizer as well, so that rebuilt is already
    // low when the synchronizer can next release.
    always_ff @(posedge clk_fec[channel]) begin
      if (!fec_synced_n || !local_rst_n) begin
        rebuild_count <= '0;
        rebuilt       <= 1'b0;
      end else if (!rebuilt) begin
        rebuild_count <= rebuild_count + 8'd1;
        rebuilt       <= (rebuild_count == REBUILD_CYCLES - 8'd1);
      end
    end

    // Clear the release at once when the pool enters reset, because rebuilt
    // is only cleared on a clk_fec edge
    assign writer_release_n = fec_synced_n && rebuilt;

    // Release the writer side last
    reset_sync u_writer_sync (
      .clk       (clk_pcs),
      .rst_in_n  (writer_release_n),
      .test_mode (test_mode),
      .rst_out_n (writer_rst_n[channel])
    );
  end

endmodule
