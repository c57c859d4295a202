Keila-FEC verification
======================

The top-level testbench ``keila_fec_tb`` (``tb/keila_fec_tb.sv``) checks
``keila_fec`` at its ports against the Keila-FEC interface page and nothing
else. It places the design once as ``dut``, never looks inside it, and writes
no files. A peer model stands at the far end of the link. It encodes
RS(544,514) codewords of its own, sends them on the PCS bus, takes the flits
on ``txo_*`` as a receiving block would, and answers with acks and naks in
its own link words. Scoreboards check every flit, verdict and register read.

Building and running
--------------------

The bench is built once with Verilator (``--binary --timing``) from the RTL
file list plus ``tb/keila_fec_tb.sv``, and run once for each run below from
the repository root. The sign-off harness appends ``+period_ns=0.941``, which
sets the ``clk_core`` period. The bench sets its own time unit (1 ps, with a
precision of 1 fs), so give the build a default time scale for the RTL (for
example ``--timescale 1ns/1ps``) or let warnings pass.

.. code-block:: sh

   ./obj/Vkeila_fec_tb +test=workload +period_ns=0.941

The same file runs in the project's four-state simulator with
``--top keila_fec_tb`` and ``+test=NAME``. A run passes when its last line is
``BENCH PASS``. Any error prints ``ERROR`` with the time and the port, and the
run ends with ``BENCH FAIL`` and a fatal error. A directed case that could not
be set up, such as codewords that were meant to be back to back but were not,
also counts as an error. Twenty errors stop a run
early, and a watchdog stops a run that is still going after 150 us.

Stimulus
--------

The clocks are set as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - period
   * - ``clk_core``
     - ``+period_ns`` (941 ps)
   * - ``clk_pcs``
     - 941 ps in mode A, 1882 ps in mode B, offset by a random -100 to
       +100 ppm and started at a random phase
   * - ``clk_cfg``
     - 8 ns, random phase
   * - ``scan_clk``
     - 10 ns in the ``registers`` run, held low in the others

``test_mode``, ``scan_en`` and ``scan_in`` stay at zero. Inputs are driven a
quarter period after the rising edge of their clock and outputs are sampled at
the edge. Every ``clk_core`` output is also compared at one eighth and seven
eighths of the cycle, which catches an output that follows an input.

The peer keeps one codeword stream for each port. Each slot carries the beats
of its four ports, packed back to back, so starts fall at every symbol offset.
In the full-rate runs the four ports share a slot in strict turn and end their
codewords within four cycles of each other. Every slot is idle in one cycle
of 4096. Data flits carry random bits and a correct CRC, and the peer XORs
each flit's number into CRC bits 7:0. The peer holds at most 120 flits
without an ack, replays on a nak, and replays from its oldest flit when no ack
has come for 6 us. To make the PCS writer drop a codeword, the peer can stop
a codeword early and start the port's next one in the same beat.

Restart model
~~~~~~~~~~~~~

The peer follows the restart rules of *Keila-FEC interface*, section Restart,
at its own end of every port. A running peer that receives a request forgets
its numbers, answers with a reply, and enters the answered state. There it
answers every further request without forgetting again, repeats its reply
every ``GROUP_WAIT`` cycles, and sends no data flit, only owed verdicts in
null codewords. The first codeword from the DUT that is not a restart ends
the state, and data then flows at once.

The ``restart`` run also resets the peer's end of a port. The peer then forgets
its numbers, sends a request every ``GROUP_WAIT`` cycles, ignores requests and
replies for a quiet time that the run chooses, and resumes on the first reply
after it, owing ack 255. A running peer that receives a reply keeps its
numbers and owes ack E - 1 unless it owes a verdict already. To build the
counterexamples of *Link protocol*, a run can also make the peer send a reply
that nothing asked for, lose the port's requests for a while, or hold the
port's replies and apply one later, as a slow link would.

Checks
------

