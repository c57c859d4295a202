Link protocol
=============

The replay protocol numbers every data flit of a port, keeps it in the replay
buffer until the peer acknowledges it, and replays it after a nak or a retry
time-out. Its ports, fields and basic rules are defined in *Keila-FEC
interface*, section Link behaviour. This page gives the rules that two models
of the protocol fixed where that section leaves a choice or is not safe, the
counterexamples behind them, and how you run the models.

Normal operation
----------------

A port sends its data flits in groups of ten, one group per codeword. The link
word of a group names its first data flit, and the data flits of a group carry
consecutive numbers. Null flits close a group that has waited ``GROUP_WAIT``
cycles. The receiver answers every codeword that holds data with one verdict,
ack E - 1 when everything was delivered or skipped and nak E otherwise, and
sends it back in its next link word or, without data, in a null codeword.

Rules fixed by the models
-------------------------

Transmit side
~~~~~~~~~~~~~

- A group holds consecutive numbers only. When the next flit to send does not
  follow the open group's last number, the group is closed with null flits
  first. This happens when a replay starts, when a nak rewinds a running
  replay, and when an ack frees entries that a running replay has not sent
  yet.
- A nak n during a replay continues the replay from n, whether n lies before
  or after the flit that the replay would send next.
- Ack n frees entries only when n lies between the oldest entry and the last
  sent number. Ack of the number just below the oldest entry is a repeat and
  changes nothing. Nak n acts only when n lies between the oldest entry and
  the next number. The models show that no other value reaches the transmit
  side, so the hardware can ignore it.
- The retry timer starts again when the oldest entry changes. It stands
  still while the port's replay waits or runs, and starts again when the
  replay ends. The protocol models treat the time-out as a free event, so
  this choice comes from the reference model only.

Receive side
~~~~~~~~~~~~

- The decision on a link word must see every update of the expected number
  by the port's previous codeword. Take it together with the check of the
  codeword's first data flit. Flit 0 ends in group 10, at least eleven
  cycles after the previous codeword's last group, so this holds as long as
  the last update of a codeword comes less than eleven cycles after its last
  flit's check.
- An uncorrectable codeword always gives a nak, at the first flit not
  delivered, and its peer fields are not applied.
- A restarting port gives no verdict.

Restart handshake
~~~~~~~~~~~~~~~~~

Requests repeat every ``GROUP_WAIT`` cycles, so answers to old requests can
still be on the link when a port resumes or is reset again. The handshake
therefore needs these rules in addition to *Keila-FEC interface*, section
Restart:

- A running port that receives a request resets its numbers, answers, and
  enters the answered state. In that state it repeats its reply every
  ``GROUP_WAIT`` cycles and sends no data flit. The state ends when the port
  receives a data codeword, even an uncorrectable one, or a corrected
  codeword that is not a restart. A repeated request is answered again and
  changes no number.
- A restarting port that receives a request answers it and also enters the
  answered state, but it keeps restarting.
- A restarting port resumes only on a reply, and it ignores every request and
  reply for ``RETRY_TIMEOUT`` cycles after its reset. ``RETRY_TIMEOUT``
  exceeds the round trip, so every answer to a request from before the reset
  has arrived by then.
- A port resumes with an owed ack 255 (E - 1 with E = 0), so the peer leaves
  the answered state even when no data flows towards it.
- A running port that receives a reply keeps its numbers and, unless it
  already owes a verdict, owes ack E - 1.
- A port that owes a reply sends it before any data flit.

These rules change the sentence of *Keila-FEC interface*, section Restart,
that lets a restarting port resume on either kind.

Counterexamples
---------------

Each case below was found by the replay link model or the sequence checker
model, or shown by a broken copy of them, and each is a test case for the
testbench. A and B are the two ends of
one port.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - failure without the rule
   * - duplicate reply
     - A is reset and sends two requests. B answers both. A resumes on the
       first reply and then receives the second.
     - A receives a restart reply while it is not restarting, which the
       interface does not cover.
   * - repeated request after data
     - B is reset and sends two requests. A answers the first and sends
       data 0 and 1. B resumes on the reply and delivers flit 0. A then
       receives the second request.
     - A resets its numbers again after it has sent data under them, so B's
       nak 1 falls outside A's window. The answered state, in which A sends
       no data before B's first codeword, removes the case.
   * - stale reply after a second reset
     - A resumes, sends data, and is reset again before B's repeated reply
       arrives. A takes the old reply as the answer.
     - A resumes without B having reset, and B's nak 1 falls outside A's
       window.
   * - stale request to a restarting port
     - B answers A's request and is then reset. A's next repeated request,
       sent after B's reset, reaches B while it restarts.
     - B resumes on it while A has already resumed and reset its numbers
       again, and the ends disagree on the numbers.
   * - mutual restart
     - Both ends restart. A answers B's request while restarting and then
       resumes on B's reply. B's next repeated request reaches A.
     - A resets its numbers again after sending data, and B's nak falls
       outside A's window.
   * - back-to-back codewords of one port
     - Codeword k of a port delivers its last flit, and codeword k + 1 of
       the same port starts in the next cycle.
     - The link decision of k + 1 reads the expected number before k has
       written it, so it naks a flit that was delivered.
   * - replay inside an open group
     - Three flits are sent and the group is still open. Nak 1 arrives.
     - Without closing the group, flit 1 would follow flit 2 in the same
       group, under the wrong number.

