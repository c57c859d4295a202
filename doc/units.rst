Keila-FEC units
===============

This page gives the port list of every unit that another unit or the top
instantiates, with the rules that hold across each boundary. Widths are fixed
at these values for four contexts per channel. Every register uses a
synchronous, active-low reset unless the page says otherwise, and every clock
input is a rising-edge clock.

Channel partition
-----------------

``fec_channel`` is hardened once and placed four times. It contains no SRAM.
Its row read port drives the channel's four fragment SRAMs in the top, which
return the row one cycle after ``rd_en``.

.. code-block:: systemverilog

   module fec_channel #(parameter int CONTEXTS = 4) (
     input  logic         clk_fec,
     input  logic         rst_n,          // pool reset, synchronous to clk_fec
     input  logic         test_mode,
     input  logic         scan_en,
     input  logic [3:0]   scan_in,
     output logic [3:0]   scan_out,
     input  logic         desc_valid,     // head of the descriptor FIFO
     output logic         desc_ready,     // pops the head
     input  logic [20:0]  desc_data,
     output logic         free_valid,     // pushes one row into the free-row map
     output logic [6:0]   free_row,
     output logic         rd_en,
     output logic [6:0]   rd_row,
     input  logic [249:0] rd_data,        // beat b in bits 50b+49:50b
     output logic         corr_valid,
     output logic [49:0]  corr_data,      // codeword symbols 5g to 5g+4
     output logic [1:0]   corr_port,
     output logic         corr_first,     // g = 0
     output logic         corr_last,      // g = 102
     output logic         corr_fail,      // uncorrectable, final on corr_last
     output logic         corr_drop,      // dropped by the writer: one beat, first and last
     output logic [4:0]   corr_errors     // error positions found, on corr_last
   );

Every output is driven from a register. ``desc_ready`` may depend on
``desc_valid`` through registers only. The free-row map has a bit for each of
the 128 rows, so ``free_valid`` needs no flow control. After ``rst_n`` ends, the
partition pushes rows 0 to 127 into the map, one a cycle, before it frees any
other row. ``corr_valid`` has no ready: the top takes every beat.

A group ``g`` holds symbols c(5g) to c(5g+4), c(5g) in bits 9:0. Groups 0 to
102 of a codeword leave in order, possibly with idle cycles between them, and
codewords of one channel never interleave. Group 102 holds c(510) to c(513),
and its last symbol has no meaning and is not used by the top.

Descriptor
~~~~~~~~~~

The PCS writer sends one descriptor for each row that it closes, and one with
``abort`` set and no row when it drops a port's open codeword.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - ``row``
     - fragment row (no meaning with ``abort``)
   * - 8:7
     - ``port``
     - context within the channel
   * - 11:9
     - ``beats``
     - beats written, 1 to 5; 0 with ``abort``
   * - 12
     - ``start``
     - a codeword starts in this row
   * - 15:13
     - ``start_beat``
     - the beat that holds the start
   * - 18:16
     - ``start_offset``
     - the start's symbol offset in that beat
   * - 19
     - ``end``
     - the row's last beat holds the port's codeword's last symbol
   * - 20
     - ``abort``
     - the port's open codeword is dropped; no row

The writer keeps the framing. Every codeword that it does not abort has
exactly 544 symbols. A row is closed when it is full or when it holds a
codeword's last symbol, so a start lies either in beat 0 of a row or in the
last beat of the row that ends the previous codeword. A row holds at most one
start and at most one end. Rows of one port reach the partition in the order
written.

Decoder units
~~~~~~~~~~~~~

``syndrome_unit`` accumulates the 30 syndromes of up to four open codewords,
one beat a cycle. A beat with ``beat_start`` closes the port's open codeword
with the symbols before ``beat_offset`` and opens the next one with the rest,
in the same cycle. A codeword also closes when its 544th symbol is taken.

