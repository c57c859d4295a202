// Two-stage pipeline toward the east edge
module east_pipe #(
  parameter int WIDTH = 61
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mid_phase,
  input  logic             out_phase,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             mid_valid;
  logic [WIDTH-1:0] mid_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (mid_phase)
        mid_valid <= in_valid;
      if (out_phase)
        out_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mid_phase && in_valid) begin
      mid_data <= in_data;
    end
    if (out_phase && mid_valid) begin
      out_data <= mid_data;
    end
  end

endmodule
