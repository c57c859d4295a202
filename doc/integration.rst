Integration notes
=================

You receive ``keila_fec`` as a hard block of 526.01 x 328.86 um. It holds
four routed copies of the channel partition ``fec_channel``, 20 SRAMs and
the top's own logic, and it routes signals up to M7 and its supply grid on
M8 and M9. This page tells you what the block needs from the chip around
it. Port functions, registers and the link protocol are in
:doc:`interface`, and the clock and reset structure inside the block is in
:doc:`specification`.

The block is not signed off. The layout that these files come from misses
setup in modes A and B, and its static IR drop is over its share. Every
miss that you must plan around is listed under `Known misses`_.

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
that each pin reaches, as both the views and the routed database give them
(run handoff-1). The ``clk_core`` figures cover the top's ``clk_core``,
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
     - 68.1 to 794.7
     - 37.4 to 425.2
     - 68.1 to 794.7
     - 37.4 to 412.8
   * - ``clk_pcs``
     - 589.0 to 634.1
     - 322.6 to 351.1
     - 589.0 to 634.1
     - 322.6 to 351.1
   * - ``clk_cfg``
     - 618.1 to 650.0
     - 340.4 to 358.2
     - 618.1 to 650.0
     - 340.4 to 358.2

In scan shift ``scan_clk`` reaches every register, 68.2 to 795.1 ps at SS
and 37.5 to 425.5 ps at FF. These figures leave out the partitions'
registers, which the top reaches through each partition's ``clk_fec`` pin
and which come later. Their mean arrival in mode A is 809.4 to 845.5 ps,
against the 600 ps insertion limit of :doc:`specification` (run
top-route-4).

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
rate-switch-1). Note that on the routed top the low phase of every channel
clock in mode A is shorter than half a ``clk_core`` period, down to 436.2 ps
in simulation and 387.2 ps in the pulse width report at SS, because the
clock path delays falling edges more than rising ones. The switch itself
adds no shorter phase. The miss is open, and :doc:`verification`, section
Rate switch, gives the figures.

Port budgets
------------

Every port is registered inside the block. The constraints give your side
of each path as an input or output delay, counted from the mean clock
arrival at the top's registers rather than from the clock pin. The
reference register of each clock is named in the hand-off SDC. At SS the
reference reaches ``clk_core`` registers 625 to 654 ps after the pin's
edge, ``clk_pcs`` registers 593 to 624 ps after and ``clk_cfg`` registers
631 to 650 ps after. At FF the same figures are 342 to 360, 327 to 338 and
348 to 358 ps (run handoff-1). An input with a 380 ps budget must
therefore arrive at the pin at most 380 ps after the clock edge reaches the
top's registers, which is about 1,020 ps after the edge at the ``clk_core``
pin at SS.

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
these budgets, from the routed database without derates or driving cells
(run handoff-1). Each figure is the block's margin beyond the budget, and
none of it is yours to take.

.. list-table:: Worst setup / hold slack at the budgets (ps)
   :header-rows: 1

   * - ports
     - mode A, SS
     - mode A, FF
     - mode B, SS
     - mode B, FF
   * - ``pcs_*`` in
     - 208.1 / 125.2
     - 366.0 / 51.3
     - 701.1 / 125.2
     - 859.0 / 51.3
   * - ``txi_*`` in
     - 132.2 / 192.3
     - 327.1 / 95.6
     - 104.2 / 192.3
     - 299.1 / 95.6
   * - ``txi_ready`` out
     - 200.3 / 174.3
     - 331.0 / 85.7
     - 172.3 / 174.3
     - 303.0 / 85.7
   * - ``rxf_ready`` in
     - 68.7 / 201.9
     - 289.3 / 102.8
     - 40.7 / 201.9
     - 261.3 / 102.8
   * - ``rxf_*`` out
     - 114.7 / 119.7
     - 277.1 / 55.4
     - 86.7 / 119.7
     - 249.1 / 55.4
   * - ``rxa_*`` out
     - 144.5 / 155.2
     - 296.8 / 78.6
     - 116.5 / 155.2
     - 268.8 / 78.6
   * - ``txo_ready`` in
     - 149.0 / 140.4
     - 314.1 / 85.9
     - 121.0 / 140.4
     - 286.1 / 85.9
   * - ``txo_*`` out
     - 85.3 / 190.8
     - 262.5 / 81.9
     - 57.3 / 190.8
     - 234.5 / 81.9
   * - ``cfg_*`` in
     - 3833.6 / 201.7
     - 4326.0 / 95.3
     - 3805.6 / 201.7
     - 4298.0 / 95.3
   * - ``cfg_*`` out
     - 4516.5 / 153.7
     - 4652.7 / 69.2
     - 4488.5 / 153.7
     - 4624.7 / 69.2
   * - ``scan_in`` in
     - 143.0 / 118.7
     - 334.1 / 62.7
     - 115.0 / 145.0
     - 306.1 / 71.1
   * - ``scan_out`` out
     - 102.0 / 243.8
     - 359.5 / 125.9
     - 93.7 / 243.8
     - 342.9 / 125.9

