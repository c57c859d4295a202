// Free-row map testbench

`timescale 1ps / 1ps

module tb_free_row_map;

  localparam int ROWS = 128;

  typedef enum logic [1:0] {
    WITH_PARTITION,
    FREE,
    WITH_WRITER
  } row_state_t;

  logic       clk_core = 1'b0;
  logic       clk_cfg = 1'b0;
  logic       clk_pcs = 1'b0;
  logic [3:0] clk_fec = '0;
  logic       rst_core_n = 1'b1;
  logic       rst_pcs_n = 1'b1;
  logic       rst_cfg_n = 1'b1;
  logic       core_rst_n;
  logic       cfg_rst_n;
  logic [3:0] fec_rst_n;
  logic [3:0] partition_rst_n;
  logic [3:0] writer_rst_n;

  logic       push_valid = 1'b0;
  logic [6:0] push_row = '0;
  logic       free_valid;
  logic [6:0] free_row;
  logic       free_pop;
  logic       pop_wanted = 1'b0;

  int fec_half = 470;
  int pcs_half = 472;

  string fault;
  int    failures = 0;

  // Pool reset order from the real reset control
  reset_ctrl u_reset (
    .clk_core        (clk_core),
    .clk_pcs         (clk_pcs),
    .clk_cfg         (clk_cfg),
    .clk_fec         (clk_fec),
    .rst_core_n      (rst_core_n),
    .rst_pcs_n       (rst_pcs_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (1'b0),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fec_rst_n       (fec_rst_n),
    .partition_rst_n (partition_rst_n),
    .writer_rst_n    (writer_rst_n)
  );

  free_row_map u_dut (
    .clk_fec    (clk_fec[0]),
    .fec_rst_n  (fec_rst_n[0]),
    .push_valid (push_valid),
    .push_row   (push_row),
    .clk_pcs    (clk_pcs),
    .pcs_rst_n  (writer_rst_n[0]),
    .free_valid (free_valid),
    .free_row   (free_row),
    .free_pop   (free_pop)
  );

  assign free_pop = free_valid && pop_wanted;

  // Clocks with periods set by the phase
  always #470 clk_core = !clk_core;
  always #4000 clk_cfg = !clk_cfg;

  always begin
    #(fec_half);
    clk_fec = ~clk_fec;
  end

  always begin
    #(pcs_half);
    clk_pcs = !clk_pcs;
  end

  // Row ownership
  row_state_t state [ROWS];
  int         returned [$];
  int         held [$];
  int         pops = 0;
  int         pushes = 0;
  int         pop_permille = 1000;
  int         return_permille = 300;
  int         push_permille = 700;
  bit         keep_rows = 1'b0;

  task automatic reset_ownership();
    for (int r = 0; r < ROWS; r++) begin
      state[r] = WITH_PARTITION;
    end
    returned.delete();
    held.delete();
  endtask

  // Forget every row on a pool reset
  always @(negedge partition_rst_n[0] or negedge writer_rst_n[0]) begin
    reset_ownership();
  end

  // Partition: rebuild, then push returned rows in random order
  int rebuild_row = 0;

  always @(posedge clk_fec[0]) begin
    if (push_valid && fec_rst_n[0]) begin
      if (state[push_row] != WITH_PARTITION) begin
        $display("FAIL %0t: bench pushed row %0d in state %0s", $time, push_row, state[push_row].name());
        failures++;
      end
      state[push_row] = FREE;
      pushes++;
    end

    if (!partition_rst_n[0]) begin
      push_valid <= 1'b0;
      rebuild_row = 0;
    end else if (rebuild_row < ROWS) begin
      push_valid <= 1'b1;
      push_row <= 7'(rebuild_row);
      rebuild_row++;
    end else if (returned.size() > 0 && $urandom_range(999) < push_permille) begin
      int pick;
      pick = $urandom_range(returned.size() - 1);
      push_valid <= 1'b1;
      push_row <= 7'(returned[pick]);
      returned.delete(pick);
    end else begin
      push_valid <= 1'b0;
    end
  end

  // Writer: pop the head, hold rows and give them back
  always @(posedge clk_pcs) begin
    if (writer_rst_n[0] && free_valid && free_pop) begin
      if (state[free_row] != FREE) begin
        $display("FAIL %0t: row %0d handed out in state %0s", $time, free_row, state[free_row].name());
        failures++;
      end
      state[free_row] = WITH_WRITER;
      held.push_back(int'(free_row));
      pops++;
    end

    if (writer_rst_n[0] && !keep_rows && held.size() > 0 && $urandom_range(999) < return_permille) begin
      int pick;
      pick = $urandom_range(held.size() - 1);
      state[held[pick]] = WITH_PARTITION;
      returned.push_back(held[pick]);
      held.delete(pick);
    end

    pop_wanted <= $urandom_range(999) < pop_permille;
  end

  // Check that every row reaches the writer once it stops giving rows back
  task automatic drain_and_check(input string phase);
    int with_writer;
    keep_rows = 1'b1;
    pop_permille = 1000;
    repeat (2000) @(posedge clk_pcs);
    with_writer = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (state[r] == WITH_WRITER) begin
        with_writer++;
      end else begin
        $display("FAIL %0t: row %0d lost in %0s, state %0s", $time, r, phase, state[r].name());
        failures++;
      end
    end
    $display("%0s checked: %0d pops, %0d pushes, %0d of %0d rows drained to the writer", phase, pops, pushes,
             with_writer, ROWS);
    keep_rows = 1'b0;
  endtask

  // Pulse one reset mid-traffic and wait for the writer's release
  task automatic pool_reset(input string which);
    #($urandom_range(20000, 1));
    if (which == "pcs") begin
      rst_pcs_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
    end
    #($urandom_range(30000, 5000));
    rst_pcs_n = 1'b1;
    rst_core_n = 1'b1;
    wait (writer_rst_n[0]);
    $display("%0s reset at %0t ns, %0d pops before it", which, $time / 1000, pops);
  endtask

  // One phase: clock periods, traffic, an optional reset, then the drain
  task automatic run_phase(input string name, input int fec_period, input int pcs_period, input int pop_rate,
                           input string reset_side);
    fec_half = fec_period / 2;
    pcs_half = pcs_period / 2;
    pop_permille = pop_rate;
    $display("phase %0s: clk_fec %0d ps, clk_pcs %0d ps, pops %0d per mille", name, fec_period, pcs_period,
             pop_rate);
    repeat (3000) @(posedge clk_pcs);
    if (reset_side != "none") begin
      pool_reset(reset_side);
      repeat (3000) @(posedge clk_pcs);
    end
    drain_and_check(name);
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("tb_free_row_map: fault %0s", fault);
    reset_ownership();

    // Break the map on request to show that the checks see it
    if (fault == "clear") begin
      force u_dut.hand_mask = '0;
    end
    if (fault == "full") begin
      force u_dut.queue_full = 1'b0;
    end

    // Power-on reset
    #10;
    rst_core_n = 1'b0;
    rst_pcs_n = 1'b0;
    rst_cfg_n = 1'b0;
    #20000;
    rst_core_n = 1'b1;
    rst_pcs_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait (writer_rst_n[0]);
    $display("power-on reset released at %0t ns", $time / 1000);

    run_phase("equal", 941, 947, 1000, "none");
    run_phase("slow_pcs", 941, 1300, 1000, "pcs");
    run_phase("slow_fec", 1300, 941, 500, "core");
    run_phase("mode_b_fec", 1882, 941, 1000, "pcs");
    run_phase("mode_b", 1882, 1882, 700, "core");
    run_phase("pcs_lowered", 941, 1882, 1000, "pcs");

    // Give rows back at once, so that a row is freed, taken and freed again within a few cycles
    return_permille = 1000;
    push_permille = 1000;
    run_phase("quick_return", 941, 947, 1000, "core");

    if (failures != 0) begin
      $fatal(1, "tb_free_row_map: %0d failures", failures);
    end
    $display("tb_free_row_map: PASS");
    $finish;
  end

  // Fail on a hang
  initial begin
    #2000000000;
    $fatal(1, "tb_free_row_map: timed out");
  end

endmodule
