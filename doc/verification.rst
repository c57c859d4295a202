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
       +100 ppm and started at a random phase; in the ``latency`` run,
       locked to ``clk_core`` and rising half a ``clk_core`` period after
       it, then 300 ppm fast from that phase while the latency is measured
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
a codeword early and start the port's next one in the same beat. To let a
channel fall asleep in the middle of a codeword, the peer can hold a
codeword's remaining beats back for a set number of cycles, and the port's
slot stays idle meanwhile.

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
       deliveries; where the pools overflow, a null codeword may add one
       verdict, because a dropped codeword gives nak E whatever it held
   * - ``txo_*``
     - groups of ten flits per port, data flits before null flits, the link
       word fields, every data flit against the flit the core gave and the
       number in its CRC field, replayed flits against their first copy, every
       carried verdict against one given on ``rxa_*`` or against the ack
       E - 1 owed on a resume or a reply, a verdict within the bound below
       after a reply reaches a running port, no group open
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
   * - channel sleep
     - with ``clk_pcs`` locked to ``clk_core`` and the channels' codewords
       a few cycles apart, so that no flit waits for another channel's on
       ``rxf_*``: an isolated codeword after a sleep takes the ``clk_fec``
       cycles of one sent while the clock runs; a codeword whose last beat
       is held back for 1,100 cycles, longer than the 1,024-cycle idle
       time, ends no earlier than one held back for 900 cycles, later at one
       of the two ``clk_core`` parities of its last symbol, and within 96
       cycles; after those sleeps the 900-cycle hold takes exactly the
       cycles it took before them
   * - ``cfg_*``
     - acknowledge between 1 and 16 cycles after the request, for one cycle,
       never without a request and never in reset; reset values; unused
       addresses read zero
   * - counters
     - ``NAK_SENT`` equals the naks on ``rxa_*``; the others lie between the
       counts that the peer is sure of and the counts that it could have
       caused

The verdict that a running port owes after a reply must show in a link word
within 2 ``GROUP_WAIT`` plus 624 ``clk_core`` cycles in mode A (824 in mode
B) of the reply's last symbol at the peer, plus any cycles with
``txo_ready`` low. The bound follows the rules of *Keila-FEC interface*,
section Transmit:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk_core`` cycles
   * - the reply is decoded and its link word applied at the end of the
       codeword: 96 ``clk_fec`` cycles to the first flit and 104 for the
       rest (twice that in mode B)
     - 200 (400)
   * - a group that opened before the reply took effect closes without the
       verdict, at ``GROUP_WAIT`` plus the 200 cycles that the open group
       check allows
     - ``GROUP_WAIT`` + 200
   * - the next group starts, at the latest with a null codeword after 24
       quiet cycles
     - 24
   * - that group carries the verdict and is complete on ``txo_*`` when it
       closes
     - ``GROUP_WAIT`` + 200

