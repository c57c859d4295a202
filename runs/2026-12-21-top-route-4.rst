Routed top with the divider at the head of the first chain
==========================================================

The frozen RTL (commit 4f8c600) through the flow of commit 70547ce, built
from an empty build folder on a replaced machine with
``make gds-keila_fec`` and the whole run's floors
(``ROUTE_SETUP_FLOOR=-200``, ``ROUTE_HOLD_FLOOR=-60``,
``ROUTE_VIOLATIONS_ALLOWED=20``). The flow differs from run top-route-3's
in the scan stitching only: the first top chain starts with the clock
generator's switch flag, the divider and the divider's copy (review P15),
and each lock-up latch, with any buffer that timing placement put behind
it, is moved beside the flop that it feeds.

Before the change, the same commands on commit ec13755 gave run
top-route-3's figures again to the tenth of a picosecond (global route
-46.7 / +12.0 ps, 13 router violations cleared by routing 8 nets again,
final -36.45 / +9.12 ps), so the flow repeats on this machine.

.. code-block:: text

   place: put 7 lock-up latches beside the flops that they feed
   clock: slow setup -0.0 ps, hold 29.0 ps         (after the tree's repair)
   route: after global routing setup -68.6 ps, hold 6.4 ps, floors -200 and -60 ps
   route: 0 violations left after detailed routing
   Design area 104084 um^2 61% utilization.
   setup wns -38.1 ps  tns -2640.7 ps  hold wns 4.3 ps      (final, flow SDC)

Wall time on this machine, eight threads: placement 27 s, clock trees
166 s, global route 149 s, detailed route 38 s, final 11 s, GDS 25 s.

Two earlier tries on the way to this flow, both in the same build folder
and not kept:

- The divider alone at the head of the chain: its scan input port, timed
  from the tree's mean arrival, reached the divider (clocked at the bare
  root) a whole tree late. The global route missed mode B setup by
  232.4 ps on that path and stopped at the floor.
- Switch flag, divider and copy at the head, lock-up latches left where
  timing placement put them: global route -13.8 ps, but the final
  database read -54.0 ps, on one path only, from a lock-up latch pulled
  between the channel 2 and channel 3 domains to the first flop of the
  channel 3 domain (half a period from the latch's opening edge), with 3
  router violations left.

Flat timing (``make check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - unconstrained endpoints
   * - mode A
     - SS
     - -38.1
     - +12.7
     - 39
   * - mode A
     - FF
     - +85.3
     - +4.3
     - 39
   * - mode B
     - SS
     - -65.1
     - +12.7
     - 19
   * - mode B
     - FF
     - +57.3
     - +4.3
     - 19
   * - scan shift
     - SS
     - +4248.0
     - -35.9
     - 16
   * - scan shift
     - FF
     - +4586.9
     - -17.6
     - 16

The worst mode A path runs from ``clk_fec2`` (the beat FIFO's write
pointer, clocked at 797.8 ps) to a ``clk_core`` register clocked at
594.5 ps, through three hold buffers. The worst mode B path runs from the
channel 0 switch's core request synchronizer, on the leg after the matched
delay (831.7 ps), through nine repair buffers to ``lane_phase`` of receive
lane 0 (``clk_core``, 597 ps). The worst scan shift hold is at output
``rxf_data[449]``, whose port budget the flat run counts from the mean of
all ``scan_clk`` registers, the partitions' included (about 793 ps),
while the launching register is clocked at 596 ps.

Clock trees (``make check-clock-keila_fec``, slow corner):

.. code-block:: text

   mode_a  clk_core  10932  mean 711.6  min 90.4  max 821.5  skew 731.1  600/80  MISS insertion, skew
   mode_a  clk_fec0..3 (top)  mean 795.7 to 815.0, skew 40.6 to 71.4        600/80  MISS insertion
   mode_a  u_chan0..3          mean 809.4 to 845.5                          600/-   MISS insertion
   mode_a  together            min 90.4  max 848.8  skew 758.4              -/100   MISS skew
   mode_b  u_chan0..3          mean 772.1 to 820.8                          700/-   MISS insertion
   mode_b  together            min 90.4  max 824.1  skew 733.7              -/100   MISS skew
   scan    together            min 102.7 max 861.1  skew 758.4              -/100   MISS skew

Against run top-route-3: mode A setup about the same (-38.1 against
-36.4 ps), mode B 29.4 ps worse, scan shift hold 19.1 ps better at SS, and
the partitions' insertion 27 to 32 ps later in mode A.
