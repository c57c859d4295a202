Keila-FEC specification
=======================

Keila-FEC is the receive FEC and the 64-byte flit link layer of one 200G port
slice of a 51.2 Tb/s accelerator switch. The PCS hands it RS(544,514)
codewords over GF(2^10) for up to 16 narrow ports. Four channel decoders
correct them, the top cuts each payload into ten flits, checks each flit and
delivers the good ones to the switch core, and returns ack or nak. In the
other direction, flits from the core are numbered, kept in a replay buffer
and sent to the PCS, and are sent again on a nak or a retry time-out. The
whole block is one ASAP7 layout at 1.0625 GHz (941 ps).

The ports, formats, registers and link rules are in :doc:`interface`, the
unit port lists in :doc:`units`, and the link protocol's model results in
:doc:`link_protocol`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``keila_fec``
     - 1
     - clocks, resets, registers, 4 PCS writers, 8 crossing FIFOs, 16
       fragment SRAMs, receive path, transmit path, 4 replay SRAMs
   * - channel partition
     - ``fec_channel``
     - ``u_chan0`` to ``u_chan3``
     - one decoder: syndrome reader, syndrome unit, key solver, correction
       reader, Chien search and Forney, row control

The partition is hardened once and placed four times. It contains no SRAM,
and every clock, reset and crossing circuit is in the top. The number of
contexts per channel (``CONTEXTS``, 2 to 4) is a parameter of the RTL. It is
4, the planned value, because the 16-port workload needs four ports a
channel. The first synthesis (run fec-synth-1) gave 66,929 cells for the
partition, within the 81,000 that its planned 54,000 allows, and two
contexts would have saved only about a tenth of them.

Data flow
---------

Receive
~~~~~~~

Slot s of the PCS bus always carries channel s. The whole bus is registered
once at the west edge beside its pins, because channel 3's writer stands most
of the die's width away. The channel's ``pcs_writer`` (``clk_pcs``)
registers the slot again, counts each port's symbols and writes the
beats into the channel's four 128x64 fragment SRAMs. The four SRAMs are used
side by side as 128 rows of 256 bits. A row holds five beats (250 bits) of
one port, is written one beat a cycle under a bit mask, and is the unit of
allocation. A channel therefore holds 640 beats. The writer closes a row
when it is full or when it holds a codeword's last symbol, and announces it
to the partition through a 16-entry descriptor FIFO. Free rows return to a
free-row map in ``clk_fec``, a bit for each row, which hands them to the
writer through an eight-entry queue. The descriptor FIFO and the queue cross
between ``clk_pcs`` and the channel's ``clk_fec`` with Gray pointers behind
two-flop synchronizers.

In the partition (``clk_fec``), the syndrome reader takes one closed row in
one access and feeds the syndrome unit one beat a cycle. At each row boundary
it takes first a ready row that ends a codeword, keeping each port's order.
The syndrome unit keeps one context of 30 syndromes for each port and selects
it by the beat's port, so a change of port costs no cycle. It closes one
codeword and opens the next inside a shared beat. The syndromes of a closed
codeword wait in ``bm_queue`` for the key solver, an inversionless
Berlekamp-Massey solver that gives the locator and the evaluator in at most
40 cycles. Solved keys wait in ``chien_queue``. The correction reader then
re-reads the rows that hold the payload (at most 104 beats), realigns them to
codeword groups of five symbols, and ``chien_forney`` searches five positions
a cycle, computes the error values and XORs them into the groups. A second
five-position evaluator searches the 30 parity positions during the first
six cycles, so that the roots found can be compared with the locator's degree
at the end of the payload. The structures follow the parallel syndrome,
Berlekamp-Massey, Chien and Forney circuits of *Implementação em VHDL de uma
Arquitetura Paralela de um Código de Reed-Solomon Aplicado a Redes OTN*,
sections 5.3.1 to 5.3.4.

The two readers take alternate cycles of the row read port, and each needs a
row at most once in five cycles, so they never wait on each other. A row that
holds only parity is freed once its syndromes are read. Every other row is
freed when the correction pass that needs it has read it. A row holds at most
one codeword's payload, because the 30 parity symbols between two codewords
are more than a row's 25 symbols.

In the top, each channel's corrected groups cross to ``clk_core`` through a
four-entry FIFO beside the partition, and a ``clk_core`` pipeline carries
them to the east end. There a flit assembler per channel builds the link word
and ten 512-bit flits, the flit check removes the expected sequence number
from the CRC field and verifies the CRC, the sequence checker of each port
decides delivery, and a round-robin arbiter delivers the flits on ``rxf_*``.
Each codeword's verdict leaves on ``rxa_*`` and is kept for the port's next
link word.

Dropped codewords
~~~~~~~~~~~~~~~~~

