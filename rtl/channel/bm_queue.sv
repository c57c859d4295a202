// Syndrome queue ahead of the key solver

module bm_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Closed codewords
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [299:0] in_syndromes,
  input  logic [1:0]   in_port,
  input  logic         in_drop,

  // Oldest entry
  output logic         out_valid,
  input  logic         out_ready,
  output logic [299:0] out_syndromes,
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

  logic [299:0]          entry_syndromes [DEPTH];
  logic [2:0]            entry_meta [DEPTH];
  logic [PTR_BITS-1:0]   write_entry;
  logic [PTR_BITS-1:0]   read_entry;
  logic [COUNT_BITS-1:0] count;
  logic                  push;
  logic                  pop;

  // An empty queue passes its input straight through
  logic empty;

  assign empty = (count == '0);
  assign in_ready = (count != COUNT_BITS'(DEPTH));
  assign out_valid = !empty || in_valid;
  assign push = in_valid && in_ready && !(empty && out_ready);
  assign pop = !empty && out_ready;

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
      entry_syndromes[write_entry] <= in_syndromes;
      entry_meta[write_entry] <= {in_port, in_drop};
    end
  end

  assign out_syndromes = empty ? in_syndromes : entry_syndromes[read_entry];
  assign out_meta = empty ? {in_port, in_drop} : entry_meta[read_entry];

endmodule
