// Flit CRC and null check
module flit_check (
  input  logic        clk,
  input  logic        fec_phase,
  input  logic        word_valid,
  input  logic [49:0] word_data,
  input  logic [11:0] word_tail,
  input  logic [3:0]  word_index,
  input  logic [7:0]  word_seq,
  output logic        check_ok,
  output logic        check_null
);

  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] NULL_FIELD = 16'h3624;

  logic        take;
  logic        first_word;
  logic        last_word;
  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_word;
  logic [15:0] crc_final;
  logic        zeros;
  logic [45:0] last_data;
  logic [15:0] last_field;

  assign take = fec_phase && word_valid;
  assign first_word = word_index == 4'd0;
  assign last_word = word_index == 4'd9;
  assign crc_start = first_word ? CRC_INIT : crc;

  // Words 0 to 8 carry flit bits 50w to 50w+49
  crc16_update #(.BITS(50)) u_word (
    .crc_in  (crc_start),
    .data    (word_data),
    .crc_out (crc_word)
  );

  // The last word carries bits 450 to 495 and then the field
  assign last_data = {word_data[33:0], word_tail};
  assign last_field = word_data[49:34];

  crc16_update #(.BITS(46)) u_last (
    .crc_in  (crc),
    .data    (last_data),
    .crc_out (crc_final)
  );

  always_ff @(posedge clk) begin
    if (take && !last_word) begin
      crc <= crc_word;
      zeros <= (first_word || zeros) && word_data == '0;
    end
  end

  // Remove the expected number from the field before the compare
  always_ff @(posedge clk) begin
    if (take && last_word) begin
      check_ok <= crc_final == (last_field ^ {8'd0, word_seq});
      check_null <= zeros && last_data == '0 && last_field == NULL_FIELD;
    end
  end

endmodule
