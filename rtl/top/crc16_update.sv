// CRC-16 update over a word
module crc16_update #(
  parameter int BITS = 50
) (
  input  logic [15:0]     crc_in,
  input  logic [BITS-1:0] data,
  output logic [15:0]     crc_out
);

  localparam logic [15:0] POLY = 16'h1021;

  // Run the shift register symbolically: each term tells which of
  // {data, crc_in} feed a register bit, so every output is one XOR tree.
  typedef logic [BITS+15:0] term_t;

  function automatic term_t [15:0] build_terms();
    term_t [15:0] state;
    term_t [15:0] next;
    term_t        feedback;
    for (int j = 0; j < 16; j++) begin
      state[j] = term_t'(1) << j;
    end
    for (int i = 0; i < BITS; i++) begin
      feedback = state[15] ^ (term_t'(1) << (16 + i));
      next[0] = feedback;
      for (int j = 1; j < 16; j++) begin
        next[j] = POLY[j] ? (state[j-1] ^ feedback) : state[j-1];
      end
      state = next;
    end
    return state;
  endfunction

  localparam term_t [15:0] TERMS = build_terms();

  for (genvar j = 0; j < 16; j++) begin : g_bit
    assign crc_out[j] = ^(TERMS[j] & {data, crc_in});
  end

endmodule