With the default ``GROUP_WAIT`` of 512 the bound is 1,648 cycles in mode A.
The longest wait seen on the RTL is 1,440 cycles (``resets``, seed 4), and
the case of review P13 read 1,569.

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
     - four interleaved ports of channel 0, five codewords each, codeword
       ends 218 ``clk_pcs`` cycles apart, first in mode A and then in mode
       B; each mode starts from the same ``clk_pcs`` phase and 172 cycles
       after the bus's idle cycle, so that the next idle cycle falls
       between port 3's fourth and fifth codewords, and ``clk_pcs`` then
       runs 300 ppm fast so that the crossing phase turns once; then back
       in mode A with ``clk_pcs`` locked,
       one codeword on port 1 of every channel at a time: two after 300
       idle cycles, two after 1,400, and six whose last beat is held back
       for 900, 1,100 and again 900 cycles, each at both parities
     - the worst ``clk_fec`` cycles from the edge that samples a codeword's
       last symbol to the launch of its first flit on ``rxf_*`` are equal in
       both modes; prints ``FIGURE fec_latency_cycles``; then the channel
       sleep checks
   * - ``mode_b``
     - mode B, sixteen ports at full rate, 0 to 15 errors and 2% of
       codewords uncorrectable
     - every check
   * - ``rate_switch``
     - traffic both ways while the channels go to mode B and back, with
       ``clk_pcs`` lowered before ``rate_b`` is set and raised after
       ``STATUS`` bits 3:0 read zero; then ``rate_b`` set for 2 us with
       ``clk_pcs`` left at the mode A rate, so that the pools fill; before
       the switches, six codewords of port 9 cut short at different
       points while port 10 of the same channel carries traffic
     - ports 9 and 10 give one verdict for each codeword with data, at
       least one nak a cut codeword; no codeword lost and no nak across the
       switches; in the overload, no codeword is found uncorrectable,
       every flit is delivered once, verdicts are counted exactly, and
       ``NAK_SENT`` is at least ``DROPPED``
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
       the peer loses groups and its acks and loses a group during the
       replay; then port 1 sends one flit whose acks are lost and a second
       flit ``RETRY_TIMEOUT`` less half a ``GROUP_WAIT`` after it, so that
       the time-out comes while the second flit's group is open; then slow
       traffic on port 1 with lost acks
     - a nak reaches a running replay, the time-out closes port 1's open
       group early and the replay follows it, every flit arrives once
   * - ``oneway``
     - receive traffic only, then transmit traffic only; in between, a
       codeword to port 6 timed so that its verdict comes while a group of
       ten flits of port 6 fills
     - verdicts come back in null codewords, the peer never waits on its
       window or its timer, no replay; port 6's verdict leaves in a null
       codeword offered 17 to 34 cycles after the group's last flit was
       taken (17 to 24 quiet cycles and the way to ``txo_*``); ``txi_ready`` never low for half of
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
     - the three resets released in one instant, where the other runs
       release ``rst_cfg_n``, then ``rst_pcs_n`` 37 ns and ``rst_core_n``
       78 ns after it; every register, read-only and unused addresses, a
       rate switch, and counters read while they count
     - every port restarts, on the enabled ports that the transmit side
       takes from the reset values of the ``clk_core`` copies of the
       settings before the register block's first transfer reaches them;
       reset values, read-back, counters within their ranges

Each run drains its traffic at the end: it stops new flits and waits until
every flit has been delivered and acknowledged in both directions. It then
reads the counters and ``STATUS``.

Rate switch
-----------

The rate switch runs live in ``tests/rate_switch/``. ``run.py`` copies the
bench into the build folder with these runs added to its run table, so they
use the same peer, scoreboards and checks as the runs above, and the bench
file itself stays as it is. Each run brings the link up in mode A and puts
full traffic both ways on the ports of the chosen channels: four ports of a
channel in strict turn on its slot, 0 to 8 symbol errors a codeword, and
transmit flits offered in 30% of the cycles. It then switches three times
from mode A to mode B and back in the order that the PHY must keep
(*Keila-FEC interface*, section Registers):

1. ``clk_pcs`` is lowered to 1882 ps, and 200 ns later ``CONTROL.rate_b`` is
   set. ``STATUS`` is read until bits 4:0 read 0x0F.
2. Traffic runs for 2 us in mode B.
3. ``CONTROL.rate_b`` is cleared and ``STATUS`` read until bits 4:0 read 0.
   ``clk_pcs`` is then raised to 941 ps, and traffic runs for 1.5 us in
   mode A.

The run then drains its traffic and makes the final checks of every run.
Because ``rate_b`` is one bit for all channels, a run for one channel puts
traffic on that channel's ports alone, while the other three switch with no
traffic. On top of the bench's own checks, a run measures every high and
low phase at the four partition ``clk_fec`` pins from the link-up on, and
counts for each channel the codewords with data that the peer sent, the acks
and naks on ``rxa_*`` and the flits delivered on ``rxf_*``. It fails on a
phase below half a ``clk_core`` period (470.5 ps), on any nak, and when a
channel's acks differ from its codewords sent.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make rate-switch``
     - the five runs on the RTL (``rate_switch_c0`` to ``rate_switch_c3``
       and ``rate_switch_all``), four at a time
   * - ``make rate-switch-netlist``
     - the same runs on the routed top netlist with the partition's netlist
       in its four instances and the SRAM models, registers started at 0 and
       no cell delays (``RATE_TOP_NETLIST``, ``RATE_FEC_NETLIST``)
   * - ``make rate-switch-fault``
     - ``rate_switch_c0`` with a 100 ps pulse forced on channel 0's pin in
       the last switch back to mode A; passes only when the run fails
   * - ``make check-pulse-width``
     - the cells' own pulse width limits in each mode at SS and FF, the
       steady distortion in mode A against its budget and the channel clock
       pins against the 1% band, and the clock polarity of every register,
       latch and clock gate, on the routed top with its parasitics and the
       partition's timing views (``PULSE_TOP_DB``, ``PULSE_TOP_SPEF``,
       ``PULSE_PARTITION_DIR``)
   * - ``make check-pulse-width-fault``
     - the same in mode A with ``clk_core``'s falling edge 300 ps late at
       the port; passes only when the budget check fails
   * - ``make check-pulse-width-band-fault``
     - the same in mode A on release 1.1's layout; passes only when the band
       check fails
   * - ``make clock-stages-keila_fec``
     - rise and fall arrivals and phases at every stage of each channel
       clock path, mode A at SS and FF without derates
   * - ``make rate-switch-sdf``
     - the switch on the routed top netlist with the delays that the router
       writes as SDF at SS and FF, the partitions as port shells, measured
       at every channel clock pin and every clock leaf of the top
   * - ``make rate-switch-sdf-fault``
     - the same at SS with a 100 ps pulse forced on channel 0's pin in each
       switch back to mode A; passes only when the glitch check fails
   * - ``make rate-switch-sdf-band-fault``
     - the same at FF with one steady mode A high phase at channel 0's pin
       held 20 ps longer; passes only when the band check fails there
   * - ``make clock-stages-partition-sdf``
     - the partition's own clock tree with its routed delays at SS and FF

