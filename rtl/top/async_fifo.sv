// Clock-crossing FIFO
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_almost_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_gray_sync;

  function automatic logic [PW-1:0] gray_to_bin(input logic [PW-1:0] gray);
    logic [PW-1:0] bin;
    bin[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // Pointer synchronizers
  for (genvar i = 0; i < PW; i++) begin : g_sync
    sync_cell u_rd_to_wr (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
    sync_cell u_wr_to_rd (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );
  end

  // Write side
  logic [PW-1:0] wr_used;
  logic          wr_take;
  logic [PW-1:0] wr_bin_next;

  logic [PW-1:0] rd_bin_seen;

  // Convert the synchronized read pointer in a register stage of its own,
  // because the conversion and the fill count do not fit in one cycle ahead
  // of the writer's pacing. The count is a cycle late and can only read high,
  // so almost full comes early and the FIFO never overflows.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_bin_seen <= '0;
    end else begin
      rd_bin_seen <= gray_to_bin(rd_gray_sync);
    end
  end

  assign wr_used = wr_bin - rd_bin_seen;
  assign wr_full = wr_gray == {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]};
  assign wr_almost_full = wr_used >= PW'(DEPTH - 2);

  // Ignore a push into a full FIFO to protect the entries already held
  assign wr_take = wr_push && !wr_full;
  assign wr_bin_next = wr_bin + PW'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Read side
  logic [PW-1:0] rd_bin_next;

  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];
  assign rd_bin_next = rd_bin + PW'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
