Testbench on the frozen RTL
===========================

The sign-off command's bench check ran on the RTL of commit 4f8c600, in
which the PCS bus is registered once at the west edge and the east pipe's
middle stage steps on the clock generator's phase. All twelve runs pass.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   figures: bench_rx_gbps=200.09 bench_fec_latency_cycles=73
            bench_tx_rate_4_ports_pct=49.8 bench_tx_rate_16_ports_pct=14.6

.. list-table::
   :header-rows: 1

   * - figure
     - bench-4
     - this run
   * - receive throughput
     - 200.13 Gb/s
     - 200.09 Gb/s
   * - latency, both modes
     - 72
     - 73 (goal at most 96)
   * - transmit rate, 4 and 16 ports
     - 49.8%, 14.6%
     - 49.8%, 14.6%

The input register adds one ``clk_pcs`` cycle, which is one ``clk_fec``
cycle in either mode, so the latency is the same in both modes. The receive
path's unit benches pass (20 of 20). Coverage and mutants of this RTL run in
CI.
