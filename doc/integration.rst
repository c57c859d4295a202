Integration notes
=================

You receive ``keila_fec`` as a hard block of 526.01 x 328.86 um. It holds
four routed copies of the channel partition ``fec_channel``, 20 SRAMs and
the top's own logic, and it routes signals up to M7 and its supply grid on
M8 and M9. This page tells you what the block needs from the chip around
it. Port functions, registers and the link protocol are in
:doc:`interface`, and the clock and reset structure inside the block is in
:doc:`specification`.

These files come from the layout of release 1.3: the routed top of run
top-route-8 with the clock ECO (``eco/``), which rebuilds the channel
clocks' matched delays, puts inverter pairs into their trees and a delay
cell into channel 1's, and puts the twelve ``clk_half`` leg registers
behind a delay chain at the ``clk_core`` tree's insertion. Both levels are
signed off on it: ``make signoff`` from a clean checkout gave SIGNOFF PASS
for the partition and for the ECO'd top in every mode and corner (run
release-6), and every own check of that run passes, flat timing across the
hierarchy and the clock skew included (run checks-9). The views, and the
clock and port figures below that name run handoff-6, were built from that
run's layout. Every miss that you must plan around is listed under `Known
misses`_.

Hand-off files
--------------

``make handoff`` builds every file below into ``build/handoff/`` from the
final databases of both levels. It runs after the GDS targets of both
levels and takes the layout as it stands, with the route floors of the
sign-off run. ``build/handoff/manifest.json`` (and the same as text in
``manifest.txt``) names each file with its sha256, the database it came
from and the commit it was built at, and says whether the checkout
differed from that commit.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``keila_fec/keila_fec.gds``
     - layout of the top with the routed partition merged at its four
       places; the SRAMs are empty cells
   * - ``keila_fec/keila_fec.lef``
     - abstract of the top, every used layer blocked over the die
   * - ``keila_fec/keila_fec_MODE_CORNER.lib``
     - timing view of the top for each mode (``mode_a``, ``mode_b``,
       ``scan_shift``) at each corner (``ss``, ``tt``, ``ff``)
   * - ``keila_fec/keila_fec.v``, ``keila_fec_logic.v``
     - routed netlist with and without fill and tap cells (the layout has
       no decap cells)
   * - ``keila_fec/keila_fec_CORNER.spef``
     - parasitics of the top's own wires
   * - ``keila_fec/keila_fec_MODE.sdc``
     - constraints of each mode, with every port budget tied to its
       reference register
   * - ``fec_channel/...``
     - the same files for the partition, with one set of views for every
       mode, since its only clock is ``clk_fec``

The top's netlist instantiates ``fec_channel`` as a cell. For timing with
the top's netlist, read the partition's Liberty view. For flat timing or
gate-level simulation, read the partition's netlist and SPEF as well (with
``read_spef -path`` for each of ``u_chan0`` to ``u_chan3``).

The platform's extraction rules hold one process corner, so the three SPEF
files of a level are the same extraction under each corner's name. The
Liberty views carry no driving cells and no derates. Add your own on-chip
variation when you time with them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - mode A
     - mode B
     - scan shift
     - relation
   * - ``clk_core``
     - 941 ps
     - 941 ps
     - not used
     - reference of the core side
   * - ``clk_pcs``
     - 941 ps
     - 1882 ps
     - not used
     - asynchronous to ``clk_core``
   * - ``clk_cfg``
     - 8 ns
     - 8 ns
     - not used
     - asynchronous to both
   * - ``scan_clk``
     - not used
     - not used
     - 10 ns
     - used only while ``test_mode`` is high

The constraints hold a setup uncertainty of 28 ps on every clock in mode A
and 56 ps in mode B and scan shift, and a hold uncertainty of 8 ps. Nothing
else is kept for the sources, so the period jitter of each clock that you
provide must fit within that uncertainty. A clock must never run faster
than its period in the table. In mode B the block also runs ``clk_fec`` at
half of ``clk_core`` from a divider of its own, so you provide no half-rate
clock.

The timing views carry each clock pin's own tree to the top's registers as
clock tree path arcs. The table gives the earliest and latest register
that each pin reaches, as the routed database gives them; the views give
the same figures within 0.1 ps (run handoff-6). The ``clk_core`` figures cover the top's ``clk_core``,
``clk_half`` and ``clk_fec`` registers. Note that the earliest
``clk_core`` register is the clock divider, which is clocked at the bare
root on purpose.

.. list-table:: Clock tree latency carried by the views (ps)
   :header-rows: 1

   * - pin
     - mode A, SS
     - mode A, FF
     - mode B, SS
     - mode B, FF
   * - ``clk_core``
     - 47.3 to 504.3
     - 30.6 to 320.7
     - 47.3 to 527.0
     - 30.6 to 338.0
   * - ``clk_pcs``
     - 465.7 to 499.1
     - 282.8 to 305.1
     - 465.7 to 499.1
     - 282.8 to 305.1
   * - ``clk_cfg``
     - 444.1 to 479.3
     - 261.8 to 281.7
     - 444.1 to 479.3
     - 261.8 to 281.7

In scan shift ``scan_clk`` reaches every register of the top, 55.2 to
513.3 ps at SS and 33.2 to 322.8 ps at FF (run handoff-6). These figures
leave out the partitions' registers, which the top reaches through each
partition's ``clk_fec`` pin.

The clock check of the release layout (``make check-clock-keila_fec``)
gives the insertion with the partitions counted. It times the final
database with wires estimated from placement and with the driving cell of
the constraints on each clock port, so its arrivals lie somewhat later than
those of the views. The limits are those of :doc:`specification`, section
Clock trees.

.. list-table:: Clock insertion and skew at SS (run checks-9)
   :header-rows: 1

   * - figure
     - mode A
     - mode B
     - scan shift
     - limit
   * - partitions' registers, mean of each partition
     - 503.8 to 530.2 ps
     - 526.5 to 551.4 ps
     - 524.5 to 551.0 ps
     - 600 ps in mode A, 700 ps in mode B
   * - latest register, partitions included
     - 541.6 ps
     - 562.8 ps
     - 562.4 ps
     - 600 ps in mode A, 700 ps in mode B
   * - skew across the hierarchy (in mode B with ``clk_half``)
     - 63.8 ps
     - 66.2 ps
     - 63.8 ps
     - 100 ps (80 ps within the ``scan_clk`` domain in scan shift)

At FF the skew across the hierarchy is 74.9 ps in mode A, 74.8 ps in mode
B and 74.9 ps in scan shift (run checks-9).

When you time the block with its views, propagate your clock to the block's
pins, because the views add their own tree. With an ideal clock the timer
takes the registers to see the clock at its edge and puts the pin early by
the view's tree delay, so every port path is off by that much.

Rate switch
~~~~~~~~~~~

``CONTROL.rate_b`` moves every channel between ``clk_core`` and its half
under traffic. The fragment pools fill if ``clk_pcs`` still runs at the
full rate while a channel runs at half rate, so the PHY must order its own
rate change around the switch. To enter mode B, lower ``clk_pcs`` to
531.25 MHz first and set ``CONTROL.rate_b`` after. To return to mode A,
clear ``CONTROL.rate_b``, wait until ``STATUS`` bits 3:0 read zero, and
only then raise ``clk_pcs`` to 1.0625 GHz.

In this order the testbench switched three times each way under full
traffic, on each channel alone and on all four, and lost no codeword (run
rate-switch-1).

The phases of the channel clocks are measured as the specification states
(section Channel clock duty cycle). At every channel clock pin, with routed
delays at SS and FF, no phase during or after a switch may be shorter than
the phase that ``clk_core`` gives at that pin in steady mode A, and none is
(run checks-9, 1,093 pins). The steady phases themselves are
not half a period exactly, because every clock cell delays its two edges a
little differently. The steady high phase in mode A lies at
462.7 to 473.3 ps at SS and 463.9 to 477.0 ps at FF at every channel clock
pin of the top, in simulation with the routed delays, and 466.8 to
479.8 ps by the timer without derates; a group of channel 1's registers at
FF lies 0.1 ps inside the band's upper end there, and the simulation reads
them about 3 ps lower. Inside the partitions, whose trees
add their own distortion, the registers read 475.1 to 478.4 ps. The
``clk_core`` registers read up to 504.5 ps high at SS (run checks-9). Time
your own half-cycle paths at the block's ports, if any, with those
figures.

Port budgets
------------

Every port is registered inside the block. The constraints give your side
of each path as an input or output delay, counted from the mean clock
arrival at the top's registers rather than from the clock pin. The
reference register of each clock is named in the hand-off SDC, which was
written at SS, where it is the register nearest the clock's mean arrival.
At SS the clock reaches the reference register of ``clk_core`` 441 to
465 ps after the edge at its pin, that of ``clk_pcs`` 473 to 493 ps after
and that of ``clk_cfg`` 465 to 478 ps after. The earlier figure counts for
hold and the later one for setup. At FF the registers nearest the mean
arrival there see 287 to 296, 284 to 295 and 273 to 280 ps (run
handoff-6). An input with a 380 ps budget must therefore arrive at the pin
at most 380 ps after the clock edge reaches the top's registers, which is
about 845 ps after the edge at the ``clk_core`` pin at SS.

.. list-table:: Maximum input and output delays (ps)
   :header-rows: 1

   * - ports
     - clock
     - mode A
     - mode B
     - scan shift
   * - ``pcs_*`` in
     - ``clk_pcs``
     - 420
     - 840
     - 4000
   * - ``txi_valid``, ``txi_data``, ``txi_port`` in
     - ``clk_core``
     - 380
     - 380
     - 4000
   * - ``txi_ready`` out
     - ``clk_core``
     - 470
     - 470
     - 5000
   * - ``rxf_ready`` in
     - ``clk_core``
     - 380
     - 380
     - 4000
   * - ``rxf_*``, ``rxa_*`` out
     - ``clk_core``
     - 470
     - 470
     - 5000
   * - ``txo_ready`` in
     - ``clk_core``
     - 380
     - 380
     - 4000
   * - ``txo_*`` out
     - ``clk_core``
     - 500
     - 500
     - 5000
   * - ``cfg_*`` in and out
     - ``clk_cfg``
     - 3200
     - 3200
     - 4000 in, 5000 out
   * - ``scan_in`` in
     - ``clk_core``, shift: ``scan_clk``
     - 380
     - 380
     - 4000
   * - ``scan_out`` out
     - ``clk_core``, shift: ``scan_clk``
     - 300
     - 300
     - 5000

Every minimum delay is 0. Your inputs may change at the clock edge as the
top's registers see it but not before, and the block's outputs may change
at that edge. In scan shift every port is timed against ``scan_clk``. The resets have no
port budget: each reset port must reach the block's synchronizers within
941 ps, with clock latency ignored. A Liberty view cannot carry this
limit, so constrain the reset paths from your own SDC (see `Known
misses`_).

The table below gives the worst slack of each group within the block at
these budgets, from the routed database of the release layout with the
hand-off constraints, without derates or driving cells (run handoff-6).
Each figure is the block's margin beyond the budget, and none of it is
yours to take.

.. list-table:: Worst setup / hold slack at the budgets (ps)
   :header-rows: 1

   * - ports
     - mode A, SS
     - mode A, FF
     - mode B, SS
     - mode B, FF
   * - ``pcs_*`` in
     - 218.8 / 135.9
     - 370.5 / 50.2
     - 711.8 / 135.9
     - 863.5 / 50.2
   * - ``txi_*`` in
     - 177.1 / 105.8
     - 343.7 / 60.3
     - 149.1 / 105.8
     - 315.7 / 60.3
   * - ``txi_ready`` out
     - 188.6 / 195.7
     - 316.6 / 101.7
     - 160.6 / 195.7
     - 288.6 / 101.7
   * - ``rxf_ready`` in
     - 149.6 / 149.1
     - 328.3 / 72.9
     - 121.6 / 149.1
     - 300.3 / 72.9
   * - ``rxf_*`` out
     - 143.2 / 151.8
     - 294.3 / 75.1
     - 115.2 / 151.8
     - 266.3 / 75.1
   * - ``rxa_*`` out
     - 157.5 / 190.3
     - 302.9 / 95.1
     - 129.5 / 190.3
     - 274.9 / 95.1
   * - ``txo_ready`` in
     - 143.9 / 172.7
     - 335.3 / 82.8
     - 115.9 / 172.7
     - 307.3 / 82.8
   * - ``txo_*`` out
     - 165.7 / 129.1
     - 282.6 / 61.8
     - 137.7 / 129.1
     - 254.6 / 61.8
   * - ``cfg_*`` in
     - 4135.2 / 125.4
     - 4466.7 / 55.2
     - 4107.2 / 125.4
     - 4438.7 / 55.2
   * - ``cfg_*`` out
     - 4452.6 / 253.2
     - 4623.1 / 117.3
     - 4424.6 / 253.2
     - 4595.1 / 117.3
   * - ``scan_in`` in
     - 242.7 / 66.7
     - 390.8 / 47.6
     - 214.7 / 44.0
     - 367.5 / 29.5
   * - ``scan_out`` out
     - 147.2 / 203.0
     - 404.6 / 93.1
     - 96.5 / 203.0
     - 359.4 / 93.1

In scan shift every group keeps at least 4,358 ps of setup and 53.1 ps of
hold at these budgets (run handoff-6). The sign-off timing of the release
layout, with the 5% derate and the driving cells of the sign-off
constraints, meets setup and hold in every mode and corner: setup 0.0 ps at
SS in modes A and B, hold +8.3 ps at FF in scan shift (run release-6).

Resets
------

``rst_core_n``, ``rst_pcs_n`` and ``rst_cfg_n`` are active low and can be
asserted at any time. The block takes a reset at once and releases it
through a synchronizer in each clock domain. Each reset alone has the
effect in the table.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - ports while it is asserted
   * - ``rst_cfg_n``
     - the register block; settings return to their reset values and are
       sent again to the other domains after the release
     - ``cfg_ack`` low
   * - ``rst_core_n``
     - the transmit and receive sides, the counters and every channel's
       fragment pool; every port then restarts its sequence numbers
     - ``txi_ready``, ``txo_valid``, ``rxf_valid`` and ``rxa_valid`` low,
       PCS beats dropped
   * - ``rst_pcs_n``
     - every channel's PCS writer and fragment pool
     - PCS beats dropped

The registers behind the synchronizers take a synchronous reset, so keep
``clk_core`` running while ``rst_core_n`` is asserted and ``clk_pcs``
running while either ``rst_core_n`` or ``rst_pcs_n`` is asserted. A stopped
``clk_pcs`` holds every fragment pool in reset. After a release the ports
leave reset within eight cycles of their clock, and the PCS beats are
taken again once each pool has rebuilt its free list, within the limit that
*Keila-FEC interface*, section Resets, gives. ``STATUS`` bit 8 shows the
core side out of reset and bit 9 that every pool takes PCS beats. A
codeword that a pool reset catches is lost and is not counted in
``DROPPED``, and the peer's retry time-out recovers it.

Inside a channel, the end of a pool reset (``rst_core_n`` or ``rst_pcs_n``)
runs in a fixed order: the PCS writer is clocked in reset first, then the
``clk_fec`` side is released and rebuilds the free list, and the writer is
released last and discards beats until each port's next start of codeword.
A core reset also restarts every port's sequence numbers through the
restart handshake of :doc:`interface`. The testbench run ``resets``
applies each of the three resets alone under traffic, with an access in
the first cycle after it ends, and a core reset released while ``clk_pcs``
is stopped. It passes on the RTL, and from every start on the synthesized and final
netlists of the release layout (run release-6).

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins
on M9. ``VDD`` has 48 straps and ``VSS`` has 49, each 1.6 um wide and
running the whole height of the die. The IR analysis feeds every strap,
so connect each of them.

The sign-off workload takes 317.9 mW at TT (0.7 V), partitions and SRAMs
included, which is about 454 mA through ``VDD`` and back through ``VSS``
(run release-6). The SRAM share of
that figure comes from their typical Liberty power and is an estimate.

The static IR drop limit of 3% a rail is shared as 2% for the top and 1%
for the partition. The top's grid is the one of review P16, which the
release layout carries. With ideal supplies on every M9 strap, the top
drops 0.84% on ``VDD`` and 0.66% on ``VSS`` on the release layout (run
release-6), and the partition 0.30% and 0.26%, so the block uses 1.14% of
``VDD`` and 0.92% of ``VSS`` (run checks-9). No share of the
3% is set aside for your grid, so any drop between your supply and the
block's M9 straps comes on top of these figures.

Test mode
---------

Hold ``test_mode`` high for scan test. Every root clock mux and every
channel switch then takes ``scan_clk``, and every clock gate opens through
its test pin, so the shift tree is the functional tree. Hold the three
resets high while you shift, and set ``scan_en`` high to shift and low to
capture. Shift at 100 MHz (``scan_clk``, 10 ns). ``clk_half`` is held low in
test mode, and the twelve registers of the channel switches' ``clk_half``
legs are not on the chains.

Treat ``test_mode`` as static. Change it only while ``clk_core`` and
``scan_clk`` are held low at their ports and ``rst_core_n`` is asserted, and
keep the core reset asserted until every channel runs on its ``clk_core`` leg
(``STATUS`` bits 3:0 read zero); a change while the clocks run can cut a
channel clock pulse short.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chain
     - scan flip-flops
   * - 4c+3 to 4c, for channel c from 0 to 3
     - the four chains of partition ``u_chanc``
     - 2242, 2242, 2242 and 2239
   * - 19 to 16
     - the top's own chains
     - 4015, 4015, 4015 and 4013, with 7 lock-up latches

The scan flip-flops have an inverting output only, so a chain returns its
input bit inverted when it holds an odd count of inversions. The top's
first chain starts with the clock generator's switch flag, the clock
divider and the divider's copy. Until the divider holds a known value, the
half-rate clock gates, and with them every channel clock, are unknown, so
shift one whole pass of the longest chain (4,015 bits) before you
compare. The top's chains hold 16,058 scan flip-flops in all, and the
twelve ``clk_half`` leg registers are not among them. The shift through all
20 chains passes in simulation, 32,382 bits compared (run checks-9). No
capture patterns have been made or run.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - master
     - count
     - size
     - use
   * - ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.6 um
     - fragment pools, four under each partition, written on ``clk_pcs``
       and read on ``clk_fec``
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84 um
     - replay buffer at the west end, on ``clk_core``

These are the ASAP7 platform's stand-in memories. Their Liberty has one
typical view, which every corner reads, so every timing and power figure
that rests on them is an estimate. The sign-off constraints derate their
delays by 10% each way to cover the corners, and the views, which carry no
derate, take them at the typical figure. No port path passes an SRAM, so no
port arc of the views rests on them. Each view's ``minimum_period`` of the
clocks that reach an SRAM (``clk_core`` and ``clk_pcs``, and ``scan_clk``
in scan shift) counts paths into and out of the SRAMs, and each view's
header says so. The platform has no layout for them, so they are empty
cells in the GDS, which sign-off DRC and LVS treat as black boxes. You must
put in the memories' own layout and run your DRC and LVS with it. The
simulation models in ``rtl/macros`` are the project's own.

Known misses
------------

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - run
   * - reset ports in the views
     - the 941 ps limit from the reset ports is missing from the views,
       which read setup at 751.7 ps where the database reads 238.3 ps at SS
       (890.2 against 575.3 ps at FF); 196 of 200 figures agree within 2 ps
     - handoff-6
   * - transmit rate with 16 ports
     - 14.6% of cycles, 40% of line rate, against 50 to 65% planned
     - release-6

Each stands open in the sign-off's list of pending items. The last is a
performance shortfall of the RTL, given in :doc:`specification` and as
finding P7 of :doc:`design_review`.

The table below lists the misses of the layout of run top-route-4 that the
release layout, or its power grid, has closed.

.. list-table::
   :header-rows: 1

   * - former miss
     - figure now
     - run
   * - low phase of the channel clocks, pulse width check and simulation
     - steady mode A phases of every channel clock pin within 461.1 to
       479.9 ps by the timer and in simulation, at SS and FF, after the
       clock ECO; the requirement is measured against the steady phase at
       each pin, and no switch shortens a phase
     - checks-9
   * - setup and hold, sign-off timing
     - met in every mode and corner, setup 0.0 ps at SS in modes A and B
       (no margin), hold +8.3 ps at FF in scan shift
     - release-6
   * - gate-level runs from a random start
     - pass from every start on both netlists, 24 of 24
     - release-6
   * - setup and hold, flat timing across the hierarchy
     - met in every mode, worst setup 0.0 ps at SS in modes A and B, worst
       hold +4.8 ps at FF in mode B; every synchronizer's first stage
       within its bound
     - checks-9
   * - clock insertion and skew
     - latest register 541.6 ps in mode A against 600 ps and 562.8 ps in
       mode B against 700 ps; skew across the hierarchy at most 74.9 ps
       against 100 ps, ``clk_half`` included, and the ``scan_clk`` domain
       in scan shift within 74.9 ps against 80 ps
     - checks-9
   * - static IR drop
     - top 0.84% ``VDD`` and 0.66% ``VSS`` against 2%; with the partition
       1.14% ``VDD`` and 0.92% ``VSS`` against 3%
     - release-6, checks-9

Apart from the reset ports, the views agree with the routed database within
2 ps in every port group's worst setup and hold and every clock pin's
latency, in each mode at SS and FF, and the largest gap is 1.7 ps (run
handoff-6).