When the writer drops a codeword, because it finds no free row, because
the port's next start comes before 544 symbols, or because the descriptor
FIFO is almost full when a row closes, it pushes an abort descriptor for the
port in place of a row's. A start that follows the end of the port's
codeword in the same beat after a gap is dropped in the cycle that
describes the ending row, so its abort waits for the next free cycle. The partition passes the abort on as a
single beat that is both first and last, and the sequence checker answers
it with nak E. An abort waits while the descriptor FIFO is almost full, and
its port describes no row until all of its aborts have gone out, so the
port's later codewords are dropped as well. Each port counts its waiting
aborts (up to 15), so every dropped codeword gets its own abort and its own
nak. In overloads of 2, 10 and 30 us (``rate_b`` set with ``clk_pcs`` at
the mode A rate) at most three aborts waited on one port (run
p9-overload-1).

A drop beat can follow the last beat of the codeword before it in the next
cycle, so one channel can give verdicts in consecutive cycles. The verdict
queue serves each channel once in four ``clk_core`` cycles and holds four
verdicts for each, so it keeps up to five verdicts of one channel that come
in consecutive cycles: a codeword followed by one dropped codeword for each
of its ports. Codewords cut short on every port in quick succession can end
more codewords of one channel in a row than that, and a verdict is then
lost. An assertion in the queue flags it in simulation.

Transmit
~~~~~~~~

Flits from ``txi_*`` get the port's next sequence number, are written into the
replay buffer (four 256x128 single-port SRAMs side by side, 256 flits) and go
out on ``txo_*`` four cycles after they were accepted. The control sits at
the east edge with ``txi_*``, and each flit crosses the die through a
mid-die register stage to an output queue at the west edge, which owns the
replay buffer and ``txo_*``. Acks free entries, and a nak or a retry
time-out replays the port. Null flits close groups, carry verdicts when a
port has had no data for a while, and carry the restart handshake.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - mode A
     - mode B
     - scan shift
   * - ``clk_core``
     - port
     - 941 ps
     - 941 ps
     - ``scan_clk``
   * - ``clk_half``
     - divide-by-2 of ``clk_core`` in the top
     - stopped
     - 1882 ps
     - held low
   * - ``clk_fec0`` to ``clk_fec3``
     - glitch-free switch of ``clk_core`` or ``clk_half``, then a root gate
       that stops it while the channel is idle
     - 941 ps
     - 1882 ps
     - ``scan_clk``
   * - ``clk_pcs``
     - port, asynchronous
     - 941 ps
     - 1882 ps
     - ``scan_clk``
   * - ``clk_cfg``
     - port, asynchronous
     - 8 ns
     - 8 ns
     - ``scan_clk``
   * - ``scan_clk``
     - port
     - unused
     - unused
     - 10 ns

Each mode has its own SDC, read with case analysis on the rate select and on
``test_mode`` and ``scan_en``. Inside the partition the clock port is
``clk_fec``. Scan shift uses the mode B setup uncertainty (56 ps) for every
clock.

``clk_fec`` and ``clk_core`` have one source and are timed as synchronous. The
``clk_core`` leg of each channel switch passes a matched delay that stands for
the divider's clock-to-output and its stop gate, so ``clk_fec`` arrives within
about 40 ps in both rate modes and one balance serves both (see Clock trees). In mode B the
top's registers that talk to a channel update only in the ``clk_core``
cycles that end on a ``clk_fec`` edge (``fec_phase``), so the channel's
latency in ``clk_fec`` cycles is the same in both modes.

In scan shift one test mux at the ``clk_core`` root, ahead of the divider and
the channel switches, selects ``scan_clk``. ``test_mode`` forces every
channel switch to its ``clk_core`` leg and opens the root gates through their
test pins, so the shift tree is the functional tree. The divider is a scan
flip-flop, and its stop gate holds ``clk_half`` low in test mode, so the half
leg gates see a static clock while it shifts. ``clk_pcs`` and
``clk_cfg`` have their own root test muxes.

Rate switch
~~~~~~~~~~~

``CONTROL.rate_b`` reaches each channel's switch through a ``clk_core``
synchronizer. Each leg of the switch has a clock gate. The ``clk_half`` leg's
enable is synchronized in ``clk_half``, and the ``clk_core`` leg's enable in
``clk_core`` on its own tree, of which the leg is a copy behind the matched
delay. A leg is enabled only after the other leg's enable is seen low through a
two-stage ``clk_core`` synchronizer. The old clock therefore stops low before the new
one starts, and every ``clk_fec`` pulse is a whole pulse of one leg, so no
phase during or after a switch is shorter than the phase that ``clk_core``
itself gives at the same pin (see `Channel clock duty cycle`_). The PCS keeps writing during
the switch, and the fragment pool holds the beats.

The pool fills if ``clk_pcs`` runs at the full rate while the channel runs on
``clk_half``. In mode A with four ports ending codewords together a channel
holds about 500 of 640 beats, and the 140 free beats would last 280
``clk_core`` cycles at a net half beat a cycle. The PHY must therefore lower
``clk_pcs`` before it sets ``rate_b`` and raise it only after ``STATUS`` shows
every channel back on ``clk_core``. The rate select is the one setting that
acts under traffic without waiting for idle.

Channel sleep
~~~~~~~~~~~~~