.. list-table::
   :header-rows: 1

   * - interface
     - what is checked
   * - ``rxf_*``
     - every flit, per port, in order, with the peer's data and number, no
       gaps or duplicates, fields held until taken, none for a port that
       restarts
   * - ``rxa_*``
     - kind 1 or 2, an enabled port, numbers that never go back and never pass
       the flits sent, one verdict for each codeword that holds data or was
       uncorrectable, and at the end a last verdict that matches the
       deliveries
   * - ``txo_*``
     - groups of ten flits per port, data flits before null flits, the link
       word fields, every data flit against the flit the core gave and the
       number in its CRC field, replayed flits against their first copy, every
       carried verdict against one given on ``rxa_*`` or against the ack
       E - 1 owed on a resume or a reply, a verdict within ``GROUP_WAIT``
       plus 1000 cycles after a reply reaches a running port, no group open
       longer than ``GROUP_WAIT`` plus 200 cycles, and only a replay or a
       restart after a group that null flits closed more than 40 cycles
       before ``GROUP_WAIT`` (unless the peer has lately sent a nak or lost
       an ack, which can start a replay that finds nothing to resend)
   * - ``txi_*``
     - flits taken per port never exceed the port's share of the replay
       buffer plus the input register, counted against the acks the peer has
       sent
   * - restart
     - requests only from a port between its core reset and its resume;
       replies only after a request of the peer and never within
       ``RETRY_TIMEOUT`` cycles of the reset; the resume no earlier than
       ``RETRY_TIMEOUT`` cycles after the release, after a reply that ended
       at most 1500 cycles before the quiet time ran out, with ack 255 in the
       first link word; no data flit from a port that answered until the peer
       has sent a codeword other than a restart since its request; replies
       repeated at most ``GROUP_WAIT`` plus 300 cycles apart in the answered
       state; no verdict and no delivered flit while a port restarts; at most
       one flit taken on ``txi_*`` for restarting ports
   * - ``cfg_*``
     - acknowledge between 1 and 16 cycles after the request, for one cycle,
       never without a request and never in reset; reset values; unused
       addresses read zero
   * - counters
     - ``NAK_SENT`` equals the naks on ``rxa_*``; the others lie between the
       counts that the peer is sure of and the counts that it could have
       caused

