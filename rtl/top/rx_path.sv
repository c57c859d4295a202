// Receive path
module rx_path (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [3:0]   clk_fec,
  input  logic [3:0]   fec_rst_n,
  input  logic [3:0]   fec_phase,
  input  logic [3:0]   fec_phase_next,
  input  logic [3:0]   corr_valid,
  input  logic [199:0] corr_data,
  input  logic [7:0]   corr_port,
  input  logic [3:0]   corr_first,
  input  logic [3:0]   corr_last,
  input  logic [3:0]   corr_fail,
  input  logic [3:0]   corr_drop,
  input  logic [19:0]  corr_errors,
  input  logic [15:0]  port_restarting,
  input  logic [15:0]  numbers_reset,
  output logic         rxf_valid,
  input  logic         rxf_ready,
  output logic [511:0] rxf_data,
  output logic [3:0]   rxf_port,
  output logic [7:0]   rxf_seq,
  output logic         rxa_valid,
  output logic [3:0]   rxa_port,
  output logic [1:0]   rxa_kind,
  output logic [7:0]   rxa_seq,
  output logic         verdict_valid,
  output logic [3:0]   verdict_port,
  output logic [1:0]   verdict_kind,
  output logic [7:0]   verdict_seq,
  output logic         peer_valid,
  output logic [3:0]   peer_port,
  output logic         peer_corrected,
  output logic         peer_data,
  output logic [1:0]   peer_kind,
  output logic [7:0]   peer_seq,
  output logic         peer_reply,
  output logic [4:0]   corrected_count,
  output logic         uncorrectable_event,
  output logic         crc_fail_event,
  output logic         nak_event
);

  // Beat fields: errors, drop, fail, last, first, port, data
  localparam int BEAT_BITS = 61;

  logic [3:0]    deliver;
  logic [2047:0] deliver_data;
  logic [15:0]   deliver_port;
  logic [31:0]   deliver_seq;
  logic [3:0]    buffer_full;
  logic [3:0]    lane_verdict_valid;
  logic [15:0]   lane_verdict_port;
  logic [7:0]    lane_verdict_kind;
  logic [31:0]   lane_verdict_seq;
  logic [3:0]    lane_peer_valid;
  logic [15:0]   lane_peer_port;
  logic [3:0]    lane_peer_corrected;
  logic [3:0]    lane_peer_data;
  logic [7:0]    lane_peer_kind;
  logic [31:0]   lane_peer_seq;
  logic [3:0]    lane_peer_reply;
  logic [3:0]    lane_crc_fail;
  logic [3:0]    lane_uncorrectable;
  logic [3:0]    lane_corrected_valid;
  logic [19:0]   lane_corrected_count;

  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic                 fifo_valid;
    logic [BEAT_BITS-1:0] fifo_beat;
    logic                 east_valid;
    logic [BEAT_BITS-1:0] east_beat;

    // Crossing into clk_core
    beat_fifo #(.WIDTH(BEAT_BITS)) u_beat_fifo (
      .clk_fec   (clk_fec[c]),
      .fec_rst_n (fec_rst_n[c]),
      .wr_valid  (corr_valid[c]),
      .wr_data   ({corr_errors[5*c +: 5], corr_drop[c], corr_fail[c], corr_last[c],
                   corr_first[c], corr_port[2*c +: 2], corr_data[50*c +: 50]}),
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .fec_phase (fec_phase[c]),
      .rd_valid  (fifo_valid),
      .rd_data   (fifo_beat)
    );

    // Register a copy of the lane's phase at the east end, in step with the
    // clock generator's own, because one register cannot reach the beat FIFO
    // beside the partition and the east end in one cycle.
    logic lane_phase;

    always_ff @(posedge clk_core) begin
      lane_phase <= fec_phase_next[c];
    end

    // Every lane register below steps only in its phase. The pipeline's
    // middle stage takes the clock generator's phase, because it stands
    // between the two.
    east_pipe #(.WIDTH(BEAT_BITS)) u_east_pipe (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .mid_phase (fec_phase[c]),
      .out_phase (lane_phase),
      .in_valid  (fifo_valid),
      .in_data   (fifo_beat),
      .out_valid (east_valid),
      .out_data  (east_beat)
    );

    // Assembly and check
    logic         word_valid;
    logic [49:0]  word_data;
    logic [11:0]  word_tail;
    logic [3:0]   word_index;
    logic [7:0]   word_seq;
    logic [19:8]  link;
    logic         flit_done;
    logic [3:0]   flit_index;
    logic [7:0]   flit_seq;
    logic         beat_valid;
    logic [1:0]   beat_port;
    logic         beat_first;
    logic         beat_last;
    logic         beat_fail;
    logic         beat_drop;
    logic [4:0]   beat_errors;
    logic         check_ok;
    logic         check_null;

    flit_assembler u_flit_assembler (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .fec_phase   (lane_phase),
      .in_valid    (east_valid),
      .in_data     (east_beat[49:0]),
      .in_port     (east_beat[51:50]),
      .in_first    (east_beat[52]),
      .in_last     (east_beat[53]),
      .in_fail     (east_beat[54]),
      .in_drop     (east_beat[55]),
      .in_errors   (east_beat[60:56]),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .word_tail   (word_tail),
      .word_index  (word_index),
      .word_seq    (word_seq),
      .link        (link),
      .flit_done   (flit_done),
      .flit_index  (flit_index),
      .flit_seq    (flit_seq),
      .flit_data   (deliver_data[512*c +: 512]),
      .beat_valid  (beat_valid),
      .beat_port   (beat_port),
      .beat_first  (beat_first),
      .beat_last   (beat_last),
      .beat_fail   (beat_fail),
      .beat_drop   (beat_drop),
      .beat_errors (beat_errors)
    );

    flit_check u_flit_check (
      .clk        (clk_core),
      .fec_phase  (lane_phase),
      .word_valid (word_valid),
      .word_data  (word_data),
      .word_tail  (word_tail),
      .word_index (word_index),
      .word_seq   (word_seq),
      .check_ok   (check_ok),
      .check_null (check_null)
    );

    // Delivery and verdicts
    seq_checker #(.CHANNEL(c)) u_seq_checker (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .fec_phase       (lane_phase),
      .link            (link),
      .flit_done       (flit_done),
      .flit_index      (flit_index),
      .flit_seq        (flit_seq),
      .check_ok        (check_ok),
      .check_null      (check_null),
      .beat_valid      (beat_valid),
      .beat_port       (beat_port),
      .beat_first      (beat_first),
      .beat_last       (beat_last),
      .beat_fail       (beat_fail),
      .beat_drop       (beat_drop),
      .beat_errors     (beat_errors),
      .restarting      (port_restarting[4*c +: 4]),
      .numbers_reset   (numbers_reset[4*c +: 4]),
      .buffer_full     (buffer_full[c]),
      .deliver         (deliver[c]),
      .deliver_port    (deliver_port[4*c +: 4]),
      .deliver_seq     (deliver_seq[8*c +: 8]),
      .verdict_valid   (lane_verdict_valid[c]),
      .verdict_port    (lane_verdict_port[4*c +: 4]),
      .verdict_kind    (lane_verdict_kind[2*c +: 2]),
      .verdict_seq     (lane_verdict_seq[8*c +: 8]),
      .peer_valid      (lane_peer_valid[c]),
      .peer_port       (lane_peer_port[4*c +: 4]),
      .peer_corrected  (lane_peer_corrected[c]),
      .peer_data       (lane_peer_data[c]),
      .peer_kind       (lane_peer_kind[2*c +: 2]),
      .peer_seq        (lane_peer_seq[8*c +: 8]),
      .peer_reply      (lane_peer_reply[c]),
      .crc_fail        (lane_crc_fail[c]),
      .uncorrectable   (lane_uncorrectable[c]),
      .corrected_valid (lane_corrected_valid[c]),
      .corrected_count (lane_corrected_count[5*c +: 5])
    );
  end

  // Flit output
  rx_arbiter u_rx_arbiter (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .load        (deliver),
    .load_data   (deliver_data),
    .load_port   (deliver_port),
    .load_seq    (deliver_seq),
    .buffer_full (buffer_full),
    .rxf_valid   (rxf_valid),
    .rxf_ready   (rxf_ready),
    .rxf_data    (rxf_data),
    .rxf_port    (rxf_port),
    .rxf_seq     (rxf_seq)
  );

  // Verdict output
  verdict_queue u_verdict_queue (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .in_verdict_valid    (lane_verdict_valid),
    .in_verdict_port     (lane_verdict_port),
    .in_verdict_kind     (lane_verdict_kind),
    .in_verdict_seq      (lane_verdict_seq),
    .in_peer_valid       (lane_peer_valid),
    .in_peer_port        (lane_peer_port),
    .in_peer_corrected   (lane_peer_corrected),
    .in_peer_data        (lane_peer_data),
    .in_peer_kind        (lane_peer_kind),
    .in_peer_seq         (lane_peer_seq),
    .in_peer_reply       (lane_peer_reply),
    .in_crc_fail         (lane_crc_fail),
    .in_uncorrectable    (lane_uncorrectable),
    .in_corrected_valid  (lane_corrected_valid),
    .in_corrected_count  (lane_corrected_count),
    .verdict_valid       (verdict_valid),
    .verdict_port        (verdict_port),
    .verdict_kind        (verdict_kind),
    .verdict_seq         (verdict_seq),
    .peer_valid          (peer_valid),
    .peer_port           (peer_port),
    .peer_corrected      (peer_corrected),
    .peer_data           (peer_data),
    .peer_kind           (peer_kind),
    .peer_seq            (peer_seq),
    .peer_reply          (peer_reply),
    .nak_event           (nak_event),
    .crc_fail_event      (crc_fail_event),
    .uncorrectable_event (uncorrectable_event),
    .corrected_count     (corrected_count)
  );

  // The core sees the same verdict that goes back to the peer
  assign rxa_valid = verdict_valid;
  assign rxa_port = verdict_port;
  assign rxa_kind = verdict_kind;
  assign rxa_seq = verdict_seq;

endmodule