The runs of rate-switch-1 (commits 612fbfc to addcb64, RTL frozen at
4f8c600, layout of run top-route-4) gave the following. Each row of a
one-channel run stands for the channel with traffic, whose clock ran
through every switch (12,348 to 12,720 rising edges). The three channels
without traffic sent and received nothing and fell asleep after the link-up
(1,059 to 1,250 rising edges in all, none of them shorter than 470.5 ps), so their
switches ran behind closed root gates, where these runs do not measure.

.. list-table:: Rate switch runs (run rate-switch-1)
   :header-rows: 1

   * - run
     - design
     - shortest high, low phase at the pins (ps)
     - codewords sent
     - acked
     - nakked
     - flits delivered
     - result
   * - ``rate_switch_c0``
     - RTL
     - 470.5, 470.5
     - 96
     - 96
     - 0
     - 960
     - pass
   * - ``rate_switch_c1``
     - RTL
     - 470.5, 470.5
     - 96
     - 96
     - 0
     - 960
     - pass
   * - ``rate_switch_c2``
     - RTL
     - 470.5, 470.5
     - 96
     - 96
     - 0
     - 960
     - pass
   * - ``rate_switch_c3``
     - RTL
     - 470.5, 470.5
     - 96
     - 96
     - 0
     - 960
     - pass
   * - ``rate_switch_all``
     - RTL
     - 470.5, 470.5 on every channel
     - 96 a channel
     - 96 a channel
     - 0
     - 960 a channel
     - pass
   * - ``rate_switch_c0`` to ``rate_switch_c3``
     - routed netlists, no delays
     - 470.5, 470.5
     - 96 each
     - 96 each
     - 0
     - 960 each
     - pass
   * - ``rate_switch_all``
     - routed netlists, no delays
     - 470.5, 470.5 on every channel
     - 96 a channel
     - 96 a channel
     - 0
     - 960 a channel
     - pass
   * - ``rate_switch_c0``, forced 100 ps pulse
     - RTL
     - 100.0, 100.0 on channel 0
     - 96
     - 94
     - 2
     - 942
     - fails, as it must

The phases in these runs are those of an ideal clock, because neither the
RTL nor the netlist without delays has a clock tree. They show that every
``clk_fec`` pulse through a switch is a whole pulse of one leg, and that no
codeword is lost or nakked while the channels change clock under traffic.
The two naks of the fault run come from the codeword that the forced pulse
broke, which the peer replayed.

Pulse width on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/pulse_width.tcl`` reads the routed top with its SPEF and the
partition's Liberty view at one corner, and makes four checks.

- The cells' own pulse width limits, with the mode's derates, at every clock
  pin of the top, in every mode at SS and FF.
