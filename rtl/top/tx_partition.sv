// Replay buffer partition
module tx_partition (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      port_enable,
  output logic [15:0]      enabled,
  output logic [15:0][7:0] base,
  output logic [7:0]       mask,
  output logic [7:0]       limit
);

  logic [4:0]       total;
  logic [15:0][3:0] rank;
  logic [2:0]       shares_log2;

  // rank each port among the enabled ones
  always_comb begin
    total = '0;
    for (int p = 0; p < 16; p++) begin
      rank[p] = total[3:0];
      total = total + 5'(port_enable[p]);
    end
  end

  // round the share count up to a power of two
  always_comb begin
    if (total <= 5'd1)
      shares_log2 = 3'd0;
    else if (total <= 5'd2)
      shares_log2 = 3'd1;
    else if (total <= 5'd4)
      shares_log2 = 3'd2;
    else if (total <= 5'd8)
      shares_log2 = 3'd3;
    else
      shares_log2 = 3'd4;
  end

  // load the partition while the core side is held in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= port_enable;
      mask <= 8'hFF >> shares_log2;
      if (shares_log2 == 3'd0)
        limit <= 8'd255;
      else
        limit <= 8'h80 >> (shares_log2 - 3'd1);
      for (int p = 0; p < 16; p++) begin
        base[p] <= 8'({rank[p], 8'h00} >> shares_log2);
      end
    end
  end

endmodule
