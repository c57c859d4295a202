Top closure trials at global route
==================================

Three trials on the frozen RTL, each judged at the clock stage and the
global route, in a separate build folder at eight threads, after the
per-mode reports of run top-route-2 had shown their causes. Each started
from the flow of commit 0576a88 (run top-route-2).

Causes read on run top-route-2
------------------------------

- The clock stage and the global route added the mode B and scan shift
  scenes after the last wire estimate, so those scenes were timed and
  repaired without wires. Re-estimated on the global route, mode B setup
  read -171.9 ps and scan shift hold -31.6 ps, where the stage had printed
  -46.4 ps and +22.5 ps.
- The transmit data's two hops across the die (east to the mid-die
  transport registers, and on to the west queue and replay SRAMs) take
  about 900 ps each through some 19 RVT buffers at the slow corner.
- ``repair_design`` on the global route's estimates buffered 10,076 nets
  over and into the partitions for sharper edges, which no limit asks for,
  and the total negative slack grew from -6.6 ns to -73.6 ns.

Trials
------

.. list-table:: Worst slack by scene (ps), slow corner for setup, worst corner for hold
   :header-rows: 1

   * - trial
     - change
     - clock stage setup A / B
     - clock stage hold
     - global route setup A / B
     - global route hold
   * - top-closure-1
     - LVT twins open to repair (synthesis stays RVT); mode scenes added
       and estimated before every repair
     - -41.9 / -56.5
     - -231.4 (scan shift)
     - -261.5 / -289.5
     - +1.1
   * - top-closure-2
     - as 1, and no ``repair_design`` on the global route; hold repaired
       before setup there
     - as 1
     - as 1
     - -39.2 / -48.5
     - -144.5 (scan shift, PCS input registers)
   * - top-closure-3
     - as 2, and the clock generator's other root muxes and joins kept
       from repair
     - -38.4 / -56.2
     - +12.0
     - +6.5 / -46.7
     - +12.0

In trial 1 the global route's ``repair_design`` took setup from -39.2 to
-289.5 ps, and setup repair was then taken back because it cost hold
slack. In trial 2 the clock stage's repair had swapped the ``clk_pcs`` root
mux to its LVT twin, which put the PCS input registers late in scan shift;
their input hold missed by up to 144.5 ps in a placement box too full for
hold buffers. Trial 3 keeps the root muxes and joins from repair and meets
hold in every scene at both stages.

An RVT-only run of trial 3's scripts was stopped at the clock stage, where
it read -166.2 ps in mode A and -84.8 ps in mode B after repair: the LVT
twins are what gains the setup.

The last line of trial 3's global route is
``route: after global routing setup -46.7 ps, hold 12.0 ps``; the worst
path is in mode B. Placement with the LVT twins read +41.0 ps in the flow
SDC (-21.1 ps RVT, run top-place-4); 9,702 cells took their LVT twin there.

Trial top-closure-4: LVT clock trees
------------------------------------

The flow of commit 282bbff with the tree builder's root and tree buffers
taken from LVT (``BUFx12f_ASAP7_75t_L`` and the LVT list), built at eight
threads from a placement that repeated run top-route-3's (+41.0 ps) and
judged at the clock stage with ``make check-clock-keila_fec``:

.. list-table:: Slow corner, the project's clock report
   :header-rows: 1

   * - sinks
     - RVT trees, run top-route-3 (ps)
     - LVT trees, trial 4 (ps)
   * - mode A, ``clk_core`` registers (mean)
     - 660.7
     - 581.8
   * - mode A, the top's ``clk_fec`` registers (mean)
     - 750.2 to 767.5
     - 671.1 to 685.8
   * - mode A, the partitions' registers
     - 782.8 to 813.5
     - 701.8 to 719.3
   * - mode B, the partitions' registers
     - 772.1 to 840.2
     - 980.9 to 1010.7
   * - mode B, ``clk_half`` registers (mean)
     - 265.4
     - 534.9

Mode A gains about 80 ps of insertion, and ``clk_core`` meets 600 ps on
average, but in mode B the tree builder now puts a deep tree on
``clk_half`` and hangs the half legs' gates at its leaves, so the channel
clocks come some 300 ps later than in mode A, and mode B setup falls to
-328.4 ps after the clock stage's repair (mode A -2.2 ps). The trial was
not kept: the half legs need to be kept off the ``clk_half`` tree before
LVT trees can serve.
