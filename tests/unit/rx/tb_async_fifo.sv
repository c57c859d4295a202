// Clock-crossing FIFO testbench
`timescale 1ns / 1ps

module tb_async_fifo;

  // Sizes of the descriptor FIFO by default, a 128-entry FIFO with +deep
  localparam int WIDTH = 21;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_push = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_pop = 1'b0;

  logic             shallow_full;
  logic             shallow_almost_full;
  logic             shallow_valid;
  logic [WIDTH-1:0] shallow_data;
  logic             deep_full;
  logic             deep_almost_full;
  logic             deep_valid;
  logic [WIDTH-1:0] deep_data;

  bit deep;
  int depth;
  string fault;
  int errors = 0;
  int checks = 0;

  real wr_half = 0.4705;
  real rd_half = 0.6131;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) u_shallow (
    .wr_clk         (wr_clk),
    .wr_rst_n       (wr_rst_n),
    .wr_push        (wr_push && !deep),
    .wr_data        (wr_data),
    .wr_full        (shallow_full),
    .wr_almost_full (shallow_almost_full),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .rd_valid       (shallow_valid),
    .rd_data        (shallow_data),
    .rd_pop         (rd_pop && !deep)
  );

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(7)) u_deep (
    .wr_clk         (wr_clk),
    .wr_rst_n       (wr_rst_n),
    .wr_push        (wr_push && deep),
    .wr_data        (wr_data),
    .wr_full        (deep_full),
    .wr_almost_full (deep_almost_full),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .rd_valid       (deep_valid),
    .rd_data        (deep_data),
    .rd_pop         (rd_pop && deep)
  );

  logic             full;
  logic             almost_full;
  logic             valid;
  logic [WIDTH-1:0] data;
  logic [7:0]       wr_gray;
  logic [7:0]       rd_gray;

  assign full = deep ? deep_full : shallow_full;
  assign almost_full = deep ? deep_almost_full : shallow_almost_full;
  assign valid = deep ? deep_valid : shallow_valid;
  assign data = deep ? deep_data : shallow_data;

  // Watch the pointers that cross; the gray fault watches the binary ones
  always_comb begin
    if (fault == "gray") begin
      wr_gray = deep ? 8'(u_deep.wr_bin) : 8'(u_shallow.wr_bin);
      rd_gray = deep ? 8'(u_deep.rd_bin) : 8'(u_shallow.rd_bin);
    end else begin
      wr_gray = deep ? 8'(u_deep.wr_gray) : 8'(u_shallow.wr_gray);
      rd_gray = deep ? 8'(u_deep.rd_gray) : 8'(u_shallow.rd_gray);
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Gray check: a crossing pointer changes one bit at a time
  logic [7:0] wr_gray_seen = '0;
  logic [7:0] rd_gray_seen = '0;
  int         gray_steps = 0;

  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_gray !== wr_gray_seen) begin
      gray_steps++;
      if ($countones(wr_gray ^ wr_gray_seen) != 1) begin
        fail($sformatf("write pointer %b to %b", wr_gray_seen, wr_gray));
      end
    end
    wr_gray_seen <= wr_gray;
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_gray !== rd_gray_seen) begin
      if ($countones(rd_gray ^ rd_gray_seen) != 1) begin
        fail($sformatf("read pointer %b to %b", rd_gray_seen, rd_gray));
      end
    end
    rd_gray_seen <= rd_gray;
  end

  // Scoreboard
  logic [WIDTH-1:0] expected [$];
  int pushed = 0;
  int popped = 0;
  int refused = 0;
  int push_percent = 50;
  int pop_percent = 50;
  bit writing = 1'b0;
  bit reading = 1'b0;

  always @(posedge wr_clk) begin
    // Flags against the entries held before this edge
    if (wr_rst_n && !almost_full) begin
      if (expected.size() > depth - ((fault == "almost") ? 4 : 3)) begin
        fail($sformatf("almost full low with %0d entries held", expected.size()));
      end
    end
    if (wr_rst_n && !full && expected.size() >= depth) begin
      fail($sformatf("full low with %0d entries held", expected.size()));
    end

    if (wr_push) begin
      if (!full) begin
        expected.push_back(wr_data);
        pushed++;
      end else begin
        refused++;
        // A model without protection keeps the word, so the compare fails
        if (fault == "overflow") begin
          expected.push_back(wr_data);
        end
      end
      checks++;
    end

    wr_push <= writing && ($urandom_range(99) < push_percent);
    wr_data <= WIDTH'($urandom);
  end

  always @(posedge rd_clk) begin
    if (rd_pop && valid) begin
      if (expected.size() == 0) begin
        fail("read with nothing written");
      end else begin
        logic [WIDTH-1:0] want;
        want = expected.pop_front();
        if (fault == "data" && popped == 37) begin
          want = ~want;
        end
        if (data !== want) begin
          fail($sformatf("read %h, expected %h", data, want));
        end
        popped++;
      end
    end
    rd_pop <= reading && ($urandom_range(99) < pop_percent);
  end

  task automatic phase(input string name, input int cycles, input int push, input int pop);
    push_percent = push;
    pop_percent = pop;
    writing = 1'b1;
    reading = 1'b1;
    repeat (cycles) @(posedge wr_clk);
    $display("  %s: %0d written, %0d read, %0d refused while full", name, pushed, popped, refused);
  endtask

  task automatic drain();
    writing = 1'b0;
    reading = 1'b1;
    pop_percent = 100;
    repeat (4 * depth + 20) @(posedge rd_clk);
  endtask

  task automatic run_size();
    depth = deep ? 128 : 16;
    pushed = 0;
    popped = 0;
    refused = 0;
    $display("[async_fifo] %0d entries, write %0.3f ns, read %0.3f ns", depth, 2 * wr_half, 2 * rd_half);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    repeat (8) @(posedge rd_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    repeat (4) @(posedge wr_clk);
    phase("balanced", 3000, 50, 50);
    phase("filling", 2000, 90, 20);
    phase("overfull", 1000, 100, 0);
    phase("emptying", 2000, 10, 90);
    drain();
    if (expected.size() != 0) begin
      fail($sformatf("%0d entries never read", expected.size()));
    end
    if (refused == 0) begin
      fail("overflow protection never exercised");
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("[async_fifo] fault injected: %s", fault);
    deep = 1'b0;
    run_size();
    deep = 1'b1;
    run_size();

    // Swap the clock ratio
    wr_half = 0.7313;
    rd_half = 0.4705;
    deep = 1'b0;
    run_size();
    deep = 1'b1;
    run_size();

    if (gray_steps < 100) begin
      fail("gray check saw too few pointer steps");
    end
    if (checks == 0) begin
      fail("no check ran");
    end
    if (errors != 0) begin
      $fatal(1, "[async_fifo] FAILED with %0d errors", errors);
    end
    $display("[async_fifo] PASSED, %0d pushes checked", checks);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "[async_fifo] FAILED: time-out");
  end

endmodule
