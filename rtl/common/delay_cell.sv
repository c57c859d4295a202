// Matched clock delay

module delay_cell #(
  parameter int STAGES = 1
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] chain;

  assign chain[0] = clk_in;

  // One HB4xp67 is about the clock-to-output delay of a DFFHQNx1 at the slow corner
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    HB4xp67_ASAP7_75t_R u_buf (
      .A (chain[stage]),
      .Y (chain[stage+1])
    );
  end

  assign clk_out = chain[STAGES];

endmodule