Each channel's ``clk_fec`` stops while the channel has nothing to do. The
partition has no clock gate of its own, so without this its flip-flops and
clock tree would take as much power in standby as at full load, far above
the 15% of mode A full load that the requirements allow for standby
standard-cell power. With the root gate closed, the partition draws only
leakage.

The gate enable comes from ``channel_sleep``, one for each channel in
``clock_gen``. Its gate state and idle count are registers of the switched
clock ahead of the gate, so the enable changes only while that clock is high
and the gate's latch is closed. The gate closes after 1,024 cycles of the
switched clock with no partition activity and no wake request. It opens on
the fifth edge of the switched clock after a wake request at the latest, and
only after an even number of gated edges. The partition's two row readers
take alternate cycles, so an even pause leaves that alternation where a
running clock would have left it, and a sleep changes no timing that the
ports show.

.. list-table:: What keeps a channel clock running
   :header-rows: 1

   * - source
     - domain
     - role
   * - a valid beat in the channel's PCS slot (``pcs_valid`` and tag bit 0)
     - ``clk_pcs``
     - wake request
   * - a descriptor push by the ``pcs_writer``
     - ``clk_pcs``
     - wake request
   * - the channel's ``pcs_writer`` in reset
     - ``clk_pcs``
     - synchronous reset of the sleep control, which opens the gate
   * - ``desc_valid`` (a descriptor waiting), ``free_valid``, ``rd_en`` or
       ``corr_valid`` of the partition
     - ``clk_fec``
     - activity, registered once before the idle count

A wake request is a register in ``clk_pcs`` that stays set until its own
acknowledge returns through a second synchronizer, so an event of one cycle
is never lost and no part of the wake path runs on the stopped ``clk_fec``.
The activity inputs only keep a running clock running, because a stopped
partition cannot change them.

The figures are safe for these reasons:

- The first descriptor of a burst changes the descriptor FIFO's write
  pointer six ``clk_pcs`` cycles after the first beat is registered (five
  beats fill the row, then the row closes and the push is registered). The
  gate opens within five cycles, so the ``clk_fec`` side samples the pointer
  on the same edge as with a running clock, and the latency of the first
  codeword after a sleep is unchanged. A codeword that was left open for
  more than 1,024 cycles can close its row with the first beat after the
  pause, and its row read may then start a few cycles late.
- A sleeping channel's free-row queue and output register hold nine free
  rows. The writer needs a new row for a port only after it has closed a
  row, which pushes a descriptor, so it cannot run out before the channel
  wakes.
- The longest time that the partition works with no output active is the
  key solver's run between the last syndrome row read of a codeword and the
  correction reader's first row read, under 70 cycles by the latency table
  below. The 1,024-cycle window is more than ten times that. After its last
  corrected group the partition holds no work, and the beat FIFO is empty
  four cycles later.
- The pool reset (``rst_core_n`` or ``rst_pcs_n``) holds the writer in reset
  from its assertion until the free list is rebuilt, so the gate opens
  within four edges of the assertion and stays open through the whole reset
  sequence and for 1,024 cycles after it. The reset reaches the sleep control through
  a two-flop synchronizer rather than an asynchronous clear, because the gate
  state must only change on a clock edge. When a core reset stops the switch
  first, the gate can hold back the first three edges after the switch
  restarts, which is harmless because the ``clk_fec`` side cannot leave reset
  without those edges.
- No register crossing uses ``clk_fec``. ``STATUS`` and the counters come
  from ``clk_core`` and ``clk_pcs``.

The rate switch works ahead of the gate, so a channel can sleep through a
switch and ``STATUS`` still follows the switch. ``fec_phase`` marks the rising
edges of the switched clock, and ``clk_fec`` has those edges only while the
gate is open. The ``clk_core`` registers of a lane keep stepping in
``fec_phase`` while the channel sleeps, which is harmless because the lane
holds no beat by then. In scan test, ``test_mode`` opens every root gate
through its test pin.

Resets
------

``rst_core_n``, ``rst_pcs_n`` and ``rst_cfg_n`` are asserted asynchronously
and released through a synchronizer in each domain, and each channel gets its
own ``clk_fec`` release. The transmit output queue at the west edge has a
second ``rst_core_n`` synchronizer of its own, because the die is too wide
for the domain's synchronizer to reach ``txo_valid`` in one cycle. The two
may release one cycle apart, which is harmless because no flit is in flight
after a core reset. Flip-flops behind the synchronizers use synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous reset.

A synchronous reset needs clock edges, so every channel clock runs on its
``clk_core`` leg while ``rst_core_n`` is asserted. A channel already on
``clk_core`` keeps its clock without a gap. A channel on ``clk_half`` is
switched in the usual order, and the divider keeps running in reset until
every ``clk_half`` leg has stopped. The partition and the top's ``clk_fec``
registers therefore take their reset during the core reset, whatever state
they start from, and ``rate_b`` takes the channels back to ``clk_half`` after
the release.

A channel's fragment pool (its ``pcs_writer``, the descriptor FIFO, the
free-row map and its queue, and the partition's row and context state) is
reset as one unit when either ``rst_pcs_n`` or ``rst_core_n`` is asserted. The
release runs in this order:

