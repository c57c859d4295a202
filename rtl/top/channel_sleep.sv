// Channel clock sleep control

module channel_sleep #(
  parameter int IDLE_CYCLES = 1024
) (
  input  logic clk_pcs,
  input  logic writer_rst_n,
  input  logic wake,
  input  logic clk_switched,
  input  logic busy,
  output logic enable
);

  localparam int COUNT_BITS = $clog2(IDLE_CYCLES);
  localparam logic [COUNT_BITS-1:0] LAST_IDLE = COUNT_BITS'(IDLE_CYCLES - 1);

  logic                  request;
  logic                  request_seen;
  logic                  acknowledge;
  logic                  rst_n;
  logic                  busy_seen;
  logic [COUNT_BITS-1:0] idle_count;
  logic                  asleep;
  logic                  odd_gated;

  // Hold each wake request until the channel side has seen it
  always_ff @(posedge clk_pcs) begin
    if (!writer_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= wake || (request && !acknowledge);
    end
  end

  sync_cell u_request_sync (
    .clk (clk_switched),
    .d   (request),
    .q   (request_seen)
  );

  sync_cell u_acknowledge_sync (
    .clk (clk_pcs),
    .d   (request_seen),
    .q   (acknowledge)
  );

  // Take the writer reset through a plain synchronizer.
  // Its assertion must reach the gate state on a clock edge, because a reset
  // that arrives between edges could leave the gate's latch undecided.
  sync_cell u_reset_sync (
    .clk (clk_switched),
    .d   (writer_rst_n),
    .q   (rst_n)
  );

  // Register the partition activity
  always_ff @(posedge clk_switched) begin
    busy_seen <= busy;
  end

  // Count idle cycles
  always_ff @(posedge clk_switched) begin
    if (!rst_n || request_seen || busy_seen) begin
      idle_count <= '0;
    end else if (idle_count != LAST_IDLE) begin
      idle_count <= idle_count + COUNT_BITS'(1);
    end
  end

  // Close the gate after the last idle cycle, and open it only after an even
  // number of gated edges. The partition's alternating read phase then wakes
  // where a running clock would have left it, so a pause changes no timing.
  always_ff @(posedge clk_switched) begin
    if (!rst_n) begin
      asleep <= 1'b0;
      odd_gated <= 1'b0;
    end else begin
      if (!asleep || odd_gated) begin
        asleep <= !request_seen && !busy_seen && idle_count == LAST_IDLE;
      end
      odd_gated <= asleep && !odd_gated;
    end
  end

  assign enable = !asleep;

endmodule
