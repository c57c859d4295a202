// Syndrome unit testbench

module syndrome_unit_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [49:0]  beat_data = '0;
  logic [1:0]   beat_port = '0;
  logic         beat_start = 1'b0;
  logic [2:0]   beat_offset = '0;
  logic         beat_abort = 1'b0;
  logic [6:0]   beat_row = '0;
  logic [2:0]   beat_index = '0;
  logic         synd_valid;
  logic         synd_ready = 1'b0;
  logic [299:0] synd_data;
  logic [1:0]   synd_port;
  logic         synd_drop;
  logic [19:0]  synd_record;

  syndrome_unit dut (.*);

  always #5 clk = ~clk;

  logic [66:0]  beats [4096];
  logic [322:0] expect_list [64];
  int beat_count;
  int expect_count;
  int received = 0;
  int errors = 0;
  string folder;

  // Count the lines of a vector file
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

  // Check each closed codeword
  always @(posedge clk) begin
    if (rst_n && synd_valid && synd_ready) begin
      logic [322:0] want;
      want = expect_list[received];
      if (received >= expect_count) begin
        $error("unexpected codeword on port %0d", synd_port);
        errors++;
      end else if (synd_record !== want[322:303] || synd_drop !== want[302]
                   || synd_port !== want[301:300]
                   || (!want[302] && synd_data !== want[299:0])) begin
        $error("codeword %0d: got port %0d drop %0d record %h, want port %0d drop %0d record %h%s",
               received, synd_port, synd_drop, synd_record, want[301:300], want[302],
               want[322:303], (synd_data !== want[299:0]) ? ", syndromes differ" : "");
        errors++;
      end else begin
        $display("codeword %0d: port %0d drop %0d record %h ok", received, synd_port,
                 synd_drop, synd_record);
      end
      received++;
    end
  end

  // Take results at random
  always @(posedge clk) begin
    synd_ready <= ($urandom_range(0, 3) != 0);
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    beat_count = count_lines({folder, "/syndrome_beats.hex"});
    expect_count = count_lines({folder, "/syndrome_expect.hex"});
    $readmemh({folder, "/syndrome_beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "/syndrome_expect.hex"}, expect_list, 0, expect_count - 1);
    $display("syndrome_unit: %0d beats, %0d codewords expected", beat_count, expect_count);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Drive on the falling edge; a beat is taken at a rising edge with ready
    for (int n = 0; n < beat_count; n++) begin
      logic taken;
      while ($urandom_range(0, 7) == 0) begin
        @(negedge clk);
        beat_valid = 1'b0;
      end
      @(negedge clk);
      {beat_data, beat_port, beat_start, beat_offset, beat_abort, beat_row, beat_index} = beats[n];
      beat_valid = 1'b1;
      taken = 1'b0;
      while (!taken) begin
        #1;
        taken = beat_ready;
        @(negedge clk);
      end
      beat_valid = 1'b0;
      if (n % 500 == 499) begin
        $display("  %0d beats sent", n + 1);
      end
    end

    repeat (200) @(posedge clk);
    if (received != expect_count) begin
      $error("%0d of %0d codewords seen", received, expect_count);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "syndrome_unit: FAIL, %0d errors", errors);
    end
    $display("syndrome_unit: PASS, %0d codewords", received);
    $finish;
  end

endmodule
