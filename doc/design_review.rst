Keila-FEC design review
=======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan added the
cases S1 to S6, and the rows P1 to P16 are faults that later work found in
the design itself. The clock plan was changed after run top-route-4 and
reviewed again in the same way, by working cases through the requirements
and the new plan in every mode, the mode changes, scan shift, the resets and
power-up; its findings are the rows C1 to C4. The rows E1 and E2 are faults
that the clock ECO of release 1.2 showed, and the rows E3 to E5 settings of
release 1.2 that were looser than the RTL relies on, closed in release 1.3. Each row below is a fault shown with its failing case, the
fix that the specification now carries or the reason for none, and the test
or run that covers it. Testbench runs are named by their ``+test`` value (see
:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Mode A, four ports of one channel ending codewords within a few cycles:
       8-beat fragments in a 64-slot pool need 64 to 66 slots in every
       436-cycle round, so a codeword is dropped.
     - high
     - The four SRAMs form 128 rows of 256 bits, five beats of one port a
       row, 640 beats in all; the same case peaks at about 500. Each reader
       takes a whole row at most once in five cycles.
     - ``workload`` (no codeword dropped, ``DROPPED`` read as zero)
   * - R2
     - A 109-beat padded codeword needs 545/544 of the slot rate, but the bus
       guarantees only one idle cycle in 4096.
     - high
     - Codewords are packed back to back; the tag carries the start's symbol
       offset; the syndrome unit closes one codeword and opens the next in
       one beat.
     - ``workload`` (every start offset, back to back); unit bench of the
       syndrome unit
   * - R3
     - The link word came last, about 92 cycles after the first flit, so
       replayed or in-flight codewords were delivered before their numbers
       were checked.
     - high
     - The link word is the first 20 payload bits; delivery is decided by
       the first number before the first flit.
     - Murphi model of the replay protocol; ``replay``
   * - R4
     - Flits 40 to 42 delivered, 43 fails, nak 43 freed nothing, the replay
       restarted at 40 and was dropped again, for ever.
     - high
     - Nak n acknowledges every flit below n and replays from n.
     - Murphi model; ``errors`` (CRC failure in mid-codeword)
   * - R5
     - With no reverse traffic acks had no carrier; the share filled and the
       sender stalled.
     - high
     - Null flits close a group after ``GROUP_WAIT`` or when a verdict is
       owed; one port's window is at most 255 flits.
     - Murphi model; ``oneway``
   * - R6
     - With 16 ports the 16-flit share allows about 50 to 65% of line rate
       per port; full rate would need about 450 flits of replay.
     - high
     - None within the requirements, which fix the buffer at 256 flits. The
       specification states the rate for each port count and sets the retry
       time-out above the round trip.
     - ``tx_rate`` (4 and 16 ports)
   * - R7
     - Four interleaved ports: the last row of a finished codeword waited
       behind three other ports' rows, and the first flit left after 105
       cycles.
     - high
     - Rows that end a codeword are read first; five-beat rows shorten the
       wait. The budget is 83 cycles.
     - ``latency`` (both modes)
   * - R8
     - ``rst_pcs_n`` alone zeroed the writer's pointers while the ``clk_fec``
       side kept its own; rows were handed out twice.
     - high
     - The pool is reset as one unit by either reset, ``clk_fec`` side first,
       free list rebuilt, writer last.
     - ``resets``
   * - R9
     - Mode B adds the divider's clock-to-output (80 to 106 ps at the slow
       corner) plus about 45 ps of variation: 125 ps against the 100 ps skew
       limit.
     - high
     - A matched delay in the ``clk_core`` leg of each channel switch tracks
       the divider, so ``clk_fec`` latency is equal in both modes.
     - clock report (``make check-clock-fec_channel`` passes in every
       mode); on the routed top (run top-route-1) insertion is 640 to 775 ps
       against 600 ps and the clock generator's cells lay apart, which the
       clock stage of commit fab6ade places as one cluster; on run
       top-route-4 (``make check-clock-keila_fec``) the partitions'
       registers are reached at 809 to 846 ps in mode A and 772 to 821 ps
       in mode B against 600 and 700 ps; closed by the clock plan of rows
       C1 to C4: on the release layout the latest register lies at 541.6 ps
       in mode A and 562.8 ps in mode B at SS (run checks-9)
   * - R10
     - 27,000 cells at 0.13 um2 left 0.078 um2 for each non-flop cell; the
       330 um outline left 16 um for the east end.
     - medium
     - Partitions of about 60 x 135 um, an outline of 366 x 229 um and an
       east end of about 50 um, replaced by the first synthesis.
     - first synthesis and placement, floorplan check script
   * - R11
     - With ``scan_clk`` entering below the channel switches, partition
       registers ran about 110 ps early in shift.
     - medium
     - One test mux at the ``clk_core`` root ahead of the divider and the
       switches; ``test_mode`` forces the switches to ``clk_core`` and opens
       the root gates.
     - scan shift simulation of every chain (``make check-scan-keila_fec``
       passes, run scan-top-2); skew in scan shift by the clock report:
       888 ps across the hierarchy on run top-route-1 and 758.4 ps on run
       top-route-4 against 100 ps (on run top-route-1 the partitions'
       pins reached about 84 ps after ``clk_core`` even with the root test mux;
       most of the figure is the early divider and the unbalanced
       ``clk_core`` tree); closed by the clock plan of rows C1 to C4: on the
       release layout ``scan_clk`` spreads over 63.8 ps at SS and 74.9 ps at
       FF across the hierarchy in scan shift (run checks-9)
   * - R12
     - A degree-15 locator has 16 terms, so "more than 15 terms" rejected
       every 15-error codeword.
     - high
     - Uncorrectable when L exceeds 15 or the roots found differ from L.
     - ``errors`` (exactly 15 errors corrected); unit bench of the key
       solver
   * - S1
     - A core reset at one end restarts its numbers at 0 while the peer
       expects 100: the peer skips ten new flits as already delivered and
       acks them, and the reverse direction naks a number that the peer no
       longer holds.
     - high
     - Ack kind 3 is a per-port restart handshake; neither end sends or
       accepts data until both have reset their numbers.
     - Murphi model (reset of one end); ``resets``
   * - S2
     - With 16 errors the solver often returns L = 15 and only the root
       count, at the end of the pass, shows the failure; a corrupted first
       number then delivers flits under wrong numbers, and a corrupted ack
       frees undelivered entries.
     - high
     - Each flit's sequence number is XORed into its CRC field on the link
       and removed before the check; ack and nak fields are applied only at
       the end of a corrected codeword.
     - ``errors`` (corrupted first number)
   * - S3
     - Acks for 40 to 49 lost, a group with first number 50 open with flits
       50 to 53 sent; the retry fills the open group with 40 to 45, which the
       peer delivers as 54 to 59.
     - high
     - A replay first closes the port's open group with null flits and
       starts a new group naming the first replayed flit.
     - ``replay``; unit bench of the transmit path
   * - S4
     - Switching to mode B while ``clk_pcs`` still runs at full rate fills a
       channel holding 500 beats within about 280 cycles; the idle-only rule
       for settings would also block the rate select.
     - high
     - The PHY lowers ``clk_pcs`` before mode B and raises it only after
       ``STATUS`` shows mode A; the rate select acts under traffic.
     - ``rate_switch``
   * - S5
     - Two slices whose head receive flits wait on each other hold
       ``rxf_ready`` low; the acks that would free transmit entries sit in
       codewords behind the stalled flits, and both slices hang.
     - high
     - Correction never waits for ``rxf_ready``; a flit that finds its flit
       buffer full is dropped and nakked, so every link word is still read.
     - ``backpressure``
   * - S6
     - Core reset released while ``clk_pcs`` is stopped: the writer's
       pointers are random, the ``clk_fec`` side reads false descriptors and
       puts rows in the free list twice.
     - high
     - The ``clk_fec`` side stays in reset until a synchronized acknowledge
       shows that the writer has been clocked in reset.
     - ``resets`` (core reset with ``clk_pcs`` stopped); unit bench of the
       reset control
   * - P1
     - All three resets released together: the clk_core copies of
       ``PORT_ENABLE`` and the timers had no reset, so the transmit side
       partitioned the replay buffer by an unknown value, and ``txo_valid``
       and ``txo_first`` stayed unknown.
     - high
     - The copies take their reset values while the register reset is
       asserted; ``txo_first`` is reset.
     - four-state reset check (``make check-reset-x``); ``registers`` run,
       which releases the three resets together and fails on a wrong reset
       value of the ``PORT_ENABLE`` copy (run reset-order-1)
   * - P2
     - A transmit flit went from the ``txi_*`` pins on the east edge through
       the transmit decision into the ``txo_*`` registers on the west edge
       in one cycle: -704 ps at placement.
     - high
     - Every accepted flit is registered at the east edge first; a flit
       leaves two cycles after acceptance.
     - top placement (run top-place-1 and later); unit bench of the
       transmit path
   * - P3
     - Restart requests repeat every ``GROUP_WAIT`` cycles while answers
       are in flight: a stale request reset a peer that had resumed, and a
       stale reply resumed a port that had been reset again.
     - high
     - Answered state, resume only on a reply after ``RETRY_TIMEOUT``, ack
       255 owed on resume.
     - Murphi model of the replay protocol; ``restart``
   * - P4
     - The syndrome unit stalled every beat for up to five cycles after a
       codeword closed before its last lane, about 5% of the input against
       the correction pass's 4% margin.
     - high
     - The end alignment runs in a stage after the context write.
     - unit bench of the syndrome unit; ``workload``
   * - P5
     - The ``latency`` run with simulator seed 3 reads 73 ``clk_fec``
       cycles in mode A against 75 in mode B, on the RTL and on the
       synthesized and final netlists alike (runs top-signoff-2 and
       top-signoff-4).
     - low
     - No RTL change: neither the mode nor a power-up value is the cause.
       The seed sets the testbench's traffic, and the RTL gives the same
       counts from zero, one and random starts (run start-compare-1). With
       the start phase of ``clk_pcs`` swept over 20 values, mode A reads 73
       and mode B 73 to 75, the excess from one codeword whose last row
       waited behind another port's row, which the bus's idle cycle had
       moved in front of it (run latency-phase-1). Without the idle cycle
       both modes read 73 at four phases, and with it either mode reaches
       75 (run latency-idle-1). The specification now says how the latency
       is measured and how the crossing and contention are held fixed
       between the modes.
     - ``latency``, which now gives both modes the same traffic in
       ``clk_pcs`` cycles from the same ``clk_pcs`` phase, with the bus's
       idle cycle placed where it moves no row, and compares the worst of
       20 codewords over a full phase turn exactly: 73 cycles in both modes
       from seeds 1 to 8 on the RTL and from every start on the synthesized
       and final netlists; a copy of the RTL that shows mode B's corrected
       beats one ``clk_fec`` cycle late fails it (run bench-9)
   * - P6
     - The top synthesizes to about 74,000 cells against the 51,000 that the
       planned 34,000 allows.
     - medium
     - Closed on the frozen RTL: inferred clock gates replace enable
       multiplexers, and synthesis gives 47,547 cells (the sign-off count
       is 47,523), within 51,000.
     - sign-off size check of the top, which passes on the frozen RTL
       (47,523 cells against 51,000, run top-signoff-4) and on the release
       RTL (49,905 cells, run release-3)
   * - P7
     - With 16 ports the transmit rate is 40% of line rate a port, below
       the plan's 50 to 65%, because each port's window share (16 flits)
       waits a whole ack round trip. With 4 ports the rate was 93% of
       full rate (run bench-3), because verdict-carrying null codewords
       took output slots.
     - medium
     - A port now sends an owed verdict with its next data group and a null
       codeword only after 17 to 24 idle cycles, so 4 ports reach 49.8% of
       cycles, the input's limit (run bench-4). 16 ports stay at 14.6%: open,
       because a deeper window would need a larger replay buffer.
     - ``tx_rate``
   * - P8
     - Channel 2's writer drops a port 9 codeword while port 10 of the same
       channel is busy: port 10 loses one verdict (ack 79 never appears on
       ``rxa_*``).
     - medium
     - The drop reaches the lane as a single beat right behind port 10's
       last beat, so the channel gave two verdicts in consecutive cycles,
       and the second overwrote the first in the verdict queue's one
       holding register before the channel's turn. The queue now holds
       four verdicts for each channel (specification, Dropped codewords).
     - ``rate_switch`` (six port 9 codewords cut short while port 10
       carries traffic), which failed on the frozen RTL with four or five
       verdicts for port 10's six codewords (run bench-7); a test outside
       the testbench that cuts five port 9 codewords while port 10 is
       busy: 83 to 85 of port 10's 87 verdicts before the fix, all of them
       after (run p8-cut-1)
   * - P9
     - With the pools overflowing (``rate_b`` set while ``clk_pcs`` runs
       fast), fewer verdicts come back than codewords with data were sent,
       although every dropped codeword should give nak E.
     - medium
     - Two causes. The verdict queue overwrite of P8 lost one or two
       verdicts of channels 2 and 3 in each overload. The writer kept one
       owed-abort bit a port, so the aborts of a port's codewords dropped
       while the descriptor FIFO stayed almost full were merged: in a
       10 us overload channel 0 dropped 93 codewords and gave 79 drop
       verdicts. Each port now counts its waiting aborts. A start that
       comes in the beat where the port's codeword ends, but after a gap
       (a late start), was dropped without an abort and so without a nak;
       it now owes an abort like the others.
     - ``rate_switch`` overload phase, which counts verdicts exactly and
       checks that ``NAK_SENT`` reaches ``DROPPED``; it failed on the
       frozen RTL (run bench-7); overloads of 2, 10 and 30 us give one drop
       verdict for each dropped codeword, and every verdict of a lane
       reaches ``rxa_*`` (run p9-overload-1); a late start on port 5 gave
       101 verdicts for 102 codewords before the fix and 102 after (run
       late-start-1)
   * - P10
     - Gate-level simulation from one of four random starts: ``CORRECTED``
       reads 0x10 right after reset and port 12's restart does not
       complete. Channel 3's ``clk_fec`` synchronizer and partition reset
       register started released, its ``clk_pcs`` acknowledge started low
       and never fell, and the switch held ``clk_fec`` off for the whole
       core reset. The partition never saw its reset, never rebuilt its free
       list, and dropped every codeword.
     - medium
     - Every channel clock runs on its ``clk_core`` leg while
       ``rst_core_n`` is asserted, and the divider runs until every
       ``clk_half`` leg has stopped, so the ``clk_fec`` side is reset during
       the core reset.
     - sign-off gate-level simulation (run fec-gatesim-2); unit bench of the
       clock generator (``clk_fec`` edges in a core reset from each mode)
   * - P11
     - A replay record that waits in the west output queue reads its flit
       back from the replay buffer when it reaches the head. If the peer
       acked that flit meanwhile and a new flit took its slot, the read
       returns the new flit's data under the old sequence number.
     - low
     - None: the peer already holds that sequence number and drops the
       flit as a duplicate before its CRC matters.
     - transmit unit bench case ``acked_replay`` with its bad-input
       variant (run tx-unit-p11-1): the ack lands while the record waits
       and the record goes out under its acked number with its own data;
       the new flit could not take the slot first, because at least nine
       group-closing records follow the record, so eleven would have to be
       in flight while the output queue holds five
   * - P12
     - Standby power of the partition was 72.0% of full load against the
       15% target, because ``clk_fec`` never stopped and the partition has
       no clock gate.
     - high
     - Each channel's root gate closes after 1,024 idle cycles and opens
       on a PCS beat or descriptor for the channel; the partition then
       reads 0.1% in standby.
     - ``make check-standby-power-fec_channel``; unit bench of the sleep
       control
   * - P13
     - Gate-level simulation of the top from one random start (seed 3, run
       ``resets``): port 6 gives no verdict in its link words for 1,513
       cycles after a reply reached the running port.
     - medium
     - No RTL change: the design follows the interface, and the
       testbench's bound is too short. The RTL of that netlist (commit
       37dcb5f) fails in the same way from zero, one and random starts, so
       the seed's traffic decides it (run p13-trace-1). The reply reached
       port 6 while a data group without a verdict was open. That group
       ran to ten flits, and the next one carried the owed verdict (ack
       19, which had replaced E - 1) from 676 cycles after the reply, but
       it closed only at ``GROUP_WAIT``, about 1,570 cycles after the reply
       had ended at the peer, against the 1,512 that the check allows. The
       interface lets a verdict wait for the open group and ride the next,
       so the bound is about two ``GROUP_WAIT`` plus the decode time. On
       the frozen RTL the timing has moved and seed 3 passes.
     - ``resets`` and every run that sends a reply to a running port, with
       the bound taken from the interface's rules, 2 ``GROUP_WAIT`` plus
       624 cycles in mode A (1,648 at the default); on the RTL of commit
       37dcb5f the case reads 1,569 cycles and passes, and a copy of the
       RTL that owes no ack E - 1 after a reply fails it (run bench-9)
   * - P14
     - Gate-level simulation of the top from one random start (seed 3, run
       ``replay``): the run's traffic gave two replays, neither of which
       began while a group was open, so the bench's check that one does
       fails. The counters and the replays themselves were checked and
       agree.
     - low
     - No RTL change: the stimulus is at fault. The RTL fails in the same
       way from zero, one and random starts (run start-compare-1). Port
       1's retry timer expired six cycles after its tenth flit had
       completed a group, so no group was open, and the replay began a new
       group as the interface asks (run p14-trace-1). Seeds 1, 2 and 4 to
       8 each give a replay that closes an open group early.
     - ``replay``, in which port 1 now sends a second flit half a
       ``GROUP_WAIT`` before the first flit's time-out, so that a group is
       open when the timer runs out; passes from seeds 1 to 8 on the RTL
       and from every start on the netlists, and a copy of the RTL whose
       time-out waits for the open group to close fails it (run bench-9)
   * - P15
     - Scan shift of the top leaves every channel clock unknown in
       simulation, so no chain returns its pattern. In test mode the half
       leg's clock gate is disabled but clocked by ``clk_half``, the output
       of the divider, which is itself a scan flip-flop. Its chain passes
       flip-flops on the channel clocks before it reaches the divider, so
       the divider never leaves X, the gate's latch stays X, and the join
       passes X to every ``clk_fec``. In silicon the same latch can hold a
       power-up one, and stop the channel clocks high, until ``clk_half``
       first falls.
     - high
     - Fixed in the RTL: a stop gate (a NOR of the divider's inverted
       output and ``test_mode``) holds ``clk_half`` low in test mode, so
       the half leg gates see a static clock and their latches a closed
       enable, whatever they power up with. The layout fix stays as well:
       the top's first chain starts with the clock generator's switch flag,
       the divider and the divider's copy, so the divider takes a known
       value on the first shift.
     - ``make check-scan-keila_fec`` failed on the old chains (run
       scan-top-1) and passes on the new ones, 31,646 bits compared, while
       its fault run fails with 97 bits wrong (run scan-top-2)
   * - P16
     - The top's static IR drop is 2.72% on VDD and 2.64% on VSS against
       its 2% share, worst at the fragment SRAM
       ``g_channel[2].g_fragment[0]``, 19 um above the south edge, with
       the supplies fed over the 24 and 25 M9 pin shapes and each SRAM
       drawing the 3 or 7 mW of the specification. With the partition's
       0.33% the VDD sum is 3.05% against 3% (run top-signoff-4).
     - medium
     - Fixed in the grid. The drop map by layer (run top-ir-1) put 1% of
       the drop above M8 and the rest in the path down to the SRAM's pins:
       the core straps gave each narrow fragment SRAM one M5 strap and no
       M7 strap, so its 12.4 mA passed seven two-cut V5 vias. Each SRAM now
       has its own M5 straps at 1.08 um and two M7 pairs fed from M8, kept
       1.25 um off its pin edges, and M8 and M9 run at 10.8 um. The top
       reads 0.80% on VDD and 0.75% on VSS, and the sums with the
       partition are 1.13% and 1.06% (run top-ir-2).
     - sign-off IR check of the top and ``make check-ir-share`` (runs
       top-ir-2 and fec-signoff-4; on the release layout 0.84% and 0.66%,
       1.14% and 0.92% with the partition, run release-3)
   * - C1
     - The new plan's matched delay no longer matches the ``clk_half``
       leg. The stop gate and the strong buffer that drives ``clk_half``
       came into the half leg only, so mode B reached the partitions 39 ps
       after mode A (509.7 against 549.0 ps at SS, run top-route-5), which
       with 5% OCV on both trees takes 85 ps of the 100 ps that
       ``clk_fec`` may lie from ``clk_core``.
     - medium
     - Each ``clk_core`` leg now has a strong buffer of the same kind ahead
       of its gate, and the ``clk_core`` tree is aimed at the channel
       clocks' mean in mode A.
     - ``make check-clock-keila_fec`` in both modes at SS and FF: mode B
       reaches the partitions 13 ps after mode A, and every register lies
       within 72 ps of the others across the hierarchy (run top-route-8)
   * - C2
     - The stop gate holds ``clk_half`` low in scan shift, but the clocks
       table still gave ``scan_clk`` there, and the scan swap followed the
       half legs' clock only to the stop gate, so it took the twelve
       ``clk_half`` registers for scan flip-flops on the chains. In test
       mode they never shift, and every bit behind them is lost.
     - high
     - The scan swap follows a divided clock through its stop gate to the
       divider and leaves those twelve registers plain, as before. The
       clocks table gives ``clk_half`` as held low in scan shift.
     - ``make check-scan-keila_fec`` on the new chains: 32,382 bits
       compared, 16,058 scan flip-flops on the chains (run scan-top-3)
   * - C3
     - The divider is a scan flip-flop clocked from the bare root, about
       440 ps ahead of the trees in scan shift, and the plan did not say how
       its chain neighbours are timed or whether it counts in the
       ``scan_clk`` skew. The plan also did not say where the channel
       sleep registers, which run ahead of the root gate, are clocked.
     - medium
     - The specification names the divider's clock pin as the source of
       ``clk_half`` and leaves it out of the ``clk_core`` and ``scan_clk``
       leaves. Its neighbours on the first chain are timed against it like
       any other flip-flop and get hold buffers. The sleep registers hang
       on the join's own tree, which the tree builder balances with the
       channel's other registers.
     - flat timing in scan shift at SS and FF (hold +43.5 and +7.4 ps),
       and the clock check's ``scan_clk`` and ``clk_fec`` skew in each mode
       (run top-route-8)
   * - C4
     - Changing ``test_mode`` while the clocks run can cut a ``clk_fec``
       pulse short: with a ``clk_half`` pulse high at the half leg gate,
       ``test_mode`` rising 200 ps later drops it at the stop gate, and
       leaving test mode with a one in the divider raises ``clk_half`` on
       no ``clk_core`` edge while both leg enables hold scan data.
     - low
     - The specification and the integration notes make ``test_mode``
       static: it changes only while ``clk_core`` and ``scan_clk`` are held
       low at their ports and ``rst_core_n`` is asserted, and the core
       reset lasts until every channel runs on its ``clk_core`` leg.
     - none: a rule for the chip, not checked by a test here
   * - E1
     - The clock ECO of release 1.2 flips runs of clock nets between
       inverter pairs. Its first search counted only edge-triggered
       registers as sinks, and left the lock-up latches ``scan_lockup_1``
       to ``_3`` on inverted clocks, so they were transparent in the wrong
       phase and three scan inputs lost up to 60 ps of hold (runs eco-2 and
       eco-5).
     - high
     - Fixed in the ECO search: every register, latch and clock gate is a
       sink that must keep its clock's polarity (run eco-6 on).
     - the polarity check of ``make check-pulse-width``, which failed on
       the layout of run eco-5 (3 pins) and passes on release 1.2 (run
       checks-4)
   * - E2
     - The same ECO sizes its inverters to keep each register's clock
       edge in place only after the duty cycle, and moved channel 1's
       earliest registers 12 ps earlier and channel 0's latest 19 ps
       later: ``scan_clk`` spreads over 89.2 ps at SS in scan shift
       against 80 ps within a domain (70.4 ps in release 1.1). Its
       balanced matched delays also make every channel's clock 12 to
       18 ps earlier, channel 1's, the earliest, among them.
     - medium
     - Fixed in the ECO (runs eco-11 to eco-21): the sizing bounds each
       sink's rising edge move to 3 ps, and channel 1's clock takes a
       hold buffer after its join that puts its delay back. ``scan_clk``
       spreads over 63.8 ps at SS and 74.9 ps at FF in scan shift on the
       release layout.
     - ``make check-clock-keila_fec``, which fails on the layout of commit
       0f5472b (run checks-4) and passes on the release layout (run
       checks-9)
   * - E3
     - The register block masks each channel's Gray drop count while the
       writer-ready flag is low, which hides a count cleared by a writer
       reset only while the flag reaches its first synchronizer stage no
       later than the count. The constraints of release 1.2 bounded the
       count's first stages at 941 ps but the flag's at 2823 ps, so a
       layout that used the slack could add up to 7 codewords to
       ``DROPPED`` that were never dropped.
     - medium
     - Fixed in the constraints of every mode: only ``STATUS`` bit 9's
       synchronizer keeps 2823 ps. Release 1.2's layout already met
       941 ps there.
     - ``make check-flat-timing``, whose first-stage bound fails with
       release 1.2's constraints (run faults-5) and passes on the release
       layout, the flags' bound read at 902.7 to 906.2 ps at SS, within
       941 ps (run checks-9)
   * - E4
     - Each switch's ``half_enable`` on ``clk_half`` reaches the
       ``clk_core`` registers ``phase`` and ``lane_phase`` through
       ``phase_next`` with no synchronizer, but the clock check left
       ``clk_half`` out of the hierarchy's skew group on the claim that it
       meets ``clk_core`` only through synchronizers. The twelve leg
       registers were clocked about 350 ps ahead of those registers, and
       hold buffers made up the difference.
     - medium
     - Fixed in the clock ECO: a delay chain on the leg registers' clock
       pins puts them at the ``clk_core`` tree's insertion, and the hold
       buffers after ``half_enable`` are removed.
     - ``make check-clock-keila_fec`` with ``clk_half`` in the group, which
       fails on release 1.2's layout with 403.8 ps in mode B (run faults-5)
       and passes on the release layout with 66.2 ps at SS and 74.8 ps at
       FF (run checks-9)
   * - E5
     - The flat timing check took an input with a fanout that had lost its
       input delay for constrained, and its list matched decoded address
       bits and written data bits with ``cfg_addr[?]`` and
       ``cfg_wdata[1?]``.
     - medium
     - Fixed in the check: it also judges the inputs without an input
       delay, and the list names the unread bits one by one.
     - ``make check-flat-timing-input-fault``, with the input delay taken
       off ``cfg_addr[2]``, which release 1.2's check passed and the new
       one fails (run faults-5); the new check passes on the release
       layout (run checks-9)
