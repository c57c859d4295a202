// Syndrome accumulator

module syndrome_unit
  import gf1024_pkg::*;
#(
  parameter int CONTEXTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [49:0]  beat_data,
  input  logic [1:0]   beat_port,
  input  logic         beat_start,
  input  logic [2:0]   beat_offset,
  input  logic         beat_abort,
  input  logic [6:0]   beat_row,
  input  logic [2:0]   beat_index,
  output logic         synd_valid,
  input  logic         synd_ready,
  output logic [299:0] synd_data,
  output logic [1:0]   synd_port,
  output logic         synd_drop,
  output logic [19:0]  synd_record
);

  localparam int SYNDROMES = 30;
  localparam int LANES = 5;
  localparam logic [9:0] CODEWORD_SYMBOLS = 10'd544;

  // Context state per port
  logic [299:0] ctx_syndrome [CONTEXTS];
  logic [9:0]   ctx_remaining [CONTEXTS];
  logic         ctx_open [CONTEXTS];
  logic [12:0]  ctx_record [CONTEXTS];

  logic [299:0] sel_syndrome;
  logic [9:0]   sel_remaining;
  logic         sel_open;
  logic [12:0]  sel_record;
  logic         port_known;

  // Select the port's context
  always_comb begin
    sel_syndrome = '0;
    sel_remaining = '0;
    sel_open = 1'b0;
    sel_record = '0;
    port_known = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (beat_port == 2'(c)) begin
        sel_syndrome = ctx_syndrome[c];
        sel_remaining = ctx_remaining[c];
        sel_open = ctx_open[c];
        sel_record = ctx_record[c];
        port_known = 1'b1;
      end
    end
  end

  // Classify the beat
  logic       take;
  logic       ending;
  logic [2:0] start_offset;
  logic [2:0] close_count;
  logic       close_abort;
  logic       close_start;
  logic       close_end;
  logic       close_any;
  logic       close_drop;
  logic [2:0] close_shift;
  logic [LANES-1:0] head_mask;

  assign take = beat_valid && beat_ready && port_known;
  assign ending = sel_open && (sel_remaining <= 10'd5);
  assign start_offset = (beat_offset > 3'd5) ? 3'd5 : beat_offset;

  always_comb begin
    if (beat_start) begin
      close_count = start_offset;
    end else if (ending) begin
      close_count = sel_remaining[2:0];
    end else begin
      close_count = 3'd5;
    end
    for (int k = 0; k < LANES; k++) begin
      head_mask[k] = (3'(k) < close_count);
    end
  end

  assign close_abort = take && beat_abort && sel_open;
  assign close_start = take && !beat_abort && beat_start && sel_open;
  assign close_end = take && !beat_abort && !beat_start && ending;
  assign close_any = close_abort || close_start || close_end;
  assign close_drop = close_abort || (close_start && (sel_remaining != {7'd0, start_offset}));
  assign close_shift = close_abort ? 3'd0 : 3'd5 - close_count;

  // Horner step over five symbols, as in section 5.3.1 of "Implementação em
  // VHDL de uma Arquitetura Paralela de um Código de Reed-Solomon Aplicado a
  // Redes OTN"
  logic [299:0] next_accumulated;
  logic [299:0] next_opened;
  logic [299:0] next_closed;

  for (genvar j = 0; j < SYNDROMES; j++) begin : g_syndrome
    gf_t lane_term [LANES];
    gf_t beat_all;
    gf_t beat_head;
    gf_t scaled;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam gf_t WEIGHT = gf_pow(j * (LANES - 1 - k));
      assign lane_term[k] = gf_mul(beat_data[10*k +: 10], WEIGHT);
    end

    localparam gf_t STEP = gf_pow(j * LANES);

    always_comb begin
      beat_all = '0;
      beat_head = '0;
      for (int k = 0; k < LANES; k++) begin
        beat_all = beat_all ^ lane_term[k];
        beat_head = beat_head ^ ({10{head_mask[k]}} & lane_term[k]);
      end
    end

    assign scaled = gf_mul(sel_syndrome[10*j +: 10], STEP);
    assign next_accumulated[10*j +: 10] = scaled ^ beat_all;
    assign next_closed[10*j +: 10] = scaled ^ beat_head;
    assign next_opened[10*j +: 10] = beat_all ^ beat_head;
  end

  // Update the port's context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic selected;
    assign selected = take && (beat_port == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_open[c] <= 1'b0;
      end else if (selected) begin
        if (beat_abort) begin
          ctx_open[c] <= 1'b0;
        end else if (beat_start) begin
          ctx_open[c] <= 1'b1;
        end else if (ending) begin
          ctx_open[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (selected && !beat_abort) begin
        if (beat_start) begin
          ctx_syndrome[c] <= next_opened;
          ctx_remaining[c] <= CODEWORD_SYMBOLS - 10'd5 + {7'd0, start_offset};
          ctx_record[c] <= {start_offset, beat_index, beat_row};
        end else begin
          ctx_syndrome[c] <= next_accumulated;
          ctx_remaining[c] <= ctx_remaining[c] - 10'd5;
        end
      end
    end
  end

  // Closed codeword register
  logic         held_full;
  logic [2:0]   held_shift;
  logic [299:0] held_data;
  logic [1:0]   held_port;
  logic         held_drop;
  logic [19:0]  held_record;
  logic         held_move;

  assign held_move = held_full && (!synd_valid || synd_ready);
  assign beat_ready = !held_full || held_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_full <= 1'b0;
    end else if (close_any) begin
      held_full <= 1'b1;
    end else if (held_move) begin
      held_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_any) begin
      held_data <= next_closed;
      held_shift <= close_shift;
      held_port <= beat_port;
      held_drop <= close_drop;
      held_record <= {beat_row, sel_record};
    end
  end

  // A codeword that ends before the last lane was scaled by alpha^(j*shift).
  // Undo it in the stage after the context write, by powers one, two and
  // four, so the accumulate path stays short and no beat waits for it.
  logic [299:0] unshifted;

  for (genvar j = 0; j < SYNDROMES; j++) begin : g_unshift
    localparam gf_t BACK1 = gf_pow(-j);
    localparam gf_t BACK2 = gf_pow(-2 * j);
    localparam gf_t BACK4 = gf_pow(-4 * j);
    gf_t after1;
    gf_t after2;

    assign after1 = held_shift[0] ? gf_mul(held_data[10*j +: 10], BACK1) : held_data[10*j +: 10];
    assign after2 = held_shift[1] ? gf_mul(after1, BACK2) : after1;
    assign unshifted[10*j +: 10] = held_shift[2] ? gf_mul(after2, BACK4) : after2;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synd_valid <= 1'b0;
    end else if (held_move) begin
      synd_valid <= 1'b1;
    end else if (synd_ready) begin
      synd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (held_move) begin
      synd_data <= unshifted;
      synd_port <= held_port;
      synd_drop <= held_drop;
      synd_record <= held_record;
    end
  end

endmodule