1. The writer is clocked in reset, and an acknowledge that is cleared
   asynchronously by the pool reset and set from ``clk_pcs`` is
   synchronized to ``clk_fec``. A stopped ``clk_pcs`` holds the pool in
   reset, because the write pointers would otherwise be random.
2. The ``clk_fec`` side is released and rebuilds the free list by pushing
   rows 0 to 127 into the free-row map, one a cycle. The map and its queue
   were cleared in reset, so no row from before the reset is left in them.
3. The writer is released last and discards beats until each port's next
   start of codeword.

Codewords lost in this way are not counted in ``DROPPED`` and are recovered by
the peer's retry time-out. A core reset also restarts every port's sequence
numbers through the restart handshake of :doc:`interface`, because a peer that
kept its numbers would otherwise take new flits as already delivered.

Registers without a reset are of two kinds. Data and field registers (the
writer's row and codeword fields, FIFO and queue words, the lanes' codeword
fields and the output buses) are read only while a valid or state bit that
has a reset says so, and are written no later than that bit is set.
Synchronizer stages without a reset follow their source within two edges
of their own clock, and the pool and channel resets above last until those
edges have come. No power-up value therefore changes the behaviour after
reset. The testbench's twelve runs give the same output, line for line,
from all-zero, all-one and random starts of every RTL register, for each
of three testbench seeds (run start-compare-1; the ``registers`` run in
its present form, from seeds 1 to 8, in run reset-order-1), and the
four-state reset check finds no control output unknown after reset.

Latency and throughput
----------------------

.. list-table:: First flit after the last symbol, no contention
   :header-rows: 1

   * - step
     - ``clk_fec`` cycles
   * - input register, SRAM write, row close, descriptor FIFO and synchronizer
     - 7
   * - row read of the last row (up to 5 beats), ending rows first, final
       accumulate
     - 9
   * - key solver, including hand-off
     - 40
   * - correction start, up to 12 groups for the first flit, Chien and
       Forney pipeline
     - 18
   * - beat FIFO, east pipeline, flit assembly, CRC, output register
     - 9
   * - total (limit 96)
     - 83

Mode B keeps the same counts in ``clk_fec`` cycles. Each channel receives at
most one beat a cycle (108.8 beats a codeword), the syndrome pass reads one
beat a cycle without bubbles, and the correction pass takes at most 104
cycles a codeword, about 4% faster than the input.

Measuring the latency
~~~~~~~~~~~~~~~~~~~~~

The latency of a codeword runs from the rising ``clk_pcs`` edge at which the
PCS bus carries its last symbol to the rising ``clk_core`` edge that launches
its first flit on ``rxf_*``. The time between the two is divided by the
``clk_fec`` period of the mode (941 ps in mode A, 1882 ps in mode B) and
rounded up to whole cycles. Two effects move this count, and a check of the
requirement must hold both of them fixed between the modes:

- The crossing. The descriptor of the last row reaches the partition
  through two-flop synchronizers, and the first ``clk_fec`` edge after its
  push can lie anywhere in one period, so a codeword's count takes one of
  two neighbouring values with the phase of ``clk_pcs`` against
  ``clk_fec``. The latency of a mode is the worst count over a full turn of
  that phase. A ``clk_pcs`` offset of 300 ppm turns the phase once in about
  3,300 cycles.
- Contention in the channel. The syndrome reader feeds one row at a time,
  and ending rows go first only among rows that wait. When another port's
  row of the same channel is already being read as the last row arrives,
  the codeword waits for the rest of that row. "No contention" means that
  the syndrome reader is idle when the last row arrives.

In mode B the flit is launched by the receive arbiter's output register,
which steps on every ``clk_core`` edge. The launch therefore comes half a
``clk_fec`` cycle after a ``clk_fec`` edge (16.5 ``clk_fec`` cycles after
the first corrected group, against 17 in mode A), so a single codeword can
read one cycle less in mode B. The worst count over a full phase turn is
the same in both modes.

The two modes have identical latencies when, for the same traffic on the
channel counted in ``clk_pcs`` cycles, the worst count over a full phase
turn is equal. In the testbench's latency run with the bus's idle cycle
left out, so that the four ports' rows fall alike in both modes, codewords
measured 72 or 73 cycles in mode A and 71 to 73 in mode B, 73 at worst in
both, at each of four start phases of ``clk_pcs`` (run latency-idle-1).
With the idle cycle, a codeword whose last row waited behind another
port's row read 74 or 75 in either mode, depending on where the idle cycle
fell (runs latency-phase-1 and latency-idle-1).

The pool is sized by the worst receive case. Four ports of one channel that
finish codewords together hold about 435 beats, the previous group's last
correction still holds about 40, and four open rows hold up to 20: about 500
of the 640 beats. Correction never waits for ``rxf_ready``, so the pool
cannot fill by backpressure. A flit that finds its channel's flit buffer
still full is dropped and nakked, and the replay delivers it later.

Delivered throughput at full rate is 200 Gb/s of flit data: four channels of
50 bits a cycle at 1.0625 GHz, less the 380 bits of link word and parity in
every 5440, less one idle cycle in 4096.

