// Clock OR

module clock_or (
  input  logic clk_0,
  input  logic clk_1,
  output logic clk_out
);

  // Instantiate the kit cell so that synthesis keeps one gate on the clock path.
  OR2x2_ASAP7_75t_R u_or (
    .A (clk_0),
    .B (clk_1),
    .Y (clk_out)
  );

endmodule
