// Key queue ahead of the correction pass

module chien_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Solved keys
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_lambda,
  input  logic [149:0] in_omega,
  input  logic [4:0]   in_degree,
  input  logic         in_fail,
  input  logic [2:0]   in_meta,

  // Oldest entry
  output logic         out_valid,
  input  logic         out_pop,
  output logic [159:0] out_lambda,
  output logic [149:0] out_omega,
  output logic [4:0]   out_degree,
  output logic         out_fail,
  output logic [2:0]   out_meta
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [PTR_BITS-1:0] next_entry(input logic [PTR_BITS-1:0] entry);
    if (entry == PTR_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return entry + PTR_BITS'(1);
  endfunction

  logic [159:0]          entry_lambda [DEPTH];
  logic [149:0]          entry_omega [DEPTH];
  logic [8:0]            entry_status [DEPTH];
  logic [PTR_BITS-1:0]   write_entry;
  logic [PTR_BITS-1:0]   read_entry;
  logic [COUNT_BITS-1:0] count;
  logic                  push;
  logic                  pop;

  assign in_ready = (count != COUNT_BITS'(DEPTH));
  assign out_valid = (count != '0);
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_pop;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry <= '0;
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push) begin
        write_entry <= next_entry(write_entry);
      end
      if (pop) begin
        read_entry <= next_entry(read_entry);
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_lambda[write_entry] <= in_lambda;
      entry_omega[write_entry] <= in_omega;
      entry_status[write_entry] <= {in_degree, in_fail, in_meta};
    end
  end

  assign out_lambda = entry_lambda[read_entry];
  assign out_omega = entry_omega[read_entry];
  assign {out_degree, out_fail, out_meta} = entry_status[read_entry];

  // Pops follow the correction pass
  always_ff @(posedge clk) begin
    if (rst_n && out_pop) begin
      assert (out_valid);
    end
  end

endmodule
