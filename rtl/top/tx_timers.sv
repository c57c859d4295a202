// Group and retry timers
module tx_timers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] retry_timeout,
  input  logic [15:0] group_wait,
  input  logic [15:0] group_start,
  input  logic [15:0] retry_clear,
  output logic [15:0] group_expired,
  output logic [15:0] retry_expired
);

  logic [15:0][15:0] group_age;
  logic [15:0][15:0] retry_age;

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

endmodule
