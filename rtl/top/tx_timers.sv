// Group and retry timers
module tx_timers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] retry_timeout,
  input  logic [15:0] group_wait,
  input  logic [15:0] group_start,
  input  logic [15:0] retry_clear,
  input  logic [15:0] numbered,
  output logic [15:0] group_expired,
  output logic [15:0] retry_expired,
  output logic [15:0] quiet
);

  logic [15:0][15:0] group_age;
  logic [15:0][15:0] retry_age;
  logic [2:0]        tick;
  logic [15:0][1:0]  quiet_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_age <= '0;
      retry_age <= '0;
      group_expired <= '0;
      retry_expired <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        // count the age of the group opened last
        if (group_start[p])
          group_age[p] <= '0;
        else if (group_age[p] != 16'hFFFF)
          group_age[p] <= group_age[p] + 16'd1;

        // count the age of the oldest unacknowledged flit
        if (retry_clear[p])
          retry_age[p] <= '0;
        else if (retry_age[p] != 16'hFFFF)
          retry_age[p] <= retry_age[p] + 16'd1;

        // compare a cycle late, never for a group that just started
        group_expired[p] <= !group_start[p] && group_age[p] >= group_wait;
        retry_expired[p] <= !retry_clear[p] && retry_age[p] >= retry_timeout;
      end
    end
  end

  // Count eight-cycle ticks since each port's last new flit, up to three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
      quiet_age <= '1;
    end else begin
      tick <= tick + 3'd1;
      for (int p = 0; p < 16; p++) begin
        if (numbered[p])
          quiet_age[p] <= '0;
        else if (tick == 3'd7 && quiet_age[p] != 2'd3)
          quiet_age[p] <= quiet_age[p] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      quiet[p] = quiet_age[p] == 2'd3;
    end
  end

endmodule