Models
------

Replay link model
~~~~~~~~~~~~~~~~~

The model has two ends of one port. Data flows from end 0 to end 1, and end 1
answers in null codewords. Sequence numbers run modulo 8 with a window of 3,
and a codeword holds two flits. Either end can be reset. The channel can lose
a codeword, drop it, make it uncorrectable from any flit, or fail one flit's
check. Every timer (group wait, retry time-out, request and reply repeat) is
a free event.

It checks that end 1 delivers the data of end 0's core in order without gaps
or duplicates, except across a reset, that an entry is freed only after it
was delivered, that no ack or nak falls outside the window, and that from
every state the link can drain: all data sent, all entries freed, and neither
end restarting.

The ``RETRY_TIMEOUT`` guard after a reset is modelled by a tag that links a
reply to its request and a mark on codewords that were on the link at the
reset. Neither exists in hardware.

It leaves out timing, the cycle-level receive pipeline, other ports, the
window shares, data from end 1, and the full 256-number space.

Sequence checker model
~~~~~~~~~~~~~~~~~~~~~~

The model has one channel with two ports. It handles the codeword stream group
by group, with idle cycles anywhere. Codewords can be back-to-back. The link
word comes in group 0, flit f ends in group 2 + f, and the last group brings
the uncorrectable flag. A flit check and the codeword's verdict come two
cycles after their group. Each decision reads the expected-number table as it
was at the start of the cycle. A reference applies the receive rules to each
whole codeword at once, in arrival order, and every delivery and verdict must
match it.

It leaves out the restart state of the port, core backpressure, dropped
codewords, the verdict output, and the real codeword length.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``link_reset``
     - 3 data flits, 1 reset
     - 1,569,277
     - 57 s
   * - ``link_loss``
     - 4 data flits, no reset
     - 304,142
     - 10 s
   * - ``link_reset2``
     - 2 data flits, 2 resets
     - 2,305,870
     - 73 s
   * - ``seq_checker``
     - 2 ports, 2 flits a codeword
     - 989,312
     - 22 s

Times include the liveness check, where a run has one, and exclude the build
of each verifier, which takes about a minute, and were measured with four
threads. With 5 data flits and 1 reset the run did not finish within 5 minutes
(more than 7 million states), so that size is not used.

Reference model
---------------

The Python package ``keila_model`` in the ``model`` folder implements
*Keila-FEC interface* and the rules above with the standard library and
NumPy. Put ``model`` on ``PYTHONPATH`` and import the modules that you need,
for example ``from keila_model import rs``.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``gf``
     - GF(2^10) tables, multiply, inverse, polynomial evaluation
   * - ``rs``
     - encoder, syndromes, Berlekamp-Massey, evaluator, Chien search, Forney
       values and the decoder with its failure rule
   * - ``flits``
     - CRC-16, null flit, sequence number in the CRC field
   * - ``link``
     - link word, payload bits, codeword contents, modulo compare
   * - ``pcs``
     - beats at any start offset, slot tags, bus words, the writer's framing
   * - ``replay``
     - window shares, the receive rules, the transmit side of a port, and
       both sides of one end

Note that ``rs.decode`` returns Lambda and Omega scaled so that Lambda(0) is
1. The key solver's outputs carry a common factor, so compare them after you
divide by Lambda(0). When L exceeds 15 the decoder reports a failure and
corrects nothing. Over 300 codewords with 16 random symbol errors, none was
miscorrected.

Running the models
------------------

``make model`` runs the Python tests of the reference model and all four
model runs, and fails on any error. ``make model-mutants`` breaks each check
once, in the Python model and in both protocol models, and fails if a broken
copy passes. Neither target runs in CI.
