First testbench run on the full RTL
===================================

The top-level testbench ran all eleven runs on the RTL in the sign-off
command's bench check. Ten passed, and ``latency`` failed:

.. code-block:: text

   fail run/test=latency: BENCH FAIL (1 errors), after: [   19.857 us]
   ERROR latency differs between modes: 72 clk_fec cycles in A, 69 in B

The receive path's ``clk_core`` stages after the beat FIFO advanced every
``clk_core`` cycle, so in mode B they took half as many ``clk_fec`` cycles.
The specification requires equal counts. Every per-channel register of the
receive path now updates only in ``fec_phase`` cycles, and every pulse into
the shared arbiter and verdict queue is raised once a phase.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - latency, mode A
     - 72
     - 72
   * - latency, mode B
     - 69
     - 72
   * - ``rx_gbps``
     - 200.11
     - 200.11

With the east-edge transmit register added at the same time, the bench run
``bench-2`` passed all eleven runs (17 of 17 items, 88 s):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 88 s
   figures: bench_rx_gbps=200.11 bench_fec_latency_cycles=72
   bench_tx_rate_4_ports_pct=36.7 bench_tx_rate_16_ports_pct=14.6

The transmit rate at four ports fell from 58.5% to 36.7% of cycles with the
east-edge register, because the input now takes at most one flit every two
cycles and null flits share the output. 200 Gb/s of transmit flits needs
36.8% of cycles, so four ports run at 99.8% of line rate.