- In mode A, the steady high and low phases without derates at every channel
  clock pin (the divider, the leg gates and root gates, the partition pins,
  and the top's registers, latches and clock gates on the channel clocks)
  and at every ``clk_core`` leaf, against the distortion budget of 120 ps.
- In mode A, the same phases at the channel clock pins against the band of
  461.1 to 479.9 ps, 1% of the period either side of 470.5 ps.
- The polarity of every clock pin of a register, latch or clock gate, which
  must take its clock uninverted.

The specification derives the budget and gives how the rate switch target is
measured (section Channel clock duty cycle). The report lists each pin with
its phases and verdict, and the log sums up each class of pin.

.. list-table:: ``make check-pulse-width`` in mode A (runs eco-21, release-5 and checks-6)
   :header-rows: 1

   * - pins
     - high phase, SS (ps)
     - high phase, FF (ps)
     - verdict
   * - divider, leg gates and root gates (9)
     - 474.0 to 478.3
     - 472.5 to 474.5
     - in the band
   * - partition pins (4)
     - 468.3 to 472.1
     - 469.8 to 473.2
     - in the band
   * - top's registers, latches and clock gates on the channel clocks (2,292)
     - 468.1 to 477.6
     - 466.7 to 479.8
     - in the band
   * - ``clk_core`` leaves (11,067)
     - 491.1 to 504.5
     - 479.4 to 486.7
     - within the budget

No cell's own limit fails in any mode at either corner, and no clock pin
takes its clock inverted. The two fault runs fail as they must (runs
pulse-fault-2 and faults-3 with the budget of 150 ps of the check's first
version, and the distortion fault run again with 120 ps, run faults-4). ``make check-pulse-width-fault`` delays ``clk_core``'s
falling edge by 300 ps at the port and fails on the budget at 13,372 pins.
``make check-pulse-width-band-fault`` runs the check on release 1.1's
layout and fails on the band at 2,304 pins at SS and 2,271 at FF. The
polarity check failed on the layout of run eco-5, whose search had left
three lock-up latches on inverted clocks.

Switch with the routed delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rate-switch-sdf`` writes SDF from the routed top with its SPEF at SS
and FF (``scripts/write_sdf.tcl``) and runs
``tests/rate_switch/clock_switch_sdf_tb.sv`` on the top netlist with the
largest delay of each arc, one run a corner, side by side on one thread
each. The bench releases the core and register resets with the pools held
in reset, so that the root gates stay open, switches the rate twelve times
through the register port at random points of the cycle, and waits each
time until ``STATUS`` shows every channel on the new clock. The partitions
are port shells with their outputs held low (``partition_stub.py``),
because the switch does not depend on them.

The bench measures at the probe points that
``tests/rate_switch/clock_probes.py`` finds in the routed top netlist. The
script follows the driver of each net from each partition's ``clk_fec`` pin
back to the ``clk_core`` port, and the cells that it passes are the
channel's mode A path. The first of them whose other input is driven by a
register is the join, that register is the divider, and the half leg is
traced from the join back to it. The clock gate ahead of the join is the
``clk_core`` leg gate and the one behind it is the root gate. No cell is
found by its name, so the trace still holds after an ECO swaps cells or adds
buffers. The script then collects every register and clock gate behind each
join and behind the trunk that the channels share with the ``clk_core``
tree. A probe is the input or output pin of a stage, or the clock pin of one
of these registers and gates. The SRAMs' clock pins are left out, because
the SRAMs are not timed.

The run falls into four windows: steady mode A, steady mode B, the switches
to mode B and the switches to mode A. A switch window lasts from the
``CONTROL`` write until 20 ``clk_core`` cycles after ``STATUS`` shows the
end. For every probe and window the bench keeps the shortest and longest
high and low phase. In the steady windows it also keeps the mean and spread
of each edge's delay after the ``clk_core`` port edge that caused it. In mode
B the channel clocks, like ``clk_half``, change only on rising port edges,
so both of their edges are timed from the rising edge there. A phase longer
than 1.5 times its nominal length is a pulse that a clock gate held back.
It is counted as a gap and left out of the figures.

Two verdicts are taken at every channel clock pin: the divider's clock pin,
the ``clk_core`` leg gates, the half leg gates, the root gates, the
partition pins, and the clock pins of the top's registers and clock gates on
``clk_fec0`` to ``clk_fec3``.

.. list-table:: Verdicts of ``make rate-switch-sdf``
   :header-rows: 1

   * - verdict
     - rule
     - log lines
   * - glitch
     - no phase in or after a switch is shorter than the pin's shortest
       steady mode A phase, less 1 ps for the simulator's rounding
     - ``FAIL: GLITCH``, then ``SDF GLITCH PASS`` or ``SDF GLITCH FAIL``
   * - band
     - every steady mode A high and low phase lies within 461.1 to 479.9 ps,
       which is 470.5 ps within 1% of the period; the half leg gates carry
       ``clk_half`` in mode A and are left out
     - ``MISS: BAND``, then ``SDF BAND MET`` or ``SDF BAND MISS``

Either verdict ends the run with exit 1. The run ends with exit 2 when it
cannot measure: when no SDF is written, when the script finds no probe, when
a probe goes unknown, when a channel clock pin has no steady mode A phase or
no phase in the switches, and when the log has no ``SDF DONE`` line. A
register behind a clock gate that stays closed all run has no phase. It is
counted as closed, and its gate's clock pin is judged in its place. A gap at
any other channel clock pin in steady mode A fails the run.

.. list-table:: Results in ``SDF_OUT`` (``build/rate_switch/sdf`` unless set)
   :header-rows: 1

   * - file
     - contents
   * - ``probes.txt``
     - one line a probe (pin, cell, role, channel, clock, depth, verdicts
       that apply, the clock gate ahead of it), then one line a stage of each
       channel's paths
   * - ``switch_SS.csv``, ``switch_FF.csv``
     - one row a probe: mean and spread of the rising and falling edge in
       steady modes A and B, the shortest and longest steady mode A phases,
       the shortest phases in steady mode B and in the switches each way,
       and the pin's verdict
   * - ``switch_SS_stages.txt``, ``switch_FF_stages.txt``
     - each channel's mode A path and half leg stage by stage, with the skew
       (rising minus falling edge delay) that each cell and the wire ahead of
       it add and the phases behind it, then the leaves of each clock
   * - ``switch_SS.log``, ``switch_FF.log``
     - the simulator's log

The targets read the top that ``TOP_FINAL`` names, the ECO'd top of
release 1.2 unless set. To measure release 1.1's layout, give
``TOP_FINAL=build/keila_fec/final`` and an output folder of its own:

.. code-block:: sh

   make rate-switch-sdf TOP_FINAL=build/keila_fec/final SDF_OUT=build/rate_switch/release_1.1

The targets that read the routed top give make the router floors that
``make signoff`` routes with, because those floors are part of the routing
stage's inputs and make would otherwise route the top again. Both corners of
the top take about five minutes together, and the partition's tree takes
under one.

``make rate-switch-sdf-fault`` forces a 100 ps pulse on channel 0's pin in
each switch back to mode A at SS, and passes only when the run fails with
``FAIL: GLITCH u_chan0/clk_fec``. ``make rate-switch-sdf-band-fault`` holds
channel 0's pin high 20 ps past its longest steady mode A high phase once at
FF, where that pin keeps to the band in release 1.1, and passes only when
the run fails with ``MISS: BAND u_chan0/clk_fec``.

``make clock-stages-partition-sdf`` writes the partition's own SDF at SS and
FF from its routed database (``PARTITION_SDF_DB``, ``PARTITION_SDF_SPEF``)
and runs ``tests/rate_switch/partition_clock_tb.sv`` on the partition
netlist (``RATE_FEC_NETLIST``). Only ``clk_fec`` toggles, at 470.5 ps high
and 470.5 ps low, and every other input is held still with ``rst_n``
asserted. The partition has no clock gate, so its tree needs no start state.
The run writes ``partition/clock_SS.csv`` and ``clock_FF.csv`` in
``SDF_OUT``, with a row for every trunk buffer pin and register clock pin,
and a summary by depth in the tree. It ends with exit 2 when a probe stays
still or goes unknown. Run it before ``make rate-switch-sdf``, whose stage
tables then add the partition tree's distortion to each partition pin.

Two things are needed to simulate with the routed delays:

- With delays, a net that has had no event since time 0 reads unknown,
  clock nets included. A register whose data changes before its first
  clock edge then turns unknown, and the loop between the two legs of a
  switch never clears in four states, because the switch clears its settle
  count and its seen flags through that loop and not by reset. The bench
  therefore holds every register output of the top at zero while the clocks
  start (``start_state.py`` writes the forces), frees the divider after 40
  ``clk_core`` cycles, so that the ``clk_half`` registers load known data,
  and frees the rest 40 cycles later, while the core reset is still
  asserted.
- The partition is not timed at its pins. With the partition's SDF entries
  applied to a shell, the rising edge at channel 0's pin came 128.6 ps after
  the rising edge of the net that drives it at SS, while the falling edge
  came 0.3 ps after, so the pin showed phases that the routed net does not
  have. The partition's view has negative setup limits at ``clk_fec``, which
  the shell most likely honours by delaying the clock.

The simulator took the SDF of release 1.1. At SS it matched every standard
cell of the top (110,549 of 110,573 cells, the rest being the partitions and
the SRAMs) and applied 933,986 of 936,186 IOPATH and 225,845 of 230,989
interconnect entries. The wire into each partition pin is among those left
out, 0.3 to 0.4 ps at SS, so a partition pin reads the edge at the output of
the buffer that drives it.

On the release 1.1 layout (run rate-switch-3) no switch makes a phase
shorter than steady mode A running, at any of the 1,093 channel clock pins
measured, at either corner. The band is missed at SS by 1,088 of the 1,089
pins that it applies to, all but the divider's. At FF the gates and the
partition pins keep to it, and 1,011 of the 1,076 leaves of the top on the
channel clocks miss it.

On the ECO'd top of release 1.2 (run eco-21, the layout that run release-5
signs off) no switch makes a phase shorter than steady running at any of the
1,093 pins either, and every channel clock pin keeps to the band at both
corners: steady mode A high phases 462.5 to 473.2 ps at SS and 463.8 to
476.9 ps at FF. The partitions' registers, the pin and the partition's own
tree added, read 475.1 to 477.7 ps high at SS and 476.9 to 478.4 ps at FF
(``make clock-stages-partition-sdf``, run release-5). The first ECO of
release 1.2 (run eco-10, commit 0f5472b) read 464.4 to 474.9 ps at SS and
465.5 to 474.6 ps at FF at the same pins.