.. code-block:: systemverilog

   module syndrome_unit #(parameter int CONTEXTS = 4) (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         beat_valid,
     output logic         beat_ready,
     input  logic [49:0]  beat_data,
     input  logic [1:0]   beat_port,
     input  logic         beat_start,
     input  logic [2:0]   beat_offset,
     input  logic         beat_abort,     // no data: close the open codeword as dropped
     input  logic [6:0]   beat_row,
     input  logic [2:0]   beat_index,     // beat within its row
     output logic         synd_valid,
     input  logic         synd_ready,
     output logic [299:0] synd_data,      // S(j) in bits 10j+9:10j
     output logic [1:0]   synd_port,
     output logic         synd_drop,
     output logic [19:0]  synd_record     // first row, start beat, start offset, last row
   );

``synd_record`` holds the first row in bits 6:0, the start beat in bits 9:7,
the start offset in bits 12:10 and the row of the last beat in bits 19:13.

``key_solver`` solves the key equation by the reformulated inversionless
Berlekamp-Massey algorithm in at most 40 cycles from ``synd_valid`` to
``key_valid``. ``key_omega`` is the evaluator Omega(x) = S(x) Lambda(x) mod
x^30 at the same scale as ``key_lambda``, where S(x) = S(0) + S(1) x + ...
``key_fail`` is set when the length L exceeds 15.

.. code-block:: systemverilog

   module key_solver #(parameter int META = 24) (
     input  logic            clk,
     input  logic            rst_n,
     input  logic            synd_valid,
     output logic            synd_ready,
     input  logic [299:0]    synd_data,
     input  logic [META-1:0] synd_meta,
     output logic            key_valid,
     input  logic            key_ready,
     output logic [159:0]    key_lambda,  // Lambda(i) in bits 10i+9:10i, i = 0 to 15
     output logic [149:0]    key_omega,   // Omega(i), i = 0 to 14
     output logic [4:0]      key_degree,  // L, saturated at 31
     output logic            key_fail,
     output logic [META-1:0] key_meta
   );

``chien_forney`` evaluates five positions a cycle, in step with the groups of
the correction pass, and a second evaluator searches c(515) to c(543) in the
six cycles after ``grp_first``. Symbol c(i) is the position X = alpha^(543-i),
a root of Lambda at X^-1 marks an error there, and the error value is
Omega(X^-1) / Lambda_odd(X^-1), where Lambda_odd holds the odd terms of
Lambda. Errors found in c(0) to c(514) are XORed into the groups. The codeword
fails when ``grp_fail`` is set or the roots found in c(0) to c(543) differ
from L. The outputs follow the inputs after a fixed number of cycles, with the
same idle cycles.

.. code-block:: systemverilog

   module chien_forney #(parameter int META = 3) (
     input  logic            clk,
     input  logic            rst_n,
     input  logic            grp_valid,
     input  logic [49:0]     grp_data,
     input  logic            grp_first,   // loads the key below
     input  logic            grp_last,
     input  logic [159:0]    grp_lambda,
     input  logic [149:0]    grp_omega,
     input  logic [4:0]      grp_degree,
     input  logic            grp_fail,
     input  logic [META-1:0] grp_meta,
     output logic            corr_valid,
     output logic [49:0]     corr_data,
     output logic            corr_first,
     output logic            corr_last,
     output logic            corr_fail,
     output logic [4:0]      corr_errors,
     output logic [META-1:0] corr_meta
   );

The GF(2^10) functions (multiply, multiply by a constant power of alpha,
inverse) are in the package ``gf1024_pkg``.

Top units
---------

The top holds every SRAM, clock, reset and crossing circuit. Each unit below is
placed in the top beside the partition or the edge that it serves.

PCS writer
~~~~~~~~~~

One ``pcs_writer`` for each channel takes its slot of the PCS bus and writes
five-beat rows into the channel's four fragment SRAMs, used side by side as
128 rows of 256 bits. Bit mask bit 1 writes the data bit.

