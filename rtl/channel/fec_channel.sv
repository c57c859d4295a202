// FEC channel partition

module fec_channel #(
  parameter int CONTEXTS = 4
) (
  input  logic         clk_fec,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [20:0]  desc_data,
  output logic         free_valid,
  output logic [6:0]   free_row,
  output logic         rd_en,
  output logic [6:0]   rd_row,
  input  logic [249:0] rd_data,
  output logic         corr_valid,
  output logic [49:0]  corr_data,
  output logic [1:0]   corr_port,
  output logic         corr_first,
  output logic         corr_last,
  output logic         corr_fail,
  output logic         corr_drop,
  output logic [4:0]   corr_errors
);

  // Queue depths
  // Keep two entries in each queue, some 300 flip-flops apiece. With the
  // syndrome unit's output stage and the solver's own result they hold the
  // four codewords that close when every port ends at once.
  localparam int SYNDROME_QUEUE = 2;
  localparam int KEY_QUEUE = 2;

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = test_mode ^ scan_en ^ (^scan_in);

  // Row port, links and frees
  logic         phase;
  logic         pool_ready;
  logic         syndrome_rd_en;
  logic [6:0]   syndrome_rd_row;
  logic         correct_rd_en;
  logic [6:0]   correct_rd_row;
  logic         link_write;
  logic [6:0]   link_row;
  logic [6:0]   link_next;
  logic [6:0]   lookup_row;
  logic [6:0]   lookup_next;
  logic         syndrome_free;
  logic [6:0]   syndrome_free_row;
  logic         correct_free;
  logic [6:0]   correct_free_row;

  channel_ctrl u_channel_ctrl (
    .clk               (clk_fec),
    .rst_n             (rst_n),
    .phase             (phase),
    .pool_ready        (pool_ready),
    .syndrome_rd_en    (syndrome_rd_en),
    .syndrome_rd_row   (syndrome_rd_row),
    .correct_rd_en     (correct_rd_en),
    .correct_rd_row    (correct_rd_row),
    .rd_en             (rd_en),
    .rd_row            (rd_row),
    .link_write        (link_write),
    .link_row          (link_row),
    .link_next         (link_next),
    .lookup_row        (lookup_row),
    .lookup_next       (lookup_next),
    .syndrome_free     (syndrome_free),
    .syndrome_free_row (syndrome_free_row),
    .correct_free      (correct_free),
    .correct_free_row  (correct_free_row),
    .free_valid        (free_valid),
    .free_row          (free_row)
  );

  // Syndrome pass
  logic         close_valid;
  logic [1:0]   close_port;
  logic         close_drop;
  logic         close_keyed;
  logic [6:0]   close_first_row;
  logic [2:0]   close_start_beat;
  logic [2:0]   close_start_offset;
  logic [2:0]   close_first_last_beat;
  logic [6:0]   close_last_row;
  logic         close_full;
  logic         beat_valid;
  logic         beat_ready;
  logic [49:0]  beat_data;
  logic [1:0]   beat_port;
  logic         beat_start;
  logic [2:0]   beat_offset;
  logic         beat_abort;
  logic [6:0]   beat_row;
  logic [2:0]   beat_index;

  syndrome_reader #(
    .CONTEXTS (CONTEXTS)
  ) u_syndrome_reader (
    .clk                   (clk_fec),
    .rst_n                 (rst_n),
    .phase                 (phase),
    .pool_ready            (pool_ready),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .rd_en                 (syndrome_rd_en),
    .rd_row                (syndrome_rd_row),
    .rd_data               (rd_data),
    .link_write            (link_write),
    .link_row              (link_row),
    .link_next             (link_next),
    .free_en               (syndrome_free),
    .free_row              (syndrome_free_row),
    .close_valid           (close_valid),
    .close_port            (close_port),
    .close_drop            (close_drop),
    .close_keyed           (close_keyed),
    .close_first_row       (close_first_row),
    .close_start_beat      (close_start_beat),
    .close_start_offset    (close_start_offset),
    .close_first_last_beat (close_first_last_beat),
    .close_last_row        (close_last_row),
    .close_full            (close_full),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_data             (beat_data),
    .beat_port             (beat_port),
    .beat_start            (beat_start),
    .beat_offset           (beat_offset),
    .beat_abort            (beat_abort),
    .beat_row              (beat_row),
    .beat_index            (beat_index)
  );

  logic         synd_valid;
  logic         synd_ready;
  logic [299:0] synd_data;
  logic [1:0]   synd_port;
  logic         synd_drop;
  logic [19:0]  unused_record;

  // The syndrome reader tracks each codeword's rows itself, so the unit's
  // record is not needed here.
  syndrome_unit #(
    .CONTEXTS (CONTEXTS)
  ) u_syndrome_unit (
    .clk         (clk_fec),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_port   (beat_port),
    .beat_start  (beat_start),
    .beat_offset (beat_offset),
    .beat_abort  (beat_abort),
    .beat_row    (beat_row),
    .beat_index  (beat_index),
    .synd_valid  (synd_valid),
    .synd_ready  (synd_ready),
    .synd_data   (synd_data),
    .synd_port   (synd_port),
    .synd_drop   (synd_drop),
    .synd_record (unused_record)
  );

  // Key equation
  logic         solve_valid;
  logic         solve_ready;
  logic [299:0] solve_syndromes;
  logic [2:0]   solve_meta;

  bm_queue #(
    .DEPTH (SYNDROME_QUEUE)
  ) u_bm_queue (
    .clk           (clk_fec),
    .rst_n         (rst_n),
    .in_valid      (synd_valid),
    .in_ready      (synd_ready),
    .in_syndromes  (synd_data),
    .in_port       (synd_port),
    .in_drop       (synd_drop),
    .out_valid     (solve_valid),
    .out_ready     (solve_ready),
    .out_syndromes (solve_syndromes),
    .out_meta      (solve_meta)
  );

  logic         key_valid;
  logic         key_ready;
  logic [159:0] key_lambda;
  logic [149:0] key_omega;
  logic [4:0]   key_degree;
  logic         key_fail;
  logic [2:0]   key_meta;

  key_solver #(
    .META (3)
  ) u_key_solver (
    .clk        (clk_fec),
    .rst_n      (rst_n),
    .synd_valid (solve_valid),
    .synd_ready (solve_ready),
    .synd_data  (solve_syndromes),
    .synd_meta  (solve_meta),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_lambda (key_lambda),
    .key_omega  (key_omega),
    .key_degree (key_degree),
    .key_fail   (key_fail),
    .key_meta   (key_meta)
  );

  logic         head_valid;
  logic         head_pop;
  logic [159:0] head_lambda;
  logic [149:0] head_omega;
  logic [4:0]   head_degree;
  logic         head_fail;
  logic [2:0]   head_meta;

  chien_queue #(
    .DEPTH (KEY_QUEUE)
  ) u_chien_queue (
    .clk        (clk_fec),
    .rst_n      (rst_n),
    .in_valid   (key_valid),
    .in_ready   (key_ready),
    .in_lambda  (key_lambda),
    .in_omega   (key_omega),
    .in_degree  (key_degree),
    .in_fail    (key_fail),
    .in_meta    (key_meta),
    .out_valid  (head_valid),
    .out_pop    (head_pop),
    .out_lambda (head_lambda),
    .out_omega  (head_omega),
    .out_degree (head_degree),
    .out_fail   (head_fail),
    .out_meta   (head_meta)
  );

  // Correction pass
  // A key that enters the empty queue is at its head in the next cycle, when
  // the first group goes out, so the reader may count it at once.
  logic         key_due;
  logic         grp_valid;
  logic [49:0]  grp_data;
  logic         grp_first;
  logic         grp_last;
  logic [2:0]   grp_meta;

  assign key_due = head_valid || (key_valid && key_ready);

  correct_reader u_correct_reader (
    .clk                   (clk_fec),
    .rst_n                 (rst_n),
    .phase                 (phase),
    .close_valid           (close_valid),
    .close_port            (close_port),
    .close_drop            (close_drop),
    .close_keyed           (close_keyed),
    .close_first_row       (close_first_row),
    .close_start_beat      (close_start_beat),
    .close_start_offset    (close_start_offset),
    .close_first_last_beat (close_first_last_beat),
    .close_last_row        (close_last_row),
    .close_full            (close_full),
    .rd_en                 (correct_rd_en),
    .rd_row                (correct_rd_row),
    .rd_data               (rd_data),
    .lookup_row            (lookup_row),
    .lookup_next           (lookup_next),
    .free_en               (correct_free),
    .free_row              (correct_free_row),
    .key_valid             (key_due),
    .key_meta              (head_meta),
    .key_pop               (head_pop),
    .grp_valid             (grp_valid),
    .grp_data              (grp_data),
    .grp_first             (grp_first),
    .grp_last              (grp_last),
    .grp_meta              (grp_meta)
  );

  // The Chien search output registers drive the partition outputs.
  logic [2:0] corr_meta;

  chien_forney #(
    .META (3)
  ) u_chien_forney (
    .clk         (clk_fec),
    .rst_n       (rst_n),
    .grp_valid   (grp_valid),
    .grp_data    (grp_data),
    .grp_first   (grp_first),
    .grp_last    (grp_last),
    .grp_lambda  (head_lambda),
    .grp_omega   (head_omega),
    .grp_degree  (head_degree),
    .grp_fail    (head_fail),
    .grp_meta    (grp_meta),
    .corr_valid  (corr_valid),
    .corr_data   (corr_data),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .corr_fail   (corr_fail),
    .corr_errors (corr_errors),
    .corr_meta   (corr_meta)
  );

  assign corr_port = corr_meta[2:1];
  assign corr_drop = corr_meta[0];

endmodule
