Keila-FEC interface
===================

Keila-FEC is the receive FEC and the 64-byte flit link layer of one 200G port
slice. This page defines what you see at its ports and registers, fully enough
to build a model or a testbench from it. The internal structure is in
:doc:`specification`.

Data formats
------------

Symbols and codewords
~~~~~~~~~~~~~~~~~~~~~

A symbol is an element of GF(2^10) built on the primitive polynomial
x^10 + x^3 + 1, with the primitive element alpha = 0x002. A symbol's bit 0 is
the coefficient of alpha^0.

A codeword has 544 symbols, c(0) to c(543) in transmission order. Symbol c(i)
is the coefficient of x^(543-i), so c(0) is sent first. Symbols c(0) to c(513)
are the payload and c(514) to c(543) the parity. The code is systematic with
the generator g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^29), so the
syndromes S(j) = r(alpha^j), j = 0 to 29, of a codeword without errors are
zero. A codeword with up to 15 symbol errors is corrected.

A beat is five symbols of one port. Bits 10k+9 to 10k of a beat hold its
symbol k, and symbol 0 is the earliest. Codewords of one port are packed back
to back with no padding, so a codeword starts at symbol offset 0 to 4 of a
beat, and one beat can end one codeword and start the next.

Payload bits
~~~~~~~~~~~~

Payload bit n (n = 0 to 5139) is bit (n mod 10) of symbol c(n / 10). The
payload holds a 20-bit link word (bits 0 to 19) followed by ten 512-bit flits.
Bit b of flit f is payload bit 20 + 512 f + b.

.. list-table:: Link word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``first_seq``
     - sequence number of the codeword's first data flit
   * - 9:8
     - ``ack_kind``
     - 0 none, 1 ack, 2 nak, 3 restart
   * - 17:10
     - ``ack_seq``
     - the sequence number that the ack or nak names
   * - 18
     - ``null``
     - the codeword holds null flits only
   * - 19
     - ``reply``
     - with ``ack_kind`` 3, marks the answer to a restart request; else 0

Flits and their check
~~~~~~~~~~~~~~~~~~~~~

A flit is 512 bits. Bits 511 to 496 are its CRC field, written by the core that
sent it. The CRC-16 has the polynomial 0x1021 and the initial value 0xFFFF,
with no reflection and no final inversion. It runs over flit bits 0 to 495,
bit 0 first, in a shift register whose bit 15 is fed back. Bit 496 + k of the
field holds bit k of the register.

On the link, the block XORs the flit's sequence number into bits 503 to 496 of
the CRC field as it leaves on ``txo_data``, and the receiving block removes the
number that it expects for the flit before it checks the CRC. A flit that is
delivered under a wrong number therefore fails its check. The core sees the
field as it wrote it on both sides.

A null flit has bits 495 to 0 at zero and the CRC field at the inverse of the
CRC of those zeros (0xC9DB XOR 0xFFFF = 0x3624). It takes no sequence number,
has no number XORed in, and is never delivered or nakked. Null flits fill a
group only after its data flits. A codeword whose ``null`` bit is set carries
only a link word and ten null flits.

Sequence numbers are eight bits and are compared modulo 256. For a received
codeword with first number F and the expected number E, the difference
D = (F - E) mod 256 is equal for D = 0, above for D = 1 to 127, and below for
D = 128 to 255.

Ports
-----

Every input and output is sampled or launched on the rising edge of its clock.
Outputs are driven from registers. Bus fields that the table names are valid
only while the bus's valid is asserted.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.0625 GHz (941 ps)
   * - ``clk_pcs``
     - in
     - 1
     - PHY recovered clock, asynchronous; 941 ps in mode A, 1882 ps in mode B
   * - ``clk_cfg``
     - in
     - 1
     - register clock, 125 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     - shift clock, 100 MHz, used only with ``test_mode``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, asserted low asynchronously
   * - ``rst_pcs_n``
     - in
     - 1
     - PCS reset, asserted low asynchronously
   * - ``rst_cfg_n``
     - in
     - 1
     - register reset, asserted low asynchronously
   * - ``test_mode``
     - in
     - 1
     - scan test: every clock is taken from ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - chain inputs: bits 4c+3 to 4c for channel c, bits 19 to 16 for the top
   * - ``scan_out``
     - out
     - 20
     - chain outputs, numbered as ``scan_in``