.. list-table:: Partition pins, high / low phase (ps), run rate-switch-3
   :header-rows: 1

   * - channel
     - SS, steady mode A
     - SS, steady mode B
     - SS, in switches
     - FF, steady mode A
     - FF, steady mode B
     - FF, in switches
   * - 0
     - 491.0 / 450.0
     - 959.3 / 922.7
     - 491.0 / 450.0
     - 478.9 / 462.1
     - 951.7 / 930.3
     - 478.9 / 462.1
   * - 1
     - 481.6 / 459.4
     - 950.6 / 931.4
     - 481.6 / 459.4
     - 476.4 / 464.6
     - 949.4 / 932.6
     - 476.4 / 464.6
   * - 2
     - 486.1 / 454.9
     - 954.7 / 927.3
     - 486.1 / 454.9
     - 478.3 / 462.7
     - 951.2 / 930.8
     - 478.3 / 462.7
   * - 3
     - 489.9 / 451.1
     - 959.2 / 922.8
     - 489.9 / 451.1
     - 478.9 / 462.1
     - 952.0 / 930.0
     - 478.9 / 462.1

The low phase in steady mode A is 470.5 ps plus the skew of the rising edge
against the falling edge, and the table gives the skew that each piece of
the path adds, over the four channels. The matched delay and the
distribution behind the root gate take the most. The root gate gives some
back, by an amount that differs between the channels.

