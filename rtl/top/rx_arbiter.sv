// Flit buffers and receive arbiter
module rx_arbiter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    load,
  input  logic [2047:0] load_data,
  input  logic [15:0]   load_port,
  input  logic [31:0]   load_seq,
  output logic [3:0]    buffer_full,
  output logic          rxf_valid,
  input  logic          rxf_ready,
  output logic [511:0]  rxf_data,
  output logic [3:0]    rxf_port,
  output logic [7:0]    rxf_seq
);

  logic [511:0] buffer_data [4];
  logic [3:0]   buffer_port [4];
  logic [7:0]   buffer_seq [4];

  // Channel buffers
  for (genvar c = 0; c < 4; c++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (load[c]) begin
        buffer_data[c] <= load_data[512*c +: 512];
        buffer_port[c] <= load_port[4*c +: 4];
        buffer_seq[c] <= load_seq[8*c +: 8];
      end
    end
  end

  // Round robin from the channel after the last one served
  logic [1:0] last;
  logic [3:0] grant;
  logic       take;

  always_comb begin
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      if (buffer_full[2'(last + 2'(step))]) begin
        grant = '0;
        grant[2'(last + 2'(step))] = 1'b1;
      end
    end
  end

  // Take the core's ready into the output register only
  assign take = !rxf_valid || rxf_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      rxf_valid <= 1'b0;
      last <= '0;
    end else begin
      if (take) begin
        rxf_valid <= grant != '0;
        buffer_full <= (buffer_full & ~grant) | load;
        if (grant != '0) begin
          last <= {grant[3] | grant[2], grant[3] | grant[1]};
        end
      end else begin
        buffer_full <= buffer_full | load;
      end
    end
  end

  logic [511:0] pick_data;
  logic [3:0]   pick_port;
  logic [7:0]   pick_seq;

  always_comb begin
    pick_data = '0;
    pick_port = '0;
    pick_seq = '0;
    for (int c = 0; c < 4; c++) begin
      pick_data |= {512{grant[c]}} & buffer_data[c];
      pick_port |= {4{grant[c]}} & buffer_port[c];
      pick_seq |= {8{grant[c]}} & buffer_seq[c];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rxf_data <= pick_data;
      rxf_port <= pick_port;
      rxf_seq <= pick_seq;
    end
  end

endmodule