.. list-table:: PCS receive bus (``clk_pcs``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``pcs_valid``
     - in
     - 1
     - the bus carries a beat in at least one slot
   * - ``pcs_data``
     - in
     - 200
     - slot s (bits 50s+49 to 50s) carries one beat of channel s
   * - ``pcs_tag``
     - in
     - 28
     - slot s tag in bits 7s+6 to 7s: bit 0 slot valid, bits 2:1 port, bit 3
       start of codeword, bits 6:4 symbol offset of the start

The global port number of a beat is 4 s + port. Every slot is idle (slot valid
low, or ``pcs_valid`` low) for at least one cycle in 4096. The bus has no flow
control: the block accepts every beat or drops the codeword it belongs to. A
codeword is dropped when the channel's fragment pool has no free row, when a
start arrives for a port whose open codeword has not reached 544 symbols, and
when a start follows the end of the port's codeword in the same beat after a
gap of unused symbols. Beats of a port before its first start after a reset or
a drop are discarded.

.. list-table:: Receive flits to the core (``clk_core``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rxf_valid``
     - out
     - 1
     - a flit is offered
   * - ``rxf_ready``
     - in
     - 1
     - the core takes the flit in this cycle
   * - ``rxf_data``
     - out
     - 512
     - the flit, CRC field as the sending core wrote it
   * - ``rxf_port``
     - out
     - 4
     - global port number
   * - ``rxf_seq``
     - out
     - 8
     - the flit's sequence number

A flit is transferred in a cycle with ``rxf_valid`` and ``rxf_ready`` both
high. Once offered, a flit and its fields stay unchanged until it is taken.
Flits of one port leave in sequence order without gaps or duplicates. The
order between ports is free.

.. list-table:: Receive verdicts (``clk_core``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rxa_valid``
     - out
     - 1
     - one verdict of a received codeword, for one cycle
   * - ``rxa_port``
     - out
     - 4
     - global port number
   * - ``rxa_kind``
     - out
     - 2
     - 1 ack, 2 nak
   * - ``rxa_seq``
     - out
     - 8
     - ack n: every flit up to n was delivered; nak n: flits below n were
       delivered and n is asked for again

Every received codeword that holds data flits, or was dropped, gives one
verdict, except one that a pool reset loses (see Resets). A null codeword
gives none, unless it is uncorrectable. The same verdict is carried back to
the peer in this port's next link word. Every verdict is kept when a channel
ends a codeword and then one dropped codeword of each of its ports in
consecutive cycles. Codewords that the PCS cuts short on every port of a
channel in quick succession can end more of them in a row, and verdicts
may then be lost.

.. list-table:: Transmit flits from the core (``clk_core``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``txi_valid``
     - in
     - 1
     - a flit is offered
   * - ``txi_ready``
     - out
     - 1
     - the flit is accepted in this cycle
   * - ``txi_data``
     - in
     - 512
     - the flit with its CRC field
   * - ``txi_port``
     - in
     - 4
     - global port number

``txi_ready`` is driven from a register and does not depend on ``txi_valid``
or ``txi_port`` in the same cycle. An accepted flit enters a one-flit input
register. If its port's window is full, the flit waits there, and
``txi_ready`` stays low, until an ack frees an entry of that port.
``txi_ready`` is also low in the cycle after each acceptance, while a replay
is in progress, while a flit waits for room in the output queue, while any
enabled port restarts, and while the core side is in reset. The input
therefore takes at most one flit every two cycles. Null flits share the
output with data flits, so the transmit rate that results is measured by the
testbench run ``tx_rate`` and stated in :doc:`specification`.

.. list-table:: Transmit flits to the PCS (``clk_core``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``txo_valid``
     - out
     - 1
     - a flit is offered
   * - ``txo_ready``
     - in
     - 1
     - the PCS takes the flit in this cycle
   * - ``txo_data``
     - out
     - 512
     - the flit, with its sequence number XORed into bits 503 to 496
   * - ``txo_port``
     - out
     - 4
     - global port number
   * - ``txo_first``
     - out
     - 1
     - first flit of a group of ten
   * - ``txo_link``
     - out
     - 20
     - link word of the group, valid with ``txo_first``

Once offered, a flit on ``txo_*`` and its fields stay unchanged until the PCS
takes it. Ten consecutive flits of one port on ``txo_*`` form one codeword, in
order, and the link word travels with the first. Groups of different ports may
interleave flit by flit. A new flit goes out on ``txo_*`` four cycles after it
was accepted on ``txi_*`` when nothing waits ahead of it, because it is
registered at the east edge and again in mid-die before it reaches the output
register at the west edge. Flits that cannot go out at once wait in a short
output queue. It fills only while ``txo_ready`` holds flits back or replayed
flits are read from the replay buffer, and a full queue stops the launch of
further flits.

.. list-table:: Register port (``clk_cfg``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``cfg_req``
     - in
     - 1
     - a request is pending
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - byte address, bits 1:0 zero
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - the request is done, for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``

The host holds ``cfg_req`` and the request fields until it sees ``cfg_ack``.
A request completes in the cycle with ``cfg_ack`` high. If ``cfg_req`` is
still high in the next cycle, that is a new request. ``cfg_ack`` comes at
least one cycle after the request starts. Reserved bits read as zero, and
every request completes within 16 cycles. A write to a read-only or unused
address and a read of an unused address are acknowledged, and such a read
returns zero.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4B46_0001
     - block identifier
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``rate_b``: 1 runs the channels on ``clk_half`` (mode B)
   * - 0x08
     - ``PORT_ENABLE``
     - RW
     - 0x0000_FFFF
     - bit p enables global port p. Flits and beats for a disabled port are
       not allowed.
   * - 0x0C
     - ``RETRY_TIMEOUT``
     - RW
     - 4096
     - bits 15:0, ``clk_core`` cycles from a port's oldest unacknowledged
       flit to its replay
   * - 0x10
     - ``GROUP_WAIT``
     - RW
     - 512
     - bits 15:0, ``clk_core`` cycles that a started group waits before it is
       closed with null flits
   * - 0x14
     - ``STATUS``
     - RO
     - bits 19:16 read 4, the others follow the state
     - bits 3:0 channel c runs on ``clk_half``; bit 4 rate switch in
       progress, which can read 1 in test mode; bit 8 core side out of reset;
       bit 9 every pool takes PCS beats; bits 19:16 contexts per channel (the
       build's value)
   * - 0x20
     - ``CORRECTED``
     - RO
     - 0
     - symbol errors corrected, parity symbols included, all channels
   * - 0x24
     - ``UNCORRECTABLE``
     - RO
     - 0
     - codewords found uncorrectable
   * - 0x28
     - ``DROPPED``
     - RO
     - 0
     - codewords dropped before decoding
   * - 0x2C
     - ``CRC_FAIL``
     - RO
     - 0
     - received data flits numbered E or above that failed their check,
       including those after a failed flit of the same codeword. Flits below
       E and the flits of a codeword above E are not checked.
   * - 0x30
     - ``NAK_SENT``
     - RO
     - 0
     - naks given on ``rxa_*``
   * - 0x34
     - ``REPLAYS``
     - RO
     - 0
     - replays started, by nak or time-out; a nak that moves a running
       replay starts none

Counters are 32 bits, wrap, and are cleared by ``rst_core_n``. A read returns
a value taken during the request. ``STATUS`` bits 8 and 9 follow their resets
two ``clk_cfg`` cycles late, so a read in the first cycles of a reset can
still show 1.

``CONTROL.rate_b`` acts at once, under traffic. Each channel's clock mux stops
its clock low, waits, and then starts the other clock, so no ``clk_fec``
phase is shorter than half a ``clk_core`` period. ``STATUS`` bits 3:0 show the
result. The PHY must order its own rate change against the switch so that the
fragment pool never fills: lower ``clk_pcs`` to 531.25 MHz before you set
``rate_b``, and raise it only after ``STATUS`` bits 3:0 read zero.

A channel stops its internal clock (``clk_fec``) after 1,024 of its cycles
with no codeword in progress, and starts it again when a valid beat arrives
in its PCS slot. A pool reset also starts it. You see no change at the
ports: beats are accepted at once, the first codeword after a pause between
codewords has the same latency as under steady traffic, and ``STATUS`` and
the counters read as before. In scan test the clock always runs.

``PORT_ENABLE`` takes effect at the next release of ``rst_core_n``, because it
repartitions the replay buffer. ``RETRY_TIMEOUT`` and ``GROUP_WAIT`` take
effect within 16 ``clk_core`` cycles of the write's acknowledge. ``GROUP_WAIT``
must be below ``RETRY_TIMEOUT``, and ``RETRY_TIMEOUT`` must exceed the ack
round trip (see :doc:`specification`).

Link behaviour
--------------

Receive
~~~~~~~

Each channel corrects its codewords in the order in which their last symbols
arrived. The link word of a codeword is read before its first flit, and the
port's expected number E decides what is delivered:

- ``first_seq`` equal to E: flits are delivered in order while their checks
  pass.
- ``first_seq`` below E, an overlapping replay: flits numbered below E are
  skipped and the rest are taken as above.
- ``first_seq`` above E: the codeword is dropped and nak E is given.

The first data flit that fails its check, and every later flit of the
codeword, is dropped, and nak n names the first flit not delivered. An
uncorrectable codeword is handled in the same way from the first flit not yet
delivered when this is known. A codeword whose flits were all delivered or
skipped gives ack E - 1 (the last delivered number). A dropped codeword gives
nak E.

The ack and nak fields of a received link word are applied to this end's
transmit side only at the end of the codeword, and only if the codeword was
corrected. A flit that the core does not take because the channel's flit
buffer is still full is dropped and nakked as a failed flit. Correction never
waits for ``rxf_ready``, so link words keep being read under backpressure.

Transmit
~~~~~~~~

Each accepted flit gets its port's next sequence number and is kept in the
replay buffer until an ack covers it. The 256 entries are shared equally by
the enabled ports, rounded to 1, 2, 4, 8 or 16 shares, and one port holds at
most 255. Ack n frees every entry up to n. Nak n frees every entry below n and
replays the port from n. When a port's oldest entry has waited longer than
``RETRY_TIMEOUT``, the port replays from its oldest entry.

A replay first closes the port's open group with null flits and then starts a
new group whose link word names the first replayed flit. A group that has
waited ``GROUP_WAIT`` cycles since its first flit is closed with null flits. A
verdict that a port owes travels in the link word of its next group. If the
port has numbered no new flit for 17 to 24 cycles and no group is open, it
sends a null codeword that carries the verdict.

Restart
~~~~~~~

After ``rst_core_n`` each enabled port restarts. It sends null codewords with
``ack_kind`` 3 and ``reply`` 0 every ``GROUP_WAIT`` cycles, accepts no
``txi_*`` flit for the port, and delivers no received flit. Because requests
repeat while answers are in flight, the handshake follows these rules, which
the protocol models fixed (see :doc:`link_protocol`):

- A running port that receives a request resets the port's transmit and
  receive numbers, frees its replay entries, answers with ``ack_kind`` 3 and
  ``reply`` 1, and enters the answered state. In that state it answers every
  further request without resetting again, repeats its reply every
  ``GROUP_WAIT`` cycles and sends no data flit. The state ends when the port
  receives a data codeword, or a corrected codeword that is not a restart.
- A restarting port that receives a request answers it and keeps restarting.
  It resumes only on a reply, and it ignores every request and reply for
  ``RETRY_TIMEOUT`` cycles after its reset ends.
- A port resumes owing ack 255, so that the peer leaves its answered state
  even when no data flows towards it.
- A running port that receives a reply keeps its numbers and, unless it
  already owes a verdict, owes ack E - 1.
- A port that owes a reply sends it before any data flit.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - ports while asserted
   * - ``rst_cfg_n``
     - the register block; settings go back to their reset values and are
       sent again to the other domains when it ends
     - ``cfg_ack`` low
   * - ``rst_core_n``
     - the transmit side, the receive side and counters, and every channel's
       fragment pool; each port then restarts
     - ``txi_ready``, ``txo_valid``, ``rxf_valid`` and ``rxa_valid`` low;
       PCS beats dropped
   * - ``rst_pcs_n``
     - every channel's PCS writer and fragment pool
     - PCS beats dropped

A reset is asserted asynchronously and released through a synchronizer in each
domain, so the ports come out of reset within eight cycles of their clock
after the release. The PCS beats are taken again at most 170 ``clk_pcs``
cycles after the release, and by the time ``STATUS`` bit 9 reads 1. A codeword
that is in a pool when its reset is asserted, or that starts before the pool
takes beats again, is lost. It gives a nak at its first flit not delivered or
no verdict, it is not counted in ``DROPPED``, and the peer's retry time-out
recovers it. The channel's ``clk_fec`` side leaves reset only after the PCS
writer has been clocked in reset, so a stopped ``clk_pcs`` holds the whole
pool in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a replay against new flits on ``txi_*``
     - the replay goes first, and ``txi_ready`` is low until its last flit is
       launched
   * - a new flit written into the replay buffer against a read of a queued
       flit
     - the write goes first, and the read is repeated in the next cycle
   * - a nak for a port during that port's replay
     - the replay goes on from the nak's number at once, before or after the
       flit that it would launch next
   * - an ack during a replay
     - entries are freed at once; the replay skips entries that the ack freed
   * - a retry time-out during any replay
     - it waits until the running replay ends
   * - two ports' codewords ending together in one channel
     - corrected in the order their last symbols arrived; for the same cycle,
       the lower port first
   * - flits of several channels ready together
     - ``rxf_*`` takes them round robin by channel
   * - a register write while traffic runs
     - ``rate_b``, ``RETRY_TIMEOUT`` and ``GROUP_WAIT`` act under traffic;
       ``PORT_ENABLE`` waits for the next core reset
   * - a register read of a counter while it counts
     - returns a value between the ones before and after the request
   * - an ack and a nak of one port in one cycle
     - cannot happen: one codeword gives one verdict
