// Replay sequencer
module tx_replay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] start_port,
  input  logic [7:0] start_base,
  input  logic [7:0] start_seq,
  input  logic [7:0] start_end,
  input  logic       start_waiting,
  input  logic [7:0] mask,
  input  logic       slot_free,
  input  logic       hold,
  input  logic       paused,
  input  logic       reposition,
  input  logic [7:0] reposition_seq,
  input  logic       abort,
  output logic       active,
  output logic [3:0] port,
  output logic [7:0] position,
  output logic       load,
  output logic [7:0] load_seq,
  output logic [7:0] load_addr,
  output logic       started
);

  logic [7:0] base;
  logic [7:0] end_seq;

  // launch one replay record a cycle while the slot is free
  assign load = active && slot_free && !hold && !paused;
  assign load_seq = position;
  assign load_addr = base | (position & mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      started <= 1'b0;
    end else begin
      started <= 1'b0;
      if (abort) begin
        active <= 1'b0;
      end else if (reposition) begin
        active <= reposition_seq != end_seq;
      end else if (start && start_waiting) begin
        active <= 1'b1;
        started <= 1'b1;
      end else if (load && position + 8'd1 == end_seq) begin
        active <= 1'b0;
      end
    end
  end

  // track the next flit to replay
  always_ff @(posedge clk) begin
    if (reposition) begin
      position <= reposition_seq;
    end else if (start && !active) begin
      port <= start_port;
      base <= start_base;
      end_seq <= start_end;
      position <= start_seq;
    end else if (load) begin
      position <= position + 8'd1;
    end
  end

endmodule
