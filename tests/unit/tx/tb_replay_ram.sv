// Behavioural replay buffer
module tb_replay_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  logic [511:0] memory [256];

  // read data is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce && we)
      memory[addr] <= wdata;
    if (ce && !we)
      rdata <= memory[addr];
    else
      rdata <= {16{32'hDEAD_BEEF}};
  end

endmodule
