// Correction unit testbench

module chien_forney_tb;

  localparam int META = 3;
  localparam int GROUPS = 103;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            grp_valid = 1'b0;
  logic [49:0]     grp_data = '0;
  logic            grp_first = 1'b0;
  logic            grp_last = 1'b0;
  logic [159:0]    grp_lambda = '0;
  logic [149:0]    grp_omega = '0;
  logic [4:0]      grp_degree = '0;
  logic            grp_fail = 1'b0;
  logic [META-1:0] grp_meta = '0;
  logic            corr_valid;
  logic [49:0]     corr_data;
  logic            corr_first;
  logic            corr_last;
  logic            corr_fail;
  logic [4:0]      corr_errors;
  logic [META-1:0] corr_meta;

  chien_forney #(.META(META)) dut (.*);

  always #5 clk = ~clk;

  logic [315:0] keys [64];
  logic [49:0]  groups [8192];
  logic [49:0]  expect_list [8192];
  logic [5:0]   status [64];
  int codeword_count;
  int errors = 0;
  int seen = 0;
  int cycle = 0;
  int done_codewords = 0;
  logic issued [int];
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

  // Record what went in, cycle by cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    issued[cycle] = grp_valid;
  end

  // Check what comes out
  always @(posedge clk) begin
    if (rst_n && cycle > dut.LATENCY) begin
      if (corr_valid !== issued[cycle - dut.LATENCY]) begin
        $error("cycle %0d: valid %0d where the input had %0d", cycle, corr_valid,
               issued[cycle - dut.LATENCY]);
        errors++;
      end
    end
    if (rst_n && corr_valid) begin
      int word;
      int group;
      word = seen / GROUPS;
      group = seen % GROUPS;
      if (corr_data !== expect_list[seen] || corr_first !== (group == 0)
          || corr_last !== (group == GROUPS - 1) || corr_meta !== META'(word)) begin
        $error("codeword %0d group %0d: data %h want %h, first %0d last %0d meta %0d", word, group,
               corr_data, expect_list[seen], corr_first, corr_last, corr_meta);
        errors++;
      end
      if (corr_last) begin
        if (corr_fail !== status[word][5] || corr_errors !== status[word][4:0]) begin
          $error("codeword %0d: fail %0d errors %0d, want fail %0d errors %0d", word, corr_fail,
                 corr_errors, status[word][5], status[word][4:0]);
          errors++;
        end else begin
          $display("codeword %0d: fail %0d, %0d errors found", word, corr_fail, corr_errors);
        end
        done_codewords++;
      end
      seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    codeword_count = count_lines({folder, "/chien_keys.hex"});
    if (count_lines({folder, "/chien_groups.hex"}) != codeword_count * GROUPS) begin
      $fatal(1, "group file does not match the key file");
    end
    $readmemh({folder, "/chien_keys.hex"}, keys, 0, codeword_count - 1);
    $readmemh({folder, "/chien_status.hex"}, status, 0, codeword_count - 1);
    $readmemh({folder, "/chien_groups.hex"}, groups, 0, codeword_count * GROUPS - 1);
    $readmemh({folder, "/chien_expect.hex"}, expect_list, 0, codeword_count * GROUPS - 1);
    $display("chien_forney: %0d codewords, latency %0d", codeword_count, dut.LATENCY);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int word = 0; word < codeword_count; word++) begin
      for (int group = 0; group < GROUPS; group++) begin
        while ($urandom_range(0, 5) == 0) begin
          grp_valid = 1'b0;
          grp_data = 'x;
          @(negedge clk);
        end
        grp_valid = 1'b1;
        grp_data = groups[word * GROUPS + group];
        grp_first = (group == 0);
        grp_last = (group == GROUPS - 1);
        grp_meta = META'(word);
        if (group == 0) begin
          {grp_fail, grp_degree, grp_omega, grp_lambda} = keys[word];
        end else begin
          {grp_fail, grp_degree, grp_omega, grp_lambda} = 'x;
        end
        @(negedge clk);
      end
      grp_valid = 1'b0;
      grp_first = 1'b0;
      grp_last = 1'b0;
    end

    repeat (20) @(negedge clk);
    if (done_codewords != codeword_count) begin
      $error("%0d of %0d codewords came out", done_codewords, codeword_count);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "chien_forney: FAIL, %0d errors", errors);
    end
    $display("chien_forney: PASS, %0d codewords", done_codewords);
    $finish;
  end

endmodule