.. code-block:: systemverilog

   module pcs_writer #(parameter int CONTEXTS = 4) (
     input  logic         clk_pcs,
     input  logic         rst_n,
     input  logic         pcs_valid,
     input  logic [49:0]  slot_data,
     input  logic [6:0]   slot_tag,
     input  logic         free_valid,       // head of the free-row queue
     input  logic [6:0]   free_row,
     output logic         free_pop,
     output logic         desc_push,
     output logic [20:0]  desc_data,
     input  logic         desc_almost_full, // two or fewer entries left
     output logic         wr_en,
     output logic [6:0]   wr_row,
     output logic [255:0] wr_data,
     output logic [255:0] wr_mask,
     output logic         drop_event        // one codeword dropped
   );

Crossing FIFOs
~~~~~~~~~~~~~~

``async_fifo`` has Gray pointers behind two-flop synchronizers
(``sync_cell``). The descriptor FIFO is 16 entries deep and the queue of the
free-row map 8. ``beat_fifo`` takes corrected beats from ``clk_fec`` to
``clk_core``; the two clocks have one source, so its pointers cross without
synchronizers.

.. code-block:: systemverilog

   module async_fifo #(parameter int WIDTH = 8, parameter int DEPTH_LOG2 = 4) (
     input  logic             wr_clk,
     input  logic             wr_rst_n,
     input  logic             wr_push,
     input  logic [WIDTH-1:0] wr_data,
     output logic             wr_full,
     output logic             wr_almost_full,
     input  logic             rd_clk,
     input  logic             rd_rst_n,
     output logic             rd_valid,
     output logic [WIDTH-1:0] rd_data,
     input  logic             rd_pop
   );

Free-row map
~~~~~~~~~~~~

``free_row_map`` keeps each channel's free rows as one bit a row in
``clk_fec``. A push from the partition sets the row's bit. A scan pointer
visits the map in 16 groups of eight rows and stays on a group until it is
empty. The lowest free row of the group is cleared from the map and loaded
into an output register, which feeds an eight-entry ``async_fifo`` (the
queue) to ``clk_pcs``. A row is therefore in exactly one place while it is
free: the map, the output register or the queue. The writer sees the head of
the queue, ``free_row`` is valid while ``free_valid`` is high, and
``free_pop`` takes the head in the same cycle.

.. code-block:: systemverilog

   module free_row_map (
     input  logic       clk_fec,
     input  logic       fec_rst_n,
     input  logic       push_valid,     // from the partition's free_valid
     input  logic [6:0] push_row,
     input  logic       clk_pcs,
     input  logic       pcs_rst_n,      // the writer's reset
     output logic       free_valid,     // head of the queue
     output logic [6:0] free_row,
     input  logic       free_pop
   );

The map must not receive a push of a row that is already free. The partition
keeps to this, because it frees a row only after the writer has described it.
A row pushed into a group that the pointer has just left is found when the
pointer comes round again, which takes one cycle for each empty group. Both
sides are cleared by the pool reset, and the writer is released only after the
rebuild, so no row from before a reset reaches the writer.

Receive path
~~~~~~~~~~~~

``rx_path`` holds the four beat FIFOs, the ``clk_core`` pipelines east, the
flit assemblers, the CRC checkers, the sequence checkers, the receive arbiter
and the verdict output. ``fec_phase[c]`` is high in every ``clk_core`` cycle
in mode A and, while channel c runs on ``clk_half``, in the ``clk_core``
cycles that end on a rising edge of ``clk_fec``. Registers of the path that
talk to channel c update only in those cycles, so mode B keeps the same
latency in ``clk_fec`` cycles.

