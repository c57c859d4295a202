// Clock stop

module clock_stop (
  input  logic clk_n,
  input  logic stop,
  output logic clk_out
);

  // Take the clock inverted, so that a register's inverted output drives the gate
  // with no inverter between, and the stopped clock adds no stage to its path.
  NOR2x2_ASAP7_75t_R u_nor (
    .A (clk_n),
    .B (stop),
    .Y (clk_out)
  );

endmodule