A counter range is wide where the interface leaves the count open. Codewords
sent around a reset may or may not be counted, and ``CRC_FAIL`` counts every
data flit whose check fails, so an uncorrectable codeword can add up to ten.
``REPLAYS`` lies between the replays seen on ``txo_*`` and that number plus
the naks that the peer sent.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - what must hold
   * - ``workload``
     - mode A, sixteen ports at full rate, 0 to 15 symbol errors in every
       codeword, transmit traffic on every port
     - every check; prints ``FIGURE rx_gbps``, the flit bits delivered over
       a whole number of codeword periods after a 3 us warm-up
   * - ``latency``
     - four interleaved ports of channel 0, codeword ends 218 cycles apart,
       first in mode A and then in mode B, with ``clk_pcs`` 300 ppm fast so
       that the phase sweeps
     - the worst ``clk_fec`` cycles from the edge that samples a codeword's
       last symbol to the launch of its first flit on ``rxf_*`` are equal in
       both modes; prints ``FIGURE fec_latency_cycles``
   * - ``mode_b``
     - mode B, sixteen ports at full rate, 0 to 15 errors and 2% of
       codewords uncorrectable
     - every check
   * - ``rate_switch``
     - traffic both ways while the channels go to mode B and back, with
       ``clk_pcs`` lowered before ``rate_b`` is set and raised after
       ``STATUS`` bits 3:0 read zero; then ``rate_b`` set for 2 us with
       ``clk_pcs`` left at the mode A rate, so that the pools fill
     - no codeword lost and no nak across the switches; in the overload,
       no codeword is found uncorrectable and every flit is delivered once
   * - ``errors``
     - single codewords on ports 0 and 13: exactly 15 errors in payload and
       parity, at the edges and in parity alone, 16 and 30 errors, a failed
       check in flits 0, 2, 4 and 9, ``first_seq`` one and three below and
       five above, and an overlapping replay; a data codeword on port 5
       stopped one symbol short and a restart request on port 9 stopped
       after 200 symbols, each followed at once by the port's next start
     - each verdict and delivery count; counters exact after each port; a
       stopped codeword gives nak E, counts in ``DROPPED``, and is recovered
       by a replay; the only other nak is for a data codeword that starts
       above E, and the dropped request is never answered
   * - ``replay``
     - two ports enabled, ``RETRY_TIMEOUT`` 1500 and ``GROUP_WAIT`` 300;
       the peer loses groups and its acks, loses a group during the replay,
       and acks a slow port late
     - a nak reaches a running replay, a replay starts while a group is
       open, every flit arrives once
   * - ``oneway``
     - receive traffic only, then transmit traffic only
     - verdicts come back in null codewords, the peer never waits on its
       window or its timer, no replay, ``txi_ready`` never low for half of
       ``RETRY_TIMEOUT``
   * - ``tx_rate``
     - transmit flits offered in every cycle with 16 and then 4 enabled ports,
       the peer loaded both ways
     - each port takes exactly its share plus one flit while its acks are held
       back; prints ``FIGURE tx_rate_16_ports_pct`` and
       ``FIGURE tx_rate_4_ports_pct``
   * - ``backpressure``
     - ``rxf_ready`` low for 3 us, then low 70% of the time
     - naks and verdicts continue, transmit flits keep being taken, no
       codeword dropped, all flits delivered once
   * - ``resets``
     - ``rst_pcs_n``, ``rst_cfg_n`` and ``rst_core_n`` alone under traffic,
       each with an access in the first cycle after it ends, and a core reset
       released while ``clk_pcs`` is stopped
     - ``STATUS`` bits 8 and 9 follow the resets, settings return to their
       reset values, the peer keeps its numbers until it sees the restart,
       and traffic resumes with every flit accounted for; after the PCS
       reset the counters are read before the core reset clears them, and
       ``CRC_FAIL`` has counted no lost codeword
   * - ``restart``
     - every port's first group lost at the peer, with ``RETRY_TIMEOUT``
       1500; a reply to port 7 while it owes a nak for a failed check and
       its group of three flits waits, with ``GROUP_WAIT`` 1500; the
       counterexamples of *Link protocol*, each on its own port with
       traffic before and after: a late reply to running port 2; the peer of
       port 5 reset, ignoring replies for 3 ``GROUP_WAIT`` plus 200 cycles
       while the core offers flits; 60 flits back to back on ports 0 and 13;
       three flits on port 6 and then nak of the second, with ``GROUP_WAIT``
       3000; a reply sent to port 10 just after a second core reset while
       the peer loses its requests for ``RETRY_TIMEOUT`` plus 2
       ``GROUP_WAIT`` cycles; a core reset right after port 12 answered the
       peer, one more request from the peer, and the old reply applied late;
       both ends of port 14 reset together, the peer holding replies until
       one of its requests follows the port's resume
     - every port replays its own flits within three ``RETRY_TIMEOUT``;
       port 7 closes its group no earlier than ``GROUP_WAIT`` and then
       carries the nak, not ack E - 1; port 2 acks E - 1 and keeps its
       numbers; port 5 holds its data,
       answers at least two requests and restarts at 0; six acks and no nak
       for six codewords that follow each other without a gap; the open group
       ends with 3 data and 7 null flits well before ``GROUP_WAIT``, and the
       next group starts at the nakked flit with 2 data flits; no resume on
       the stale reply or request; port 14 answers while it restarts and
       holds its data after its resume; then every check, with traffic on
       all ports to end
   * - ``registers``
     - every register, read-only and unused addresses, a rate switch, and
       counters read while they count
     - reset values, read-back, counters within their ranges

Each run drains its traffic at the end: it stops new flits and waits until
every flit has been delivered and acknowledged in both directions. It then
reads the counters and ``STATUS``.

Known limits
------------

A data flit whose bits 495 to 0 are zero and whose number is zero would look
like a null flit on the link, so the bench never sends one. A beat's tag can
mark only one start, so the bench stops a codeword early only after at least
five of its symbols.

When the pools overflow in the ``rate_switch`` run, the bench cannot tell
which codewords the pools drop, so that run does not count verdicts
exactly. The design gives one verdict for every dropped codeword there
(review P9 in :doc:`design_review`).

The interface lets a restarting port accept no ``txi_*`` flit, but
``txi_ready`` cannot depend on ``txi_port``. The bench therefore allows one
flit for a restarting port to be taken into the input register, where it
waits until the port resumes. The peer sees a codeword only when its last
symbol has left the PCS bus, so the answered-state check counts a codeword of
the peer as soon as it has been sent, which is the earliest time that the
port can have decoded it. Outputs are
checked from the second ``clk_core`` edge of a core reset onwards, because
registers take the synchronous reset at the first edge.

