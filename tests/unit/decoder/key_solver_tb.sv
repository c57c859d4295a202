// Key solver testbench

module key_solver_tb;
  import gf1024_pkg::*;

  localparam int META = 24;
  localparam int CYCLE_LIMIT = 40;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            synd_valid = 1'b0;
  logic            synd_ready;
  logic [299:0]    synd_data = '0;
  logic [META-1:0] synd_meta = '0;
  logic            key_valid;
  logic            key_ready = 1'b0;
  logic [159:0]    key_lambda;
  logic [149:0]    key_omega;
  logic [4:0]      key_degree;
  logic            key_fail;
  logic [META-1:0] key_meta;

  key_solver #(.META(META)) dut (.*);

  always #5 clk = ~clk;

  logic [299:0] cases [256];
  logic [315:0] expect_list [256];
  int case_count;
  int errors = 0;
  string folder;

  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  // Compare a result with the reference up to one common scale
  function automatic int check(int n, logic [315:0] want);
    gf_t scale;
    int mismatches;
    mismatches = 0;
    if (key_degree !== want[314:310] || key_fail !== want[315]) begin
      $error("case %0d: L %0d fail %0d, want L %0d fail %0d", n, key_degree, key_fail,
             want[314:310], want[315]);
      return 1;
    end
    if (key_meta !== META'(n)) begin
      $error("case %0d: meta %h", n, key_meta);
      return 1;
    end
    if (want[315]) begin
      return 0;
    end
    scale = key_lambda[9:0];
    if (scale == '0) begin
      $error("case %0d: Lambda(0) is zero", n);
      return 1;
    end
    for (int i = 0; i < 16; i++) begin
      if (key_lambda[10*i +: 10] !== gf_mul(want[10*i +: 10], scale)) begin
        mismatches++;
      end
    end
    for (int i = 0; i < 15; i++) begin
      if (key_omega[10*i +: 10] !== gf_mul(want[160 + 10*i +: 10], scale)) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("case %0d: %0d coefficients differ from the reference", n, mismatches);
      return 1;
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    case_count = count_lines({folder, "/key_cases.hex"});
    if (case_count != count_lines({folder, "/key_expect.hex"})) begin
      $fatal(1, "case and expect files differ in length");
    end
    $readmemh({folder, "/key_cases.hex"}, cases, 0, case_count - 1);
    $readmemh({folder, "/key_expect.hex"}, expect_list, 0, case_count - 1);
    $display("key_solver: %0d cases", case_count);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < case_count; n++) begin
      int cycles;
      int hold;
      logic taken;

      // Offer the syndromes
      @(negedge clk);
      synd_data = cases[n];
      synd_meta = META'(n);
      synd_valid = 1'b1;
      taken = 1'b0;
      while (!taken) begin
        #1;
        taken = synd_ready;
        @(negedge clk);
      end
      synd_valid = 1'b0;
      synd_data = 'x;

      // Wait for the result and hold it for a while
      cycles = 1;
      while (!key_valid) begin
        @(negedge clk);
        cycles++;
        if (cycles > 100) begin
          $fatal(1, "case %0d: no result", n);
        end
      end
      if (cycles > CYCLE_LIMIT) begin
        $error("case %0d: result after %0d cycles", n, cycles);
        errors++;
      end
      hold = $urandom_range(0, 3);
      repeat (hold) begin
        @(negedge clk);
        if (!key_valid) begin
          $error("case %0d: result withdrawn", n);
          errors++;
        end
      end
      errors += check(n, expect_list[n]);
      $display("case %0d: L %0d fail %0d after %0d cycles", n, key_degree, key_fail, cycles);
      key_ready = 1'b1;
      @(negedge clk);
      key_ready = 1'b0;
    end

    if (errors != 0) begin
      $fatal(1, "key_solver: FAIL, %0d errors", errors);
    end
    $display("key_solver: PASS, %0d cases", case_count);
    $finish;
  end

endmodule
