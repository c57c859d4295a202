// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic synced_n;

  // Clear both flops at once and release through two edges of clk
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      first <= 1'b1;
      synced_n <= first;
    end
  end

  // Pass the reset pin through in scan test.
  // The mux is made of kit cells because synthesis merged a plain mux into
  // larger gates, where holding test_mode low no longer cut the reset pin.
  clock_mux u_bypass (
    .clk_0   (synced_n),
    .clk_1   (rst_in_n),
    .select  (test_mode),
    .clk_out (rst_out_n)
  );

endmodule