.. list-table:: Rise minus fall skew added along the mode A path (ps), run rate-switch-3
   :header-rows: 1

   * - piece
     - SS
     - FF
   * - port buffer, with its wires
     - -0.9
     - +0.2
   * - root mux (AO22x2)
     - +1.6
     - +0.7
   * - matched delay (HB4xp67)
     - -8.3 to -8.2
     - -3.5 to -3.4
   * - leg drive buffer, to the leg gate's pin
     - -3.0 to -2.9
     - -1.4 to -1.3
   * - ``clk_core`` leg gate
     - -0.3 to -0.1
     - -0.1 to 0.0
   * - join (OR2x2)
     - -2.5 to -2.2
     - -0.7 to -0.5
   * - join tree buffer, to the root gate's pin
     - -1.6 to -1.4
     - -0.4 to -0.3
   * - root gate
     - +1.8 to +7.0
     - +0.5 to +1.7
   * - distribution to the partition pin
     - -7.5 to -4.0
     - -4.2 to -2.7
   * - at the partition pin
     - -20.5 to -11.1
     - -8.4 to -5.9
   * - partition's own tree, pin to registers
     - -7.2 to -4.6
     - -7.9 to -6.4

.. list-table:: Shortest steady mode A low phase at the leaves (ps), min / mean / max, run rate-switch-3
   :header-rows: 1

   * - leaves
     - SS
     - FF
   * - the top's registers on ``clk_fec0`` to ``clk_fec3`` (888 clocked)
     - 415.3 / 441.8 / 454.0
     - 456.6 / 458.8 / 464.6
   * - the top's clock gates on ``clk_fec0`` to ``clk_fec3`` (188)
     - 419.3 / 446.4 / 451.6
     - 456.8 / 459.0 / 465.2
   * - the top's registers on ``clk_core`` (4,218 clocked)
     - 443.1 / 448.6 / 454.4
     - 457.5 / 462.0 / 464.1
   * - the partitions' registers, pin and own tree added
     - 442.8 to 454.8
     - 454.2 to 458.2