.. code-block:: systemverilog

   module rx_path (
     input  logic         clk_core,
     input  logic         rst_n,
     input  logic [3:0]   clk_fec,
     input  logic [3:0]   fec_rst_n,
     input  logic [3:0]   fec_phase,
     input  logic [3:0]   corr_valid,
     input  logic [199:0] corr_data,      // channel c in bits 50c+49:50c
     input  logic [7:0]   corr_port,
     input  logic [3:0]   corr_first,
     input  logic [3:0]   corr_last,
     input  logic [3:0]   corr_fail,
     input  logic [3:0]   corr_drop,
     input  logic [19:0]  corr_errors,
     input  logic [15:0]  port_restarting,
     input  logic [15:0]  numbers_reset,  // the port's expected number starts again at zero
     output logic         rxf_valid,
     input  logic         rxf_ready,
     output logic [511:0] rxf_data,
     output logic [3:0]   rxf_port,
     output logic [7:0]   rxf_seq,
     output logic         rxa_valid,
     output logic [3:0]   rxa_port,
     output logic [1:0]   rxa_kind,
     output logic [7:0]   rxa_seq,
     output logic         verdict_valid,  // this end owes the port this verdict
     output logic [3:0]   verdict_port,
     output logic [1:0]   verdict_kind,
     output logic [7:0]   verdict_seq,
     output logic         peer_valid,     // end of a received codeword of the port
     output logic [3:0]   peer_port,
     output logic         peer_corrected, // the fields below may be applied
     output logic         peer_data,      // the codeword held data flits
     output logic [1:0]   peer_kind,
     output logic [7:0]   peer_seq,
     output logic         peer_reply,
     output logic [4:0]   corrected_count, // events for the counters, clk_core
     output logic         uncorrectable_event,
     output logic         crc_fail_event,
     output logic         nak_event
   );

The verdict and peer outputs are single-cycle pulses, at most one of each a
cycle. A later verdict for a port replaces an earlier one that has not been
sent. ``peer_valid`` comes at the end of every codeword of the port that the
writer did not drop, with ``peer_kind`` 0 when the link word names nothing.
``peer_corrected`` is low for an uncorrectable codeword, whose fields must
not be applied. ``peer_kind`` 3 with ``peer_reply`` 0 is a restart request
and with 1 a reply. The transmit side decides when a port's numbers start
again, and the receive side sets the port's expected number to zero in the
cycle after ``numbers_reset`` is high for it. The pulse can fall in any
``clk_core`` cycle, also outside ``fec_phase``. A restart field in a received
link word changes no number on the receive side.

Transmit path
~~~~~~~~~~~~~

``tx_path`` numbers, keeps and sends the transmit flits, and runs replays,
null flits, retry timers and restarts. Its replay buffer is four 256x128
single-port SRAMs side by side.

.. code-block:: systemverilog

   module tx_path (
     input  logic         clk_core,
     input  logic         rst_n,
     input  logic         west_rst_n,      // core reset from a synchronizer at the west edge
     input  logic [15:0]  port_enable,
     input  logic [15:0]  retry_timeout,
     input  logic [15:0]  group_wait,
     input  logic         txi_valid,
     output logic         txi_ready,
     input  logic [511:0] txi_data,
     input  logic [3:0]   txi_port,
     output logic         txo_valid,
     input  logic         txo_ready,
     output logic [511:0] txo_data,
     output logic [3:0]   txo_port,
     output logic         txo_first,
     output logic [19:0]  txo_link,
     input  logic         verdict_valid,
     input  logic [3:0]   verdict_port,
     input  logic [1:0]   verdict_kind,
     input  logic [7:0]   verdict_seq,
     input  logic         peer_valid,
     input  logic [3:0]   peer_port,
     input  logic         peer_corrected,
     input  logic         peer_data,
     input  logic [1:0]   peer_kind,
     input  logic [7:0]   peer_seq,
     input  logic         peer_reply,
     output logic [15:0]  port_restarting,
     output logic [15:0]  numbers_reset,  // one cycle for each port whose numbers start again
     output logic         replay_event,
     output logic         ram_ce,         // replay SRAMs, one address for all four
     output logic         ram_we,
     output logic [7:0]   ram_addr,
     output logic [511:0] ram_wdata,
     input  logic [511:0] ram_rdata       // one cycle after ram_ce
   );

``numbers_reset`` is high for one cycle for each port whose transmit and
receive numbers start again. That happens when a running port that is not in
the answered state accepts a restart request, and when a restarting port
resumes on a reply.

The path is placed in three parts along the die, so that no transmit signal
crosses it in one cycle. The east part holds every control decision (windows,
timers, the port arbiter, the replay sequencer ``tx_replay``, the port state,
the launch and ``txi_ready``). Each launch leaves it as a record of port,
group start, link word, sequence number, replay-buffer address and kind (new,
replay or null), registered once at the east end and once in the transport
stage in mid-die. The transport stage also copies the arrival register in
every cycle, which holds a launched flit in the cycle after its launch.

