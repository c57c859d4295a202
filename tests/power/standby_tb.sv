// Standby stimulus of keila_fec

module standby_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_core = 1'b0;
  logic         clk_pcs = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pcs_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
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
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  int  end_ns = 6000;
  int  txo_flits = 0;
  int  txo_groups = 0;
  int  rxf_flits = 0;
  int  rxa_verdicts = 0;

  // Clocks at their functional periods, each at its own phase
  always #0.4705 clk_core = ~clk_core;
  initial begin
    #0.13;
    forever #0.4705 clk_pcs = ~clk_pcs;
  end
  always #4.0 clk_cfg = ~clk_cfg;
  always #5.0 scan_clk = ~scan_clk;

  // No codewords, no core flits, both consumers always ready
  keila_fec dut (
    .clk_core   (clk_core),
    .clk_pcs    (clk_pcs),
    .clk_cfg    (clk_cfg),
    .scan_clk   (scan_clk),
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
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // Count what leaves the block
  always @(posedge clk_core) begin
    if (rst_core_n && txo_valid === 1'b1) begin
      txo_flits <= txo_flits + 1;
      if (txo_first === 1'b1)
        txo_groups <= txo_groups + 1;
    end
    if (rst_core_n && rxf_valid === 1'b1)
      rxf_flits <= rxf_flits + 1;
    if (rst_core_n && rxa_valid === 1'b1)
      rxa_verdicts <= rxa_verdicts + 1;
  end

  // Release the register reset first, so that the core side takes the port settings
  initial begin
    void'($value$plusargs("end_ns=%d", end_ns));
    $display("standby: clk_core 0.941 ns, no codewords, no core flits, end at %0d ns", end_ns);
    #100 rst_cfg_n = 1'b1;
    #200;
    rst_pcs_n = 1'b1;
    rst_core_n = 1'b1;
    $display("standby: resets released at %0.0f ns", $realtime);
    while ($realtime < end_ns) begin
      #1000;
      $display("standby: %0.1f us, %0d flits out (%0d groups), %0d flits and %0d verdicts to the core",
               $realtime / 1000.0, txo_flits, txo_groups, rxf_flits, rxa_verdicts);
    end
    if (rxf_flits != 0 || rxa_verdicts != 0 || txo_valid === 1'bx)
      $display("STANDBY FAIL: the block delivered flits or verdicts, or its transmit output is unknown");
    else
      $display("STANDBY DONE");
    $finish;
  end

endmodule
