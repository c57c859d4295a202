// Keila-FEC top

module keila_fec (
  input  logic         clk_core,
  input  logic         clk_pcs,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_pcs_n,
  input  logic         rst_cfg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         pcs_valid,
  input  logic [199:0] pcs_data,
  input  logic [27:0]  pcs_tag,
  output logic         rxf_valid,
  input  logic         rxf_ready,
  output logic [511:0] rxf_data,
  output logic [3:0]   rxf_port,
  output logic [7:0]   rxf_seq,
  output logic         rxa_valid,
  output logic [3:0]   rxa_port,
  output logic [1:0]   rxa_kind,
  output logic [7:0]   rxa_seq,
  input  logic         txi_valid,
  output logic         txi_ready,
  input  logic [511:0] txi_data,
  input  logic [3:0]   txi_port,
  output logic         txo_valid,
  input  logic         txo_ready,
  output logic [511:0] txo_data,
  output logic [3:0]   txo_port,
  output logic         txo_first,
  output logic [19:0]  txo_link,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // Contexts per channel; fec_channel takes the same value as its default,
  // because a hardened block is instantiated without overrides
  localparam int CONTEXTS = 4;

  // Clocks and resets
  logic         clk_core_root;
  logic         clk_pcs_root;
  logic         clk_cfg_root;
  logic [3:0]   clk_fec;
  logic [3:0]   fec_on_half;
  logic [3:0]   fec_phase;
  logic [3:0]   fec_phase_next;
  logic         switching;
  logic         core_rst_n;
  logic         west_rst_n;
  logic         cfg_rst_n;
  logic [3:0]   fec_rst_n;
  logic [3:0]   partition_rst_n;
  logic [3:0]   writer_rst_n;
  logic [3:0]   channel_wake;
  logic [3:0]   channel_busy;

  // Settings and events
  logic         rate_b;
  logic [15:0]  port_enable;
  logic [15:0]  retry_timeout;
  logic [15:0]  group_wait;
  logic [4:0]   corrected_count;
  logic         uncorrectable_event;
  logic         crc_fail_event;
  logic         nak_event;
  logic         replay_event;
  logic [3:0]   drop_event;

  // Channel buses
  logic [3:0]   corr_valid;
  logic [199:0] corr_data;
  logic [7:0]   corr_port;
  logic [3:0]   corr_first;
  logic [3:0]   corr_last;
  logic [3:0]   corr_fail;
  logic [3:0]   corr_drop;
  logic [19:0]  corr_errors;

  // Link between the receive and transmit sides
  logic         verdict_valid;
  logic [3:0]   verdict_port;
  logic [1:0]   verdict_kind;
  logic [7:0]   verdict_seq;
  logic         peer_valid;
  logic [3:0]   peer_port;
  logic         peer_corrected;
  logic         peer_data;
  logic [1:0]   peer_kind;
  logic [7:0]   peer_seq;
  logic         peer_reply;
  logic [15:0]  port_restarting;
  logic [15:0]  numbers_reset;

  // Replay buffer
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [511:0] ram_wdata;
  logic [511:0] ram_rdata;

  // The divider output is only used inside the clock generator
  /* verilator lint_off PINCONNECTEMPTY */
  clock_gen u_clock_gen (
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
    .clk_half      (),
    .clk_pcs_root  (clk_pcs_root),
    .clk_cfg_root  (clk_cfg_root),
    .clk_fec       (clk_fec),
    .fec_on_half   (fec_on_half),
    .fec_phase     (fec_phase),
    .fec_phase_next (fec_phase_next),
    .switching     (switching)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  reset_ctrl u_reset_ctrl (
    .clk_core        (clk_core_root),
    .clk_pcs         (clk_pcs_root),
    .clk_cfg         (clk_cfg_root),
    .clk_fec         (clk_fec),
    .rst_core_n      (rst_core_n),
    .rst_pcs_n       (rst_pcs_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fec_rst_n       (fec_rst_n),
    .partition_rst_n (partition_rst_n),
    .writer_rst_n    (writer_rst_n)
  );

  cfg_regs #(
    .CONTEXTS (CONTEXTS)
  ) u_cfg_regs (
    .clk_cfg             (clk_cfg_root),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .rate_b              (rate_b),
    .clk_core            (clk_core_root),
    .core_rst_n          (core_rst_n),
    .port_enable         (port_enable),
    .retry_timeout       (retry_timeout),
    .group_wait          (group_wait),
    .fec_on_half         (fec_on_half),
    .switching           (switching),
    .corrected_count     (corrected_count),
    .uncorrectable_event (uncorrectable_event),
    .crc_fail_event      (crc_fail_event),
    .nak_event           (nak_event),
    .replay_event        (replay_event),
    .clk_pcs             (clk_pcs_root),
    .writer_rst_n        (writer_rst_n),
    .drop_event          (drop_event)
  );

  // Partition boundary, channel c in slice c
  logic [3:0]    chan_desc_valid;
  logic [3:0]    chan_desc_ready;
  logic [83:0]   chan_desc_data;
  logic [3:0]    chan_free_valid;
  logic [27:0]   chan_free_row;
  logic [3:0]    chan_rd_en;
  logic [27:0]   chan_rd_row;
  logic [999:0]  chan_rd_data;

  // Register the PCS bus at the west edge, because channel 3's writer stands
  // most of the die's width away from the pins
  logic         pcs_valid_q;
  logic [199:0] pcs_data_q;
  logic [27:0]  pcs_tag_q;

  always_ff @(posedge clk_pcs_root) begin
    pcs_valid_q <= pcs_valid;
    pcs_data_q  <= pcs_data;
    pcs_tag_q   <= pcs_tag;
  end

  // Channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic         free_valid;
    logic [6:0]   free_row;
    logic         free_pop;
    logic         free_push;
    logic [6:0]   free_push_row;
    logic         desc_push;
    logic [20:0]  desc_push_data;
    logic         desc_almost_full;
    logic         desc_valid;
    logic         desc_ready;
    logic [20:0]  desc_data;
    logic         wr_en;
    logic [6:0]   wr_row;
    logic [255:0] wr_data;
    logic [255:0] wr_mask;
    logic         rd_en;
    logic [6:0]   rd_row;
    logic [255:0] rd_data;

    pcs_writer #(
      .CONTEXTS (CONTEXTS)
    ) u_writer (
      .clk_pcs          (clk_pcs_root),
      .rst_n            (writer_rst_n[channel]),
      .pcs_valid        (pcs_valid_q),
      .slot_data        (pcs_data_q[50*channel +: 50]),
      .slot_tag         (pcs_tag_q[7*channel +: 7]),
      .free_valid       (free_valid),
      .free_row         (free_row),
      .free_pop         (free_pop),
      .desc_push        (desc_push),
      .desc_data        (desc_push_data),
      .desc_almost_full (desc_almost_full),
      .wr_en            (wr_en),
      .wr_row           (wr_row),
      .wr_data          (wr_data),
      .wr_mask          (wr_mask),
      .drop_event       (drop_event[channel])
    );

    // The writer paces itself on almost full, so full is not used
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
      .WIDTH      (21),
      .DEPTH_LOG2 (4)
    ) u_desc_fifo (
      .wr_clk         (clk_pcs_root),
      .wr_rst_n       (writer_rst_n[channel]),
      .wr_push        (desc_push),
      .wr_data        (desc_push_data),
      .wr_full        (),
      .wr_almost_full (desc_almost_full),
      .rd_clk         (clk_fec[channel]),
      .rd_rst_n       (fec_rst_n[channel]),
      .rd_valid       (desc_valid),
      .rd_data        (desc_data),
      .rd_pop         (desc_ready)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // The map has a bit for every row, so the partition pushes without flow control
    free_row_map u_free_map (
      .clk_fec    (clk_fec[channel]),
      .fec_rst_n  (fec_rst_n[channel]),
      .push_valid (free_push),
      .push_row   (free_push_row),
      .clk_pcs    (clk_pcs_root),
      .pcs_rst_n  (writer_rst_n[channel]),
      .free_valid (free_valid),
      .free_row   (free_row),
      .free_pop   (free_pop)
    );

    // Four fragment SRAMs side by side make one 256-bit row
    for (genvar slice = 0; slice < 4; slice++) begin : g_fragment
      fragment_sram u_fragment (
        .wclk      (clk_pcs_root),
        .wen_in    (wr_en),
        .waddr_in  (wr_row),
        .wdata_in  (wr_data[64*slice +: 64]),
        .wmask_in  (wr_mask[64*slice +: 64]),
        .rclk      (clk_fec[channel]),
        .ren_in    (rd_en),
        .raddr_in  (rd_row),
        .rdata_out (rd_data[64*slice +: 64])
      );
    end

    assign chan_desc_valid[channel] = desc_valid;
    assign desc_ready = chan_desc_ready[channel];
    assign chan_desc_data[21*channel +: 21] = desc_data;
    assign free_push = chan_free_valid[channel];
    assign free_push_row = chan_free_row[7*channel +: 7];
    assign rd_en = chan_rd_en[channel];
    assign rd_row = chan_rd_row[7*channel +: 7];
    assign chan_rd_data[250*channel +: 250] = rd_data[249:0];

    // Wake the channel clock on a beat or a descriptor, and keep it running while the partition works
    assign channel_wake[channel] = (pcs_valid_q && pcs_tag_q[7*channel]) || desc_push;
    assign channel_busy[channel] = desc_valid || free_push || rd_en || corr_valid[channel];
  end

  // Channel partitions
  fec_channel u_chan0 (
    .clk_fec     (clk_fec[0]),
    .rst_n       (partition_rst_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*0 +: 4]),
    .scan_out    (scan_out[4*0 +: 4]),
    .desc_valid  (chan_desc_valid[0]),
    .desc_ready  (chan_desc_ready[0]),
    .desc_data   (chan_desc_data[21*0 +: 21]),
    .free_valid  (chan_free_valid[0]),
    .free_row    (chan_free_row[7*0 +: 7]),
    .rd_en       (chan_rd_en[0]),
    .rd_row      (chan_rd_row[7*0 +: 7]),
    .rd_data     (chan_rd_data[250*0 +: 250]),
    .corr_valid  (corr_valid[0]),
    .corr_data   (corr_data[50*0 +: 50]),
    .corr_port   (corr_port[2*0 +: 2]),
    .corr_first  (corr_first[0]),
    .corr_last   (corr_last[0]),
    .corr_fail   (corr_fail[0]),
    .corr_drop   (corr_drop[0]),
    .corr_errors (corr_errors[5*0 +: 5])
  );

  fec_channel u_chan1 (
    .clk_fec     (clk_fec[1]),
    .rst_n       (partition_rst_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*1 +: 4]),
    .scan_out    (scan_out[4*1 +: 4]),
    .desc_valid  (chan_desc_valid[1]),
    .desc_ready  (chan_desc_ready[1]),
    .desc_data   (chan_desc_data[21*1 +: 21]),
    .free_valid  (chan_free_valid[1]),
    .free_row    (chan_free_row[7*1 +: 7]),
    .rd_en       (chan_rd_en[1]),
    .rd_row      (chan_rd_row[7*1 +: 7]),
    .rd_data     (chan_rd_data[250*1 +: 250]),
    .corr_valid  (corr_valid[1]),
    .corr_data   (corr_data[50*1 +: 50]),
    .corr_port   (corr_port[2*1 +: 2]),
    .corr_first  (corr_first[1]),
    .corr_last   (corr_last[1]),
    .corr_fail   (corr_fail[1]),
    .corr_drop   (corr_drop[1]),
    .corr_errors (corr_errors[5*1 +: 5])
  );

  fec_channel u_chan2 (
    .clk_fec     (clk_fec[2]),
    .rst_n       (partition_rst_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*2 +: 4]),
    .scan_out    (scan_out[4*2 +: 4]),
    .desc_valid  (chan_desc_valid[2]),
    .desc_ready  (chan_desc_ready[2]),
    .desc_data   (chan_desc_data[21*2 +: 21]),
    .free_valid  (chan_free_valid[2]),
    .free_row    (chan_free_row[7*2 +: 7]),
    .rd_en       (chan_rd_en[2]),
    .rd_row      (chan_rd_row[7*2 +: 7]),
    .rd_data     (chan_rd_data[250*2 +: 250]),
    .corr_valid  (corr_valid[2]),
    .corr_data   (corr_data[50*2 +: 50]),
    .corr_port   (corr_port[2*2 +: 2]),
    .corr_first  (corr_first[2]),
    .corr_last   (corr_last[2]),
    .corr_fail   (corr_fail[2]),
    .corr_drop   (corr_drop[2]),
    .corr_errors (corr_errors[5*2 +: 5])
  );

  fec_channel u_chan3 (
    .clk_fec     (clk_fec[3]),
    .rst_n       (partition_rst_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*3 +: 4]),
    .scan_out    (scan_out[4*3 +: 4]),
    .desc_valid  (chan_desc_valid[3]),
    .desc_ready  (chan_desc_ready[3]),
    .desc_data   (chan_desc_data[21*3 +: 21]),
    .free_valid  (chan_free_valid[3]),
    .free_row    (chan_free_row[7*3 +: 7]),
    .rd_en       (chan_rd_en[3]),
    .rd_row      (chan_rd_row[7*3 +: 7]),
    .rd_data     (chan_rd_data[250*3 +: 250]),
    .corr_valid  (corr_valid[3]),
    .corr_data   (corr_data[50*3 +: 50]),
    .corr_port   (corr_port[2*3 +: 2]),
    .corr_first  (corr_first[3]),
    .corr_last   (corr_last[3]),
    .corr_fail   (corr_fail[3]),
    .corr_drop   (corr_drop[3]),
    .corr_errors (corr_errors[5*3 +: 5])
  );

  // Top chains are stitched after placement
  assign scan_out[19:16] = '0;

  // Receive and transmit sides
  rx_path u_rx_path (
    .clk_core            (clk_core_root),
    .rst_n               (core_rst_n),
    .clk_fec             (clk_fec),
    .fec_rst_n           (fec_rst_n),
    .fec_phase           (fec_phase),
    .fec_phase_next      (fec_phase_next),
    .corr_valid          (corr_valid),
    .corr_data           (corr_data),
    .corr_port           (corr_port),
    .corr_first          (corr_first),
    .corr_last           (corr_last),
    .corr_fail           (corr_fail),
    .corr_drop           (corr_drop),
    .corr_errors         (corr_errors),
    .port_restarting     (port_restarting),
    .numbers_reset       (numbers_reset),
    .rxf_valid           (rxf_valid),
    .rxf_ready           (rxf_ready),
    .rxf_data            (rxf_data),
    .rxf_port            (rxf_port),
    .rxf_seq             (rxf_seq),
    .rxa_valid           (rxa_valid),
    .rxa_port            (rxa_port),
    .rxa_kind            (rxa_kind),
    .rxa_seq             (rxa_seq),
    .verdict_valid       (verdict_valid),
    .verdict_port        (verdict_port),
    .verdict_kind        (verdict_kind),
    .verdict_seq         (verdict_seq),
    .peer_valid          (peer_valid),
    .peer_port           (peer_port),
    .peer_corrected      (peer_corrected),
    .peer_data           (peer_data),
    .peer_kind           (peer_kind),
    .peer_seq            (peer_seq),
    .peer_reply          (peer_reply),
    .corrected_count     (corrected_count),
    .uncorrectable_event (uncorrectable_event),
    .crc_fail_event      (crc_fail_event),
    .nak_event           (nak_event)
  );

  // Give the transmit output its own core reset synchronizer, because the
  // domain's synchronizer stands far from the west edge and txo_valid must
  // fall in the first cycle of a reset.
  reset_sync u_west_sync (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (west_rst_n)
  );

  tx_path u_tx_path (
    .clk_core        (clk_core_root),
    .rst_n           (core_rst_n),
    .west_rst_n      (west_rst_n),
    .port_enable     (port_enable),
    .retry_timeout   (retry_timeout),
    .group_wait      (group_wait),
    .txi_valid       (txi_valid),
    .txi_ready       (txi_ready),
    .txi_data        (txi_data),
    .txi_port        (txi_port),
    .txo_valid       (txo_valid),
    .txo_ready       (txo_ready),
    .txo_data        (txo_data),
    .txo_port        (txo_port),
    .txo_first       (txo_first),
    .txo_link        (txo_link),
    .verdict_valid   (verdict_valid),
    .verdict_port    (verdict_port),
    .verdict_kind    (verdict_kind),
    .verdict_seq     (verdict_seq),
    .peer_valid      (peer_valid),
    .peer_port       (peer_port),
    .peer_corrected  (peer_corrected),
    .peer_data       (peer_data),
    .peer_kind       (peer_kind),
    .peer_seq        (peer_seq),
    .peer_reply      (peer_reply),
    .port_restarting (port_restarting),
    .numbers_reset   (numbers_reset),
    .replay_event    (replay_event),
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_rdata       (ram_rdata)
  );

  // Replay buffer SRAMs
  for (genvar slice = 0; slice < 4; slice++) begin : g_replay
    replay_sram u_replay (
      .clk     (clk_core_root),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (ram_wdata[128*slice +: 128]),
      .rd_out  (ram_rdata[128*slice +: 128])
    );
  end

endmodule