The west part, ``tx_west``, owns the replay SRAM port and the ``txo_*``
registers, and it is the only part that reads ``txo_ready``. A new flit is
written into the replay buffer from the transport register in the cycle that
its record arrives. It goes straight to the output register if the queue is
empty and the output is free, else its record queues and the flit is read
back when the record reaches the head. Replay records always queue and are
read back, and null records need no read. Reads run one a cycle in record
order. A read that meets a write is dropped and sent again in the next cycle.
When the held output register cannot take a flit, the reads behind it are
cancelled and sent again from the head a cycle later, so that ``txo_ready``
reaches only the output register, the queue pointers and the credit.

The east part and the west queue each take the reset through one register
of their own, a cycle after ``txi_ready`` and ``txo_valid``, so that the core
reset tree has few loads at either end.

The east part counts free queue entries as credits and launches only while it
holds one. When a record leaves on ``txo_*``, the west part returns its
credit through a register at the west end and one in the transport stage.

.. code-block:: systemverilog

   module tx_west #(
     parameter int DEPTH = 5              // queue entries
   ) (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         record_valid,   // transport stage
     input  logic         record_null,
     input  logic         record_write,   // a new flit, written this cycle
     input  logic [3:0]   record_port,
     input  logic         record_first,
     input  logic [10:0]  record_link,    // link word bits 19 and 17:8
     input  logic [7:0]   record_seq,     // XORed into the CRC field
     input  logic [7:0]   record_addr,
     input  logic [511:0] record_data,    // valid with record_write only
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
     output logic         credit          // one cycle for each record sent
   );

The queue has five entries, as many as the cycles from a launch to the
return of its credit when the record goes straight out, so that a null flit
can be launched in every cycle. The west end rebuilds ``first_seq`` of the
link word from ``record_seq``, which a null record sets to its port's next
number, and the null bit from the record kind. ``ram_ce``, ``ram_we`` and
``ram_addr`` are driven through one multiplexer from the transport stage and
the west read registers, because the write must meet the transport register
in the one cycle that it holds the flit.

Registers, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_regs`` holds the register block in ``clk_cfg`` and sends each setting to
``clk_core`` by a toggle handshake. Counters count in ``clk_core`` and are
copied on a read request by the same handshake. ``clock_gen`` holds the root
test muxes, the divider, the four glitch-free channel muxes with the matched
delay, and the root gates with their sleep control. ``reset_ctrl`` holds the
reset synchronizers and the pool reset sequence of each channel. Clock gates,
clock muxes, the matched delay and synchronizers are kit cells behind the
wrappers ``clock_gate``, ``clock_mux``, ``delay_cell`` and ``sync_cell``. The
SRAMs are behind ``fragment_sram`` (``fakeregfile_128x64``) and
``replay_sram`` (``fakeram_256x128``).

One ``channel_sleep`` in ``clock_gen`` drives the enable of each channel's
root gate.

.. code-block:: systemverilog

   module channel_sleep #(parameter int IDLE_CYCLES = 1024) (
     input  logic clk_pcs,
     input  logic writer_rst_n,   // the channel's writer reset, in clk_pcs
     input  logic wake,           // a valid beat in the slot or a descriptor push, in clk_pcs
     input  logic clk_switched,   // the channel clock ahead of its root gate
     input  logic busy,           // desc_valid, free_valid, rd_en or corr_valid, in clk_fec
     output logic enable          // to the root gate, from a register of clk_switched
   );

``wake`` is taken as a request that is held until it has crossed, so a
pulse of one ``clk_pcs`` cycle is enough. ``enable`` falls after
``IDLE_CYCLES`` cycles of ``clk_switched`` with ``busy`` low and no request,
and rises on the fifth edge of ``clk_switched`` after a request at the
latest, always after an even number of gated edges. ``writer_rst_n`` reaches
the ``clk_switched`` registers through a two-flop synchronizer as their
synchronous reset, which opens the gate.