The ``latency`` run compares the worst count of the two modes exactly, but
the bus's idle cycle falls on other codewords in the two modes. A codeword
whose last row waits behind another port's row can therefore raise one
mode's worst count alone. With seed 3, mode B reads 75 ``clk_fec`` cycles
against 73 in mode A for that reason, on the RTL and the netlists alike.
Seeds 1 and 2 read 73 in both modes. The specification (Latency and
throughput, Measuring the latency) states how the modes are to be
compared, and the difference is listed in :doc:`design_review` as P5.

The sign-off command also runs the bench on the top's synthesized and final
netlists from all ones and from three random starts. Its simulator seed
sets both the start state and the bench's own random choices, such as the
phase of ``clk_pcs`` and the data. The misses from seed 3 follow the
bench's choices, not the start state: the RTL gives the same output line
for line from zero, one and random starts (run start-compare-1). From seed
3 the ``replay`` run gives no replay that begins while a group is open,
because port 1's retry timer expires just after a full group has closed
(review P14), and ``latency`` reads 73 cycles in mode A against 75 in mode
B (review P5). On the RTL of run top-route-1, ``resets`` from seed 3 found
port 6 without a verdict for 1,513 cycles after a reply, because its check
allows less time than the interface does (review P13). The bench's runs are
unchanged, so these stay listed until its stimulus and bound are changed.

Five mutants of the sign-off command's draw survive the bench (run
fec-gatesim-2), within its bars of 26 of 30 and 14 of 20. Three of them
cannot change an output:

- A lost reset of channel 3's row read enable changes ``rd_en`` only at the
  first ``clk_fec`` edge of a reset, where it repeats the readers' last
  request. Both readers clear their read pipelines at that edge, so the data
  of that read is never taken, and every later capture takes the data of its
  own read.
- A stuck ``push`` condition in channel 3's syndrome reader writes the
  descriptor input into the window slot just past the valid entries in
  every cycle. A real push writes the same slot with the same data, and no
  logic uses the data of a slot that is not valid.
- A stuck ``select_n`` in the test bypass of the core reset synchronizer
  leaves the output unchanged while ``test_mode`` is low. With ``test_mode``
  high it differs only while ``rst_core_n`` is low and the second stage
  holds a one, which the asynchronous clear of that stage does not allow.

The other two are not reached by any run yet:

- A stuck ``end_drop`` term in channel 2's sequence checker adds a dropped
  codeword's error count to ``CORRECTED`` when its drop beat carries no
  failure. From the RTL, a drop beat is evaluated with the parity count
  left by the previous codeword and, when the drop needs no key, with the
  previous key. It can then show as corrected with a count above zero right
  after a codeword whose errors were all in its parity, when the dropped
  codeword starts on a beat boundary and is cut before its first row
  closes. The bench does not build that sequence, and no run has confirmed
  the reading yet.
- A lost reset of the second stage of channel 0's pool acknowledge lets the
  writer and the ``clk_fec`` side run one ``clk_pcs`` cycle into a pool
  reset. The bench accepts a codeword that a reset cuts as either delivered
  or replayed, so it cannot see the extra cycle.

The top's whole run top-signoff-4 drew its own mutants and passed its bars
with eight survivors. Five are those above or their copies in other
channels (survivors 9, 22, 24, 105 and 108 of that draw). Three are new,
and the bench has no test that kills them yet; each is listed here as a
weakness and needs a better test:

- Survivor 27 holds channel 1's ``free_push`` term of ``channel_busy`` at
  one, so channel 1's clock never falls asleep. Only power changes; the
  bench checks no channel's sleep.
- Survivor 90 inverts the eight-cycle tick of the transmit quiet timer, so
  a port counts as quiet about three cycles after its last new flit in
  place of about 24, and an owed ack or nak leaves earlier in a link-only
  codeword. The bench checks the verdicts and their order, not how long a
  port waits before such a codeword.
- Survivor 104 holds ``asleep && !odd_gated`` at one in channel 3's sleep
  control, so the channel clock may wake after an odd number of gated
  edges, and the partition's alternating read phase could wake one edge
  off. No run puts channel 3 to sleep and wakes it with work that would
  show the shifted phase.

When channel 2's writer drops a port 9 codeword while port 10 of the same
channel is busy, port 10 lost one verdict in the verdict queue, which now
holds four verdicts a channel. The bench does not hold that case yet; it is
listed in :doc:`design_review` as P8.

The twelve runs take about 54 s together in the sign-off command's bench
check, above the 40 s that it aims at, so its gate-level simulation and
mutation checks run longer than they could.