The figures lie between the pulse width report's and the ideal 470.5 ps,
because the simulation takes one delay for each edge of an arc, the largest,
and an ideal edge at the ``clk_core`` port, while the report takes the
latest opening edge against the earliest closing edge and the port's driving
cell. The report is therefore the bound. The fault runs fail as they must,
the first with ``FAIL: GLITCH u_chan0/clk_fec`` and the second with
``MISS: BAND u_chan0/clk_fec`` at 498.9 ps high.

These runs leave the following uncovered:

- Without traffic, 1,200 of the 2,088 registers on the channel clocks (the
  beat FIFOs' storage and the free map queues) and 6,781 of the 11,063
  registers on ``clk_core`` stay behind clock gates that never open, and 64
  more on ``clk_core`` open too seldom to give both phases. Only their
  gates' clock pins are measured, while a gate and its subtree add skew of
  their own.
- The switch runs without traffic and with the root gates held open, so a
  switch while a channel sleeps or wakes is not covered with delays. The
  rate switch under traffic with the routed delays of the partitions in
  their four instances has not been run. The partition's tree is measured
  alone, and its distortion is added to the pin's.
- The SDF holds one delay a transition, so the simulation sees neither
  on-chip variation nor slew that depends on the preceding edge, and it
  takes an ideal edge at the ``clk_core`` port.

Known limits
------------

A data flit whose bits 495 to 0 are zero and whose number is zero would look
like a null flit on the link, so the bench never sends one. A beat's tag can
mark only one start, so the bench stops a codeword early only after at least
five of its symbols.

The ``rate_switch`` run failed on the frozen RTL (run bench-7). While six
port 9 codewords were cut short, port 10 of the same channel gave four or
five verdicts for its six codewords with data (review P8). With the pools
overloaded, ports gave one to three verdicts fewer than their codewords with
data, and up to 14 of about 95 dropped codewords gave no nak (review P9).
Both broke the interface's rule that every codeword that holds data or was
dropped gives one verdict. With the verdict queue's four entries a channel
and the writer's count of waiting aborts a port, the run passes (run
bench-8).

The bench sees a channel's sleep only through the timing that it leaves at
the ports, because the interface promises no other trace. The one trace is
the codeword whose last beat comes after the clock stopped. Its last row is
read a little later, as *Keila-FEC specification*, section Channel sleep,
allows. A channel clock that never stops therefore shows as a missing
delay, and readers that wake on the wrong alternation show as a one-cycle
change of a later codeword. With the clocks locked, the delay appears at
only one of the two ``clk_core`` parities of the last symbol (two
``clk_fec`` cycles on the frozen RTL). A probe that printed the sleep
control's state saw the clock stop about 1,025 cycles after the hold began.
The checks bracket the idle time with holds of 900 and 1,100 cycles rather
than measure it, and the bench does not check the sleep with a
free-running ``clk_pcs``.

The interface lets a restarting port accept no ``txi_*`` flit, but
``txi_ready`` cannot depend on ``txi_port``. The bench therefore allows one
flit for a restarting port to be taken into the input register, where it
waits until the port resumes. The peer sees a codeword only when its last
symbol has left the PCS bus, so the answered-state check counts a codeword of
the peer as soon as it has been sent, which is the earliest time that the
port can have decoded it. Outputs are
checked from the second ``clk_core`` edge of a core reset onwards, because
registers take the synchronous reset at the first edge.

The ``latency`` run compares the worst count of the two modes exactly, as
*Keila-FEC specification*, section Measuring the latency, defines it. Both
modes see the same traffic counted in ``clk_pcs`` cycles from the same
``clk_pcs`` phase, and each sweeps one full turn of the crossing phase. The
bus's idle cycle is placed in both modes where port 3 sends nothing, so
that it moves no row. Where an idle cycle fell inside a codeword, it could
put another port's row ahead of that codeword's last row in one mode only,
and with seed 3 mode B read 75 cycles against 73 in mode A (review P5). The
run therefore measures no codeword that waits behind another port's row.
The comparison fails when one mode is a cycle slower: a scratch copy of the
RTL whose beat FIFO shows a corrected beat one ``clk_fec`` cycle late in
mode B reads 73 cycles in mode A and 74 in mode B.

