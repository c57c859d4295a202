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
  logic [4:0]       count;
  logic [2:0][2:0]  quad;
  logic [3:1][3:0]  below;
  logic [3:1][3:0]  below_next;
  logic [15:0][3:0] rank;
  logic [2:0]       shares_log2;

  // count the enabled ports
  always_comb begin
    count = '0;
    for (int p = 0; p < 16; p++) begin
      count = count + 5'(port_enable[p]);
    end
  end

  // count the enabled ports below each group of four
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      quad[g] = 3'(port_enable[4*g]) + 3'(port_enable[4*g+1]) + 3'(port_enable[4*g+2]) + 3'(port_enable[4*g+3]);
    end
    below_next[1] = 4'(quad[0]);
    below_next[2] = 4'(quad[0]) + 4'(quad[1]);
    below_next[3] = 4'(quad[0]) + 4'(quad[1]) + 4'(quad[2]);
  end

  // rank each port among the enabled ones
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      rank[p] = p < 4 ? 4'd0 : below[p/4];
      for (int q = 4 * (p / 4); q < p; q++) begin
        rank[p] = rank[p] + 4'(enabled[q]);
      end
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

  // Load the partition in two steps while the core side is held in reset,
  // which lasts more than two cycles, because the register block is placed
  // far from the transmit control and the ranking is too deep for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= port_enable;
      total <= count;
      below <= below_next;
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
