// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // Keep both stages free of reset and logic so that the first stage feeds the second alone
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
