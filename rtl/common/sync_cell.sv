// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_n;

  // Chain two inverting flops so that the output keeps the input polarity
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (d),
    .QN  (stage_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (stage_n),
    .QN  (q)
  );

endmodule
