// Free-row map
module free_row_map (
  input  logic       clk_fec,
  input  logic       fec_rst_n,
  input  logic       push_valid,
  input  logic [6:0] push_row,
  input  logic       clk_pcs,
  input  logic       pcs_rst_n,
  output logic       free_valid,
  output logic [6:0] free_row,
  input  logic       free_pop
);

  logic [127:0] free_map;
  logic [15:0]  scan_hot;
  logic         queue_full;

  // Look at one group of eight rows
  // The group pointer is one-hot, so that the group select needs no decoder.
  logic [7:0] group_rows;
  logic       group_any;
  logic [7:0] group_low;
  logic [2:0] group_index;
  logic [3:0] scan_group;

  always_comb begin
    group_rows = '0;
    scan_group = '0;
    for (int g = 0; g < 16; g++) begin
      if (scan_hot[g]) begin
        group_rows = group_rows | free_map[8*g +: 8];
        scan_group = scan_group | 4'(g);
      end
    end
  end

  assign group_any = |group_rows;

  always_comb begin
    group_index = '0;
    for (int b = 0; b < 8; b++) begin
      group_low[b] = group_rows[b] && !(|(group_rows & ((8'd1 << b) - 8'd1)));
      if (group_low[b]) begin
        group_index = group_index | 3'(b);
      end
    end
  end

  // Take the lowest row of the group when the output register has room
  logic         next_valid;
  logic [6:0]   next_row;
  logic         room;
  logic         hand_off;
  logic [127:0] push_mask;
  logic [127:0] hand_mask;

  assign room = !next_valid || !queue_full;
  assign hand_off = group_any && room;

  always_comb begin
    push_mask = '0;
    hand_mask = '0;
    if (push_valid) begin
      push_mask[push_row] = 1'b1;
    end
    for (int g = 0; g < 16; g++) begin
      if (hand_off && scan_hot[g]) begin
        hand_mask[8*g +: 8] = group_low;
      end
    end
  end

  // Update the map
  // A row is never pushed while it is free, so a push and a hand-off never
  // meet on one bit.
  always_ff @(posedge clk_fec) begin
    if (!fec_rst_n) begin
      free_map <= '0;
    end else begin
      free_map <= (free_map | push_mask) & ~hand_mask;
    end
  end

  // Move on once the group is empty
  // Staying costs one idle cycle a group but keeps the pick out of the
  // pointer's own path.
  always_ff @(posedge clk_fec) begin
    if (!fec_rst_n) begin
      scan_hot <= 16'd1;
    end else if (!group_any) begin
      scan_hot <= {scan_hot[14:0], scan_hot[15]};
    end
  end

  // Hold the taken row for the queue
  // The register keeps the queue's write pointer logic out of the pick path.
  always_ff @(posedge clk_fec) begin
    if (!fec_rst_n) begin
      next_valid <= 1'b0;
    end else if (room) begin
      next_valid <= group_any;
    end
  end

  always_ff @(posedge clk_fec) begin
    if (room) begin
      next_row <= {scan_group, group_index};
    end
  end

  // Queue rows to the writer
  // A full queue ignores the push, so the row stays in the output register.
  // Rows in the register or the queue are in no map, so the map, the register
  // and the queue together hold every free row exactly once.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH      (7),
    .DEPTH_LOG2 (3)
  ) u_queue (
    .wr_clk         (clk_fec),
    .wr_rst_n       (fec_rst_n),
    .wr_push        (next_valid),
    .wr_data        (next_row),
    .wr_full        (queue_full),
    .wr_almost_full (),
    .rd_clk         (clk_pcs),
    .rd_rst_n       (pcs_rst_n),
    .rd_valid       (free_valid),
    .rd_data        (free_row),
    .rd_pop         (free_pop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
