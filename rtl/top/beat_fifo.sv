// Corrected beat FIFO, clk_fec to clk_core
module beat_fifo #(
  parameter int WIDTH = 61
) (
  input  logic             clk_fec,
  input  logic             fec_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             fec_phase,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] storage [4];
  logic [2:0]       wr_ptr;
  logic [2:0]       rd_ptr;

  // Write side
  always_ff @(posedge clk_fec) begin
    if (!fec_rst_n) begin
      wr_ptr <= '0;
    end else if (wr_valid) begin
      wr_ptr <= wr_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk_fec) begin
    if (wr_valid) begin
      storage[wr_ptr[1:0]] <= wr_data;
    end
  end

  // Read side
  // Both clocks come from one source, so the write pointer is sampled
  // directly. The read pointer follows it while either side is in reset,
  // which leaves the FIFO empty whichever reset ends last. The read side
  // steps only in fec_phase, so on clk_half a beat stays valid for two
  // core cycles.
  logic not_empty;
  logic core_rst_n;

  assign not_empty = rd_ptr != wr_ptr;

  // Take the core reset through a register beside the FIFO, because the
  // domain's synchronizer stands far away at the east end. The read side
  // enters and leaves reset a cycle late, when no beat is in flight.
  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !fec_rst_n) begin
      rd_ptr <= wr_ptr;
      rd_valid <= 1'b0;
    end else if (fec_phase) begin
      rd_valid <= not_empty;
      if (not_empty) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fec_phase && not_empty) begin
      rd_data <= storage[rd_ptr[1:0]];
    end
  end

endmodule