In scan shift every group keeps at least 4,268 ps of setup and 53.0 ps of
hold at these budgets (run handoff-1). With the 5% derate and the driving
cells of the sign-off constraints, the path from ``rxf_ready`` into the
receive arbiter misses setup by 20.9 ps in mode A and 48.9 ps in mode B
(run top-signoff-4).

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
taken again once each pool has rebuilt its free list (128 ``clk_fec``
cycles). ``STATUS`` bit 8 shows the core side and bit 9 the PCS side out
of reset. A codeword that is in a pool when its reset is asserted is lost,
counted in ``DROPPED`` and recovered by replay.

Inside a channel, the end of a pool reset (``rst_core_n`` or ``rst_pcs_n``)
runs in a fixed order: the PCS writer is clocked in reset first, then the
``clk_fec`` side is released and rebuilds the free list, and the writer is
released last and discards beats until each port's next start of codeword.
A core reset also restarts every port's sequence numbers through the
restart handshake of :doc:`interface`. The testbench run ``resets``
applies each of the three resets alone under traffic, with an access in
the first cycle after it ends, and a core reset released while ``clk_pcs``
is stopped. It passes on the RTL, and from seed 3 on the synthesized and
final netlists of run top-route-4 (run top-signoff-4).

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins
on M9: ``VDD`` has 24 straps and ``VSS`` has 25, each 1.6 um wide and
running the whole height of the die. The IR analysis feeds every strap,
so connect each of them.

The sign-off workload takes 319.1 mW at TT (0.7 V), partitions and SRAMs
included, which is about 456 mA through ``VDD`` and back through ``VSS``
(run top-signoff-4). The SRAM share of that figure comes from their
typical Liberty power and is an estimate.

The static IR drop limit of 3% a rail is shared as 2% for the top and 1%
for the partition. With ideal supplies on every M9 strap, the top drops
2.72% on ``VDD`` and 2.64% on ``VSS`` (run top-signoff-4), and the
partition 0.33% and 0.31% (run fec-signoff-4), so the block uses 3.05% of
``VDD`` and 2.95% of ``VSS``. No share of the 3% is left for your grid. Any
drop between your supply and the block's M9 straps comes on top of these
figures.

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
keep the core reset asserted until every channel runs on its ``clk_core``
leg (``STATUS``); a change while the clocks run can cut a channel clock pulse
short.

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
     - 3969, 3969, 3969 and 3967, with 7 lock-up latches

The scan flip-flops have an inverting output only, so a chain returns its
input bit inverted when it holds an odd count of inversions. The top's
first chain starts with the clock generator's switch flag, the clock
divider and the divider's copy. Until the divider holds a known value, the
half-rate clock gates, and with them every channel clock, are unknown, so
shift one whole pass of the longest chain (3,969 bits) before you
compare. The shift through all 20 chains passes in simulation,
31,646 bits compared (run scan-top-2). No capture patterns have been made
or run, and flat timing misses hold in scan shift (see `Known misses`_).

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
   * - setup at SS, sign-off timing
     - mode A -20.9 ps (68 endpoints), mode B -48.9 ps (329 endpoints),
       worst from ``rxf_ready`` into the receive arbiter; hold met, +9.5 ps
     - top-signoff-4
   * - setup and hold, flat timing across the hierarchy
     - mode A -38.1 ps at SS, mode B -65.1 ps at SS; scan shift hold
       -35.9 ps at SS and -17.6 ps at FF
     - top-route-4
   * - clock insertion and skew
     - mode A partitions' registers at 809.4 to 845.5 ps mean against
       600 ps; skew across the hierarchy 758.4 ps in mode A against 100 ps,
       the divider counted
     - top-route-4
   * - static IR drop
     - top 2.72% ``VDD``, 2.64% ``VSS`` against 2%; with the partition
       3.05% ``VDD`` against 3%
     - top-signoff-4, fec-signoff-4
   * - gate-level runs from a random start
     - seed 3: latency 73 ``clk_fec`` cycles in mode A against 75 in mode
       B, and no replay that begins while a group is open
     - top-signoff-4
   * - reset ports in the views
     - the 941 ps limit from the reset ports is missing from the views,
       which read setup at 954.4 ps where the database reads 319.4 ps at SS
       (973.3 against 629.6 ps at FF)
     - handoff-1
   * - transmit rate with 16 ports
     - 14.6% of cycles, 40% of line rate, against 50 to 65% planned
     - bench-5

Each of the first six stands in ``signoff/pending``. Apart from the reset
ports, the views agree with the routed database within 2 ps in every
port group's worst setup and hold and every clock pin's latency, in each
mode at SS and FF, and the largest gap is 0.8 ps (run handoff-1).