Transmit rate and retry time-out
--------------------------------

The replay buffer holds 256 flits, so a port's share is 256 divided by the
number of enabled ports. An ack returns after about two codeword times of the
port, the wait for the port's next link word in the other direction, and two
decode latencies. That round trip is about 25 to 35 flit times of the port.

.. list-table:: Sustained transmit rate per port
   :header-rows: 1

   * - enabled ports
     - share (flits)
     - rate per port
   * - 4
     - 64
     - full line rate (49.8% of ``clk_core`` cycles, input-bound, run bench-4)
   * - 8
     - 32
     - about 70 to 90% (estimate, not measured)
   * - 16
     - 16
     - 40% of line rate (14.6% of ``clk_core`` cycles, run bench-4)

The rates for 4 and 16 ports are measured by the testbench run ``tx_rate``
as the share of ``clk_core`` cycles that accept a flit, with every port
offering flits and the testbench's peer carrying each verdict in its next
codeword to the block. 200 Gb/s of flits needs 36.8% of the cycles. With 4
ports the rate is bound by the input, which takes at most one flit every two
cycles, so each port takes one flit in eight cycles. A port's share of 64
flits then lasts 512 ``clk_core`` cycles, and the rate stays input-bound
while every ack acts within 512 cycles of its flit's acceptance. A
port sends an owed verdict with its next data group, and a null codeword
only after it has numbered no flit for 17 to 24 cycles, so verdicts take
few output slots. With 16 ports the rate stays below the plan's 50 to 65%,
because each port's share of 16 flits waits for the ack round trip.
``RETRY_TIMEOUT`` must exceed the longest round
trip, about 1,500 ``clk_core`` cycles with 16 ports, so its reset value is
4096. ``GROUP_WAIT`` must be below it, and its reset value is 512.

Physical plan
-------------

The die is a 1.6:1 rectangle with the four partitions in a row from west to
east (``u_chan0`` in the west), separated by channels of at most 12 um. The
first outline below was 366 x 229 um. The first synthesis measured the
partition at 9,330 um2 of cells, more than twice the estimate, so the
partition's core became 92.4 x 207.9 um. The synthesized cells fill 48.6% of
it, and the placed design, with its taps and placement buffers (10,383 um2),
54% (run fec-place-1), and the top's outline follows from it.

.. list-table:: Outline derivation (first estimate)
   :header-rows: 1

   * - item
     - size
   * - partition cells: 27,000 cells with 5,000 scan flip-flops at 0.36 um2
       and the rest at about 0.11 um2
     - about 4,200 um2
   * - partition at 52% starting utilization (decoders are XOR-dense)
     - about 60 x 135 um
   * - four partitions and three 12 um channels
     - 276 um wide
   * - west end: replay SRAMs (16.72 x 84 um) as a 2x2 block with channels
     - about 40 um wide
   * - east end: flit assemblers, CRC, ``rxf_*`` and ``txi_*`` registers
     - about 50 um wide
   * - south band: fragment SRAMs (8.36 x 33.6 um), writers and beat FIFOs
     - about 54 um high
   * - north band: transmit flit bus, registers, clock generator
     - about 40 um high
   * - outline
     - 366 x 229 um

The south band holds each channel's four fragment SRAMs under its partition,
with the ``pcs_writer`` and the beat FIFO between them. The SRAMs' pins are on
their left edge in M4, and each SRAM faces its pins toward the logic that
uses them. The PCS slots run east along the south band from the west edge.
The west end holds the four replay SRAMs beside the ``txo_*`` pins. The north
band carries the transmit flits from the ``txi_*`` pins on the east edge to
the replay buffer, the register block under the ``cfg_*`` pins, the clock
generator in the middle, and the scan ports.

.. list-table:: Outline as built (routed top of run top-route-8)
   :header-rows: 1

   * - item
     - size
   * - die (1.6:1), core inside a 2.16 um margin
     - 526.01 x 328.86 um, core 521.69 x 324.54 um
   * - partition, placed four times 10 um apart
     - 94.55 x 210.06 um, 55% of its core used when routed
   * - south band: fragment SRAMs (8.36 x 33.6 um), 14 um to the partitions
     - partitions from y = 49.7 um
   * - north band: clock generator, registers, transmit bus, scan ports
     - 69.2 um above the partitions
   * - west end: 2 x 2 replay SRAMs (16.8 x 84 um)
     - 65.6 um wide, up to the first partition
   * - east band: flit assemblers, ``rxf_*``, ``rxa_*`` and ``txi_*`` registers
     - 52.2 um
   * - top's own cells, routed
     - 62% of the free core area

The outlines are held as goals of the sign-off limits: at most 19,900 um2
for the partition and 173,000 um2 for the top (19,862 and 172,985 um2).

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``pcs_*``, ``txo_*``
   * - east
     - ``rxf_*``, ``rxa_*``, ``txi_*``
   * - north
     - ``cfg_*``, clocks, resets, ``scan_*``, ``test_mode``

Power grid
~~~~~~~~~~

