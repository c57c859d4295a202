// Round-robin port selection
module tx_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] request,
  output logic        grant_valid,
  output logic [3:0]  grant_port
);

  logic [15:0] above;
  logic [15:0] upper;
  logic [3:0]  upper_pick;
  logic [3:0]  lowest_pick;

  // prefer ports after the one granted last
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      above[p] = 4'(p) > grant_port;
    end
  end

  assign upper = request & above;

  always_comb begin
    upper_pick = '0;
    lowest_pick = '0;
    for (int p = 15; p >= 0; p--) begin
      if (upper[p])
        upper_pick = 4'(p);
      if (request[p])
        lowest_pick = 4'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_port <= '0;
    end else begin
      grant_valid <= |request;
      if (|upper)
        grant_port <= upper_pick;
      else if (|request)
        grant_port <= lowest_pick;
    end
  end

endmodule
