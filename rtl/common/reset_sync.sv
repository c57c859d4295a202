// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_n;
  logic synced_n;

  // Clear both flops at once and release through two edges of clk.
  // The first flop is reset and the second set because both drive QN.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (stage_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (synced_n)
  );

  // Bypass in scan test so that the reset pin controls the flops
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