Partitions route on M1 to M6 and have their supply pins on M6. The top
routes signals up to M7 and keeps M8 and M9 for its grid. The top's supply
pins are its M9 straps, and the sign-off analysis feeds each rail over the
whole length of these pins. The static IR drop limit of 3% a rail is shared
as 2% for the top (14 mV of 0.7 V) and 1% inside the partition, because the
drops add. SRAM power for IR analysis is 3 mW for each 128x64 and 7 mW for
each 256x128, added to the Liberty power of the workload.

.. list-table:: Grid of the top
   :header-rows: 1

   * - layer
     - strap width (um)
     - pitch of a VDD and VSS pair (um)
     - extent
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4, and 1.08 over the SRAMs
     - core, and each SRAM
   * - M6
     - 0.288
     - 5.4
     - core
   * - M7
     - 0.544
     - 10.8, and 4.32 over the SRAMs
     - core, and each SRAM
   * - M8
     - 1.6
     - 10.8
     - whole core
   * - M9 (supply pins)
     - 1.6
     - 10.8
     - whole core

The fragment SRAMs set the grid. Each draws 8.65 mW in the analysis (5.65 mW
of Liberty power and 3 mW added), that is 12.4 mA on 8.36 x 33.6 um, or 31
W/mm2 against 1.8 W/mm2 for the die as a whole (319 mW on 0.173 mm2, run
top-signoff-4). The core straps alone give such an SRAM one M5 strap and no
M7 strap, so all its current passed seven two-cut V5 vias and ran sideways
on M6, which gave 2.72% (run top-signoff-4). Over each SRAM the grid
therefore adds M5 straps at 1.08 um, which cross all 44 VDD pins of a
fragment SRAM five times, and two M7 pairs, which M8 feeds every 10.8 um.
These straps keep 1.25 um or more off both long edges of the SRAM, where the
router leaves the signal pins. The SRAM grid has no halo, so the core straps
beside the SRAMs stay and feed the rows next to them. The table gives the
drop along the VDD path of one fragment SRAM, counting each cut at the kit's
resistance (11.8 ohm on V4 and V5, 8.2 ohm on V6) and the metal at 0.401 ohm
a square on M7.

.. list-table:: VDD path of a fragment SRAM (12.4 mA)
   :header-rows: 1

   * - part
     - count
     - resistance (ohm)
     - drop (mV)
   * - V4, M5 straps onto the M4 pins
     - 220 arrays of 2 cuts
     - 0.027
     - 0.33
   * - V5, core M6 onto the M5 straps
     - 35 arrays of 2 cuts
     - 0.17
     - 2.09
   * - V6, M7 straps onto M6
     - 14 arrays of 28 cuts
     - 0.021
     - 0.26
   * - M7, two straps fed at both ends of each 10.8 um span, load spread
       along it
     - 2.0 mA a strap and span
     - 8.0 a span
     - 2.0
   * - sum
     -
     -
     - 4.7

The sum leaves 9.3 mV of the top's 14 mV. The solver reads 4.26 mV at such
an SRAM and 1.01 mV in M6 and V5 (run top-ir-2), so the estimate is
pessimistic, mostly in V5, where it counts two cuts for each bar of 0.024 x
0.288 um that the technology LEF's cut class counts as eight. M8, M9 and the
vias between them add little, because every M8 strap meets an M9 strap every
10.8 um. The sign-off analysis of the routed top reads 5.61 mV (0.80%) on
VDD and 5.27 mV (0.75%) on VSS, worst at cells beside a fragment SRAM, and
at most 5.1 mV at the fragment SRAMs themselves (run top-ir-2). With the
partition's 0.33% (run fec-signoff-4) the rails sum to 1.13% and 1.06% of
the 3% limit.

Clock trees
~~~~~~~~~~~

Insertion delay is at most 600 ps from the ``clk_core`` port to every
register of ``clk_core`` and ``clk_fec`` in mode A, the partitions' registers
included, and 700 ps through the divider in mode B. Skew is at most 80 ps
within a domain and 100 ps across the hierarchy, including ``clk_fec``
against ``clk_core`` at the beat FIFOs and the partition ports, in every
mode. In scan shift the same 100 ps holds for ``scan_clk`` across both
levels.

The clock generator sits in the middle of the north band, beside the
``clk_core`` port. The port buffer drives the root mux, and the mux's bare
output drives only the divider, the four matched delays and the delay chain
ahead of the ``clk_core`` tree's root buffer. Each channel then has two legs
within a few um of each other. The ``clk_core`` leg is the matched delay, a
strong buffer and the leg gate. The
``clk_half`` leg starts at the divider's inverted output, which drives the
stop gate (a NOR with ``test_mode``) and one strong buffer, and ends at the
half leg gate. The twelve registers of the half legs take ``clk_half`` from
that buffer through a delay chain of six HB4xp67 and a BUFx4, which puts them
at the ``clk_core`` tree's insertion, because their ``half_enable`` reaches
each switch's ``phase`` register and each receive lane's ``lane_phase``
through ``phase_next``, and both run on ``clk_core``. The legs meet in the
join, and the root gate follows. The nets
between these cells carry no tree, so both modes see the same cells in the
same places. The root gate drives the channel's ``clk_fec`` tree, which
reaches the partition's clock pin on its north edge and the top's
``clk_fec`` registers and fragment SRAMs in the south band.