The sign-off command also runs the bench on the top's synthesized and final
netlists from all ones and from three random starts. Its simulator seed
sets both the start state and the bench's own random choices, such as the
phase of ``clk_pcs`` and the data. Misses that follow the bench's choices
show on the RTL with the same seed as well, because the RTL gives the same
output line for line from zero, one and random starts (run
start-compare-1). Before run bench-9, seed 3 failed ``latency`` (review P5)
and ``replay`` (review P14) in this way, and an older RTL failed ``resets``
on the reply verdict bound (review P13). With the stimulus and bound
described above, all 96 runs pass on the release netlists (run bench-9).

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
channels (survivors 9, 22, 24, 105 and 108 of that draw). The other three
now fail a run. Each was shown to fail on a copy of the RTL, outside the
repository, that carries the mutant's edit:

- Survivor 27 holds channel 1's ``free_push`` term of ``channel_busy`` at
  one, so channel 1's clock never falls asleep. The ``latency`` run fails
  on channel 1, because a last beat held back for 1,100 cycles is never
  read later than one held back for 900.
- Survivor 90 inverts the eight-cycle tick of port 1's transmit quiet
  timer. The ``oneway`` run fails, because the null codeword with port 1's
  verdict is offered 9 cycles after the group's last flit was taken.
- Survivor 104 holds ``asleep && !odd_gated`` at one in channel 3's sleep
  control, so the channel clock can wake after an odd number of gated
  edges. The ``latency`` run fails on channel 3, because after the sleeps
  the 900-cycle hold takes 73 ``clk_fec`` cycles against 72 before them.

A fault outside the sign-off command's draw, a reset value of 0xFFFE for
the ``clk_core`` copy of ``PORT_ENABLE`` in ``cfg_regs``, passed every run
while every run released ``rst_core_n`` 78 ns after ``rst_cfg_n``. The
register block's first transfer of its settings then reaches the copy
before the core side leaves reset, and the transmit side never sees the
copy's reset value. The ``registers`` run now releases the three resets in
one instant. The transfer then arrives about 27 ``clk_core`` cycles after
the release, and the transmit side takes its enabled ports from the reset
value. A copy of the RTL with that edit, outside the repository, passed all
twelve runs of the earlier bench and fails the ``registers`` run from seeds
1 to 8 and from zero, all-ones and random starts, 24 of 24, because port 0
never completes its restart handshake. The RTL passes the same 24 runs,
with the same output line for line from the three starts of each seed (run
reset-order-1).

While the ``rate_switch`` run failed (reviews P8 and P9), the sign-off
command judged neither coverage nor mutants, because both need every run to
pass with no mutant on (run bench-6). Probe bench-probe-2 ran the coverage
and mutant checks on a scratch copy of the bench with the two misses taken
out, and run bench-8 ran them on the fixed RTL:

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - run top-signoff-4
     - probe bench-probe-2
     - run bench-8
   * - mutants, all modules
     - 26 of 30
     - 26 of 30
     - 27 of 30 (survivors 9, 22, 24)
     - 27 of 30 (survivors 9, 21, 25)
   * - mutants, control logic
     - 14 of 20
     - 16 of 20
     - 18 of 20 (survivors 105, 108)
     - 18 of 20 (survivors 105, 108)
   * - lines, branches
     - 90%
     - 99.4%, 98.4%
     - 99.4%, 98.4%
     - 99.4%, 98.3%

The remaining five survivors are those described above; in the draw of run
bench-8, survivor 21 is the lost reset of the pool acknowledge's second stage
and survivor 25 the stuck ``select_n`` of the core reset synchronizer's
bypass. The first probe,
bench-probe-1, timed the quiet verdict on port 6 only, and survivor 90,
which changes port 1's timer alone, survived it.

The twelve runs took about 28 s together in run bench-7, within the 40 s
that the sign-off command aims at: 26.1 s for the eleven that passed, and
about 2 s for ``rate_switch``, whose failing log gives no time. The sleep
checks add about 13 us of simulated time to the ``latency`` run and the
quiet verdicts about 3 us to the ``oneway`` run.
