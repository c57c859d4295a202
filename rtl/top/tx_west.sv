// Transmit output queue
module tx_west #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic         record_null,
  input  logic         record_write,
  input  logic [3:0]   record_port,
  input  logic         record_first,
  input  logic [10:0]  record_link,
  input  logic [7:0]   record_seq,
  input  logic [7:0]   record_addr,
  input  logic [511:0] record_data,
  output logic         txo_valid,
  input  logic         txo_ready,
  output logic [511:0] txo_data,
  output logic [3:0]   txo_port,
  output logic         txo_first,
  output logic [19:0]  txo_link,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  input  logic [511:0] ram_rdata,
  output logic         credit
);

  localparam int PW = $clog2(DEPTH);
  localparam logic [511:0] NULL_FLIT = {16'h3624, 496'd0};

  // queued records
  logic             entry_null  [DEPTH];
  logic [3:0]       entry_port  [DEPTH];
  logic             entry_first [DEPTH];
  logic [10:0]      entry_link  [DEPTH];
  logic [7:0]       entry_seq   [DEPTH];
  logic [7:0]       entry_addr  [DEPTH];
  logic [PW:0]      head;
  logic [PW:0]      tail;
  logic [PW:0]      issue;

  // read pipeline and output
  logic             rst_queue_n;
  logic             read_ce;
  logic [7:0]       read_addr;
  logic             read_sent;
  logic [PW:0]      sent_index;
  logic             read_back;
  logic             sent_null;
  logic             back_null;
  logic             retry;
  logic             empty;
  logic             output_free;
  logic             direct;
  logic             write;
  logic             drop;
  logic [PW:0]      issue_index;
  logic             issue_pending;
  logic             issue_null;
  logic             issue_go;
  logic             take;
  logic             flush;
  logic             out_null;
  logic [511:0]     out_flit;
  logic [7:0]       out_seq;

  // step a queue pointer, with a wrap bit above the entry index
  function automatic logic [PW:0] advance(logic [PW:0] pointer);
    if (pointer[PW-1:0] == PW'(DEPTH - 1))
      return {!pointer[PW], PW'(0)};
    return pointer + 1'b1;
  endfunction

  // Give the queue a registered copy of the reset, so that the synchronizer
  // drives only this register and txo_valid, which must be low in the first
  // cycle of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rst_queue_n <= 1'b0;
    else
      rst_queue_n <= 1'b1;
  end

  assign empty = head == tail;
  assign output_free = !txo_valid || txo_ready;
  assign write = record_valid && record_write;

  // Send a new or null record straight to the output only while nothing is
  // queued, because a new flit is in the transport register for this cycle
  // alone. A replay record always queues for its read.
  assign direct = record_valid && (record_null || record_write) && empty && output_free;

  // Store every arriving record at the tail. The credits keep that slot free,
  // so the entry is written whether or not the record goes straight out.
  always_ff @(posedge clk) begin
    if (record_valid) begin
      entry_null[tail[PW-1:0]] <= record_null;
      entry_port[tail[PW-1:0]] <= record_port;
      entry_first[tail[PW-1:0]] <= record_first;
      entry_link[tail[PW-1:0]] <= record_link;
      entry_seq[tail[PW-1:0]] <= record_seq;
      entry_addr[tail[PW-1:0]] <= record_addr;
    end
  end

  // Write a new flit from the transport register in its arrival cycle. The
  // write wins the port, and a read sent for the same cycle is dropped.
  assign ram_ce = write || read_ce;
  assign ram_we = write;
  assign ram_addr = write ? record_addr : read_addr;
  assign drop = read_ce && write;

  // Read queued flits back in order, one a cycle, and resend a dropped read
  // at once, because two writes are never in adjacent cycles. A null record
  // passes the pipeline without a read. When the held output register turns
  // a flit away, the reads behind it are cancelled and sent again from the
  // head a cycle later, so that txo_ready reaches no read control.
  assign take = read_back && output_free;
  assign flush = read_back && !output_free;
  assign issue_index = drop ? sent_index : issue;
  assign issue_pending = issue_index != tail;
  assign issue_null = entry_null[issue_index[PW-1:0]];
  assign issue_go = issue_pending && !retry;

  always_ff @(posedge clk) begin
    if (!rst_queue_n) begin
      head <= '0;
      tail <= '0;
      issue <= '0;
      read_ce <= 1'b0;
      read_sent <= 1'b0;
      read_back <= 1'b0;
      retry <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (record_valid && !direct)
        tail <= advance(tail);
      if (take)
        head <= advance(head);

      // retry from the head after the output register turned a flit away
      if (retry)
        issue <= head;
      else if (issue_go)
        issue <= advance(issue_index);
      else
        issue <= issue_index;
      read_ce <= issue_go && !issue_null;
      read_sent <= issue_go;
      read_back <= read_sent && !drop && !flush && !retry;
      retry <= flush;
      credit <= direct || take;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= entry_addr[issue_index[PW-1:0]];
    sent_index <= issue_index;
    sent_null <= issue_null;
    back_null <= sent_null;
  end

  // Choose the source of the output register by the queue alone, because
  // txo_ready arrives late and must reach no more than the enables.
  assign out_null = empty ? record_null : back_null;
  assign out_flit = empty ? record_data : ram_rdata;
  assign out_seq = empty ? record_seq : entry_seq[head[PW-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      txo_valid <= 1'b0;
    else if (output_free)
      txo_valid <= direct || take;
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (empty) begin
        txo_port <= record_port;
        txo_first <= record_first;
        txo_link <= {record_link[10], record_null && record_first, record_link[9:0], record_seq};
      end else begin
        txo_port <= entry_port[head[PW-1:0]];
        txo_first <= entry_first[head[PW-1:0]];
        txo_link <= {entry_link[head[PW-1:0]][10], entry_null[head[PW-1:0]] && entry_first[head[PW-1:0]],
                     entry_link[head[PW-1:0]][9:0], entry_seq[head[PW-1:0]]};
      end
      if (out_null)
        txo_data <= NULL_FLIT;
      else
        txo_data <= {out_flit[511:504], out_flit[503:496] ^ out_seq, out_flit[495:0]};
    end
  end

endmodule