The tree builder balances each ``clk_fec`` tree with its partition's
registers, using the latency that the partition's views carry. The
``clk_core`` tree is then delayed at its root, behind the divider and the
matched delays, until its registers' mean arrival equals the mean of the
four channels' registers. ``clk_pcs`` and ``clk_cfg`` are delayed at their
root muxes to the ``clk_core`` mean, because in scan shift every root passes
``scan_clk``. Every clock buffer and every cell of the generator's clock
path is SLVT, which takes about a third off the RVT delay, and the leaves
aim at a 50 ps slew at SS (under 40 ps at the typical corner, against the
60 ps limit). The partition's own tree is built the same way.

The divider is clocked from the bare root, ahead of every tree, because its
output is the ``clk_half`` root. Its clock pin is the source of ``clk_half``
and is not counted as a ``clk_core`` leaf or a ``scan_clk`` leaf. Its scan
neighbours on the first chain are timed against it in scan shift like any
other flip-flop. In test mode the stop gate holds ``clk_half`` low, so the
half leg gates see a static clock while the divider shifts scan data (review
P15). The twelve registers of the ``clk_half`` legs are therefore left out of
the scan chains. The channel sleep registers run on the switched clock ahead
of the root gate and hang on the join's own tree, which the tree builder
balances with the rest of the channel's registers.

``test_mode`` is static. It may change only while ``clk_core`` and
``scan_clk`` are held low at their ports and ``rst_core_n`` is asserted, and
the core reset must then last until every channel clock runs on its
``clk_core`` leg with its ``clk_half`` leg stopped (review C4). The clock
generator's unit bench shows this within a core reset of 100 ``clk_core``
cycles from either mode. Changed in any other way, the root muxes and the stop
gate can cut a clock pulse short.

The table gives mean arrivals. The clock check also reports the earliest and
latest register of every clock and partition, at SS and FF, and the targets
apply to each register.

The table gives the insertion to the partitions' registers piece by piece, at
SS without derates, for the channel whose pin is reached last (channel 1 in
run top-route-4, channel 0 in run top-route-8). Both columns were measured on the
routed and extracted database of their run.

.. list-table:: Insertion budget, SS
   :header-rows: 1

   * - piece
     - top-route-4 (ps)
     - top-route-8 (ps)
   * - port to the port buffer
     - 5.7
     - 5.8
   * - port buffer
     - 27.2
     - 17.5
   * - root mux (test mux)
     - 51.5
     - 39.3
   * - buffers ahead of the matched delay
     - 95.9
     - 0.8
   * - matched delay
     - 108.9
     - 69.4
   * - buffer ahead of the leg gate
     - 38.2
     - 20.0
   * - leg gate
     - 20.5
     - 12.4
   * - join
     - 34.8
     - 21.3
   * - buffer ahead of the root gate
     - 0.2
     - 16.1
   * - root gate
     - 35.4
     - 20.8
   * - distribution to the partition's clock pin
     - 126.6
     - 118.7
   * - partition's own tree (routed, mean)
     - 253.7
     - 161.3
   * - partition's registers, mode A
     - 798.6
     - 503.4
   * - partition's registers, mode B
     - 773.2
     - 517.1

In mode B the matched delay is replaced by the divider's clock-to-output and
the stop gate with its buffer, and the leg gate by the half leg gate, which
comes to 13.7 ps more. The rest of the path is the same.

Channel clock duty cycle
~~~~~~~~~~~~~~~~~~~~~~~~

The requirement "no ``clk_fec`` phase shorter than half a ``clk_core``
period" belongs to the rate switch under traffic, and it is measured as
follows. At every channel clock pin, with routed delays at SS and at FF, no
phase during or after a switch may be shorter than the phase that
``clk_core`` itself gives at that pin in steady mode A. The channel clock
pins are the generator's gate pins (the clock pins of the divider, the
``clk_core`` and ``clk_half`` leg gates and the root gates), the partitions'
``clk_fec`` pins and the clock pins of the top's registers, latches and clock
gates on ``clk_fec0`` to ``clk_fec3``. ``make rate-switch-sdf`` judges it
with the routed delays of the top (see :doc:`verification`).

The steady phase is not the measure. In mode A the channel clock is
``clk_core`` passed through the generator, and every clock cell delays a
rising edge a little differently from a falling one, so a steady phase at a
pin differs from 470.5 ps however the switch is built. Read as a steady
pulse width, the requirement would hold every clock cell to zero duty-cycle
distortion. The switch can only be asked not to make a phase shorter than
the clock that it passes. The steady distortion is therefore given, and held
to a budget, as a figure of its own.

The steady distortion of a pin is the difference between its high phase in
steady mode A and 470.5 ps, from the latest arrivals of the two edges without
derates. ``make check-pulse-width`` reports it for each class of pin at SS
and FF, and judges it against the budget below.

