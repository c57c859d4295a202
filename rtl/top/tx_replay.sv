// Replay read engine
module tx_replay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] start_port,
  input  logic [7:0] start_base,
  input  logic [7:0] start_seq,
  input  logic [7:0] start_end,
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
  output logic       issue,
  output logic [7:0] issue_addr,
  output logic       started
);

  logic [7:0] base;
  logic [7:0] end_seq;
  logic [7:0] next_issue;
  logic [7:0] issue_seq;
  logic       read_valid;
  logic [7:0] read_seq;
  logic       read_last;
  logic       data_valid;
  logic [7:0] data_seq;
  logic       data_last;
  logic       flush;
  logic       finish;

  // read a flit that cannot be taken again, with every read behind it
  assign load = active && data_valid && slot_free && !hold && !paused;
  assign flush = data_valid && !load;
  assign finish = load && data_last;
  assign load_seq = data_seq;
  assign issue_seq = flush ? position : next_issue;
  assign issue = active && !hold && !paused && !finish && issue_seq != end_seq;
  assign issue_addr = base | (issue_seq & mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      started <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      started <= 1'b0;
      if (abort) begin
        active <= 1'b0;
        read_valid <= 1'b0;
        data_valid <= 1'b0;
      end else if (reposition) begin
        active <= reposition_seq != end_seq;
        read_valid <= 1'b0;
        data_valid <= 1'b0;
      end else if (start && start_seq != start_end) begin
        active <= 1'b1;
        started <= 1'b1;
        read_valid <= 1'b0;
        data_valid <= 1'b0;
      end else begin
        if (finish)
          active <= 1'b0;
        read_valid <= issue;
        data_valid <= read_valid && !flush;
      end
    end
  end

  // track the positions of the running replay
  always_ff @(posedge clk) begin
    if (reposition) begin
      position <= reposition_seq;
      next_issue <= reposition_seq;
    end else if (start && !active) begin
      port <= start_port;
      base <= start_base;
      end_seq <= start_end;
      position <= start_seq;
      next_issue <= start_seq;
    end else begin
      if (load)
        position <= data_seq + 8'd1;
      if (issue)
        next_issue <= issue_seq + 8'd1;
      else
        next_issue <= issue_seq;
    end
    read_seq <= issue_seq;
    read_last <= issue_seq + 8'd1 == end_seq;
    data_seq <= read_seq;
    data_last <= read_last;
  end

endmodule
