// Channel row port and free list

module channel_ctrl #(
  parameter int ROWS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         phase,
  output logic         pool_ready,

  // Row reads from both readers
  input  logic         syndrome_rd_en,
  input  logic [6:0]   syndrome_rd_row,
  input  logic         correct_rd_en,
  input  logic [6:0]   correct_rd_row,
  output logic         rd_en,
  output logic [6:0]   rd_row,

  // Link table
  input  logic         link_write,
  input  logic [6:0]   link_row,
  input  logic [6:0]   link_next,
  input  logic [6:0]   lookup_row,
  output logic [6:0]   lookup_next,

  // Row frees
  input  logic         syndrome_free,
  input  logic [6:0]   syndrome_free_row,
  input  logic         correct_free,
  input  logic [6:0]   correct_free_row,
  output logic         free_valid,
  output logic [6:0]   free_row
);

  // Reader phase
  // The syndrome reader issues while phase is low and the correction reader
  // while it is high. A row returns two cycles after its request, in the
  // same phase, and the readers free rows only then, so their frees never
  // meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Row read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= syndrome_rd_en || correct_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_rd_en) begin
      rd_row <= syndrome_rd_row;
    end else begin
      rd_row <= correct_rd_row;
    end
  end

  // Link table
  logic [6:0] next_row [ROWS];

  always_ff @(posedge clk) begin
    if (link_write) begin
      next_row[link_row] <= link_next;
    end
  end

  assign lookup_next = next_row[lookup_row];

  // Free list rebuild
  logic       rebuilding;
  logic [6:0] rebuild_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuilding <= 1'b1;
      rebuild_row <= '0;
    end else if (rebuilding) begin
      rebuild_row <= rebuild_row + 7'd1;
      if (rebuild_row == 7'(ROWS - 1)) begin
        rebuilding <= 1'b0;
      end
    end
  end

  assign pool_ready = !rebuilding;

  // Merge the row frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= rebuilding || syndrome_free || correct_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rebuilding) begin
      free_row <= rebuild_row;
    end else if (syndrome_free) begin
      free_row <= syndrome_free_row;
    end else begin
      free_row <= correct_free_row;
    end
  end

  // Reader slots never overlap
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(syndrome_rd_en && correct_rd_en));
      assert (!(syndrome_free && correct_free));
      assert (!(rebuilding && (syndrome_free || correct_free)));
    end
  end

endmodule