.. list-table:: Largest steady duty-cycle distortion in mode A, without derates (runs pulse-fault-2, eco-21 and release-5)
   :header-rows: 1

   * - pins
     - release 1.1, SS (ps)
     - release 1.1, FF (ps)
     - release 1.2, SS (ps)
     - release 1.2, FF (ps)
   * - generator's gate pins
     - 19.9
     - 7.9
     - 7.8
     - 4.0
   * - partition pins
     - 25.9
     - 11.3
     - 2.2
     - 2.7
   * - top's ``clk_fec`` registers and clock gates
     - 60.4
     - 16.7
     - 7.1
     - 9.3
   * - ``clk_core`` tree's leaves
     - 32.5
     - 16.1
     - 34.0
     - 16.2

The budget for the steady distortion at any clock pin is 120 ps. It follows
from two limits, and the smaller one binds.

- The cells' own pulse width limits. The largest width that
  ``make check-pulse-width`` finds required at any clock pin of the top is
  81.5 ps at SS (46.2 ps at FF) in release 1.2 (run release-5). The timer's
  check also counts the mode's 5% derates on both edges, up to 60 ps at the
  600 ps insertion limit. A phase may therefore lose
  470.5 - 81.5 - 60 = 329 ps before a cell's limit fails.
- The half-cycle paths. The clock gates' latches are open while their
  clock is low and close on its rising edge, where the timer checks the
  enable. Every enable path in the top runs from a rising edge to the next
  rising edge (worst setup slack at SS 102.8 ps in mode A and 74.8 ps in
  mode B in release 1.2, run gates-1), so no gate depends on the length of
  a phase. The lock-up latches of the scan chains are transparent while
  their clock is low and take data launched on the rising edge, so they are
  the design's half-cycle paths. ``scan_lockup_6`` (on ``clk_core``, fed by
  ``u_tx_path.arrive_data[321]``) borrows 307.1 ps of its 460.9 ps window
  at SS in mode A in release 1.1. In release 1.2 the flat timing across the
  hierarchy reads 301.4 ps of 455.1 ps in mode A and 329.4 ps of 455.1 ps
  in mode B, whose opening edge counts 56.0 ps of clock uncertainty against
  28.0 ps in mode A (run gates-1); the sign-off timing reads 270.0 ps and
  298.0 ps of 436.1 ps (run release-5). Its low phase may thus lose
  125.7 ps, the least of these margins, before the latch closes on its
  data. At FF it borrows nothing. The other six lock-up latches borrow
  nothing in any mode (run gates-1).

A shorter low phase than 470.5 - 125.7 ps at any clock pin would thus first
break the lock-up latch's borrowing, and the budget of 120 ps lies below
that margin. The check's first version (commit 0f5472b) took 150 ps from
the margin in mode A alone, which is above the margin in mode B. The budget is
far above the steady distortion of every pin, so the duty cycle is a margin
rather than a limit of this design.

The timer's pulse width report takes the late opening edge against the
early closing edge and removes clock reconvergence pessimism for only one
edge's spread of the common path. At a ``clk_fec0`` register in release 1.1
it credited 48.3 ps of the 73.4 ps that the derates and the early and late
delays put between the two edges, so about 25 ps of its shortfall is
pessimism of the report and not distortion. The steady figures above are
therefore taken without derates, and the routed-delay simulation measures
the same pins.

Release 1.2 keeps the steady phases at every channel clock pin within 1% of
the period of 470.5 ps (461.1 to 479.9 ps) at SS and FF, without derates,
by the timer and in the routed-delay simulation. Release 1.1 missed that
band by up to 60 ps at the top's ``clk_fec`` registers, because the clock
buffers of the channel trees delay a falling edge 1 to 3 ps more than a
rising one at SS and up to 14 of them lie in series. Release 1.2 changes the
routed top by a cell ECO (``eco/``). Each matched delay is a hold buffer
whose two edges are delayed alike, and inverter pairs in the channel clock
trees put about half of each path's buffers on the inverted clock, where
their distortion cancels that of the rest. The inverters are sized on the
routed wires at SS so that each sink's high phase stays within 3 ps of its
aim and its rising edge within 3 ps of where the rebuilt matched delays
leave it, or as near to both as the search comes.
The balanced hold buffers make every channel's clock 12 to 18 ps earlier,
and channel 1's top-level registers were already the earliest of the scan
clock domain, so channel 1's clock takes a hold buffer after its join that
puts that delay back. The skew of the scan clock domain in scan shift is
then 64.0 ps at SS and 74.9 ps at FF against 80 ps, and across the hierarchy
74.9 ps at most against 100 ps (runs eco-21 and release-5).

Scan
~~~~

Scan flip-flops are swapped in after the floorplan and the chains are
stitched by placement: four chains in each partition and four in the top,
each on its own ``scan_in`` and ``scan_out`` pair, so the top has 20 pairs.
``scan_en`` and ``test_mode`` have their own buffer trees. Clock gates take
``test_mode`` on their test pin. No chain ends on a synchronizer's first
stage, and a top chain that crosses a domain does so through a lock-up
latch.
